// FLL unit testbench: updates from the reference model against the RTL, with the seven-cycle latency checked

`timescale 1ns/1ps

module fll_tb;

  parameter int TRACKERS = 3;
  localparam int LATENCY = 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic restart = 1'b0;
  logic [TRACKERS-1:0] dec_valid = '0;
  logic [TRACKERS*16-1:0] dec_i = '0;
  logic [TRACKERS*16-1:0] dec_q = '0;
  logic [TRACKERS*16-1:0] prev_i = '0;
  logic [TRACKERS*16-1:0] prev_q = '0;
  logic [4:0] fll_kp = '0;
  logic [4:0] fll_ki = '0;
  logic [15:0] lock_threshold = '0;
  logic [TRACKERS-1:0] freq_write = '0;
  logic [TRACKERS-1:0] phi_valid;
  logic [TRACKERS*32-1:0] phi;
  logic [TRACKERS-1:0] locked;
  logic [TRACKERS*32-1:0] fll_correction;

  always #5 clk = ~clk;

  nbic_fll #(.TRACKERS(TRACKERS)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .restart        (restart),
    .dec_valid      (dec_valid),
    .dec_i          (dec_i),
    .dec_q          (dec_q),
    .prev_i         (prev_i),
    .prev_q         (prev_q),
    .fll_kp         (fll_kp),
    .fll_ki         (fll_ki),
    .lock_threshold (lock_threshold),
    .freq_write     (freq_write),
    .phi_valid      (phi_valid),
    .phi            (phi),
    .locked         (locked),
    .fll_correction (fll_correction)
  );

  // Expected results in a small ring per tracker
  longint      cycle = 0;
  longint      due [TRACKERS][8];
  logic [31:0] expected_phi [TRACKERS][8];
  logic        expected_locked [TRACKERS][8];
  int          head [TRACKERS];
  int          tail [TRACKERS];
  int          errors = 0;
  int          checked = 0;
  bit          ring_checked = 1'b1;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    for (int t = 0; t < TRACKERS; t++) begin
      logic expected_now;
      expected_now = head[t] != tail[t] && due[t][head[t]] == cycle;
      if (rst_n && ring_checked && phi_valid[t] != expected_now) begin
        $display("ERROR tracker %0d: phi_valid %0d in cycle %0d", t, phi_valid[t], cycle);
        errors++;
      end
      if (expected_now) begin
        if (phi[t*32 +: 32] != expected_phi[t][head[t]] || locked[t] != expected_locked[t][head[t]]
            || fll_correction[t*32 +: 32] != expected_phi[t][head[t]]) begin
          $display("ERROR tracker %0d cycle %0d: phi %h locked %0d, expected %h %0d", t, cycle, phi[t*32 +: 32],
                   locked[t], expected_phi[t][head[t]], expected_locked[t][head[t]]);
          errors++;
        end
        checked++;
        head[t] = (head[t] + 1) % 8;
      end
    end
  end

  task automatic step();
    @(posedge clk);
    #1;
    dec_valid = '0;
    freq_write = '0;
  endtask

  // Reference loop filter for the gain changes below
  function automatic longint saturated(input longint value, input int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic longint loop_error(input logic [31:0] sample, input logic [31:0] previous);
    longint cross_product;
    longint power;
    int exponent;
    cross_product = longint'($signed(sample[31:16])) * longint'($signed(previous[15:0]))
            - longint'($signed(sample[15:0])) * longint'($signed(previous[31:16]));
    power = longint'($signed(sample[15:0])) * longint'($signed(sample[15:0]))
            + longint'($signed(sample[31:16])) * longint'($signed(sample[31:16]));
    if (power == 0) return 0;
    exponent = 0;
    while ((power >> (exponent + 1)) != 0) exponent++;
    if (exponent >= 14) return saturated(cross_product >>> (exponent - 14), 16);
    return saturated(cross_product <<< (14 - exponent), 16);
  endfunction

  function automatic longint gain_term(input longint error, input logic [4:0] shift);
    return shift >= 5'd24 ? 0 : error <<< shift;
  endfunction

  // One update of tracker 0, with kp and ki switched to new values offset cycles after the cycle that hands over
  // d_n (before it where negative). The update must use the old pair or the new one, never a mix: the new pair
  // when the switch comes before its first cycle ends, the old one otherwise.
  task automatic gain_update(input logic [31:0] sample, input logic [31:0] previous, input logic [4:0] new_kp,
                             input logic [4:0] new_ki, input int offset, inout longint accumulator,
                             input string label);
    longint error;
    longint old_accumulator;
    longint new_accumulator;
    longint old_phi;
    longint new_phi;
    longint due_at;
    logic [31:0] result;
    logic [4:0] old_kp;
    logic [4:0] old_ki;
    bit new_due;
    old_kp = fll_kp;
    old_ki = fll_ki;
    error = loop_error(sample, previous);
    old_accumulator = saturated(accumulator + gain_term(error, old_ki), 32);
    old_phi = saturated(old_accumulator + gain_term(error, old_kp), 32);
    new_accumulator = saturated(accumulator + gain_term(error, new_ki), 32);
    new_phi = saturated(new_accumulator + gain_term(error, new_kp), 32);
    new_due = offset <= 0;

    if (offset < 0) begin
      fll_kp = new_kp;
      fll_ki = new_ki;
      repeat (-offset) step();
    end
    dec_valid[0] = 1'b1;
    dec_i[15:0] = sample[15:0];
    dec_q[15:0] = sample[31:16];
    prev_i[15:0] = previous[15:0];
    prev_q[15:0] = previous[31:16];
    if (offset == 0) begin
      fll_kp = new_kp;
      fll_ki = new_ki;
    end
    due_at = cycle + LATENCY;
    for (int c = 1; cycle < due_at || c <= offset; c++) begin
      step();
      if (c == offset) begin
        fll_kp = new_kp;
        fll_ki = new_ki;
      end
      if (cycle < due_at && phi_valid[0]) begin
        $display("ERROR %s: phi_valid early, in cycle %0d", label, cycle);
        errors++;
      end
      if (cycle == due_at) begin
        @(negedge clk);
        if (!phi_valid[0]) begin
          $display("ERROR %s: no phi_valid %0d cycles after the update", label, LATENCY);
          errors++;
        end
        result = phi[31:0];
      end
    end

    if (result == 32'(old_phi) && old_phi != new_phi && new_due) begin
      $display("ERROR %s: phi %0d from the old gains kp %0d ki %0d, switched %0d cycles from the update's start",
               label, $signed(result), old_kp, old_ki, offset);
      errors++;
    end else if (result == 32'(new_phi) && old_phi != new_phi && !new_due) begin
      $display("ERROR %s: phi %0d from the new gains kp %0d ki %0d, switched %0d cycles into the update",
               label, $signed(result), new_kp, new_ki, offset);
      errors++;
    end else if (result != 32'(old_phi) && old_phi == new_phi) begin
      $display("ERROR %s: phi %0d, expected %0d", label, $signed(result), old_phi);
      errors++;
    end else if (result != 32'(old_phi) && result != 32'(new_phi)) begin
      $display("ERROR %s: phi %0d mixes the gains (old kp %0d ki %0d gives %0d, new kp %0d ki %0d gives %0d)",
               label, $signed(result), old_kp, old_ki, old_phi, new_kp, new_ki, new_phi);
      errors++;
    end
    checked++;
    accumulator = result == 32'(old_phi) ? old_accumulator : new_accumulator;
  endtask

  // Restart, one update on the old gains, the update that meets the switch, and one more on the new gains,
  // which shows what the switched update left in the accumulator
  task automatic gain_change(input logic [4:0] old_kp, input logic [4:0] old_ki, input logic [4:0] new_kp,
                             input logic [4:0] new_ki, input logic [31:0] sample, input logic [31:0] previous,
                             input int offset);
    longint accumulator;
    string label;
    label = $sformatf("FLL_GAIN 0x%02h%02h to 0x%02h%02h at %0d", old_ki, old_kp, new_ki, new_kp, offset);
    repeat (LATENCY + 3) step();
    restart = 1'b1;
    fll_kp = old_kp;
    fll_ki = old_ki;
    step();
    restart = 1'b0;
    repeat (2) step();
    accumulator = 0;
    gain_update(32'h0190_0258, 32'hFF38_0320, old_kp, old_ki, 0, accumulator, {label, ", first update"});
    repeat (12) step();
    gain_update(sample, previous, new_kp, new_ki, offset, accumulator, label);
    repeat (12) step();
    gain_update(previous, sample, new_kp, new_ki, 0, accumulator, {label, ", next update"});
  endtask

  // Sixteen updates with |e_f| under the threshold gain the lock. The threshold drops below |e_f| around the
  // sixteenth, which gains the lock with the old threshold and not with the new one.
  task automatic threshold_change(input int switch_at);
    longint accumulator;
    longint due_at;
    logic gained;
    string label;
    label = $sformatf("LOCK_THRESHOLD 8000 to 7000 at %0d", switch_at);
    repeat (LATENCY + 3) step();
    restart = 1'b1;
    fll_kp = 5'd24;
    fll_ki = 5'd24;
    lock_threshold = 16'd8000;
    step();
    restart = 1'b0;
    repeat (2) step();
    accumulator = 0;
    repeat (15) begin
      gain_update(32'h012C_03E8, 32'hFF38_03E8, 5'd24, 5'd24, 0, accumulator, label);
      repeat (4) step();
    end
    if (locked[0]) begin
      $display("ERROR %s: locked after 15 updates", label);
      errors++;
    end

    if (switch_at < 0) begin
      lock_threshold = 16'd7000;
      repeat (-switch_at) step();
    end
    dec_valid[0] = 1'b1;
    if (switch_at == 0) lock_threshold = 16'd7000;
    due_at = cycle + LATENCY;
    for (int c = 1; cycle < due_at || c <= switch_at; c++) begin
      step();
      if (c == switch_at) lock_threshold = 16'd7000;
      if (cycle == due_at) begin
        @(negedge clk);
        gained = locked[0];
      end
    end
    if (gained != (switch_at > 0)) begin
      $display("ERROR %s: the sixteenth update %s the lock", label, gained ? "gained" : "did not gain");
      errors++;
    end
    checked++;
  endtask

  initial begin
    int     file;
    int     fields;
    int     kind;
    int     tracker;
    int     gap;
    int     write;
    int     offset;
    logic [31:0] sample;
    logic [31:0] previous;
    logic [31:0] correction;
    int     lock;
    int     spare;
    longint next;
    string  path;
    string  header;

    if (!$value$plusargs("vectors=%s", path)) path = "tests/unit/fll/vectors.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    void'($fgets(header, file));

    for (int t = 0; t < TRACKERS; t++) begin
      head[t] = 0;
      tail[t] = 0;
    end
    repeat (3) step();
    rst_n = 1'b1;
    repeat (3) step();
    next = cycle;

    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h\n", kind, tracker, gap, write, offset, sample, previous,
                       correction, lock, spare);
      if (fields != 10) break;

      if (kind == 0) begin
        repeat (LATENCY + 3) step();
        restart = 1'b1;
        fll_kp = 5'(gap);
        fll_ki = 5'(write);
        lock_threshold = 16'(offset);
        step();
        restart = 1'b0;
        repeat (2) step();
        next = cycle;
        continue;
      end

      next = next + gap;
      if (tracker >= TRACKERS) continue;

      // FREQ write some cycles before the update, or in its own cycle
      if (write != 0) begin
        while (cycle < next - offset) step();
        freq_write[tracker] = 1'b1;
      end
      while (cycle < next) step();
      dec_valid[tracker] = 1'b1;
      dec_i[tracker*16 +: 16] = sample[15:0];
      dec_q[tracker*16 +: 16] = sample[31:16];
      prev_i[tracker*16 +: 16] = previous[15:0];
      prev_q[tracker*16 +: 16] = previous[31:16];
      due[tracker][tail[tracker]] = cycle + LATENCY;
      expected_phi[tracker][tail[tracker]] = correction;
      expected_locked[tracker][tail[tracker]] = lock[0];
      tail[tracker] = (tail[tracker] + 1) % 8;
      step();
    end
    $fclose(file);

    // Gain switches in every cycle around an update, among them kp 10 to 0 with ki off, and both terms off to
    // the reset gains, which saturates the accumulator if the update mixes the pairs
    repeat (LATENCY + 3) step();
    ring_checked = 1'b0;
    lock_threshold = 16'd2048;
    for (int switch_at = -2; switch_at <= LATENCY + 1; switch_at++) begin
      gain_change(5'd10, 5'd24, 5'd0, 5'd24, 32'h012C_03E8, 32'hFF38_03E8, switch_at);
      gain_change(5'd24, 5'd24, 5'd5, 5'd3, 32'h012C_03E8, 32'hFF38_03E8, switch_at);
      gain_change(5'd24, 5'd24, 5'd5, 5'd3, 32'hFED4_03E8, 32'h00C8_03E8, switch_at);
      gain_change(5'd5, 5'd3, 5'd24, 5'd24, 32'hFED4_03E8, 32'h00C8_03E8, switch_at);
      gain_change(5'd2, 5'd9, 5'd13, 5'd1, 32'h0064_F830, 32'hFF9C_F9C0, switch_at);
      threshold_change(switch_at);
    end

    repeat (LATENCY + 3) step();
    $display("FIGURE fll_updates %0d", checked);
    if (errors == 0 && checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
