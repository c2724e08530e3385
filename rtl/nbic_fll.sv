// Shared frequency-locked loop. A tracker's dec_valid hands over d_n and d_(n-1); seven cycles later the FLL
// raises that tracker's phi_valid with the new correction. The path registers the samples, forms the cross
// product and the power, normalizes the cross product by the power's leading one, and runs the PI filter and the
// lock counter on the tracker's own state. A FREQ_k write is taken by tracker k's next update, which outputs 0
// and clears that tracker's state.

module nbic_fll #(
  parameter int TRACKERS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic                   restart,
  input  logic [TRACKERS-1:0]    dec_valid,
  input  logic [TRACKERS*16-1:0] dec_i,
  input  logic [TRACKERS*16-1:0] dec_q,
  input  logic [TRACKERS*16-1:0] prev_i,
  input  logic [TRACKERS*16-1:0] prev_q,
  input  logic [4:0]             fll_kp,
  input  logic [4:0]             fll_ki,
  input  logic [15:0]            lock_threshold,
  input  logic [TRACKERS-1:0]    freq_write,
  output logic [TRACKERS-1:0]    phi_valid,
  output logic [TRACKERS*32-1:0] phi,
  output logic [TRACKERS-1:0]    locked,
  output logic [TRACKERS*32-1:0] fll_correction
);

  localparam int STAGES = 6;
  localparam int GAIN_OFF = 24;
  localparam int SPLIT = 24;

  // A gain term beyond 2^33 saturates every sum it enters just as it would unclamped
  function automatic logic signed [34:0] gain_term(input logic signed [15:0] value, input logic [4:0] shift);
    logic signed [38:0] shifted;
    if (shift >= 5'(GAIN_OFF)) return '0;
    shifted = 39'(value) <<< shift;
    if (shifted[38:33] == {6{shifted[38]}}) return shifted[34:0];
    return shifted[38] ? -35'sh2_0000_0000 : 35'sh2_0000_0000;
  endfunction

  // Input selection, one-hot AND-OR
  logic               update;
  logic [1:0]         update_tracker;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;

  always_comb begin
    update = |dec_valid;
    update_tracker = '0;
    sample_i = '0;
    sample_q = '0;
    previous_i = '0;
    previous_q = '0;
    for (int t = 0; t < TRACKERS; t++) begin
      if (dec_valid[t]) begin
        update_tracker = 2'(t);
        sample_i = sample_i | dec_i[t*16 +: 16];
        sample_q = sample_q | dec_q[t*16 +: 16];
        previous_i = previous_i | prev_i[t*16 +: 16];
        previous_q = previous_q | prev_q[t*16 +: 16];
      end
    end
  end

  // Settings of the update in flight. A register write can land in any cycle, so every stage reads this copy,
  // taken in the update's first cycle, and never the live value. One copy is enough, because the trackers'
  // updates are at least 42 cycles apart.
  logic [4:0]  proportional_gain;
  logic [4:0]  integral_gain;
  logic [15:0] threshold;

  always_ff @(posedge clk) begin
    if (update) begin
      proportional_gain <= fll_kp;
      integral_gain <= fll_ki;
      threshold <= lock_threshold;
    end
  end

  // Pending FREQ writes, taken by the next update of that tracker
  logic [TRACKERS-1:0] pending;
  logic                clear_now;

  assign clear_now = pending[update_tracker] | freq_write[update_tracker];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (restart) begin
      pending <= '0;
    end else begin
      for (int t = 0; t < TRACKERS; t++) begin
        if (dec_valid[t]) pending[t] <= 1'b0;
        else if (freq_write[t]) pending[t] <= 1'b1;
      end
    end
  end

  // Stage tags
  logic [STAGES-1:0] stage_valid;
  logic [1:0]        stage_tracker [STAGES];
  logic [STAGES-1:0] stage_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_clear <= '0;
      for (int s = 0; s < STAGES; s++) stage_tracker[s] <= '0;
    end else begin
      stage_valid <= restart ? '0 : {stage_valid[STAGES-2:0], update};
      stage_clear <= {stage_clear[STAGES-2:0], clear_now};
      stage_tracker[0] <= update_tracker;
      for (int s = 1; s < STAGES; s++) stage_tracker[s] <= stage_tracker[s-1];
    end
  end

  // Two-stage multipliers whose second stage forms q = d_n.Q d_(n-1).I - d_n.I d_(n-1).Q and p = |d_n|^2.
  // Each multiplier half has its own copy of a, so no register drives more than one half. The copies carry
  // keep, because synthesis would otherwise merge them.
  logic signed [15:0] multiplier_a [4];
  logic signed [15:0] multiplier_b [4];
  logic signed [24:0] partial_low [4];
  logic signed [23:0] partial_high [4];
  logic signed [32:0] product [4];
  logic signed [32:0] discriminator;
  logic [31:0]        power;

  always_comb begin
    multiplier_a[0] = sample_q;
    multiplier_b[0] = previous_i;
    multiplier_a[1] = sample_i;
    multiplier_b[1] = previous_q;
    multiplier_a[2] = sample_i;
    multiplier_b[2] = sample_i;
    multiplier_a[3] = sample_q;
    multiplier_b[3] = sample_q;
  end

  for (genvar m = 0; m < 4; m++) begin : g_multiplier
    logic signed [15:0] operand_low;
    logic signed [15:0] operand_high;
    logic signed [15:0] operand_b;

    (* keep *) always_ff @(posedge clk) operand_low <= multiplier_a[m];
    (* keep *) always_ff @(posedge clk) operand_high <= multiplier_a[m];
    (* keep *) always_ff @(posedge clk) operand_b <= multiplier_b[m];

    always_ff @(posedge clk) begin
      partial_low[m] <= operand_low * $signed({1'b0, operand_b[7:0]});
      partial_high[m] <= operand_high * $signed(operand_b[15:8]);
    end

    assign product[m] = (partial_high[m] <<< 8) + partial_low[m];
  end

  always_ff @(posedge clk) begin
    discriminator <= product[0] - product[1];
    power <= 32'(product[2] + product[3]);
  end

  // Leading ones of the power and of the cross product. The gains are fixed for the update, so each gain term's
  // shift r + 23 - k comes out of the search for r itself, and the next stage shifts q once for each term.
  logic [4:0]         exponent_next;
  logic [5:0]         spread_next;
  logic [5:0]         integral_shift_next;
  logic [5:0]         proportional_shift_next;
  logic [4:0]         exponent;
  logic [5:0]         spread;
  logic [5:0]         integral_shift;
  logic [5:0]         proportional_shift;
  logic signed [32:0] discriminator_held;

  always_comb begin
    exponent_next = '0;
    spread_next = '0;
    integral_shift_next = 6'(GAIN_OFF - 1) - 6'(integral_gain);
    proportional_shift_next = 6'(GAIN_OFF - 1) - 6'(proportional_gain);
    for (int b = 0; b < 32; b++) begin
      if (power[b]) begin
        exponent_next = 5'(b);
        integral_shift_next = 6'(b + GAIN_OFF - 1) - 6'(integral_gain);
        proportional_shift_next = 6'(b + GAIN_OFF - 1) - 6'(proportional_gain);
      end
      if (discriminator[b] != discriminator[32]) spread_next = 6'(b + 1);
    end
  end

  always_ff @(posedge clk) begin
    discriminator_held <= discriminator;
    exponent <= exponent_next;
    spread <= spread_next;
    integral_shift <= integral_shift_next;
    proportional_shift <= proportional_shift_next;
  end

  // Normalized error e = sat16((q << 14) >>> r), which covers both shift directions, and q = 0 whenever p = 0.
  // e does not saturate exactly when q fits in r + 2 bits. A gain term e << k is then
  // ((q << (14 + k)) >>> r) with its low k bits cleared, and otherwise the term of the saturated e.
  logic signed [46:0] scaled;
  logic               error_fits;
  logic               negative;
  logic signed [15:0] error_next;
  logic signed [15:0] error;
  logic signed [34:0] integral;
  logic signed [34:0] proportional;

  function automatic logic signed [34:0] shifted_term(input logic signed [32:0] value, input logic [5:0] shift,
                                                      input logic [4:0] gain, input logic fits);
    logic signed [69:0] aligned;
    logic signed [38:0] term;
    if (gain >= 5'(GAIN_OFF)) return '0;
    if (!fits) return gain_term(value[32] ? 16'sh8000 : 16'sh7fff, gain);
    aligned = $signed({value, 37'b0}) >>> shift;
    term = aligned[38:0] & ~((39'd1 << gain) - 39'd1);
    if (term[38:33] != {6{term[38]}}) return term[38] ? -35'sh2_0000_0000 : 35'sh2_0000_0000;
    return term[34:0];
  endfunction

  assign scaled = $signed({discriminator_held, 14'b0}) >>> exponent;
  assign error_fits = spread <= 6'(exponent) + 6'd1;
  assign negative = discriminator_held[32];
  assign error_next = error_fits ? scaled[15:0] : (negative ? 16'sh8000 : 16'sh7fff);

  always_ff @(posedge clk) begin
    error <= error_next;
    integral <= shifted_term(discriminator_held, integral_shift, integral_gain, error_fits);
    proportional <= shifted_term(discriminator_held, proportional_shift, proportional_gain, error_fits);
  end

  // First half of the loop filter's sums: the low SPLIT bits with the accumulator, the high bits without it.
  // The accumulator is read a cycle before it is written, which holds because a tracker updates once a frame.
  logic signed [31:0]       accumulator [TRACKERS];
  logic signed [31:0]       accumulator_read;
  logic signed [31-SPLIT:0] accumulator_high;
  logic [SPLIT:0]           integral_low;
  logic [SPLIT+1:0]         both_low;
  logic signed [34-SPLIT:0] integral_high;
  logic signed [35-SPLIT:0] both_high;

  assign accumulator_read = accumulator[stage_tracker[4]];

  always_ff @(posedge clk) begin
    accumulator_high <= accumulator_read[31:SPLIT];
    integral_low <= (SPLIT+1)'(accumulator_read[SPLIT-1:0]) + (SPLIT+1)'(integral[SPLIT-1:0]);
    both_low <= (SPLIT+2)'(accumulator_read[SPLIT-1:0]) + (SPLIT+2)'(integral[SPLIT-1:0])
                + (SPLIT+2)'(proportional[SPLIT-1:0]);
    integral_high <= integral[34:SPLIT];
    both_high <= (36-SPLIT)'($signed(integral[34:SPLIT])) + (36-SPLIT)'($signed(proportional[34:SPLIT]));
  end

  // Lock detection, 16 samples in a row against the current state
  logic [3:0]  run_length [TRACKERS];
  logic [16:0] magnitude;
  logic        small_error;
  logic [1:0]  lock_tracker;

  assign lock_tracker = stage_tracker[4];
  assign magnitude = error < 0 ? -17'(error) : 17'(error);
  assign small_error = magnitude < {1'b0, threshold};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= '0;
      for (int t = 0; t < TRACKERS; t++) run_length[t] <= '0;
    end else if (restart) begin
      locked <= '0;
      for (int t = 0; t < TRACKERS; t++) run_length[t] <= '0;
    end else if (stage_valid[4]) begin
      if (stage_clear[4]) begin
        locked[lock_tracker] <= 1'b0;
        run_length[lock_tracker] <= '0;
      end else if (small_error == locked[lock_tracker]) begin
        run_length[lock_tracker] <= '0;
      end else if (run_length[lock_tracker] == 4'd15) begin
        locked[lock_tracker] <= small_error;
        run_length[lock_tracker] <= '0;
      end else begin
        run_length[lock_tracker] <= run_length[lock_tracker] + 4'd1;
      end
    end
  end

  // Loop filter, phi = sat32(sat32(acc + I) + P). acc stays in range, so acc + I can only leave it when I has
  // the sign of e, and P then has that sign or is 0: phi saturates the same way as acc + I, and is
  // sat32(acc + I + P) otherwise. The new accumulator and phi are each one AND-OR, with the clear folded in.
  localparam int TOP_WIDTH = 38 - SPLIT;

  function automatic logic outside(input logic signed [37:0] value);
    return value[37:31] != {7{value[37]}};
  endfunction

  logic [1:0]         filter_tracker;
  logic               filter_clear;
  logic signed [37:0] integral_sum;
  logic signed [37:0] both_sum;
  logic               integral_inside;
  logic               integral_above;
  logic               integral_below;
  logic               take_both;
  logic               take_high;
  logic               take_low;
  logic signed [31:0] accumulator_next;
  logic signed [31:0] phi_next;

  assign filter_tracker = stage_tracker[5];
  assign filter_clear = stage_clear[5];
  assign integral_sum = {TOP_WIDTH'(accumulator_high) + TOP_WIDTH'(integral_high)
                         + TOP_WIDTH'(integral_low[SPLIT]), integral_low[SPLIT-1:0]};
  assign both_sum = {TOP_WIDTH'(accumulator_high) + TOP_WIDTH'(both_high)
                     + TOP_WIDTH'(both_low[SPLIT+1:SPLIT]), both_low[SPLIT-1:0]};

  assign integral_inside = !filter_clear && !outside(integral_sum);
  assign integral_above = !filter_clear && outside(integral_sum) && !integral_sum[37];
  assign integral_below = !filter_clear && outside(integral_sum) && integral_sum[37];
  assign take_both = integral_inside && !outside(both_sum);
  assign take_high = integral_above || (integral_inside && outside(both_sum) && !both_sum[37]);
  assign take_low = integral_below || (integral_inside && outside(both_sum) && both_sum[37]);

  assign accumulator_next = ({32{integral_inside}} & integral_sum[31:0]) | ({32{integral_above}} & 32'h7fff_ffff)
                            | ({32{integral_below}} & 32'h8000_0000);
  assign phi_next = ({32{take_both}} & both_sum[31:0]) | ({32{take_high}} & 32'h7fff_ffff)
                    | ({32{take_low}} & 32'h8000_0000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TRACKERS; t++) accumulator[t] <= '0;
      phi_valid <= '0;
      phi <= '0;
    end else if (restart) begin
      for (int t = 0; t < TRACKERS; t++) accumulator[t] <= '0;
      phi_valid <= '0;
      phi <= '0;
    end else begin
      for (int t = 0; t < TRACKERS; t++) begin
        phi_valid[t] <= stage_valid[5] && filter_tracker == 2'(t);
        if (stage_valid[5] && filter_tracker == 2'(t)) begin
          accumulator[t] <= accumulator_next;
          phi[t*32 +: 32] <= phi_next;
        end
      end
    end
  end

  assign fll_correction = phi;

  // Checks rest from scan mode until the next reset, because the flops then hold shifted data
  logic scanned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scanned <= 1'b0;
    else if (scan_mode)
      scanned <= 1'b1;
  end

  // One update at a time, a tracker's updates at least two cycles apart, and no new settings taken while an
  // earlier update still reads them
  always_ff @(posedge clk) begin
    if (rst_n && !scan_mode && !scanned) begin
      assert ((dec_valid & (dec_valid - 1'b1)) == '0) else $error("two trackers update the FLL at once");
      if (stage_valid[4] && stage_valid[5]) begin
        assert (stage_tracker[4] != stage_tracker[5]) else $error("a tracker updates the FLL in consecutive cycles");
      end
      if (update && stage_valid[3:0] != '0) begin
        assert ({fll_kp, fll_ki, lock_threshold} == {proportional_gain, integral_gain, threshold})
          else $error("FLL settings change while an earlier update still reads them");
      end
    end
  end

endmodule
