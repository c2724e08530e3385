// Register file unit testbench: the AXI4-Lite slave with the clock mux and the crossing, as the top wires them
`timescale 1ns/1ps

module regs_tb;

  localparam int TRACKERS = 2;
  localparam real WIDE_HALF   = 7.143 / 2.0;
  localparam real NARROW_HALF = 8.929 / 2.0;
  localparam real CFG_HALF    = 14.286 / 2.0;
  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic clk_wide = 1'b0;
  logic clk_narrow = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_scan = 1'b0;
  logic wide_run = 1'b1;
  logic narrow_run = 1'b1;
  logic rst_core_n;
  logic rst_cfg_n;

  logic [11:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic awready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = 4'hF;
  logic wvalid = 1'b0;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready = 1'b0;
  logic [11:0] araddr = '0;
  logic arvalid = 1'b0;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready = 1'b0;
  logic irq;

  logic clk_core;
  logic clk_cfg_tree;
  logic core_reset_n;
  logic core_rst_n;
  logic cfg_rst_n;
  logic power_reset_n;
  logic cfg_power_rst_n;
  logic core_power_rst_n;
  logic rate_write;
  logic rate_write_value;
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
  logic core_request;
  logic core_request_write;
  logic [11:0] core_request_address;
  logic [31:0] core_request_data;
  logic core_response;
  logic core_response_error;
  logic [31:0] core_response_data;
  logic [TRACKERS-1:0] lock_gained;
  logic [TRACKERS-1:0] lock_lost;
  logic saturation_event;
  logic separation_event;
  logic timeout_event;
  logic [9:0] delay_length;
  logic [TRACKERS-1:0] tracker_enable;
  logic [4:0] fll_kp;
  logic [4:0] fll_ki;
  logic [3:0] nlms_mu;
  logic [15:0] lock_threshold;
  logic [TRACKERS*32-1:0] freq;
  logic [TRACKERS-1:0] freq_write;
  logic restart_request;
  logic [TRACKERS-1:0] locked = '0;
  logic output_valid = 1'b0;
  logic saturation = 1'b0;

  int errors = 0;
  int restarts = 0;
  int applies = 0;
  int applies_before;
  logic apply_before_edge = 1'b0;
  int restarts_before;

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

  nbic_clock_mux u_clock_mux (
    .clk_wide         (clk_wide),
    .clk_narrow       (clk_narrow),
    .clk_cfg          (clk_cfg),
    .clk_scan         (clk_scan),
    .scan_mode        (1'b0),
    .rst_core_n       (rst_core_n),
    .rst_cfg_n        (rst_cfg_n),
    .clk_core         (clk_core),
    .clk_cfg_tree     (clk_cfg_tree),
    .core_reset_n     (core_reset_n),
    .core_rst_n       (core_rst_n),
    .power_reset_n    (power_reset_n),
    .cfg_power_rst_n  (cfg_power_rst_n),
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

  nbic_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (core_reset_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  nbic_reset_sync u_core_power_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (power_reset_n),
    .scan_mode (1'b0),
    .rst_n_out (core_power_rst_n)
  );

  nbic_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg_tree),
    .rst_n_in  (rst_cfg_n),
    .scan_mode (1'b0),
    .rst_n_out (cfg_rst_n)
  );

  nbic_regs #(.TRACKERS(TRACKERS)) u_regs (
    .clk                  (clk_cfg_tree),
    .rst_n                (cfg_rst_n),
    .s_axil_awaddr        (awaddr),
    .s_axil_awvalid       (awvalid),
    .s_axil_awready       (awready),
    .s_axil_wdata         (wdata),
    .s_axil_wstrb         (wstrb),
    .s_axil_wvalid        (wvalid),
    .s_axil_wready        (wready),
    .s_axil_bresp         (bresp),
    .s_axil_bvalid        (bvalid),
    .s_axil_bready        (bready),
    .s_axil_araddr        (araddr),
    .s_axil_arvalid       (arvalid),
    .s_axil_arready       (arready),
    .s_axil_rdata         (rdata),
    .s_axil_rresp         (rresp),
    .s_axil_rvalid        (rvalid),
    .s_axil_rready        (rready),
    .irq                  (irq),
    .rate_write           (rate_write),
    .rate_write_value     (rate_write_value),
    .rate_allowed         (rate_allowed),
    .rate_request         (rate_request),
    .source               (source),
    .switching            (switching),
    .present              (present),
    .core_ready           (core_ready),
    .switch_done          (switch_done),
    .core_request         (core_request),
    .core_request_write   (core_request_write),
    .core_request_address (core_request_address),
    .core_request_data    (core_request_data),
    .core_response        (core_response),
    .core_response_error  (core_response_error),
    .core_response_data   (core_response_data),
    .lock_gained          (lock_gained),
    .lock_lost            (lock_lost),
    .saturation_event     (saturation_event),
    .separation_event     (separation_event),
    .timeout_event        (timeout_event)
  );

  nbic_cdc #(.TRACKERS(TRACKERS)) u_cdc (
    .scan_mode        (1'b0),
    .clk_cfg          (clk_cfg_tree),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_power_rst_n  (cfg_power_rst_n),
    .request          (core_request),
    .request_write    (core_request_write),
    .request_address  (core_request_address),
    .request_data     (core_request_data),
    .response         (core_response),
    .response_error   (core_response_error),
    .response_data    (core_response_data),
    .core_released    (core_released),
    .lock_gained      (lock_gained),
    .lock_lost        (lock_lost),
    .saturation_event (saturation_event),
    .separation_event (separation_event),
    .timeout_event    (timeout_event),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .core_power_rst_n (core_power_rst_n),
    .restart_pending  (restart_pending),
    .restart_ack      (restart_ack),
    .delay_length     (delay_length),
    .tracker_enable   (tracker_enable),
    .fll_kp           (fll_kp),
    .fll_ki           (fll_ki),
    .nlms_mu          (nlms_mu),
    .lock_threshold   (lock_threshold),
    .freq             (freq),
    .freq_write       (freq_write),
    .restart_request  (restart_request),
    .locked           (locked),
    .fll_correction   ({32'hCAFE_0001, 32'h0000_BEEF}),
    .output_valid     (output_valid),
    .saturation       (saturation)
  );

  // An access counts as applied at the clk_core edge that takes it, so one whose clock stops first does not count
  always @(negedge clk_core) begin
    apply_before_edge = u_cdc.apply;
    if (core_rst_n === 1'b1 && restart_request) restarts++;
  end

  always @(posedge clk_core) if (core_rst_n === 1'b1 && apply_before_edge) applies++;

  // AXI4-Lite protocol rules seen at the port
  always @(negedge clk_cfg) begin
    if (cfg_rst_n === 1'b1) begin
      if (awready !== wready) begin
        $display("ERROR %0t: AWREADY and WREADY apart", $realtime);
        errors++;
      end
      if ((awready || arready) && (bvalid || rvalid)) begin
        $display("ERROR %0t: new transfer taken while a response is pending", $realtime);
        errors++;
      end
    end
    if (cfg_rst_n === 1'b0 && (awready || wready || arready || bvalid || rvalid)) begin
      $display("ERROR %0t: port active in reset", $realtime);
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

  // Write; cycles counts clk_cfg edges from the address handshake to BVALID
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, output int cycles);
    @(negedge clk_cfg);
    awaddr = address;
    wdata = data;
    wstrb = strobes;
    awvalid = 1'b1;
    wvalid = 1'b1;
    @(posedge clk_cfg);
    while (!awready) @(posedge clk_cfg);
    #0.1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    cycles = 0;
    while (!bvalid && cycles < 200) begin
      @(posedge clk_cfg);
      cycles++;
      #0.1;
    end
    check(cycles < 200, "no write response");
    response = bresp;
    @(negedge clk_cfg);
    bready = 1'b1;
    @(posedge clk_cfg);
    #0.1;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int cycles);
    @(negedge clk_cfg);
    araddr = address;
    arvalid = 1'b1;
    @(posedge clk_cfg);
    while (!arready) @(posedge clk_cfg);
    #0.1;
    arvalid = 1'b0;
    cycles = 0;
    while (!rvalid && cycles < 200) begin
      @(posedge clk_cfg);
      cycles++;
      #0.1;
    end
    check(cycles < 200, "no read response");
    data = rdata;
    response = rresp;
    @(negedge clk_cfg);
    rready = 1'b1;
    @(posedge clk_cfg);
    #0.1;
    rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    int cycles;
    axi_write(address, data, 4'hF, response, cycles);
    check(response == expected, $sformatf("write %08h to %03h answered %0d", data, address, response));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    int cycles;
    axi_read(address, data, response, cycles);
    check(response == expected_response && (response != OKAY || data == expected),
          $sformatf("read of %03h gave %08h answered %0d", address, data, response));
  endtask

  logic [31:0] data;
  logic [1:0] response;
  int cycles;
  int longest;
  int first_okay;
  bit clear_met_event;
  logic [1:0] first_response;

  initial begin
    #0.1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #80;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    cfg_cycles(10);

    // Local registers after reset
    read_expect(12'h000, 32'h4E42_4943, OKAY);
    read_expect(12'h004, 32'd0, OKAY);
    read_expect(12'h008, 32'h0000_001C, OKAY);
    read_expect(12'h00C, 32'd0, OKAY);
    read_expect(12'h010, 32'd0, OKAY);

    // Local latency and refusals
    longest = 0;
    axi_write(12'h010, 32'hFFFF_FFFF, 4'hF, response, cycles);
    check(response == OKAY && cycles <= 4, $sformatf("local write answered in %0d cycles", cycles));
    axi_read(12'h010, data, response, cycles);
    check(response == OKAY && cycles <= 4 && data == 32'h0000_0F33, $sformatf("IRQ_ENABLE %08h", data));
    write_expect(12'h000, 32'd1, SLVERR);
    write_expect(12'h008, 32'd1, SLVERR);
    write_expect(12'h014, 32'd1, SLVERR);
    read_expect(12'h014, 32'd0, SLVERR);
    read_expect(12'h002, 32'd0, SLVERR);
    axi_write(12'h010, 32'd0, 4'b0111, response, cycles);
    check(response == SLVERR, "partial strobe on a local register accepted");
    read_expect(12'h010, 32'h0000_0F33, OKAY);
    axi_write(12'h100, 32'd400, 4'b1110, response, cycles);
    check(response == SLVERR, "partial strobe on a core register accepted");
    read_expect(12'h100, 32'd512, OKAY);

    // Core registers through the crossing
    axi_write(12'h100, 32'd333, 4'hF, response, cycles);
    $display("core write answered %0d clk_cfg cycles after the handshake", cycles);
    check(response == OKAY && delay_length == 10'd333, "DELAY write");
    read_expect(12'h100, 32'd333, OKAY);
    write_expect(12'h100, 32'd100, SLVERR);
    read_expect(12'h204, 32'h0000_BEEF, OKAY);
    read_expect(12'h224, 32'hCAFE_0001, OKAY);

    // A write and a read presented together: the write goes first
    @(negedge clk_cfg);
    awaddr = 12'h110;
    wdata = 32'd2222;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    araddr = 12'h110;
    arvalid = 1'b1;
    bready = 1'b1;
    rready = 1'b1;
    @(posedge clk_cfg);
    while (!awready) begin
      check(!arready, "read taken before the write");
      @(posedge clk_cfg);
    end
    #0.1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    while (!arready) begin
      check(!rvalid, "read answered before the write");
      @(posedge clk_cfg);
    end
    #0.1;
    arvalid = 1'b0;
    while (!rvalid) @(posedge clk_cfg);
    check(rdata == 32'd2222 && rresp == OKAY, "read after the simultaneous write");
    @(negedge clk_cfg);
    bready = 1'b0;
    rready = 1'b0;

    // Rate switch, refusal during the switch, interrupt and W1C
    restarts_before = restarts;
    write_expect(12'h004, 32'd1, OKAY);
    axi_read(12'h008, data, response, cycles);
    check(data[1], "switch in progress not shown");
    write_expect(12'h004, 32'd0, SLVERR);
    cfg_cycles(40);
    read_expect(12'h008, 32'h0000_001D, OKAY);
    read_expect(12'h004, 32'd1, OKAY);
    read_expect(12'h00C, 32'h0000_0400, OKAY);
    check(irq, "irq for the completed switch");
    write_expect(12'h00C, 32'h0000_0400, OKAY);
    cfg_cycles(2);
    check(!irq, "irq after W1C");
    read_expect(12'h00C, 32'd0, OKAY);
    check(restarts == restarts_before + 1, "restart after the switch");

    // An event in the same cycle as its clearing write stays set
    clear_met_event = 1'b0;
    for (int offset = 0; offset < 24 && !clear_met_event; offset++) begin
      fork
        begin
          repeat (offset) @(posedge clk_core);
          write_expect(12'h00C, 32'h0000_0100, OKAY);
        end
        begin
          @(negedge clk_core);
          saturation = 1'b1;
          @(negedge clk_core);
          saturation = 1'b0;
        end
        begin
          repeat (30) begin
            @(negedge clk_cfg);
            if (u_regs.irq_clear[8] && saturation_event) clear_met_event = 1'b1;
          end
        end
      join
      cfg_cycles(20);
    end
    check(clear_met_event, "no clearing write met its event");
    read_expect(12'h00C, 32'h0000_0100, OKAY);
    write_expect(12'h00C, 32'h0000_0100, OKAY);

    // Lock events and core status
    locked = 2'b01;
    output_valid = 1'b1;
    cfg_cycles(8);
    read_expect(12'h00C, 32'h0000_0001, OKAY);
    read_expect(12'h114, 32'h0001_0001, OKAY);
    locked = 2'b00;
    cfg_cycles(8);
    read_expect(12'h00C, 32'h0000_0011, OKAY);
    write_expect(12'h00C, 32'hFFFF_FFFF, OKAY);

    // A switch toward a stopped clock is refused, and the core keeps answering
    write_expect(12'h004, 32'd0, OKAY);
    cfg_cycles(40);
    write_expect(12'h00C, 32'hFFFF_FFFF, OKAY);
    narrow_run = 1'b0;
    cfg_cycles(24);
    read_expect(12'h008, 32'h0000_0014, OKAY);
    axi_write(12'h004, 32'd1, 4'hF, response, cycles);
    check(response == SLVERR && cycles <= 4, "NARROW write with clk_narrow stopped");
    axi_write(12'h100, 32'd900, 4'hF, response, cycles);
    check(response == OKAY, "DELAY write after the refused switch");
    read_expect(12'h008, 32'h0000_0014, OKAY);
    narrow_run = 1'b1;
    cfg_cycles(10);

    // The source in force stops: core accesses time out, then a switch to the present clock restarts the core
    wide_run = 1'b0;
    cfg_cycles(4);
    axi_write(12'h100, 32'd700, 4'hF, response, cycles);
    $display("core write with clk_core stopped: SLVERR %0d clk_cfg cycles after the handshake", cycles);
    check(response == SLVERR && cycles <= 64, "time-out answer");
    read_expect(12'h00C, 32'h0000_0800, OKAY);
    read_expect(12'h008, 32'h0000_0008, OKAY);
    write_expect(12'h004, 32'd1, OKAY);
    cfg_cycles(40);
    read_expect(12'h008, 32'h0000_0019, OKAY);
    read_expect(12'h100, 32'd512, OKAY);
    wide_run = 1'b1;
    cfg_cycles(10);
    write_expect(12'h00C, 32'hFFFF_FFFF, OKAY);

    // A core write caught by a switch that stalls on a stopped target is refused and never applied
    write_expect(12'h004, 32'd0, OKAY);
    cfg_cycles(40);
    write_expect(12'h00C, 32'hFFFF_FFFF, OKAY);
    write_expect(12'h004, 32'd1, OKAY);
    narrow_run = 1'b0;
    applies_before = applies;
    axi_write(12'h100, 32'd800, 4'hF, response, cycles);
    check(response == SLVERR, "core write during a stalled switch");
    read_expect(12'h008, 32'h0000_0006, OKAY);
    write_expect(12'h004, 32'd0, OKAY);
    cfg_cycles(40);
    read_expect(12'h008, 32'h0000_0014, OKAY);
    read_expect(12'h100, 32'd512, OKAY);
    check(applies == applies_before + 1, "refused write applied after the switch was abandoned");
    narrow_run = 1'b1;
    cfg_cycles(10);
    write_expect(12'h004, 32'd1, OKAY);
    cfg_cycles(40);
    write_expect(12'h00C, 32'hFFFF_FFFF, OKAY);

    // clk_wide stops a few core edges after a core write reaches the crossing and returns after the time-out
    write_expect(12'h004, 32'd0, OKAY);
    cfg_cycles(40);
    for (int edges = 0; edges < 5; edges++) begin
      applies_before = applies;
      fork
        axi_write(12'h100, 32'd810 + edges, 4'hF, response, cycles);
        begin
          wait (u_cdc.request_level);
          repeat (edges) @(posedge clk_core);
          #0.2;
          wait (clk_wide == 1'b0);
          wide_run = 1'b0;
          #(14.286 * 80);
          wide_run = 1'b1;
        end
      join
      cfg_cycles(40);
      check(applies == applies_before + (response == OKAY),
            $sformatf("stop after %0d edges: answer %0d against %0d applied", edges, response, applies - applies_before));
    end
    write_expect(12'h004, 32'd1, OKAY);
    cfg_cycles(40);
    write_expect(12'h00C, 32'hFFFF_FFFF, OKAY);

    // rst_cfg_n alone in mid-transfer, and a write presented in the first cycle after it ends
    write_expect(12'h010, 32'h0000_0400, OKAY);
    fork
      axi_write(12'h110, 32'd4444, 4'hF, response, cycles);
      begin
        wait (u_cdc.request_level);
        rst_cfg_n = 1'b0;
      end
    join_any
    disable fork;
    awvalid = 1'b0;
    wvalid = 1'b0;
    #100;
    @(posedge clk_cfg);
    #0.1;
    rst_cfg_n = 1'b1;
    axi_write(12'h110, 32'd5555, 4'hF, response, cycles);
    check(response == OKAY, "write in the first cycle after rst_cfg_n");
    read_expect(12'h110, 32'd5555, OKAY);
    read_expect(12'h010, 32'd0, OKAY);
    read_expect(12'h004, 32'd1, OKAY);
    read_expect(12'h008, 32'h0000_001D, OKAY);

    // rst_core_n alone in mid-transfer: the answer matches what the core applied
    write_expect(12'h100, 32'd640, OKAY);
    applies_before = applies;
    fork
      axi_write(12'h110, 32'd6666, 4'hF, first_response, cycles);
      begin
        wait (u_cdc.request_level);
        rst_core_n = 1'b0;
        #100;
        rst_core_n = 1'b1;
      end
    join
    check(applies == applies_before + (first_response == OKAY), "core answer against what the core applied");
    read_expect(12'h100, 32'd512, OKAY);

    // A core write presented in the first cycle after rst_core_n ends
    rst_core_n = 1'b0;
    #100;
    @(posedge clk_cfg);
    #0.1;
    rst_core_n = 1'b1;
    applies_before = applies;
    axi_write(12'h100, 32'd777, 4'hF, response, cycles);
    cfg_cycles(2);
    check(response == SLVERR ? applies == applies_before : applies == applies_before + 1 && delay_length == 10'd777,
          "write in the first cycle after rst_core_n");
    $display("write in the first cycle after rst_core_n answered %0s", response == OKAY ? "OKAY" : "SLVERR");
    first_okay = 0;
    do begin
      axi_write(12'h10C, 32'd7, 4'hF, response, cycles);
      first_okay++;
    end while (response != OKAY && first_okay < 20);
    check(response == OKAY && nlms_mu == 4'd7, "core writes after rst_core_n");
    read_expect(12'h004, 32'd1, OKAY);

    if (errors == 0) $display("PASS regs_tb");
    else $fatal(1, "FAIL regs_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "FAIL regs_tb: watchdog");
  end

endmodule
