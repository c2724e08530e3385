// Estimator unit testbench: model passes against the RTL, with the history port checked slot by slot

`timescale 1ns/1ps

module estimator_tb;

  parameter int TRACKERS = 3;
  localparam int E0 = 2;
  localparam int WRITE_SLOT = 43;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic restart = 1'b0;
  logic [3:0] nlms_mu = 4'd3;
  logic [TRACKERS-1:0] est_start = '0;
  logic [TRACKERS*6-1:0] est_index = '0;
  logic [TRACKERS*6-1:0] est_count = '0;
  logic [TRACKERS*64-1:0] hist_read_data;
  logic [TRACKERS-1:0] hist_request;
  logic [TRACKERS-1:0] hist_write;
  logic [TRACKERS*6-1:0] hist_address;
  logic [TRACKERS*32-1:0] hist_write_data;

  always #5 clk = ~clk;

  nbic_estimator #(.TRACKERS(TRACKERS)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .restart         (restart),
    .nlms_mu         (nlms_mu),
    .est_start       (est_start),
    .est_index       (est_index),
    .est_count       (est_count),
    .hist_read_data  (hist_read_data),
    .hist_request    (hist_request),
    .hist_write      (hist_write),
    .hist_address    (hist_address),
    .hist_write_data (hist_write_data)
  );

  // History memories: request in c, data visible in c + 2
  logic [63:0] memory [TRACKERS][64];
  logic [63:0] macro_out [TRACKERS];
  logic        bench_write [TRACKERS];
  logic [5:0]  bench_address [TRACKERS];
  logic [31:0] bench_data [TRACKERS];

  always @(posedge clk) begin
    for (int t = 0; t < TRACKERS; t++) begin
      if (bench_write[t]) memory[t][bench_address[t]][31:0] <= bench_data[t];
      if (hist_request[t] && hist_write[t]) memory[t][hist_address[t*6 +: 6]][63:32] <= hist_write_data[t*32 +: 32];
      else if (hist_request[t]) macro_out[t] <= memory[t][hist_address[t*6 +: 6]];
      hist_read_data[t*64 +: 64] <= macro_out[t];
    end
  end

  // Expected pass per tracker
  longint      cycle = 0;
  longint      pass_start [TRACKERS];
  logic [5:0]  pass_index [TRACKERS];
  logic [31:0] pass_expected [TRACKERS];
  logic        pass_open [TRACKERS];
  int          pass_reads [TRACKERS];
  int          errors = 0;
  int          checked = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Slot check on the falling edge
  always @(negedge clk) begin
    for (int t = 0; t < TRACKERS; t++) begin
      longint offset;
      offset = cycle - pass_start[t];
      if (rst_n && hist_request[t]) begin
        if (bench_write[t]) begin
          $display("ERROR tracker %0d: estimator request meets the d_n write in cycle %0d", t, cycle);
          errors++;
        end else if (offset >= 1 && offset <= 33) begin
          pass_reads[t]++;
          if (hist_write[t] || hist_address[t*6 +: 6] != pass_index[t] - 6'(offset - 1)) begin
            $display("ERROR tracker %0d: read slot %0d address %0d write %0d", t, offset,
                     hist_address[t*6 +: 6], hist_write[t]);
            errors++;
          end
        end else if (offset == WRITE_SLOT && pass_open[t]) begin
          if (!hist_write[t] || pass_reads[t] != 33 || hist_address[t*6 +: 6] != pass_index[t] + 6'd1
              || hist_write_data[t*32 +: 32] != pass_expected[t]) begin
            $display("ERROR tracker %0d pass at %0d: wrote %h at %0d, expected %h at %0d", t, pass_start[t],
                     hist_write_data[t*32 +: 32], hist_address[t*6 +: 6], pass_expected[t], pass_index[t] + 6'd1);
            errors++;
          end
          checked++;
          pass_open[t] = 1'b0;
        end else begin
          $display("ERROR tracker %0d: request outside the slots, cycle %0d after est_start", t, offset);
          errors++;
        end
      end else if (rst_n && pass_open[t] && offset >= WRITE_SLOT) begin
        $display("ERROR tracker %0d: no estimate written for the pass at %0d", t, pass_start[t]);
        errors++;
        pass_open[t] = 1'b0;
      end
    end
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // Memory contents are unknown after a restart
  task automatic scramble();
    for (int t = 0; t < TRACKERS; t++) begin
      for (int a = 0; a < 64; a++) memory[t][a] = {$urandom, $urandom};
    end
  endtask

  initial begin
    int     file;
    int     fields;
    int     kind;
    int     tracker;
    int     n;
    int     mu;
    int     abort;
    logic [31:0] d;
    logic [31:0] y;
    longint base;
    longint last_start;
    string  path;
    string  header;

    if (!$value$plusargs("vectors=%s", path)) path = "tests/unit/estimator/vectors.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    void'($fgets(header, file));

    for (int t = 0; t < TRACKERS; t++) begin
      bench_write[t] = 1'b0;
      bench_address[t] = '0;
      bench_data[t] = '0;
      pass_open[t] = 1'b0;
      pass_start[t] = -1000;
      macro_out[t] = {$urandom, $urandom};
    end
    scramble();
    repeat (3) step();
    rst_n = 1'b1;
    repeat (3) step();
    base = cycle;
    last_start = cycle;

    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h\n", kind, tracker, n, mu, d, y);
      if (fields != 6) break;

      if (kind == 0) begin
        // Restart, either inside the last pass or after it has finished
        abort = tracker;
        if (abort != 0) begin
          while (cycle < last_start + 20) step();
          for (int t = 0; t < TRACKERS; t++) pass_open[t] = 1'b0;
        end else begin
          while (cycle < last_start + 60) step();
        end
        restart = 1'b1;
        nlms_mu = 4'(mu);
        step();
        restart = 1'b0;
        scramble();
        repeat (5) step();
        base = cycle;
        continue;
      end

      if (tracker >= TRACKERS) continue;

      // Decimation instant, then d_n written in the est_start cycle itself
      while (cycle < base + 128 * n + (128 * tracker) / TRACKERS + E0) step();
      bench_write[tracker] = 1'b1;
      bench_address[tracker] = 6'(n);
      bench_data[tracker] = d;
      est_start[tracker] = 1'b1;
      est_index[tracker*6 +: 6] = 6'(n);
      est_count[tracker*6 +: 6] = n < 33 ? 6'(n) : 6'd33;
      pass_start[tracker] = cycle;
      pass_index[tracker] = 6'(n);
      pass_expected[tracker] = y;
      pass_open[tracker] = 1'b1;
      pass_reads[tracker] = 0;
      last_start = cycle;
      step();
      bench_write[tracker] = 1'b0;
      est_start[tracker] = 1'b0;
    end
    $fclose(file);

    repeat (80) step();
    $display("FIGURE estimator_passes %0d", checked);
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
