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

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    for (int t = 0; t < TRACKERS; t++) begin
      logic expected_now;
      expected_now = head[t] != tail[t] && due[t][head[t]] == cycle;
      if (rst_n && phi_valid[t] != expected_now) begin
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
