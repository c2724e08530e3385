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

  // Saturation by the sign bits, which needs no carry chain
  function automatic logic signed [31:0] saturate32(input logic signed [37:0] value);
    if (value[37:31] == {7{value[37]}}) return value[31:0];
    return value[37] ? 32'sh8000_0000 : 32'sh7fff_ffff;
  endfunction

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

  // Operand registers
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [15:0] operand_previous_i;
  logic signed [15:0] operand_previous_q;

  always_ff @(posedge clk) begin
    operand_i <= sample_i;
    operand_q <= sample_q;
    operand_previous_i <= previous_i;
    operand_previous_q <= previous_q;
  end

  // Two-stage multipliers whose second stage forms q = d_n.Q d_(n-1).I - d_n.I d_(n-1).Q and p = |d_n|^2
  logic signed [15:0] multiplier_a [4];
  logic signed [15:0] multiplier_b [4];
  logic signed [24:0] partial_low [4];
  logic signed [23:0] partial_high [4];
  logic signed [32:0] product [4];
  logic signed [32:0] discriminator;
  logic [31:0]        power;

  always_comb begin
    multiplier_a[0] = operand_q;
    multiplier_b[0] = operand_previous_i;
    multiplier_a[1] = operand_i;
    multiplier_b[1] = operand_previous_q;
    multiplier_a[2] = operand_i;
    multiplier_b[2] = operand_i;
    multiplier_a[3] = operand_q;
    multiplier_b[3] = operand_q;
  end

  for (genvar m = 0; m < 4; m++) begin : g_multiplier
    always_ff @(posedge clk) begin
      partial_low[m] <= multiplier_a[m] * $signed({1'b0, multiplier_b[m][7:0]});
      partial_high[m] <= multiplier_a[m] * $signed(multiplier_b[m][15:8]);
    end

    assign product[m] = (partial_high[m] <<< 8) + partial_low[m];
  end

  always_ff @(posedge clk) begin
    discriminator <= product[0] - product[1];
    power <= 32'(product[2] + product[3]);
  end

  // Leading one of the power
  logic [4:0]         exponent_next;
  logic [4:0]         exponent;
  logic signed [32:0] discriminator_held;

  always_comb begin
    exponent_next = '0;
    for (int b = 0; b < 32; b++) begin
      if (power[b]) exponent_next = 5'(b);
    end
  end

  always_ff @(posedge clk) begin
    discriminator_held <= discriminator;
    exponent <= exponent_next;
  end

  // Normalized error and gain terms: (q << 14) >>> r covers both shift directions, and q = 0 whenever p = 0
  logic signed [46:0] scaled;
  logic signed [15:0] error_next;
  logic signed [15:0] error;
  logic signed [34:0] integral;
  logic signed [34:0] proportional;

  assign scaled = $signed({discriminator_held, 14'b0}) >>> exponent;

  always_comb begin
    if (scaled[46:15] == {32{scaled[46]}}) error_next = scaled[15:0];
    else error_next = scaled[46] ? 16'sh8000 : 16'sh7fff;
  end

  always_ff @(posedge clk) begin
    error <= error_next;
    integral <= gain_term(error_next, fll_ki);
    proportional <= gain_term(error_next, fll_kp);
  end

  // First half of the loop filter's sums: the low 16 bits with the accumulator, the high bits without it, and
  // the saturation bounds plus P. The accumulator is read a cycle before it is written, which holds because a
  // tracker updates once a frame.
  localparam logic signed [37:0] HIGH = 38'sh0_7fff_ffff;
  localparam logic signed [37:0] LOW = -38'sh0_8000_0000;

  logic signed [31:0] accumulator [TRACKERS];
  logic signed [31:0] accumulator_read;
  logic signed [15:0] accumulator_high;
  logic [16:0]        integral_low;
  logic [17:0]        both_low;
  logic signed [18:0] integral_high;
  logic signed [19:0] both_high;
  logic signed [31:0] phi_high;
  logic signed [31:0] phi_low;

  assign accumulator_read = accumulator[stage_tracker[4]];

  always_ff @(posedge clk) begin
    accumulator_high <= accumulator_read[31:16];
    integral_low <= 17'(accumulator_read[15:0]) + 17'(integral[15:0]);
    both_low <= 18'(accumulator_read[15:0]) + 18'(integral[15:0]) + 18'(proportional[15:0]);
    integral_high <= integral[34:16];
    both_high <= 20'($signed(integral[34:16])) + 20'($signed(proportional[34:16]));
    phi_high <= saturate32(HIGH + 38'(proportional));
    phi_low <= saturate32(LOW + 38'(proportional));
  end

  // Lock detection, 16 samples in a row against the current state
  logic [3:0]  run_length [TRACKERS];
  logic [16:0] magnitude;
  logic        small_error;
  logic [1:0]  lock_tracker;

  assign lock_tracker = stage_tracker[4];
  assign magnitude = error < 0 ? -17'(error) : 17'(error);
  assign small_error = magnitude < {1'b0, lock_threshold};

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

  // Loop filter. phi = sat32(sat32(acc + I) + P) comes from two sums in parallel: when acc + I saturates,
  // phi is the saturation bound plus P, formed a cycle earlier.
  logic [1:0]         filter_tracker;
  logic signed [37:0] integral_sum;
  logic signed [37:0] both_sum;
  logic signed [31:0] accumulator_next;
  logic signed [31:0] phi_next;

  assign filter_tracker = stage_tracker[5];
  assign integral_sum = {22'(accumulator_high) + 22'(integral_high) + 22'(integral_low[16]), integral_low[15:0]};
  assign both_sum = {22'(accumulator_high) + 22'(both_high) + 22'(both_low[17:16]), both_low[15:0]};
  assign accumulator_next = saturate32(integral_sum);

  always_comb begin
    if (integral_sum[37:31] == {7{integral_sum[37]}}) phi_next = saturate32(both_sum);
    else if (integral_sum[37]) phi_next = phi_low;
    else phi_next = phi_high;
  end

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
          accumulator[t] <= stage_clear[5] ? '0 : accumulator_next;
          phi[t*32 +: 32] <= stage_clear[5] ? '0 : phi_next;
        end
      end
    end
  end

  assign fll_correction = phi;

  // One update at a time, and a tracker's updates at least two cycles apart
  always_ff @(posedge clk) begin
    if (rst_n) assert ((dec_valid & (dec_valid - 1'b1)) == '0) else $error("two trackers update the FLL at once");
    if (rst_n && stage_valid[4] && stage_valid[5]) begin
      assert (stage_tracker[4] != stage_tracker[5]) else $error("a tracker updates the FLL in consecutive cycles");
    end
  end

endmodule
