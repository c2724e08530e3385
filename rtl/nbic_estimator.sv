// Shared NLMS estimator. Each tracker's est_start begins a pass that reads d_n back to d_(n-32) from that
// tracker's history memory, updates the 32 complex coefficients with the newest error and predicts y_(n+1) with
// the updated ones. The pass runs one tap per cycle through an update lane and a filter lane, all timed from the
// pass counter, and writes y_(n+1) back 43 cycles after est_start. Coefficients are double-buffered per tracker
// in one two-port memory, so a pass reads one bank and writes the other. The regressor power is kept as a running
// sum per tracker, which the lanes' multipliers update from |d_n|^2 and |d_(n-32)|^2 in their idle cycles.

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

  localparam int PAIRS = 4;
  localparam int READ_LAST = 32;
  localparam int DATA_FIRST = 3;
  localparam int UPDATE_FIRST = 5;
  localparam int ADD_FIRST = 8;
  localparam int FILTER_FIRST = 11;
  localparam int NEWEST_CYCLE = 4;
  localparam int OLDEST_CYCLE = 41;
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
  logic [36:0]         power_next;
  logic                power_update;
  logic [1:0]          power_tracker;

  // Pass counter and pass registers
  logic [5:0] pass_cycle;
  logic [1:0] pass_tracker;
  logic [5:0] pass_index;
  logic [5:0] pass_count;
  logic       pass_bank;
  logic       pass_written;
  logic       pass_first;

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
      pass_written <= 1'b0;
      pass_first <= 1'b0;
    end else if (start) begin
      pass_tracker <= start_tracker;
      pass_index <= est_index[start_tracker*6 +: 6];
      pass_count <= est_count[start_tracker*6 +: 6];
      pass_bank <= bank[start_tracker];
      pass_written <= written[start_tracker];
      pass_first <= est_count[start_tracker*6 +: 6] == '0;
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
    end else if (restart) begin
      bank <= '0;
      written <= '0;
      for (int t = 0; t < TRACKERS; t++) power_sum[t] <= '0;
    end else begin
      if (power_update) power_sum[power_tracker] <= power_next;
      if (pass_cycle == 6'(BANK_CYCLE)) begin
        bank[pass_tracker] <= ~bank[pass_tracker];
        written[pass_tracker] <= 1'b1;
      end
    end
  end

  // Step shift from the power exponent
  logic [5:0]         exponent;
  logic [5:0]         update_shift;
  logic [6:0]         shift_sum;

  always_comb begin
    exponent = '0;
    for (int b = 0; b < 37; b++) begin
      if (power_sum[pass_tracker][b]) exponent = 6'(b);
    end
  end

  assign shift_sum = 7'(exponent) + 7'(nlms_mu);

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

  // Error
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;

  always_ff @(posedge clk) begin
    if (pass_cycle == 6'(DATA_FIRST)) begin
      error_i <= saturate16(40'(x_i) - 40'(estimate_i));
      error_q <= saturate16(40'(x_q) - 40'(estimate_q));
    end
  end

  // Regressor register and its delay to the filter lane
  logic signed [15:0] delay_i [6];
  logic signed [15:0] delay_q [6];

  always_ff @(posedge clk) begin
    delay_i[0] <= x_i;
    delay_q[0] <= x_q;
    for (int k = 1; k < 6; k++) begin
      delay_i[k] <= delay_i[k-1];
      delay_q[k] <= delay_q[k-1];
    end
  end

  // Two-stage multipliers in pairs, whose second stage adds or subtracts the pair's products: update real and
  // imaginary (0, 1), filter real and imaginary (2, 3). Pairs 0 and 3 square the power's samples when idle.
  localparam logic [PAIRS-1:0] PAIR_SUBTRACT = 4'b0110;

  logic signed [15:0] multiplier_a [2*PAIRS];
  logic signed [15:0] multiplier_b [2*PAIRS];
  logic signed [24:0] partial_low [2*PAIRS];
  logic signed [23:0] partial_high [2*PAIRS];
  logic signed [32:0] product [2*PAIRS];
  logic signed [32:0] pair_sum [PAIRS];
  logic signed [15:0] coefficient_i;
  logic signed [15:0] coefficient_q;
  logic               square_newest;
  logic               square_oldest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_newest <= 1'b0;
      square_oldest <= 1'b0;
    end else begin
      square_newest <= pass_cycle == 6'(NEWEST_CYCLE - 1);
      square_oldest <= pass_cycle == 6'(OLDEST_CYCLE - 1);
    end
  end

  always_comb begin
    multiplier_a[0] = square_newest ? delay_i[0] : error_i;
    multiplier_b[0] = delay_i[0];
    multiplier_a[1] = square_newest ? delay_q[0] : error_q;
    multiplier_b[1] = delay_q[0];
    multiplier_a[2] = error_q;
    multiplier_b[2] = delay_i[0];
    multiplier_a[3] = error_i;
    multiplier_b[3] = delay_q[0];
    multiplier_a[4] = coefficient_i;
    multiplier_b[4] = delay_i[5];
    multiplier_a[5] = coefficient_q;
    multiplier_b[5] = delay_q[5];
    multiplier_a[6] = square_oldest ? delay_q[5] : coefficient_i;
    multiplier_b[6] = delay_q[5];
    multiplier_a[7] = square_oldest ? delay_i[5] : coefficient_q;
    multiplier_b[7] = delay_i[5];
  end

  for (genvar m = 0; m < 2 * PAIRS; m++) begin : g_multiplier
    always_ff @(posedge clk) begin
      partial_low[m] <= multiplier_a[m] * $signed({1'b0, multiplier_b[m][7:0]});
      partial_high[m] <= multiplier_a[m] * $signed(multiplier_b[m][15:8]);
    end

    assign product[m] = (partial_high[m] <<< 8) + partial_low[m];
  end

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    always_ff @(posedge clk) begin
      if (PAIR_SUBTRACT[k]) pair_sum[k] <= product[2*k] - product[2*k+1];
      else pair_sum[k] <= product[2*k] + product[2*k+1];
    end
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
  // rnd(v, sh) equals (v >>> sh) plus bit sh - 1 of v, so the rounding costs no add before the shift.
  logic signed [32:0] shifted_real;
  logic signed [32:0] shifted_imag;
  logic               rounding_real;
  logic               rounding_imag;
  logic signed [17:0] delta_i;
  logic signed [17:0] delta_q;
  logic               carry_i;
  logic               carry_q;
  logic signed [15:0] old_i;
  logic signed [15:0] old_q;

  assign shifted_real = pair_sum[0] >>> update_shift;
  assign shifted_imag = pair_sum[1] >>> update_shift;
  assign rounding_real = update_shift != '0 && pair_sum[0][update_shift - 6'd1];
  assign rounding_imag = update_shift != '0 && pair_sum[1][update_shift - 6'd1];

  // A step beyond 2^17 saturates w_j whatever its value, so the add needs only 18 bits
  always_ff @(posedge clk) begin
    if (shifted_real[32:17] == {16{shifted_real[32]}}) delta_i <= shifted_real[17:0];
    else delta_i <= shifted_real[32] ? -18'sd131071 : 18'sd131071;
    if (shifted_imag[32:17] == {16{shifted_imag[32]}}) delta_q <= shifted_imag[17:0];
    else delta_q <= shifted_imag[32] ? -18'sd131071 : 18'sd131071;
    carry_i <= rounding_real;
    carry_q <= rounding_imag;
  end

  // A tracker's first pass since the restart reads its coefficients as 0
  assign old_i = pass_written ? coefficient_captured[15:0] : '0;
  assign old_q = pass_written ? coefficient_captured[31:16] : '0;

  always_ff @(posedge clk) begin
    coefficient_i <= saturate16(40'(old_i) + 40'(delta_i) + 40'(carry_i));
    coefficient_q <= saturate16(40'(old_q) + 40'(delta_q) + 40'(carry_q));
  end

  assign coefficient_word = {coefficient_q, coefficient_i};

  // Filter lane: exact sum of w_j x_j. The sum starts from the rounding constant 2^13, and the last tap's
  // sum goes straight to the estimate, so y(n+1) is ready in the cycle after the last product.
  logic signed [37:0] filter_real;
  logic signed [37:0] filter_imag;
  logic signed [37:0] filter_real_base;
  logic signed [37:0] filter_imag_base;
  logic signed [37:0] filter_real_next;
  logic signed [37:0] filter_imag_next;

  logic filter_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) filter_first <= 1'b0;
    else filter_first <= pass_cycle == 6'(FILTER_FIRST - 1);
  end

  assign filter_real_base = filter_first ? 38'sd8192 : filter_real;
  assign filter_imag_base = filter_first ? 38'sd8192 : filter_imag;
  assign filter_real_next = filter_real_base + 38'(pair_sum[2]);
  assign filter_imag_next = filter_imag_base + 38'(pair_sum[3]);

  always_ff @(posedge clk) begin
    filter_real <= filter_real_next;
    filter_imag <= filter_imag_next;
  end

  assign estimate_word = {saturate16(40'(filter_imag_next >>> 14)), saturate16(40'(filter_real_next >>> 14))};

  // Running power: P(n) = P(n-1) + |d_n|^2 - |d_(n-32)|^2, squared in cycles 4 and 41 and stored in cycle 43,
  // after the next pass may have started, so the tracker is kept aside
  logic [32:0] newest_power;

  always_ff @(posedge clk) begin
    if (pass_cycle == 6'(NEWEST_CYCLE + 2)) newest_power <= pair_sum[0];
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

  assign power_next = power_sum[power_tracker] + 37'(newest_power) - 37'(pair_sum[3]);

  // Pass spacing and memory collisions
  always_ff @(posedge clk) begin
    if (rst_n && start) begin
      assert (pass_cycle == '0 || pass_cycle == 6'(WRITE_CYCLE)) else $error("estimator passes overlap");
    end
    if (rst_n) assert ((est_start & (est_start - 1'b1)) == '0) else $error("two est_start pulses in one cycle");
    if (rst_n && coefficient_read && coefficient_write) begin
      assert (coefficient_read_address != coefficient_write_address) else $error("coefficient read meets write");
    end
  end

endmodule
