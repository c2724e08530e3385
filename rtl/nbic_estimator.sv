// Shared NLMS estimator. Each tracker's est_start begins a pass that reads d_n back to d_(n-32) from that
// tracker's history memory, updates the 32 complex coefficients with the newest error and predicts y_(n+1) with
// the updated ones. The pass runs one tap per cycle through an update lane and a filter lane, all timed from the
// pass counter, and writes y_(n+1) back 43 cycles after est_start. Coefficients are double-buffered per tracker
// in one two-port memory, so a pass reads one bank and writes the other. The regressor power is kept as a running
// sum per tracker, which the update lane's multipliers update from |d_n|^2 and |d_(n-32)|^2 in their idle cycles.

module nbic_estimator #(
  parameter int TRACKERS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic                   restart,
  input  logic [3:0]             nlms_mu,
  input  logic [TRACKERS-1:0]    est_start,
  input  logic [TRACKERS*6-1:0]  est_index,
  input  logic [TRACKERS*6-1:0]  est_count,
  input  logic [TRACKERS*64-1:0] hist_read_data,
  output logic [TRACKERS-1:0]    hist_request,
  output logic [TRACKERS-1:0]    hist_write,
  output logic [TRACKERS*6-1:0]  hist_address,
  output logic [TRACKERS*32-1:0] hist_write_data
);

  localparam int READ_LAST = 32;
  localparam int DATA_FIRST = 3;
  localparam int UPDATE_FIRST = 5;
  localparam int ADD_FIRST = 8;
  localparam int FILTER_FIRST = 11;
  localparam int NEWEST_CYCLE = 4;
  localparam int OLDEST_CYCLE = 37;
  localparam int BANK_CYCLE = 41;
  localparam int WRITE_CYCLE = 42;

  // Saturation by the sign bits, which needs no carry chain
  function automatic logic signed [15:0] saturate16(input logic signed [39:0] value);
    if (value[39:15] == {25{value[39]}}) return value[15:0];
    return value[39] ? 16'sh8000 : 16'sh7fff;
  endfunction

  // Pass start
  logic       start;
  logic [1:0] start_tracker;

  always_comb begin
    start = |est_start;
    start_tracker = '0;
    for (int t = 0; t < TRACKERS; t++) begin
      if (est_start[t]) start_tracker = 2'(t);
    end
  end

  // Per-tracker state
  logic [TRACKERS-1:0] bank;
  logic [TRACKERS-1:0] written;
  logic [36:0]         power_sum [TRACKERS];
  logic [5:0]          power_exponent [TRACKERS];
  logic [36:0]         power_next;
  logic [5:0]          exponent_next;
  logic                power_update;
  logic [1:0]          power_tracker;

  // Pass counter and pass registers. The step exponent is taken in the pass's first cycle, in which the FLL
  // takes its own settings for the same sample, and not a cycle later where the step shift is formed.
  logic [5:0] pass_cycle;
  logic [1:0] pass_tracker;
  logic [5:0] pass_index;
  logic [5:0] pass_count;
  logic       pass_bank;
  logic [7:0] pass_written;
  logic       pass_first;
  logic [3:0] pass_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycle <= '0;
    end else if (restart) begin
      pass_cycle <= '0;
    end else if (start) begin
      pass_cycle <= 6'd1;
    end else if (pass_cycle == 6'(WRITE_CYCLE)) begin
      pass_cycle <= '0;
    end else if (pass_cycle != '0) begin
      pass_cycle <= pass_cycle + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_tracker <= '0;
      pass_index <= '0;
      pass_count <= '0;
      pass_bank <= 1'b0;
      pass_first <= 1'b0;
      pass_step <= '0;
    end else if (start) begin
      pass_tracker <= start_tracker;
      pass_index <= est_index[start_tracker*6 +: 6];
      pass_count <= est_count[start_tracker*6 +: 6];
      pass_bank <= bank[start_tracker];
      pass_first <= est_count[start_tracker*6 +: 6] == '0;
      pass_step <= nlms_mu;
    end
  end

  // One copy of the written flag per four bits of the coefficient word it selects, kept apart in synthesis
  for (genvar k = 0; k < 8; k++) begin : g_written
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) pass_written[k] <= 1'b0;
      else if (start) pass_written[k] <= written[start_tracker];
    end
  end

  logic reading;
  logic writing;

  assign reading = pass_cycle >= 6'd1 && pass_cycle <= 6'(READ_LAST);
  assign writing = pass_cycle == 6'(WRITE_CYCLE);

  // Per-tracker state updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= '0;
      written <= '0;
      for (int t = 0; t < TRACKERS; t++) power_sum[t] <= '0;
      for (int t = 0; t < TRACKERS; t++) power_exponent[t] <= '0;
    end else if (restart) begin
      bank <= '0;
      written <= '0;
      for (int t = 0; t < TRACKERS; t++) power_sum[t] <= '0;
      for (int t = 0; t < TRACKERS; t++) power_exponent[t] <= '0;
    end else begin
      if (power_update) begin
        power_sum[power_tracker] <= power_next;
        power_exponent[power_tracker] <= exponent_next;
      end
      if (pass_cycle == 6'(BANK_CYCLE)) begin
        bank[pass_tracker] <= ~bank[pass_tracker];
        written[pass_tracker] <= 1'b1;
      end
    end
  end

  // Step shift from the power exponent, which is stored with the power
  logic [5:0]         update_shift;
  logic [6:0]         shift_sum;

  always_comb begin
    exponent_next = '0;
    for (int b = 0; b < 37; b++) begin
      if (power_next[b]) exponent_next = 6'(b);
    end
  end

  assign shift_sum = 7'(power_exponent[pass_tracker]) + 7'(pass_step);

  always_ff @(posedge clk) begin
    if (pass_cycle == 6'd1) begin
      if (shift_sum <= 7'd14) update_shift <= '0;
      else if (shift_sum >= 7'd47) update_shift <= 6'd33;
      else update_shift <= 6'(shift_sum - 7'd14);
    end
  end

  // History port
  logic [31:0] estimate_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_request <= '0;
      hist_write <= '0;
      hist_address <= '0;
      hist_write_data <= '0;
    end else if (restart) begin
      hist_request <= '0;
      hist_write <= '0;
    end else begin
      for (int t = 0; t < TRACKERS; t++) begin
        if (start && start_tracker == 2'(t)) begin
          hist_request[t] <= 1'b1;
          hist_write[t] <= 1'b0;
          hist_address[t*6 +: 6] <= est_index[t*6 +: 6];
        end else if (pass_tracker == 2'(t) && (reading || writing)) begin
          hist_request[t] <= 1'b1;
          hist_write[t] <= writing;
          hist_address[t*6 +: 6] <= writing ? pass_index + 6'd1 : pass_index - pass_cycle;
        end else begin
          hist_request[t] <= 1'b0;
          hist_write[t] <= 1'b0;
        end
      end
      if (writing) hist_write_data <= {TRACKERS{estimate_word}};
    end
  end

  // Read data, masked beyond the words written
  logic [63:0]        word;
  logic               word_enable;
  logic [5:0]         next_tap;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [15:0] estimate_i;
  logic signed [15:0] estimate_q;

  assign next_tap = pass_cycle - 6'(DATA_FIRST - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) word_enable <= 1'b0;
    else word_enable <= next_tap <= pass_count;
  end

  assign word = hist_read_data[pass_tracker*64 +: 64];
  assign x_i = word_enable ? word[15:0] : '0;
  assign x_q = word_enable ? word[31:16] : '0;
  assign estimate_i = pass_first ? '0 : word[47:32];
  assign estimate_q = pass_first ? '0 : word[63:48];

  // Error, registered as the exact difference and saturated on its way to the operand registers
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;

  always_ff @(posedge clk) begin
    if (pass_cycle == 6'(DATA_FIRST)) begin
      difference_i <= 17'(x_i) - 17'(estimate_i);
      difference_q <= 17'(x_q) - 17'(estimate_q);
    end
  end

  assign error_i = saturate16(40'(difference_i));
  assign error_q = saturate16(40'(difference_q));

  // Regressor delay towards the filter lane. Its first stage equals an operand register of the update lane and
  // is kept apart from it.
  logic signed [15:0] delay_i [5];
  logic signed [15:0] delay_q [5];

  (* keep *) always_ff @(posedge clk) begin
    delay_i[0] <= x_i;
    delay_q[0] <= x_q;
    for (int k = 1; k < 5; k++) begin
      delay_i[k] <= delay_i[k-1];
      delay_q[k] <= delay_q[k-1];
    end
  end

  // Multipliers 0 to 3 serve the update lane, in pairs whose second stage adds (real) or subtracts (imaginary)
  // the pair's products. Pair 0 squares the power's samples when idle, d_n in cycle 4 and d_(n-32) in cycle
  // 37. Multipliers 4 to 7 serve the filter lane, which multiplies by -x_j.Q for its real part's subtraction
  // and adds their first stage straight into its sum. Each multiplier half has its own copy of a, loaded with
  // what the multiplier takes next, so no register drives more than one half. The copies carry keep, because
  // synthesis would otherwise merge them.
  logic signed [15:0] multiplier_a [8];
  logic signed [16:0] multiplier_b [8];
  logic signed [24:0] partial_low [8];
  logic signed [24:0] partial_high [8];
  logic signed [37:0] product [4];
  logic signed [32:0] pair_sum [2];
  logic signed [15:0] coefficient_next_i;
  logic signed [15:0] coefficient_next_q;
  logic               load_newest;
  logic               load_oldest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_newest <= 1'b0;
      load_oldest <= 1'b0;
    end else begin
      load_newest <= pass_cycle == 6'(NEWEST_CYCLE - 2);
      load_oldest <= pass_cycle == 6'(OLDEST_CYCLE - 2);
    end
  end

  always_comb begin
    multiplier_a[0] = load_newest ? x_i : load_oldest ? delay_i[0] : error_i;
    multiplier_b[0] = 17'(load_oldest ? delay_i[0] : x_i);
    multiplier_a[1] = load_newest ? x_q : load_oldest ? delay_q[0] : error_q;
    multiplier_b[1] = 17'(load_oldest ? delay_q[0] : x_q);
    multiplier_a[2] = error_q;
    multiplier_b[2] = 17'(x_i);
    multiplier_a[3] = error_i;
    multiplier_b[3] = 17'(x_q);
    multiplier_a[4] = coefficient_next_i;
    multiplier_b[4] = 17'(delay_i[4]);
    multiplier_a[5] = coefficient_next_q;
    multiplier_b[5] = -17'(delay_q[4]);
    multiplier_a[6] = coefficient_next_i;
    multiplier_b[6] = 17'(delay_q[4]);
    multiplier_a[7] = coefficient_next_q;
    multiplier_b[7] = 17'(delay_i[4]);
  end

  for (genvar m = 0; m < 8; m++) begin : g_multiplier
    logic signed [15:0] operand_low;
    logic signed [15:0] operand_high;
    logic signed [16:0] operand_b;

    (* keep *) always_ff @(posedge clk) operand_low <= multiplier_a[m];
    (* keep *) always_ff @(posedge clk) operand_high <= multiplier_a[m];
    (* keep *) always_ff @(posedge clk) operand_b <= multiplier_b[m];

    always_ff @(posedge clk) begin
      partial_low[m] <= operand_low * $signed({1'b0, operand_b[7:0]});
      partial_high[m] <= operand_high * $signed(operand_b[16:8]);
    end

    if (m < 4) begin : g_product
      assign product[m] = (38'(partial_high[m]) <<< 8) + 38'(partial_low[m]);
    end
  end

  always_ff @(posedge clk) begin
    pair_sum[0] <= 33'(product[0] + product[1]);
    pair_sum[1] <= 33'(product[2] - product[3]);
  end

  // Coefficient memory
  logic        coefficient_read;
  logic [7:0]  coefficient_read_address;
  logic        coefficient_write;
  logic [7:0]  coefficient_write_address;
  logic [31:0] coefficient_data;
  logic [31:0] coefficient_captured;
  logic [31:0] coefficient_word;
  logic [5:0]  update_tap;
  logic [5:0]  add_tap;

  assign update_tap = pass_cycle - 6'(UPDATE_FIRST);
  assign add_tap = pass_cycle - 6'(ADD_FIRST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_read <= 1'b0;
      coefficient_read_address <= '0;
      coefficient_write <= 1'b0;
      coefficient_write_address <= '0;
    end else begin
      coefficient_read <= !restart && pass_cycle >= 6'(UPDATE_FIRST) && update_tap < 6'd32;
      coefficient_read_address <= {pass_tracker, pass_bank, update_tap[4:0]};
      coefficient_write <= !restart && pass_cycle >= 6'(ADD_FIRST) && add_tap < 6'd32;
      coefficient_write_address <= {pass_tracker, ~pass_bank, add_tap[4:0]};
    end
  end

  nbic_sram_2p_256x32 u_coef_ram (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .write_enable  (coefficient_write),
    .write_address (coefficient_write_address),
    .write_data    (coefficient_word),
    .read_enable   (coefficient_read),
    .read_address  (coefficient_read_address),
    .read_data     (coefficient_data)
  );

  always_ff @(posedge clk) begin
    coefficient_captured <= coefficient_data;
  end

  // Update lane: e conj(x_(j+1)) shifted, then added to w_j with its rounding bit and saturated.
  // rnd(v, sh) equals (v >>> sh) plus bit sh - 1 of v, so the rounding costs no add before the shift. The
  // shift is fixed for the pass, so the rounding bit's position and the bits that must repeat the sign for
  // the shifted value to fit 18 bits are decoded once, and neither waits for the shifter.
  logic signed [32:0] shifted_real;
  logic signed [32:0] shifted_imag;
  logic [32:0]        rounding_select;
  logic [32:0]        overflow_mask;
  logic               overflow_real;
  logic               overflow_imag;
  logic signed [17:0] delta_i;
  logic signed [17:0] delta_q;
  logic signed [18:0] step_i;
  logic signed [18:0] step_q;
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  logic signed [15:0] updated_i;
  logic signed [15:0] updated_q;
  logic signed [15:0] fresh_i;
  logic signed [15:0] fresh_q;
  logic signed [15:0] coefficient_i;
  logic signed [15:0] coefficient_q;

  always_ff @(posedge clk) begin
    if (pass_cycle == 6'd2) begin
      for (int b = 0; b < 33; b++) begin
        rounding_select[b] <= update_shift != '0 && 6'(b) == update_shift - 6'd1;
        overflow_mask[b] <= 7'(b) >= 7'd17 + 7'(update_shift);
      end
    end
  end

  assign shifted_real = pair_sum[0] >>> update_shift;
  assign shifted_imag = pair_sum[1] >>> update_shift;
  assign overflow_real = |((pair_sum[0] ^ {33{pair_sum[0][32]}}) & overflow_mask);
  assign overflow_imag = |((pair_sum[1] ^ {33{pair_sum[1][32]}}) & overflow_mask);

  // A step beyond 2^17 saturates w_j whatever its value, so the add needs only 18 bits. The rounding bit joins the
  // step here, in a stage with time to spare, so that the coefficient's add has two operands.
  assign delta_i = overflow_real ? (pair_sum[0][32] ? -18'sd131071 : 18'sd131071) : shifted_real[17:0];
  assign delta_q = overflow_imag ? (pair_sum[1][32] ? -18'sd131071 : 18'sd131071) : shifted_imag[17:0];

  always_ff @(posedge clk) begin
    step_i <= 19'(delta_i) + 19'(|(pair_sum[0] & rounding_select));
    step_q <= 19'(delta_q) + 19'(|(pair_sum[1] & rounding_select));
  end

  // The coefficient's add was the block's longest path as one adder, 25 cells deep and 4.1 ns of the 7.14 ns cycle
  // on the routed database, so it is a carry-select adder.
  nbic_select_adder u_update_add_i (.coefficient(coefficient_captured[15:0]), .step(step_i), .sum(sum_i));
  nbic_select_adder u_update_add_q (.coefficient(coefficient_captured[31:16]), .step(step_q), .sum(sum_q));

  // A tracker's first pass since the restart reads its coefficients as 0. The sums with and without the old
  // coefficient are formed side by side, so the written flag selects at the end instead of gating the add.
  assign updated_i = saturate16(40'(sum_i));
  assign updated_q = saturate16(40'(sum_q));
  assign fresh_i = saturate16(40'(step_i));
  assign fresh_q = saturate16(40'(step_q));

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      coefficient_next_i[b] = pass_written[b / 4] ? updated_i[b] : fresh_i[b];
      coefficient_next_q[b] = pass_written[4 + b / 4] ? updated_q[b] : fresh_q[b];
    end
  end

  always_ff @(posedge clk) begin
    coefficient_i <= coefficient_next_i;
    coefficient_q <= coefficient_next_q;
  end

  assign coefficient_word = {coefficient_q, coefficient_i};

  // Filter lane: exact sum of w_j x_j from the rounding constant 2^13. It adds the multipliers' first stage
  // directly, so the last tap's sum is complete a cycle before the estimate is written.
  logic signed [37:0] filter_sum [2];
  logic               filter_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) filter_start <= 1'b0;
    else filter_start <= pass_cycle == 6'(FILTER_FIRST - 3);
  end

  for (genvar c = 0; c < 2; c++) begin : g_filter
    always_ff @(posedge clk) begin
      if (filter_start) filter_sum[c] <= 38'sd8192;
      else filter_sum[c] <= filter_sum[c] + 38'(partial_low[4 + 2*c]) + (38'(partial_high[4 + 2*c]) <<< 8)
                            + 38'(partial_low[5 + 2*c]) + (38'(partial_high[5 + 2*c]) <<< 8);
    end
  end

  assign estimate_word = {saturate16(40'(filter_sum[1] >>> 14)), saturate16(40'(filter_sum[0] >>> 14))};

  // Running power: P(n) = P(n-1) + |d_n|^2 - |d_(n-32)|^2, squared in cycles 4 and 37 and stored in cycle 43,
  // after the next pass may have started, so the tracker is kept aside. Both sums take two cycles, low half
  // first, because the squares arrive early.
  logic [32:0] newest_power;
  logic [32:0] oldest_power;
  logic [19:0] power_partial_low;
  logic [36:0] power_partial;
  logic [19:0] power_next_low;
  logic [17:0] power_next_high;

  always_ff @(posedge clk) begin
    if (pass_cycle == 6'(NEWEST_CYCLE + 2)) newest_power <= pair_sum[0];
    if (pass_cycle == 6'(NEWEST_CYCLE + 3)) begin
      power_partial_low <= 20'(power_sum[pass_tracker][18:0]) + 20'(newest_power[18:0]);
    end
    if (pass_cycle == 6'(NEWEST_CYCLE + 4)) begin
      power_partial <= {power_sum[pass_tracker][36:19] + 18'(newest_power[32:19]) + 18'(power_partial_low[19]),
                        power_partial_low[18:0]};
    end
    if (pass_cycle == 6'(OLDEST_CYCLE + 2)) oldest_power <= pair_sum[0];
    if (pass_cycle == 6'(OLDEST_CYCLE + 3)) power_next_low <= 20'(power_partial[18:0]) - 20'(oldest_power[18:0]);
    if (pass_cycle == 6'(OLDEST_CYCLE + 4)) begin
      power_next_high <= power_partial[36:19] - 18'(oldest_power[32:19]) - 18'(power_next_low[19]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_update <= 1'b0;
      power_tracker <= '0;
    end else begin
      power_update <= !restart && writing;
      power_tracker <= pass_tracker;
    end
  end

  assign power_next = {power_next_high, power_next_low[18:0]};

  // Checks rest from scan mode until the next reset, because the flops then hold shifted data
  logic scanned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scanned <= 1'b0;
    else if (scan_mode)
      scanned <= 1'b1;
  end

  // Pass spacing and memory collisions
  always_ff @(posedge clk) begin
    if (rst_n && !scan_mode && !scanned) begin
      if (start) begin
        assert (pass_cycle == '0 || pass_cycle == 6'(WRITE_CYCLE)) else $error("estimator passes overlap");
      end
      assert ((est_start & (est_start - 1'b1)) == '0) else $error("two est_start pulses in one cycle");
      if (coefficient_read && coefficient_write) begin
        assert (coefficient_read_address != coefficient_write_address) else $error("coefficient read meets write");
      end
    end
  end

endmodule
