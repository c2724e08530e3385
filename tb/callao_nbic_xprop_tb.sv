// Four-state power-up and traffic run of callao_nbic; every control output must stay known once reset has acted
`timescale 1ns/1ps

module callao_nbic_xprop_tb;

  localparam real WIDE_HALF   = 7.143 / 2.0;
  localparam real NARROW_HALF = 8.929 / 2.0;
  localparam real CFG_HALF    = 14.286 / 2.0;

  // Stream latency beyond the delay length, and the reset delay length
  localparam int PIPELINE      = 8;
  localparam int DEFAULT_DELAY = 512;

  // A rate switch between running clocks completes within this many clk_cfg cycles of its response
  localparam int SWITCH_TIME = 24;

  logic clk_wide = 1'b0;
  logic clk_narrow = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n;
  logic rst_cfg_n;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = 4'hF;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic irq;
  logic [7:0] scan_out;

  bit checking = 1'b0;
  int unknowns = 0;
  int failures = 0;
  int data_unknowns = 0;
  int valid_bursts = 0;

  initial begin
    #1.3;
    forever #(WIDE_HALF) clk_wide = !clk_wide;
  end

  initial begin
    #2.9;
    forever #(NARROW_HALF) clk_narrow = !clk_narrow;
  end

  initial begin
    #0.7;
    forever #(CFG_HALF) clk_cfg = !clk_cfg;
  end

  always #20 clk_scan = !clk_scan;

  callao_nbic dut (
    .clk_wide       (clk_wide),
    .clk_narrow     (clk_narrow),
    .clk_cfg        (clk_cfg),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // The netlist's registers see each clock edge up to about 2.7 ns after the port (the clk_core insertion limit).
  // The port budgets count from there, so the inputs change that much later than in the RTL run.
`ifdef NETLIST
  localparam real INSERTION = 2.9;
  wire core_rst_n = dut.\u_core_reset_sync.stages[1] ;
`else
  localparam real INSERTION = 0.0;
  wire core_rst_n = dut.core_rst_n;
`endif

  // Control outputs, sampled on every edge of either clock
  task automatic sample_outputs(input string clock);
    logic [10:0] control;
    control = {m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
               s_axil_rvalid, s_axil_rresp, irq};
    if ($isunknown(control)) begin
      if (unknowns < 10) begin
        $display("X at %0.3f ns (%s): m_axis_tvalid %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b irq %b",
                 $realtime, clock, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                 s_axil_arready, s_axil_rvalid, s_axil_rresp, irq);
      end
      unknowns++;
    end
    if ($isunknown(m_axis_tdata)) data_unknowns++;
  endtask

  always @(posedge clk_wide) if (checking) sample_outputs("clk_wide");
  always @(posedge clk_narrow) if (checking) sample_outputs("clk_narrow");
  always @(posedge clk_cfg) if (checking) sample_outputs("clk_cfg");
  always @(posedge clk_cfg) if (checking && (s_axil_rvalid === 1'b1) && $isunknown(s_axil_rdata)) unknowns++;
  always @(posedge m_axis_tvalid) valid_bursts++;

  // Stream input: one random sample, mostly valid, after each rising edge of the converter clock in force,
  // so that the block takes exactly the samples recorded here. Drawing on both clocks made the sample
  // taken at each edge depend on where the other clock's edges fell against it, which differs between
  // the RTL and the netlist with its clock insertion.
  localparam int EDGES = 8192;

  logic narrow_view = 1'b0;
  wire  sample_clock = narrow_view ? clk_narrow : clk_wide;
  bit   input_idle = 1'b0;
  int   edge_index = 0;
  logic drawn [EDGES];

  always @(posedge sample_clock) begin
    edge_index++;
    #(INSERTION + 0.5);
    s_axis_tvalid = !input_idle && $urandom_range(0, 9) != 0;
    s_axis_tdata = {{4{1'b0}}, 12'($urandom), {4{1'b0}}, 12'($urandom)};
    s_axis_tdata[31:28] = {4{s_axis_tdata[27]}};
    s_axis_tdata[15:12] = {4{s_axis_tdata[11]}};
    drawn[edge_index % EDGES] = s_axis_tvalid;
  end

  // Stream check. m_axis_tvalid after edge j is the valid bit of the sample drawn after edge j - (D + 8),
  // within one epoch (section Restart of the specification). After a restart the first valid output
  // must be the first valid sample drawn once the restart has certainly happened, and no valid sample
  // between them may be lost. An old epoch may still leave until a restarting write is answered, and is
  // then cut. Every output rise must be one that the drawn samples call for.
  typedef enum int {QUIET, FIND, RUN, PREFIX} stream_state_t;

  stream_state_t stream_state = QUIET;
  int   delay_length = DEFAULT_DELAY;
  int   latency = DEFAULT_DELAY + PIPELINE;
  int   restart_earliest = 0;
  int   restart_certain = 0;
  bit   cut = 1'b0;
  logic last_output = 1'b0;
  logic last_expected = 1'b0;
  int   sampled_rises = 0;
  int   expected_rises = 0;
  int   stream_errors = 0;
  event observed;

  function automatic void stream_error(input string text);
    if (stream_errors < 10) $display("stream at %0.3f ns, edge %0d: %s", $realtime, edge_index, text);
    stream_errors++;
  endfunction

  // A restart is under way, with sample 0 drawn no earlier than edge earliest
  function automatic void restart_from(input int earliest);
    restart_earliest = earliest;
    if (stream_state == RUN) begin
      stream_state = PREFIX;
      cut = 1'b0;
    end
  endfunction

  // From edge certain on, every drawn sample belongs to the new epoch
  function automatic void restart_done(input int certain);
    restart_certain = certain;
    latency = delay_length + PIPELINE;
    stream_state = FIND;
  endfunction

  // The output settles about 3.2 ns after the port edge on the netlist, so it is read 2 ns after the input changes
  always @(posedge sample_clock) begin
    logic output_valid;
    logic expected;
    int   sample;
    #(INSERTION + 2.5);
    output_valid = checking ? m_axis_tvalid : 1'b0;
    sample = edge_index - latency;
    expected = sample > 0 ? drawn[sample % EDGES] : 1'b0;
    if (output_valid === 1'b1 && last_output !== 1'b1) sampled_rises++;

    case (stream_state)
      QUIET: begin
        if (output_valid !== 1'b0) stream_error("output valid where no sample can leave");
      end

      FIND: begin
        if (output_valid === 1'b1) begin
          if (sample < restart_earliest)
            stream_error($sformatf("first output is the sample of edge %0d, before the restart at edge %0d", sample,
                                   restart_earliest));
          else if (expected !== 1'b1)
            stream_error($sformatf("first output is the sample of edge %0d, which was not valid", sample));
          for (int lost = restart_certain; lost < sample; lost++)
            if (drawn[lost % EDGES] === 1'b1) stream_error($sformatf("valid sample of edge %0d lost after the restart", lost));
          expected_rises++;
          stream_state = RUN;
          expected = 1'b1;
        end else if (output_valid !== 1'b0) begin
          stream_error("output unknown");
        end
      end

      RUN: begin
        if (expected && !last_expected) expected_rises++;
        if (output_valid !== expected)
          stream_error($sformatf("m_axis_tvalid %b for the sample of edge %0d, which had s_axis_tvalid %b", output_valid,
                                 sample, expected));
      end

      PREFIX: begin
        if (output_valid === 1'b1) begin
          if (cut || !expected) stream_error($sformatf("valid output for the sample of edge %0d after the cut or not valid", sample));
          else if (!last_expected) expected_rises++;
        end else if (output_valid !== 1'b0) begin
          stream_error("output unknown");
        end else if (expected) begin
          cut = 1'b1;
        end
      end
    endcase
    last_output = output_valid;
    last_expected = stream_state == QUIET ? 1'b0 : expected;
    -> observed;
  end

  // Register access, noting the edge of the stream clock at the response
  int response_edge;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input bit restarts = 1'b0);
    int cycles;
    @(negedge clk_cfg);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (s_axil_awready !== 1'b1 && cycles < 100);
    if (restarts && s_axil_awready === 1'b1) restart_from(edge_index);
    #(INSERTION + 0.1);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (s_axil_bvalid !== 1'b1 && cycles < 200) begin
      @(posedge clk_cfg);
      cycles++;
    end
    response_edge = edge_index + 1;
    #(INSERTION + 0.1);
    s_axil_bready = 1'b0;
    if (cycles >= 200) begin
      $display("write to %03h not answered", address);
      failures++;
    end
  endtask

  // A write to DELAY or TRACKER_ENABLE restarts the data path between its handshake and its response
  task automatic restarting_write(input logic [11:0] address, input logic [31:0] data);
    axi_write(address, data, 1'b1);
    if (address == 12'h100) delay_length = data;
    restart_done(response_edge);
  endtask

  // The core reset is asserted just after an output has been read, and released on a falling edge of the
  // sample clock. The sample presented in the third cycle after the release is sample 0.
  task automatic assert_core_reset();
    @(observed);
    rst_core_n = 1'b0;
    stream_state = QUIET;
  endtask

  task automatic release_core_reset();
    rst_core_n = 1'b1;
    delay_length = DEFAULT_DELAY;
    restart_from(edge_index + 2);
    restart_done(edge_index + 2);
  endtask

  // The input stays idle from the RATE write until the switch is surely complete, when the bench moves to
  // the new clock, so the first sample drawn after that is sample 0
  task automatic switch_rate(input bit narrow);
    input_idle = 1'b1;
    restart_from(edge_index);
    axi_write(12'h004, {31'd0, narrow});
    repeat (SWITCH_TIME + 4) @(posedge clk_cfg);
    wait (!clk_wide && !clk_narrow);
    narrow_view = narrow;
    @(posedge sample_clock);
    restart_done(edge_index);
    input_idle = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int cycles;
    @(negedge clk_cfg);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (s_axil_arready !== 1'b1 && cycles < 100);
    #(INSERTION + 0.1);
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1 && cycles < 200) begin
      @(posedge clk_cfg);
      cycles++;
    end
    data = s_axil_rdata;
    #(INSERTION + 0.1);
    s_axil_rready = 1'b0;
    if (cycles >= 200) begin
      $display("read of %03h not answered", address);
      failures++;
    end
  endtask

  logic [31:0] data;
  int source_cycles;

  initial begin
    // Resets fall after time 0 so that every asynchronous reset sees them; the clocks run throughout.
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #1;
    checking = 1'b1;
    #150;
    @(negedge sample_clock);
    rst_cfg_n = 1'b1;
    release_core_reset();

    // R6: clk_core toggles and the core reset ends within 10 source cycles of the release
    source_cycles = 0;
    while (core_rst_n !== 1'b1 && source_cycles < 50) begin
      @(posedge clk_wide);
      source_cycles++;
    end
    $display("core reset released %0d clk_wide cycles after the reset pins", source_cycles);
    if (source_cycles > 10) begin
      $display("core reset not released within 10 source cycles");
      failures++;
    end

    // Configuration and traffic
    repeat (8) @(posedge clk_cfg);
    axi_read(12'h008, data);
    $display("CLOCK_STATUS %08h", data);
    if (data !== 32'h0000_001C) failures++;
    axi_write(12'h010, 32'h0000_0FFF);
    axi_write(12'h200, 32'd700_000_000);
    axi_write(12'h220, 32'd1_400_000_000);
    restarting_write(12'h100, 32'd313);
    restarting_write(12'h104, 32'd3);
    repeat (200) @(posedge clk_cfg);
    axi_read(12'h114, data);
    axi_read(12'h00C, data);

    // Each reset alone in mid-traffic
    assert_core_reset();
    #100;
    @(negedge sample_clock);
    release_core_reset();
    repeat (100) @(posedge clk_cfg);
    restarting_write(12'h104, 32'd1);
    rst_cfg_n = 1'b0;
    #100;
    rst_cfg_n = 1'b1;
    repeat (10) @(posedge clk_cfg);

    // A rate switch each way
    switch_rate(1'b1);
    repeat (100 - SWITCH_TIME) @(posedge clk_cfg);
    switch_rate(1'b0);
    repeat (200) @(posedge clk_cfg);
    axi_read(12'h008, data);

    $display("m_axis_tvalid rose %0d times (%0d at the sampled edges); the driven samples call for %0d",
             valid_bursts, sampled_rises, expected_rises);
    if (expected_rises == 0) begin
      $display("stream: no valid output, so the run checked no epoch");
      failures++;
    end
    if (valid_bursts != expected_rises || sampled_rises != expected_rises) begin
      $display("stream: m_axis_tvalid rose %0d times where the driven samples call for %0d", valid_bursts,
               expected_rises);
      failures++;
    end
    if (stream_errors > 0) begin
      $display("%0d stream errors", stream_errors);
      failures++;
    end
    if (data_unknowns > 0) $display("note: m_axis_tdata held X on %0d sampled edges", data_unknowns);
    if (unknowns == 0 && failures == 0) $display("XPROP PASS");
    else $display("XPROP FAIL: %0d unknown control outputs, %0d other failures", unknowns, failures);
    $finish;
  end

  initial begin
    #200000;
    $display("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
