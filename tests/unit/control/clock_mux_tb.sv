// Clock mux unit testbench: rate switching, refusals, stopped sources and lone resets
`timescale 1ns/1ps

module clock_mux_tb;

  localparam real WIDE_HALF   = 7.143 / 2.0;
  localparam real NARROW_HALF = 8.929 / 2.0;
  localparam real CFG_HALF    = 14.286 / 2.0;
  localparam real MIN_PHASE   = 3.5;

  logic clk_wide = 1'b0;
  logic clk_narrow = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_scan = 1'b0;
  logic wide_run = 1'b1;
  logic narrow_run = 1'b1;
  logic scan_mode = 1'b0;
  logic rst_core_n;
  logic rst_cfg_n;
  logic rate_write = 1'b0;
  logic rate_write_value = 1'b0;

  logic clk_core;
  logic clk_cfg_tree;
  logic core_reset_n;
  logic core_rst_n;
  logic [1:0] rate_allowed;
  logic rate_request;
  logic source;
  logic switching;
  logic [1:0] present;
  logic core_released;
  logic core_ready;
  logic switch_done;
  logic restart_pending;
  logic restart_ack;
  logic restart_seen;

  int errors = 0;
  int restarts = 0;
  int switch_cycles_max = 0;
  int running_switch_max = 0;
  real last_edge = 0.0;
  real last_rise = 0.0;
  bit hold_seen = 1'b0;
  bit shift_test = 1'b0;
  real core_period = 0.0;
  int core_edges = 0;

  // Clocks, each stoppable at its current level
  initial begin
    #1.3;
    forever #(WIDE_HALF) if (wide_run) clk_wide = !clk_wide;
  end

  initial begin
    #2.9;
    forever #(NARROW_HALF) if (narrow_run) clk_narrow = !clk_narrow;
  end

  always #(CFG_HALF) clk_cfg = !clk_cfg;
  always #20 clk_scan = !clk_scan;

  nbic_clock_mux dut (
    .clk_wide         (clk_wide),
    .clk_narrow       (clk_narrow),
    .clk_cfg          (clk_cfg),
    .clk_scan         (clk_scan),
    .scan_mode        (scan_mode),
    .rst_core_n       (rst_core_n),
    .rst_cfg_n        (rst_cfg_n),
    .clk_core         (clk_core),
    .clk_cfg_tree     (clk_cfg_tree),
    .core_reset_n     (core_reset_n),
    .core_rst_n       (core_rst_n),
    .rate_write       (rate_write),
    .rate_write_value (rate_write_value),
    .rate_allowed     (rate_allowed),
    .rate_request     (rate_request),
    .source           (source),
    .switching        (switching),
    .present          (present),
    .core_released    (core_released),
    .core_ready       (core_ready),
    .switch_done      (switch_done),
    .restart_pending  (restart_pending),
    .restart_ack      (restart_ack)
  );

  // Core side: reset release and restart acknowledge
  nbic_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (core_reset_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  nbic_sync u_sync_restart (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (restart_pending),
    .q     (restart_seen)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) restart_ack <= 1'b0;
    else             restart_ack <= restart_seen;
  end

  always @(negedge clk_core) if (core_rst_n && restart_seen && !restart_ack) restarts++;

  // Every clk_core phase must be at least the wide clock's high time
  always @(clk_core) begin
    if ($realtime > 0.0 && !shift_test) begin
      if ($realtime - last_edge < MIN_PHASE) begin
        $display("ERROR %0t: clk_core phase of %0.3f ns", $realtime, $realtime - last_edge);
        errors++;
      end
    end
    if (clk_core === 1'b1) begin
      core_period = $realtime - last_rise;
      last_rise = $realtime;
      core_edges++;
    end
    last_edge = $realtime;
  end

  always @(negedge core_reset_n) if (rst_core_n) hold_seen = 1'b1;

  always @(dut.wide_enable or dut.narrow_enable) begin
    if (dut.wide_enable === 1'b1 && dut.narrow_enable === 1'b1) begin
      $display("ERROR %0t: both enables high", $realtime);
      errors++;
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR %0t: %s", $realtime, what);
      errors++;
    end
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge clk_cfg);
  endtask

  // One RATE write; returns whether the mux allowed it
  task automatic write_rate(input logic value, output bit accepted);
    @(negedge clk_cfg);
    rate_write = 1'b1;
    rate_write_value = value;
    @(posedge clk_cfg);
    accepted = rate_allowed[value];
    #0.1;
    rate_write = 1'b0;
  endtask

  task automatic wait_switch(output int cycles);
    cycles = 0;
    while (!switch_done && cycles < 400) begin
      @(posedge clk_cfg);
      cycles++;
    end
    if (cycles >= 400) begin
      $display("ERROR %0t: switch did not complete", $realtime);
      errors++;
    end
    if (cycles > switch_cycles_max) switch_cycles_max = cycles;
  endtask

  task automatic check_period(input real expected, input string what);
    int start;
    start = core_edges;
    while (core_edges < start + 4) #1;
    check(core_period > expected - 0.01 && core_period < expected + 0.01, what);
  endtask

  task automatic switch_to(input logic value);
    bit accepted;
    int cycles;
    int restarts_before;
    restarts_before = restarts;
    write_rate(value, accepted);
    check(accepted, "switch refused");
    wait_switch(cycles);
    if (cycles > running_switch_max) running_switch_max = cycles;
    cfg_cycles(2);
    check(source == value && !switching && core_ready, "status after switch");
    check(restarts == restarts_before + 1, "one core restart per switch");
  endtask

  bit accepted;
  int cycles;
  int wide_cycles;
  int start_edges;
  real switch_start;

  initial begin
    // Power-up with both clocks running. The resets fall after time 0 so that every asynchronous reset sees them.
    #0.1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #50;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    wide_cycles = 0;
    while (!core_rst_n && wide_cycles < 20) begin
      @(posedge clk_wide);
      wide_cycles++;
    end
    $display("power-up: core reset released after %0d clk_wide cycles", wide_cycles);
    check(wide_cycles <= 10, "core reset release within 10 source cycles");
    cfg_cycles(6);
    check(!rate_request && !source && !switching && present == 2'b11 && core_ready, "status after power-up");
    check_period(7.143, "clk_core from clk_wide after power-up");

    // Switch to NARROW, with back-to-back writes refused
    switch_start = $realtime;
    write_rate(1'b1, accepted);
    check(accepted, "NARROW write refused");
    write_rate(1'b0, accepted);
    check(!accepted, "back-to-back WIDE write accepted");
    write_rate(1'b1, accepted);
    check(!accepted, "NARROW write accepted during its own switch");
    wait_switch(cycles);
    $display("switch to NARROW: %0d clk_cfg cycles after the refused writes", cycles);
    cfg_cycles(2);
    check(source && !switching && core_ready, "status after switch to NARROW");
    check_period(8.929, "clk_core from clk_narrow");
    write_rate(1'b1, accepted);
    cfg_cycles(2);
    check(accepted && !switching, "write of the rate in force");

    // Repeated switches at random spacing
    for (int i = 0; i < 40; i++) begin
      cfg_cycles($urandom_range(0, 3));
      switch_to(!rate_request);
    end
    check_period(8.929, "clk_core from clk_narrow after toggling");

    // A switch toward a stopped clock is refused
    wait (clk_wide == 1'b0);
    wide_run = 1'b0;
    cycles = 0;
    while (present[0] && cycles < 40) begin
      @(posedge clk_cfg);
      cycles++;
    end
    $display("clk_wide reported absent %0d clk_cfg cycles after it stopped", cycles);
    check(cycles >= 16 && cycles <= 20, "absent report time");
    cfg_cycles(4);
    check(present == 2'b10 && rate_allowed == 2'b10, "clk_wide reported absent");
    write_rate(1'b0, accepted);
    check(!accepted, "write toward a stopped clock accepted");
    cfg_cycles(4);
    check(!switching && source && core_ready, "stopped target left the mux alone");
    check_period(8.929, "clk_core still from clk_narrow");
    wide_run = 1'b1;
    cycles = 0;
    while (!present[0] && cycles < 40) begin
      @(posedge clk_cfg);
      cycles++;
    end
    $display("clk_wide reported present %0d clk_cfg cycles after it returned", cycles);
    check(cycles <= 6, "present report time");
    switch_to(1'b0);

    // The source being left stops high before its enable could fall
    wait (clk_wide == 1'b1);
    #0.5;
    wide_run = 1'b0;
    write_rate(1'b1, accepted);
    check(accepted, "switch away from a stopping source refused");
    wait_switch(cycles);
    check(hold_seen, "core not held in reset during the handoff");
    $display("switch away from a stopped source: %0d clk_cfg cycles", cycles);
    cfg_cycles(4);
    check(source && core_reset_n && core_rst_n && core_ready, "core on clk_narrow after the stopped source");
    check_period(8.929, "clk_core from clk_narrow after the stopped source");
    wide_run = 1'b1;
    cfg_cycles(8);

    // A pending switch waits for a target that stopped; a request back to the present clock is taken
    hold_seen = 1'b0;
    write_rate(1'b0, accepted);
    check(accepted, "WIDE write refused");
    wide_run = 1'b0;
    cfg_cycles(30);
    check(switching && present == 2'b10, "switch waiting on a stopped clk_wide");
    check(hold_seen && !core_rst_n, "core not held in reset while the target is stopped");
    check(rate_allowed == 2'b10, "request toward the present clock not offered");
    write_rate(1'b1, accepted);
    check(accepted, "request back to clk_narrow refused");
    wait_switch(cycles);
    cfg_cycles(4);
    check(source && !switching && core_ready, "back on clk_narrow");
    check_period(8.929, "clk_core from clk_narrow after the abandoned switch");
    wide_run = 1'b1;
    cfg_cycles(8);

    // The source in force stops: the core is held in reset until it runs again
    hold_seen = 1'b0;
    narrow_run = 1'b0;
    cfg_cycles(40);
    check(hold_seen && !core_rst_n && !core_ready && present == 2'b01, "core held in reset on a stopped clk_narrow");
    narrow_run = 1'b1;
    cfg_cycles(12);
    check(core_reset_n && core_rst_n && core_ready && source && !switching, "core back on clk_narrow");
    check_period(8.929, "clk_core from clk_narrow after it resumed");

    // rst_cfg_n alone leaves the sample clock running in NARROW
    start_edges = core_edges;
    #($urandom_range(0, 13));
    rst_cfg_n = 1'b0;
    #200;
    rst_cfg_n = 1'b1;
    cfg_cycles(4);
    check(rate_request && source && core_rst_n && core_ready, "rst_cfg_n alone changed the rate");
    check(core_edges - start_edges > 25, "clk_core kept running through rst_cfg_n");
    check_period(8.929, "clk_core from clk_narrow after rst_cfg_n");

    // rst_core_n alone resets the core but not the clock
    start_edges = core_edges;
    #($urandom_range(0, 13));
    rst_core_n = 1'b0;
    #1;
    check(!core_rst_n, "core reset not asserted");
    #200;
    check(core_edges - start_edges > 20, "clk_core stopped during rst_core_n");
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #0.1;
    check(core_rst_n, "core reset not released two clk_core edges after rst_core_n");
    cfg_cycles(4);
    check(rate_request && source && core_ready, "rst_core_n alone changed the rate");

    // Both resets together return the mux to WIDE
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #100;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    cfg_cycles(6);
    check(!rate_request && !source && core_ready, "both resets did not return to WIDE");
    check_period(7.143, "clk_core from clk_wide after both resets");

    // Shift: both trees from clk_scan, the reset pins straight through. The scan mux is not glitch-free, so the
    // phase check rests while scan_mode changes.
    shift_test = 1'b1;
    scan_mode = 1'b1;
    check_period(40.0, "clk_core from clk_scan");
    check(clk_cfg_tree === clk_scan, "clk_cfg tree from clk_scan");
    rst_core_n = 1'b0;
    #1;
    check(!core_reset_n && !core_rst_n, "core reset not passed straight in shift");
    rst_core_n = 1'b1;
    #1;
    check(core_reset_n && core_rst_n, "core reset release not passed straight in shift");
    scan_mode = 1'b0;
    cfg_cycles(10);
    shift_test = 1'b0;

    $display("longest switch between running clocks: %0d clk_cfg cycles", running_switch_max);
    $display("longest switch: %0d clk_cfg cycles", switch_cycles_max);
    if (errors == 0) $display("PASS clock_mux_tb");
    else $fatal(1, "FAIL clock_mux_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "FAIL clock_mux_tb: watchdog");
  end

endmodule
