// Top-level testbench of callao_nbic

module callao_nbic_tb;
  import nbic_tb_pkg::*;

  // Clocks
  real wide_period = 7.143;
  real narrow_period = 8.929;
  real cfg_period = 14.286;
  real scan_period = 40.0;
  bit  wide_running = 1'b1;
  bit  narrow_running = 1'b1;

  logic clk_wide;
  logic clk_narrow;
  logic clk_cfg;
  logic clk_scan;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;

  // Ports
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  callao_nbic dut (.*);

  nbic_axil_master axil (
    .clk(clk_cfg),
    .port_reset_n(rst_cfg_n),
    .awaddr(s_axil_awaddr),
    .awvalid(s_axil_awvalid),
    .awready(s_axil_awready),
    .wdata(s_axil_wdata),
    .wstrb(s_axil_wstrb),
    .wvalid(s_axil_wvalid),
    .wready(s_axil_wready),
    .bresp(s_axil_bresp),
    .bvalid(s_axil_bvalid),
    .bready(s_axil_bready),
    .araddr(s_axil_araddr),
    .arvalid(s_axil_arvalid),
    .arready(s_axil_arready),
    .rdata(s_axil_rdata),
    .rresp(s_axil_rresp),
    .rvalid(s_axil_rvalid),
    .rready(s_axil_rready)
  );

  nbic_stream_bench stream (
    .clk_wide,
    .clk_narrow,
    .rst_core_n,
    .s_axis_tdata,
    .s_axis_tvalid,
    .m_axis_tdata,
    .m_axis_tvalid
  );

  // Clocks, with offsets that keep their edges apart
  initial void'($value$plusargs("period_ns=%f", wide_period));

  nbic_clock_source #(.OFFSET_NS(0.411)) u_wide_clock (.period_ns(wide_period), .running(wide_running), .clock(clk_wide));
  nbic_clock_source #(.OFFSET_NS(1.733)) u_narrow_clock (.period_ns(narrow_period), .running(narrow_running), .clock(clk_narrow));
  nbic_clock_source #(.OFFSET_NS(0.9)) u_cfg_clock (.period_ns(cfg_period), .running(1'b1), .clock(clk_cfg));
  nbic_clock_source #(.OFFSET_NS(2.3)) u_scan_clock (.period_ns(scan_period), .running(1'b1), .clock(clk_scan));

  int cfg_cycle = 0;
  always @(negedge clk_cfg) cfg_cycle++;


  // Register state that the bench keeps
  int current_rate = 0;
  int delay_now = DEFAULT_DELAY;
  logic [31:0] irq_enable_bound = 32'd0;
  bit checks_on = 1'b0;

  // Set once a read of IRQ_STATUS shows an enabled bit: only the bench's own writes clear it
  bit irq_pending = 1'b0;

  always @(negedge rst_cfg_n) begin
    irq_enable_bound = 32'd0;
    irq_pending = 1'b0;
  end

  // irq is low while every source is disabled and in the clk_cfg reset
  always @(posedge clk_cfg) begin
    if (checks_on) begin
      if (irq !== 1'b0 && (irq_enable_bound & IRQ_USED) == 32'd0)
        fail("irq high while every interrupt is disabled");
      if (irq !== 1'b0 && !rst_cfg_n)
        fail("irq high during rst_cfg_n");
      if (irq !== 1'b1 && irq_pending)
        fail("irq low while IRQ_STATUS holds an enabled bit");
    end
  end

  // Register access

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected = OKAY,
                                input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    logic [31:0] enable_before;
    @(negedge clk_cfg);
    enable_before = irq_enable_bound;
    if (address == IRQ_ENABLE) irq_enable_bound |= data;
    if (address == IRQ_ENABLE || address == IRQ_STATUS) irq_pending = 1'b0;
    axil.write(address, data, strobes, response);
    if (response !== expected)
      fail($sformatf("write of 0x%08h to 0x%03h answered %s, expected %s", data, address, response_name(response),
                     response_name(expected)));
    check_answer_time(address);

    // irq follows IRQ_ENABLE a cycle later
    if (address == IRQ_ENABLE) begin
      @(negedge clk_cfg);
      irq_enable_bound = response == OKAY ? data : enable_before;
    end
    if (address == DELAY && response == OKAY) delay_now = data;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    @(negedge clk_cfg);
    axil.read(address, data, response);
    if (response !== expected)
      fail($sformatf("read of 0x%03h answered %s, expected %s", address, response_name(response), response_name(expected)));
    check_answer_time(address);
    if (address == IRQ_STATUS && response == OKAY && (data & irq_enable_bound & IRQ_USED) != 32'd0) begin
      repeat (2) @(negedge clk_cfg);
      irq_pending = 1'b1;
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data, value, mask));
  endtask

  // Local registers answer within four clk_cfg cycles of the address handshake, core ones within
  // the crossing's time-out
  task automatic check_answer_time(input logic [11:0] address);
    if (address < 12'h100 && axil.after_handshake > LOCAL_ANSWER)
      fail($sformatf("access to 0x%03h answered %0d clk_cfg cycles after it was taken", address, axil.after_handshake));
    if (address >= 12'h100 && axil.after_handshake > CORE_TIMEOUT)
      fail($sformatf("access to 0x%03h answered %0d clk_cfg cycles after it was taken", address, axil.after_handshake));
  endtask

  // The crossing takes a core access no earlier than its address handshake, so BVALID for a time-out
  // rises at least 60 edges after it. after_handshake also counts the handshake cycle, so it must exceed 60.
  task automatic check_timeout_time();
    if (axil.after_handshake <= TIMEOUT_SOONEST)
      fail($sformatf("time-out answered %0d clk_cfg cycles after the handshake, before the cancel and its wait",
                     axil.after_handshake));
  endtask

  task automatic wait_write_taken();
    do @(posedge clk_cfg); while (!(s_axil_awvalid && s_axil_awready));
  endtask

  task automatic wait_read_taken();
    do @(posedge clk_cfg); while (!(s_axil_arvalid && s_axil_arready));
  endtask

  task automatic clear_interrupts();
    write_register(IRQ_STATUS, IRQ_USED);
  endtask

  // Resets

  task automatic power_up();
    #0.2;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (4) @(negedge clk_cfg);
    stream.enabled = 1'b1;
    axil.checking = 1'b1;
    checks_on = 1'b1;
    repeat (4) @(negedge clk_cfg);
    release_both_resets();
    stream.new_epoch(DEFAULT_DELAY, -1);
    stream.check_epoch_from_now(stream.epoch);
  endtask

  // rst_cfg_n first, then rst_core_n between two core clock edges
  task automatic release_both_resets();
    #1;
    rst_cfg_n = 1'b1;
    repeat (8) @(negedge clk_cfg);
    @(negedge stream.core_clock);
    #1;
    rst_core_n = 1'b1;
    wait_core_ready();
    expect_register(CLOCK_STATUS, 32'h1C);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int started;
    started = cfg_cycle;
    do begin
      read_register(CLOCK_STATUS, status);
      if (cfg_cycle - started > 40) begin
        fail("the core did not become ready after its reset");
        return;
      end
    end while (!status[CORE_READY]);
  endtask

  // The core reset alone, in mid-traffic: the output stops at once, core accesses answer SLVERR,
  // and an access is made in the first clk_cfg cycle after the release. rst_core_n rises in the
  // middle of a cycle, which counts as the first after it. The core is released two clk_core
  // edges later, so that cycle's sample and the next are ignored and the third is sample 0.
  task automatic core_reset_alone(input int gaps);
    logic [31:0] value;
    logic [1:0] first_response;
    @(negedge stream.core_clock);
    #1;
    rst_core_n = 1'b0;
    stream.check_quiet();
    stream.ignore_then(0, IGNORED);

    write_register(LOCK_THRESHOLD, 32'h0ABC, SLVERR);
    read_register(DELAY, value, SLVERR);
    expect_register(CLOCK_STATUS, current_rate, (1 << CORE_READY) | (1 << ACTIVE_NARROW));
    write_register(IRQ_STATUS, 1 << TIMED_OUT);

    @(negedge stream.core_clock);
    #1;
    rst_core_n = 1'b1;
    delay_now = DEFAULT_DELAY;
    stream.new_epoch(DEFAULT_DELAY, -1);
    stream.check_epoch_from_now(stream.epoch);
    stream.gap_every = gaps;
    stream.ignore_then(1, TRAFFIC);
    @(negedge clk_cfg);
    axil.write(LOCK_THRESHOLD, 32'h0300, 4'hF, first_response);
    if (first_response !== OKAY && first_response !== SLVERR)
      fail("no answer to the access in the first clk_cfg cycle after the core reset");

    // Recovered, with every core register at its reset value
    repeat (RECOVERY) @(negedge clk_cfg);
    expect_register(LOCK_THRESHOLD, first_response == OKAY ? 32'h0300 : LOCK_THRESHOLD_RESET);
    write_register(LOCK_THRESHOLD, LOCK_THRESHOLD_RESET);
    expect_register(DELAY, DEFAULT_DELAY);
    expect_register(TRACKER_ENABLE, 0);
    expect_register(FLL_GAIN, FLL_GAIN_RESET);
    expect_register(NLMS_STEP, NLMS_STEP_RESET);
    for (int k = 0; k < TRACKERS; k++) begin
      expect_register(freq_address(k), 0);
      expect_register(correction_address(k), 0);
    end
    expect_register(CLOCK_STATUS, (1 << CORE_READY) | current_rate, (1 << CORE_READY) | (1 << ACTIVE_NARROW));
    expect_register(RATE, current_rate);
  endtask

  // The clk_cfg reset alone: the port takes nothing while it lasts, a read presented during it is
  // taken after it, local registers return to reset, and the stream goes on sample for sample.
  task automatic cfg_reset_alone();
    logic [31:0] value;
    logic [1:0] response;
    write_register(IRQ_ENABLE, 1 << TIMED_OUT);
    @(negedge clk_cfg);
    #1;
    rst_cfg_n = 1'b0;
    fork
      begin
        @(negedge clk_cfg);
        axil.read(IRQ_ENABLE, value, response);
      end
      begin
        repeat (12) @(negedge clk_cfg);
        #1;
        rst_cfg_n = 1'b1;
      end
    join
    if (response !== OKAY || value !== 32'd0)
      fail($sformatf("IRQ_ENABLE read across the clk_cfg reset gave %s 0x%08h, expected OKAY 0", response_name(response), value));
    expect_register(IRQ_STATUS, 0, IRQ_USED);
    expect_register(RATE, current_rate);
    expect_register(CLOCK_STATUS, 32'h1C | current_rate);
    expect_register(DELAY, delay_now);
  endtask

  // A core write under way when rst_cfg_n asserts may be applied or not, and the port recovers
  task automatic cfg_reset_in_transfer();
    logic [31:0] value;
    logic [31:0] previous;
    logic [1:0] response;
    int released;
    read_register(LOCK_THRESHOLD, previous);
    @(negedge clk_cfg);
    fork
      axil.write(LOCK_THRESHOLD, 32'h0555, 4'hF, response);
      begin
        wait_write_taken();
        @(negedge clk_cfg);
        #1;
        rst_cfg_n = 1'b0;
      end
    join
    repeat (8) @(negedge clk_cfg);
    #1;
    rst_cfg_n = 1'b1;
    released = cfg_cycle;
    do begin
      @(negedge clk_cfg);
      axil.read(LOCK_THRESHOLD, value, response);
    end while (response !== OKAY && cfg_cycle - released < CORE_TIMEOUT + RECOVERY + 8);
    if (response !== OKAY)
      fail("core reads still refused long after a clk_cfg reset that cut a transfer");
    else if (value !== previous && value !== 32'h0555)
      fail($sformatf("LOCK_THRESHOLD reads 0x%08h after a cut write", value));
    write_register(LOCK_THRESHOLD, 32'h0400);
    expect_register(LOCK_THRESHOLD, 32'h0400);
  endtask

  // Saturation status around resets. Each segment holds one or two outputs that saturate, spike_pair two far
  // enough apart to change the status toggle twice. The input is idle after the segment, so the output then
  // stays quiet.

  task automatic both_resets();
    @(negedge clk_cfg);
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    stream.check_quiet();
    stream.set_view(1'b0);
    current_rate = 0;
    delay_now = DEFAULT_DELAY;
    repeat (8) @(negedge clk_cfg);
    release_both_resets();
  endtask

  // Play the segment up to its last saturated output, see its event and clear it, and wait until the output has
  // been quiet for 2,500 cycles
  task automatic saturate_then_quiet(input string name);
    int number;
    start_segment(name);
    number = stream.segment(name);
    stream.wait_sample(1);
    wait_output(stream.mark(number, "spike") + 24);
    repeat (8) @(negedge clk_cfg);
    expect_register(IRQ_STATUS, 1 << SATURATED, 1 << SATURATED);
    write_register(IRQ_STATUS, 1 << SATURATED);
    wait_output(stream.mark(number, "spike") + 2_500);
  endtask

  // rst_cfg_n low for length clk_cfg cycles with the output quiet: nothing may set bits 8 to 11
  task automatic cfg_reset_after_saturation(input string name, input int length);
    logic [31:0] status;
    saturate_then_quiet(name);
    @(negedge clk_cfg);
    #1;
    rst_cfg_n = 1'b0;
    repeat (length) @(negedge clk_cfg);
    #1;
    rst_cfg_n = 1'b1;
    repeat (12) @(negedge clk_cfg);
    read_register(IRQ_STATUS, status);
    if ((status & 32'hF00) != 32'd0)
      fail($sformatf("IRQ_STATUS reads 0x%03h after rst_cfg_n was low for %0d clk_cfg cycles, output quiet (%s)",
                     status, length, name));
  endtask

  // rst_core_n low for width ns, starting phase ns after a rising edge of clk_cfg, with the output quiet. The
  // lock may be lost with the reset, but nothing saturates.
  task automatic short_core_reset_after_saturation(input string name, input real width, input real phase);
    logic [31:0] status;
    saturate_then_quiet(name);
    @(posedge clk_cfg);
    #(phase);
    stream.check_quiet();
    rst_core_n = 1'b0;
    #(width);
    rst_core_n = 1'b1;
    delay_now = DEFAULT_DELAY;
    repeat (RECOVERY + 4) @(negedge clk_cfg);
    read_register(IRQ_STATUS, status);
    if (status[SATURATED] !== 1'b0)
      fail($sformatf("IRQ_STATUS reads 0x%03h after rst_core_n was low for %0.1f ns, %0.1f ns after a clk_cfg edge (%s)",
                     status, width, phase, name));
    write_register(IRQ_STATUS, IRQ_USED);
  endtask

  // One saturated output leaves the block at the rising edge after it shows on m_axis, and rst_core_n falls after
  // ns later. The sample left, so its event must be seen.
  task automatic core_reset_after_saturated_output(input string name, input real after);
    int number;
    logic [31:0] spike_output;
    logic [31:0] status;
    start_segment(name);
    number = stream.segment(name);
    spike_output = stream.samples[stream.segment_first[number] + stream.mark(number, "spike")][31:0];
    stream.wait_sample(1);
    wait_output(stream.mark(number, "spike") - 200);
    expect_register(IRQ_STATUS, 0, 1 << SATURATED);
    do @(negedge stream.core_clock); while (!(m_axis_tvalid === 1'b1 && m_axis_tdata === spike_output));
    #(wide_period / 2.0 + after);
    stream.check_quiet();
    stream.stop();
    rst_core_n = 1'b0;
    repeat (2) @(negedge clk_cfg);
    @(negedge stream.core_clock);
    #1;
    rst_core_n = 1'b1;
    delay_now = DEFAULT_DELAY;
    repeat (RECOVERY + 4) @(negedge clk_cfg);
    read_register(IRQ_STATUS, status);
    if (status[SATURATED] !== 1'b1)
      fail($sformatf("IRQ_STATUS reads 0x%03h after rst_core_n fell %0.1f ns after a saturated output left (%s)",
                     status, after, name));
    write_register(IRQ_STATUS, IRQ_USED);
  endtask

  // Rate switch, with the input idle: the old epoch may still leave the delay line meanwhile
  task automatic switch_rate(input int target, input bit back_to_back = 1'b0);
    logic [31:0] value;
    logic [1:0] response;
    int answered;
    stream.check_switch();
    write_register(RATE, target);
    answered = cfg_cycle;

    // The second write is presented in the cycle after the first one's response
    if (back_to_back) begin
      axil.write(RATE, 1 - target, 4'hF, response);
      if (response !== SLVERR)
        fail($sformatf("second RATE write during a switch answered %s", response_name(response)));
    end
    expect_register(CLOCK_STATUS, 1 << SWITCHING, 1 << SWITCHING);

    // A core read during the switch is answered, and the switch completes either way
    @(negedge clk_cfg);
    axil.read(DELAY, value, response);
    if (response === OKAY && value !== delay_now)
      fail($sformatf("DELAY read during a rate switch gave 0x%08h", value));
    wait_switched(target, answered, SWITCH_TIME);
  endtask

  // Poll until the switch is complete: no read presented later than most cycles after the RATE
  // write's response may still find it in progress
  task automatic wait_switched(input int target, input int answered, input int most);
    logic [31:0] status;
    bit done;
    do begin
      int presented;
      presented = cfg_cycle + 1;
      read_register(CLOCK_STATUS, status);
      done = !status[SWITCHING] && status[ACTIVE_NARROW] == target[0] && status[CORE_READY];
      if (!done && presented - answered >= most) begin
        fail($sformatf("rate switch to %0d not complete %0d clk_cfg cycles after the RATE write (CLOCK_STATUS 0x%02h)",
                       target, presented - answered, status));
        return;
      end
    end while (!done);
    expect_register(RATE, target);
    expect_register(IRQ_STATUS, 1 << SWITCHED, 1 << SWITCHED);
    write_register(IRQ_STATUS, 1 << SWITCHED);
    stream.set_view(target[0]);
    current_rate = target;
    stream.new_epoch(delay_now, -1);
    stream.check_epoch_from_now(stream.epoch);
  endtask

  // Stop the clock being switched to or from at the moment the RATE write is taken
  task automatic switch_and_stop(input int target, input bit stop_wide);
    logic [1:0] response;
    @(negedge clk_cfg);
    fork
      axil.write(RATE, target, 4'hF, response);
      begin
        wait_write_taken();
        if (stop_wide) wide_running = 1'b0;
        else narrow_running = 1'b0;
      end
    join
    if (response !== OKAY) fail($sformatf("RATE write of %0d answered %s", target, response_name(response)));
  endtask

  // DELAY written in traffic: the restart falls between the write's handshake and its answer, so
  // the checker finds sample 0 at the output and then compares every sample. The clocks keep their
  // phases, so a later write restarts as many cycles after its handshake as this one did.
  int restart_latency = 0;

  task automatic delay_in_traffic(input int delay);
    int handshake;
    int answered;
    stream.new_epoch(delay, -1, 1'b1);
    stream.check_prefix();
    fork
      write_register(DELAY, delay);
      begin
        wait_write_taken();
        handshake = stream.cycle;
      end
    join
    answered = stream.cycle;
    stream.wait_cycles(16);
    stream.check_find(stream.epoch, handshake, answered);
    stream.wait_cycles(delay + PIPELINE + 600);
    restart_latency = stream.first_cycle[stream.epoch] - handshake;
  endtask

  // Segments from the case file

  task automatic start_segment(input string name);
    int number;
    bit restarted;
    bit configured;
    number = stream.segment(name);
    note({"segment ", name});
    if (stream.segment_rate[number] != current_rate)
      fail($sformatf("segment %s needs rate %0d", name, stream.segment_rate[number]));
    stream.check_prefix();
    restarted = 1'b0;
    configured = 1'b0;
    for (int i = 0; i < stream.segment_writes[number]; i++) begin
      logic [11:0] address;
      logic [31:0] data;
      address = stream.write_address[stream.segment_write_first[number] + i];
      data = stream.write_data[stream.segment_write_first[number] + i];
      if (address == DELAY || address == TRACKER_ENABLE) begin
        // Frequencies and loop settings take effect at a frame boundary, so they settle first
        if (configured && !restarted) stream.wait_cycles(2 * FRAME);
        if (!restarted) stream.new_epoch(stream.segment_delay[number], number);
        restarted = 1'b1;
      end else begin
        configured = 1'b1;
      end
      write_register(address, data);
    end
    if (!restarted) fail($sformatf("segment %s has no restarting write", name));
    clear_after_restart();
    stream.check_epoch_from_now(stream.epoch);
    stream.play(number);
  endtask

  // Events of the old stream and of the restart are cleared once they have crossed
  task automatic clear_after_restart();
    repeat (8) @(negedge clk_cfg);
    clear_interrupts();
    expect_register(CORE_STATUS, 0, 1 << 16);
  endtask

  task automatic finish_segment(input string name);
    int number;
    number = stream.segment(name);

    // Register reads at given samples while the segment plays
    for (int i = 0; i < stream.segment_probes[number]; i++) begin
      int entry;
      entry = stream.segment_probe_first[number] + i;
      if (stream.source != PLAY || stream.drive_index > stream.probe_sample[entry]) begin
        fail($sformatf("segment %s: the read due at sample %0d came too late", name, stream.probe_sample[entry]));
        continue;
      end
      stream.wait_sample(stream.probe_sample[entry]);
      expect_register(stream.probe_address[entry], stream.probe_value[entry], stream.probe_mask[entry]);
    end
    stream.wait_played();
    for (int k = 0; k < stream.segment_tones[number]; k++) begin
      real figure;
      figure = stream.suppression_db(k);
      $display("segment %s, tone %0d: suppression %0.2f dB over %0d outputs", name, k, figure, stream.correlated);
      if (stream.correlated < stream.window_to[number] - stream.window_from[number])
        fail($sformatf("segment %s: only %0d outputs correlated", name, stream.correlated));
      if (stream.tone_passes[number][k]) begin
        if (figure > PASSING_CHANGE || figure < -PASSING_CHANGE)
          fail($sformatf("segment %s, tone %0d: a tone that no tracker follows changed by %0.2f dB", name, k, -figure));
      end else if (figure < MIN_SUPPRESSION) begin
        fail($sformatf("segment %s, tone %0d: suppression %0.1f dB is below %0.0f dB", name, k, figure, MIN_SUPPRESSION));
      end
    end
    for (int i = 0; i < stream.segment_reads[number]; i++) begin
      int entry;
      entry = stream.segment_read_first[number] + i;
      expect_register(stream.read_address[entry], stream.read_value[entry], stream.read_mask[entry]);
    end
  endtask

  function automatic int output_cycle(input int sample);
    return stream.first_cycle[stream.check_epoch] + sample + stream.epoch_delay[stream.check_epoch] + PIPELINE;
  endfunction

  task automatic wait_output(input int sample);
    while (stream.cycle < output_cycle(sample)) @(negedge stream.core_clock);
  endtask

  task automatic traffic_for(input int cycles, input int gaps);
    stream.traffic(gaps);
    stream.wait_cycles(cycles);
    stream.stop();
    stream.drain(delay_now);
  endtask

  // Restart with the input idle and the trackers off, so that later traffic passes unchanged
  task automatic restart_passthrough();
    stream.check_prefix();
    stream.new_epoch(delay_now, -1);
    write_register(DELAY, delay_now);
    write_register(TRACKER_ENABLE, 0);
    stream.wait_cycles(16);
    stream.check_epoch_from_now(stream.epoch);
  endtask

  // Restarts that land at every phase of the frame. Each burst of traffic starts the frames with
  // every tracker on, and the write that turns them off lands later into the frame than the one
  // before, before any of the burst leaves the delay line. A write lands on a clk_cfg edge, which
  // is every other cycle in WIDE, so the burst's start alternates between the two parities.
  task automatic restart_sweep(input int count);
    for (int i = 0; i < count; i++) begin
      stream.check_prefix();
      stream.new_epoch(delay_now, -1);
      write_register(TRACKER_ENABLE, ALL_TRACKERS);
      stream.wait_cycles(16 + i % 2);
      stream.check_epoch_from_now(stream.epoch);
      stream.traffic(0);
      stream.wait_cycles(40 + i / 2);
      stream.stop();
      stream.check_prefix();
      stream.new_epoch(delay_now, -1);
      write_register(TRACKER_ENABLE, 0);
      stream.wait_cycles(16);
      stream.check_epoch_from_now(stream.epoch);
    end
  endtask

  // Runs

  task automatic run_workload(input int rate);
    int number;
    power_up();
    if (rate == 1) switch_rate(1);
    start_segment("workload");
    number = stream.segment("workload");
    stream.count_from = stream.mark(number, "steady_from");
    stream.count_to = stream.mark(number, "steady_to");
    stream.counting = 1'b1;
    finish_segment("workload");
    stream.counting = 1'b0;
    if (stream.counted_cycles != stream.count_to - stream.count_from)
      fail($sformatf("throughput counted over %0d cycles", stream.counted_cycles));
    $display("FIGURE samples_per_cycle %0.4f", real'(stream.counted_outputs) / real'(stream.counted_cycles));
  endtask

  task automatic run_tone(input int rate);
    power_up();
    if (rate == 1) switch_rate(1);
    start_segment("tone");
    finish_segment("tone");
    if (rate == 1) $display("FIGURE suppression_narrow_db %0.2f", stream.suppression_db(0));
    else $display("FIGURE suppression_wide_db %0.2f", stream.suppression_db(0));
  endtask

  task automatic run_resets();
    int number;
    real pulse_widths [8] = '{1.0, 2.8, 6.0, 4.0, 1.5, 5.0, 2.0, 3.4};
    real reset_delays [10] = '{3.6, 3.6, 0.6, 1.8, 5.4, 7.2, 9.0, 10.8, 12.6, 14.4};
    power_up();

    note("Core reset alone, with the tracker working");
    start_segment("before_core_reset");
    stream.wait_played();
    core_reset_alone(7);
    traffic_for(1_500, 7);

    note("clk_cfg reset alone, the data path compared sample for sample throughout");
    start_segment("cfg_reset");
    number = stream.segment("cfg_reset");
    stream.wait_sample(stream.mark(number, "cfg_reset"));
    cfg_reset_alone();
    finish_segment("cfg_reset");

    note("clk_cfg reset with a core write under way");
    cfg_reset_in_transfer();

    // Both resets clear the saturation toggle, and each step then leaves it high
    note("clk_cfg reset alone with the output quiet after saturation, 1 to 12 cycles long");
    both_resets();
    for (int length = 1; length <= 12; length++)
      cfg_reset_after_saturation(length == 1 ? "spike" : "spike_pair", length);

    // Each pulse comes once after one saturated output and once after two, so the toggle is high for one of them
    note("Short core resets with the output quiet after saturation");
    foreach (pulse_widths[i]) begin
      short_core_reset_after_saturation("spike", pulse_widths[i], 0.3 + 1.7 * i);
      short_core_reset_after_saturation("spike_pair", pulse_widths[i], 0.3 + 1.7 * i);
    end

    note("Core resets just after a saturated output");
    foreach (reset_delays[i]) core_reset_after_saturated_output(i % 2 == 0 ? "spike" : "spike_later", reset_delays[i]);
    restart_passthrough();
    traffic_for(1_000, 3);
  endtask

  task automatic run_rate();
    int number;
    int stopped;
    logic [31:0] value;
    power_up();

    note("To NARROW in traffic: back-to-back RATE writes, the second refused");
    delay_now = 600;
    restart_passthrough();
    write_register(LOCK_THRESHOLD, 32'h0123);
    stream.traffic(5);
    stream.wait_cycles(1_500);
    stream.stop();
    switch_rate(1, 1'b1);
    expect_register(DELAY, 600);
    expect_register(LOCK_THRESHOLD, 32'h0123);

    note("NARROW workload with rst_cfg_n pulsed: the sample clock stays");
    start_segment("narrow");
    number = stream.segment("narrow");
    stream.wait_sample(stream.mark(number, "cfg_reset"));
    cfg_reset_alone();
    finish_segment("narrow");

    note("Restarts at every phase of the frame, in NARROW");
    restart_sweep(2 * FRAME);

    note("Core reset alone in NARROW");
    restart_passthrough();
    stream.traffic(0);
    stream.wait_cycles(500);
    core_reset_alone(0);
    traffic_for(1_500, 0);

    note("Back to WIDE, then a switch toward a stopped clk_narrow");
    switch_rate(0);
    stream.traffic(0);
    stream.wait_cycles(200);
    narrow_running = 1'b0;
    stopped = cfg_cycle;

    // The read must take the status by the 16th clk_cfg edge after the last clk_narrow rise, in every phase. That
    // rise may lead the stop by a cycle, and the read is presented, taken, handshaken and answered up to
    // LOCAL_ANSWER cycles later, so it is presented at the ninth falling edge after the stop.
    repeat (ABSENT_FROM - LOCAL_ANSWER - 4) @(negedge clk_cfg);
    expect_register(CLOCK_STATUS, 32'h1C);
    while (cfg_cycle - stopped < ABSENT_BY) @(negedge clk_cfg);
    expect_register(CLOCK_STATUS, 32'h14);
    write_register(RATE, 1, SLVERR);
    expect_register(RATE, 0);
    delay_in_traffic(700);
    narrow_running = 1'b1;
    repeat (PRESENT_BY - 1) @(negedge clk_cfg);
    expect_register(CLOCK_STATUS, 32'h1C);
    expect_register(IRQ_STATUS, 0, 1 << SWITCHED);
    stream.stop();
    stream.drain(delay_now);

    // The core is held in reset until the new clock runs, so its registers return to reset
    note("The source being left stops as the switch begins");
    stream.check_switch();
    switch_and_stop(1, 1'b1);
    wait_switched(1, cfg_cycle, SWITCH_FROM_STOPPED);
    expect_register(DELAY, DEFAULT_DELAY);
    delay_now = DEFAULT_DELAY;
    restart_passthrough();
    traffic_for(1_000, 3);
    wide_running = 1'b1;
    repeat (24) @(negedge clk_cfg);
    expect_register(CLOCK_STATUS, 32'h1D);

    note("The target stops as the switch begins; a request back to the running clock is taken");
    stream.check_switch();
    switch_and_stop(0, 1'b1);
    repeat (24) @(negedge clk_cfg);
    expect_register(CLOCK_STATUS, (1 << SWITCHING) | (1 << NARROW_PRESENT), 32'h0E);
    write_register(RATE, 1);
    wait_switched(1, cfg_cycle, SWITCH_FROM_STOPPED);
    expect_register(DELAY, DEFAULT_DELAY);
    restart_passthrough();
    traffic_for(1_000, 0);
    wide_running = 1'b1;
    repeat (24) @(negedge clk_cfg);

    note("Both resets together return the rate to WIDE");
    @(negedge clk_cfg);
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    stream.check_quiet();
    irq_enable_bound = 32'd0;
    stream.set_view(1'b0);
    current_rate = 0;
    delay_now = DEFAULT_DELAY;
    repeat (8) @(negedge clk_cfg);
    release_both_resets();
    expect_register(RATE, 0);
    restart_passthrough();
    traffic_for(1_000, 4);
    $display("shortest time between output changes: %0.3f ns", stream.shortest_change);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [11:0] unused [$] = '{12'h014, 12'h018, 12'h0FC, 12'h102, 12'h11C, 12'h1FC, 12'h208, 12'h21C,
                                12'h260, 12'h300, 12'hFFC};
    int stop_lengths [4] = '{15, 22, 28, 36};
    power_up();

    note("Reset values");
    expect_register(ID, ID_VALUE);
    expect_register(RATE, 0);
    expect_register(CLOCK_STATUS, 32'h1C);
    expect_register(IRQ_STATUS, 0);
    expect_register(IRQ_ENABLE, 0);
    expect_register(DELAY, DEFAULT_DELAY);
    expect_register(TRACKER_ENABLE, 0);
    expect_register(FLL_GAIN, FLL_GAIN_RESET);
    expect_register(NLMS_STEP, NLMS_STEP_RESET);
    expect_register(LOCK_THRESHOLD, LOCK_THRESHOLD_RESET);
    expect_register(CORE_STATUS, 0);
    expect_register(SATURATION_COUNT, 0);
    for (int k = 0; k < TRACKERS; k++) begin
      expect_register(freq_address(k), 0);
      expect_register(correction_address(k), 0);
    end

    // A range applies to a register's field, and writes to unused bits are ignored
    note("Ranges");
    write_register(DELAY, MIN_DELAY);
    expect_register(DELAY, MIN_DELAY);
    write_register(DELAY, MAX_DELAY);
    expect_register(DELAY, MAX_DELAY);
    write_register(DELAY, MIN_DELAY - 1, SLVERR);
    write_register(DELAY, MAX_DELAY + 1, SLVERR);
    write_register(DELAY, 0, SLVERR);
    expect_register(DELAY, MAX_DELAY);
    write_register(DELAY, 32'h8000_0140);
    expect_register(DELAY, 32'h140);
    write_register(DELAY, DEFAULT_DELAY);
    write_register(TRACKER_ENABLE, 2);
    expect_register(TRACKER_ENABLE, 2 & ALL_TRACKERS);
    write_register(TRACKER_ENABLE, 1 << TRACKERS);
    expect_register(TRACKER_ENABLE, 0);
    write_register(TRACKER_ENABLE, 32'hFFFF_FFF1);
    expect_register(TRACKER_ENABLE, 1);
    write_register(TRACKER_ENABLE, 32'hFFFF_FFFF);
    expect_register(TRACKER_ENABLE, ALL_TRACKERS);
    write_register(TRACKER_ENABLE, 0);
    write_register(FLL_GAIN, 32'h1F1F);
    expect_register(FLL_GAIN, 32'h1F1F);
    write_register(FLL_GAIN, 32'hFFFF_E0E0);
    expect_register(FLL_GAIN, 0);
    write_register(FLL_GAIN, FLL_GAIN_RESET);
    write_register(NLMS_STEP, 1);
    expect_register(NLMS_STEP, 1);
    write_register(NLMS_STEP, 15);
    expect_register(NLMS_STEP, 15);
    write_register(NLMS_STEP, 0, SLVERR);
    write_register(NLMS_STEP, 16, SLVERR);
    expect_register(NLMS_STEP, 15);
    write_register(NLMS_STEP, 32'hFFFF_FFF2);
    expect_register(NLMS_STEP, 2);
    write_register(NLMS_STEP, NLMS_STEP_RESET);
    write_register(LOCK_THRESHOLD, 32'hFFFF);
    expect_register(LOCK_THRESHOLD, 32'hFFFF);
    write_register(LOCK_THRESHOLD, 32'h1_0005);
    expect_register(LOCK_THRESHOLD, 5);
    write_register(LOCK_THRESHOLD, 0);
    expect_register(LOCK_THRESHOLD, 0);
    write_register(freq_address(0), 32'hFFFF_FFFF);
    expect_register(freq_address(0), 32'hFFFF_FFFF);
    write_register(freq_address(TRACKERS - 1), 32'h8000_0001);
    expect_register(freq_address(TRACKERS - 1), 32'h8000_0001);
    write_register(IRQ_ENABLE, IRQ_USED);
    expect_register(IRQ_ENABLE, IRQ_USED);
    write_register(IRQ_ENABLE, 32'hFFFF_F000);
    expect_register(IRQ_ENABLE, 0);

    // The enables of absent trackers may or may not be kept, the bits between never
    write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
    read_register(IRQ_ENABLE, value);
    if ((value & IRQ_USED) != IRQ_USED || (value & ~(IRQ_USED | IRQ_ABSENT)) != 32'd0)
      fail($sformatf("IRQ_ENABLE reads 0x%08h after a write of all ones", value));
    write_register(IRQ_ENABLE, 0);

    note("A write of the rate in force starts no switch");
    write_register(RATE, 0);
    write_register(RATE, 2);
    write_register(RATE, 32'hFFFF_FFFE);
    expect_register(RATE, 0);
    expect_register(CLOCK_STATUS, 32'h1C);
    expect_register(IRQ_STATUS, 0);

    note("Read-only registers");
    write_register(ID, 0, SLVERR);
    write_register(CLOCK_STATUS, 0, SLVERR);
    write_register(CORE_STATUS, 32'h0001_0103, SLVERR);
    write_register(SATURATION_COUNT, 32'h0000_FFFF, SLVERR);
    for (int k = 0; k < TRACKERS; k++) write_register(correction_address(k), 32'h1234, SLVERR);
    expect_register(ID, ID_VALUE);
    expect_register(CORE_STATUS, 0);
    expect_register(SATURATION_COUNT, 0);
    expect_register(correction_address(0), 0);

    note("Strobes other than 1111");
    write_register(FLL_GAIN, 32'h0303, SLVERR, 4'h7);
    write_register(FLL_GAIN, 32'h0303, SLVERR, 4'h0);
    write_register(IRQ_ENABLE, 32'h0001, SLVERR, 4'h1);
    write_register(SATURATION_COUNT, 32'h0001, SLVERR, 4'h1);
    expect_register(FLL_GAIN, FLL_GAIN_RESET);
    expect_register(IRQ_ENABLE, 0);

    note("Addresses that hold no register");
    foreach (unused[i]) begin
      read_register(unused[i], value, SLVERR);
      write_register(unused[i], 32'h1, SLVERR);
    end

    note("Write and read together: the write goes first");
    axil.write_and_read(LOCK_THRESHOLD, 32'h1357, LOCK_THRESHOLD, write_response, read_response, value);
    if (write_response !== OKAY || read_response !== OKAY || value !== 32'h1357)
      fail($sformatf("core write and read together gave %s, %s, 0x%08h", response_name(write_response),
                     response_name(read_response), value));
    irq_enable_bound |= 32'h11;
    axil.write_and_read(IRQ_ENABLE, 32'h11, IRQ_ENABLE, write_response, read_response, value);
    if (write_response !== OKAY || read_response !== OKAY || value !== 32'h11)
      fail($sformatf("local write and read together gave %s, %s, 0x%08h", response_name(write_response),
                     response_name(read_response), value));
    write_register(IRQ_ENABLE, 0);

    // With the write's address waiting for its data, the read waits too
    axil.write_and_read(LOCK_THRESHOLD, 32'h2468, LOCK_THRESHOLD, write_response, read_response, value, 3);
    if (write_response !== OKAY || read_response !== OKAY || value !== 32'h2468)
      fail($sformatf("write with late data and read together gave %s, %s, 0x%08h", response_name(write_response),
                     response_name(read_response), value));

    note("Address and data apart");
    axil.write_address_first(NLMS_STEP, 5, 3, write_response);
    if (write_response !== OKAY) fail("write with the address ahead of the data refused");
    expect_register(NLMS_STEP, 5);

    note("A write presented while a read waits for its response");
    axil.read_then_write(LOCK_THRESHOLD, value, read_response, NLMS_STEP, 7, write_response);
    if (read_response !== OKAY || value !== 32'h2468 || write_response !== OKAY)
      fail($sformatf("core read with a waiting write gave %s 0x%08h, then %s", response_name(read_response), value,
                     response_name(write_response)));
    axil.read_then_write(ID, value, read_response, LOCK_THRESHOLD, 32'h1111, write_response);
    if (read_response !== OKAY || value !== ID_VALUE || write_response !== OKAY)
      fail($sformatf("local read with a waiting write gave %s 0x%08h, then %s", response_name(read_response), value,
                     response_name(write_response)));
    expect_register(NLMS_STEP, 7);
    expect_register(LOCK_THRESHOLD, 32'h1111);

    note("Responses held until taken");
    axil.response_stall = 3;
    write_register(LOCK_THRESHOLD, 32'h2222);
    expect_register(LOCK_THRESHOLD, 32'h2222);
    expect_register(ID, ID_VALUE);
    axil.response_stall = 0;

    note("Accesses during the core reset are refused and have no later effect");
    @(negedge clk_cfg);
    #1;
    rst_core_n = 1'b0;
    stream.check_quiet();
    repeat (4) @(negedge clk_cfg);
    expect_register(CLOCK_STATUS, 32'h0C);
    write_register(DELAY, 700, SLVERR);
    read_register(DELAY, value, SLVERR);
    read_register(SATURATION_COUNT, value, SLVERR);
    write_register(IRQ_STATUS, 1 << TIMED_OUT);
    @(negedge stream.core_clock);
    #1;
    rst_core_n = 1'b1;
    repeat (RECOVERY + 4) @(negedge clk_cfg);
    expect_register(DELAY, DEFAULT_DELAY);
    expect_register(LOCK_THRESHOLD, LOCK_THRESHOLD_RESET);
    stream.new_epoch(DEFAULT_DELAY, -1);
    stream.check_epoch_from_now(stream.epoch);

    // The write times out, is counted and is never applied, and the crossing recovers once the
    // clock runs again
    note("Core clock stopped just as a core write is taken");
    write_register(LOCK_THRESHOLD, 32'h2222);
    write_register(IRQ_ENABLE, 1 << TIMED_OUT);
    @(negedge clk_cfg);
    fork
      axil.write(LOCK_THRESHOLD, 32'h0777, 4'hF, write_response);
      begin
        wait_write_taken();
        wide_running = 1'b0;
      end
    join
    if (write_response !== SLVERR) fail($sformatf("write with the core clock stopped answered %s", response_name(write_response)));
    check_answer_time(LOCK_THRESHOLD);
    check_timeout_time();
    check_irq(1'b1);
    expect_register(IRQ_STATUS, 1 << TIMED_OUT);
    read_register(LOCK_THRESHOLD, value, SLVERR);
    read_register(SATURATION_COUNT, value, SLVERR);
    repeat (24) @(negedge clk_cfg);
    expect_register(CLOCK_STATUS, 32'h08);
    write_register(IRQ_ENABLE, 0);
    check_irq(1'b0);
    write_register(IRQ_ENABLE, 1 << TIMED_OUT);
    check_irq(1'b1);
    write_register(IRQ_STATUS, 1 << TIMED_OUT);
    check_irq(1'b0);
    expect_register(IRQ_STATUS, 0);

    // The core was held in reset while its clock was absent, so its registers are back at reset
    wide_running = 1'b1;
    repeat (PRESENT_BY - 1) @(negedge clk_cfg);
    expect_register(CLOCK_STATUS, 32'h0C, 32'h0C);
    @(negedge clk_cfg);
    axil.read(LOCK_THRESHOLD, value, read_response);
    if (read_response === OKAY && value !== LOCK_THRESHOLD_RESET)
      fail($sformatf("LOCK_THRESHOLD reads 0x%08h just after the clock returned", value));
    repeat (RECOVERY) @(negedge clk_cfg);
    expect_register(CLOCK_STATUS, 32'h1C);
    expect_register(LOCK_THRESHOLD, LOCK_THRESHOLD_RESET);
    write_register(LOCK_THRESHOLD, 32'h0400);
    expect_register(LOCK_THRESHOLD, 32'h0400);
    write_register(IRQ_ENABLE, 0);

    // The clock stops in each clk_cfg cycle of a core write, which may be applied or not, and the
    // next write comes right behind its answer. That write must time out and never be applied.
    note("Core clock stopped in each cycle of a core write, with the next write right behind it");
    for (int stop = 0; stop < 10; stop++) begin
      @(negedge clk_cfg);
      fork
        axil.write(LOCK_THRESHOLD, 32'h0555, 4'hF, write_response);
        begin
          wait_write_taken();
          repeat (stop) @(posedge clk_cfg);
          wide_running = 1'b0;
        end
      join
      if (write_response !== OKAY && write_response !== SLVERR) fail("no answer to a write as the clock stopped");
      check_answer_time(LOCK_THRESHOLD);
      axil.write(LOCK_THRESHOLD, 32'h0666, 4'hF, write_response);
      if (write_response !== SLVERR)
        fail($sformatf("write after the clock stopped answered %s", response_name(write_response)));
      check_answer_time(LOCK_THRESHOLD);
      expect_register(IRQ_STATUS, 1 << TIMED_OUT, 1 << TIMED_OUT);
      write_register(IRQ_STATUS, 1 << TIMED_OUT);
      wide_running = 1'b1;
      repeat (PRESENT_BY + RECOVERY) @(negedge clk_cfg);
      expect_register(CLOCK_STATUS, 32'h1C);
      expect_register(LOCK_THRESHOLD, LOCK_THRESHOLD_RESET);
    end

    note("Shift mode entered with the tracker running, before the delay line has filled");
    shift_with_tracker_running();

    note("Shift mode entered with both resets, in traffic");
    scan_entry_in_traffic();

    note("Core accesses whose handshake comes just before a core reset");
    for (int step = 0; step < 8; step++) begin
      access_before_core_reset(0.1 + 0.5 * step, 1'b0);
      access_before_core_reset(0.1 + 0.5 * step, 1'b1);
    end
    note($sformatf("%0d answered OKAY, %0d SLVERR", met_okay, met_refused));

    note("A read that the core applied just before a core reset");
    for (int step = 0; step < 4; step++) read_applied_before_core_reset(5.1 + 0.5 * step);

    note("Core writes met by a short core reset after the crossing has raised the request");
    met_okay = 0;
    met_refused = 0;
    for (int trial = 0; trial < 84; trial++) short_core_reset_in_write(2.0 + 0.1 * (trial / 4), 1.0 + 5.0 * (trial % 4) / 3.0);
    note($sformatf("%0d answered OKAY, %0d SLVERR", met_okay, met_refused));

    note("Accesses after a clk_cfg reset that meets a stop of the core clock");
    for (int trial = 0; trial < 210; trial++)
      cfg_reset_in_clock_stop(1.6 + 0.1 * (trial / 6), follow_lags[trial % 6], (trial % 6) inside {0, 2});

    note("Core writes just before and during a stop of the clock in force");
    met_okay = 0;
    met_refused = 0;
    foreach (stop_lengths[i]) begin
      access_over_clock_stop(stop_lengths[i], -2);
      access_over_clock_stop(stop_lengths[i], 0);
      access_over_clock_stop(stop_lengths[i], 4);
    end
    note($sformatf("%0d answered OKAY, %0d SLVERR", met_okay, met_refused));
    restart_passthrough();
    traffic_for(1_000, 0);

    note("Shift mode entered with the tracker running and the delay line filled");
    shift_with_delay_line_filled();

    // Last in the run, so that the error limit cannot cut the sections above. These pulses can end before the
    // crossing has raised the request.
    note("Core writes met by a short core reset before the crossing has raised the request");
    met_okay = 0;
    met_refused = 0;
    for (int trial = 0; trial < 80; trial++) short_core_reset_in_write(0.1 * (trial / 4), 1.0 + 5.0 * (trial % 4) / 3.0);
    note($sformatf("%0d answered OKAY, %0d SLVERR", met_okay, met_refused));
  endtask

  // Shift mode entered in traffic with the tracker running and the core out of reset, so the history,
  // coefficient and delay-line macros are all in use when it begins. The delay line is set to its
  // longest, so it has not filled when the run leaves shift mode; shift_with_delay_line_filled covers the
  // filled case. The outputs in shift mode are not checked, and rst_cfg_n is held low to keep the
  // AXI4-Lite port quiet on a netlist whose chains are shifting.
  task automatic shift_with_tracker_running();
    stream.check_prefix();
    stream.new_epoch(MAX_DELAY, -1);
    write_register(freq_address(0), 32'h1000_0000);
    write_register(DELAY, MAX_DELAY);
    write_register(TRACKER_ENABLE, ALL_TRACKERS);
    stream.wait_cycles(16);
    stream.check_epoch_from_now(stream.epoch);
    stream.traffic(0);
    stream.wait_cycles(2 * FRAME);

    @(negedge clk_cfg);
    stream.enabled = 1'b0;
    rst_cfg_n = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (2 * FRAME) @(negedge clk_scan);
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_scan);
    scan_en = 1'b0;
    scan_mode = 1'b0;

    stream.stop();
    stream.check_quiet();
    stream.enabled = 1'b1;
    current_rate = 0;
    delay_now = DEFAULT_DELAY;
    repeat (4) @(negedge clk_cfg);
    release_both_resets();
    stream.new_epoch(DEFAULT_DELAY, -1);
    stream.check_epoch_from_now(stream.epoch);
  endtask

  // In shift mode every reset synchronizer passes its pin straight through, so resets asserted as
  // shift mode begins must hold both domains at once, although clk_scan now runs them. The tester
  // releases the resets after leaving shift mode, as at power-up.
  task automatic scan_entry_in_traffic();
    restart_passthrough();
    stream.traffic(0);
    stream.wait_cycles(delay_now + PIPELINE + 64);
    @(negedge clk_cfg);
    stream.check_quiet();
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    for (int i = 0; i < 40; i++) begin
      #1;
      if (m_axis_tvalid !== 1'b0 || m_axis_tdata !== 32'd0 || irq !== 1'b0 || s_axil_bvalid !== 1'b0 ||
          s_axil_rvalid !== 1'b0 || s_axil_awready !== 1'b0 || s_axil_arready !== 1'b0)
        fail("outputs not at their reset values in shift mode with both resets asserted");
      @(negedge clk_scan);
    end
    stream.stop();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    current_rate = 0;
    delay_now = DEFAULT_DELAY;
    repeat (4) @(negedge clk_cfg);
    release_both_resets();
    expect_register(DELAY, DEFAULT_DELAY);
    stream.new_epoch(DEFAULT_DELAY, -1);
    stream.check_epoch_from_now(stream.epoch);
    traffic_for(1_000, 3);
  endtask

  // Answers to the accesses below that a reset or a clock stop met
  int met_okay = 0;
  int met_refused = 0;
  int follow_lags [6] = '{0, 0, 2, 4, 5, 6};

  // Core accesses cut by a core reset. A write of LOCK_THRESHOLD or a read of DELAY (set to 700) has its address
  // handshake lead clk_cfg cycles before rst_core_n falls, and the reset ends long before the time-out. SLVERR
  // must leave no effect then or later and count as timed out. OKAY says that the core applied the access before
  // the reset, so the written value is gone afterwards and the read returns 700.
  task automatic access_before_core_reset(input real lead, input bit read);
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0] response;
    string trial;
    trial = read ? "read of DELAY" : "write of 1000 to LOCK_THRESHOLD";
    trial = {trial, $sformatf(" taken %0.1f clk_cfg cycles before rst_core_n fell", lead)};
    if (read) write_register(DELAY, 700);
    write_register(IRQ_STATUS, 1 << TIMED_OUT);
    @(negedge clk_cfg);
    fork
      if (read) axil.read(DELAY, value, response);
      else axil.write(LOCK_THRESHOLD, 32'd1000, 4'hF, response);
      begin
        if (read) wait_read_taken();
        else wait_write_taken();
        #(lead * cfg_period);
        rst_core_n = 1'b0;
        repeat (5) @(negedge clk_cfg);
        @(negedge stream.core_clock);
        #1;
        rst_core_n = 1'b1;
      end
    join
    check_answer_time(read ? DELAY : LOCK_THRESHOLD);
    delay_now = DEFAULT_DELAY;
    met_okay += response === OKAY;
    met_refused += response === SLVERR;
    repeat (RECOVERY + 4) @(negedge clk_cfg);

    if (response !== OKAY && response !== SLVERR)
      fail({trial, ": no answer"});
    if (read && response === OKAY && value !== 32'd700)
      fail({trial, $sformatf(" answered OKAY with %0d, read after the reset", value)});
    read_register(read ? DELAY : LOCK_THRESHOLD, value);
    if (value !== (read ? DEFAULT_DELAY : LOCK_THRESHOLD_RESET))
      fail({trial, $sformatf(" answered %s, and the register reads %0d after the reset", response_name(response), value)});
    read_register(IRQ_STATUS, status);
    if (status[TIMED_OUT] !== (response === SLVERR))
      fail({trial, $sformatf(" answered %s with IRQ_STATUS[11] %b", response_name(response), status[TIMED_OUT])});
    write_register(IRQ_STATUS, IRQ_USED);
  endtask

  // A read of DELAY that the core has applied when rst_core_n falls, lead clk_cfg cycles after its address
  // handshake. The acknowledge is already on its way, so nothing times out.
  task automatic read_applied_before_core_reset(input real lead);
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0] response;
    bit irq_rose;
    string trial;
    trial = $sformatf("read of DELAY applied before rst_core_n fell %0.1f clk_cfg cycles after its handshake", lead);
    write_register(DELAY, 700);
    write_register(IRQ_STATUS, 1 << TIMED_OUT);
    write_register(IRQ_ENABLE, 1 << TIMED_OUT);
    irq_rose = 1'b0;
    @(negedge clk_cfg);
    fork
      axil.read(DELAY, value, response);
      begin
        wait_read_taken();
        #(lead * cfg_period);
        rst_core_n = 1'b0;
        repeat (4) @(negedge clk_cfg);
        @(negedge stream.core_clock);
        #1;
        rst_core_n = 1'b1;
      end
      repeat (24) begin
        @(posedge clk_cfg);
        if (irq !== 1'b0) irq_rose = 1'b1;
      end
    join
    delay_now = DEFAULT_DELAY;
    if (response !== OKAY || value !== 32'd700)
      fail({trial, $sformatf(" answered %s with %0d, expected OKAY with 700", response_name(response), value)});
    if (irq_rose)
      fail({trial, ": irq rose"});
    repeat (RECOVERY) @(negedge clk_cfg);
    read_register(IRQ_STATUS, status);
    if (status[TIMED_OUT] !== 1'b0)
      fail({trial, ": IRQ_STATUS[11] set"});
    write_register(IRQ_ENABLE, 0);
    write_register(IRQ_STATUS, IRQ_USED);
  endtask

  // A write of 1000 to LOCK_THRESHOLD (0x123 before), and a pulse of width ns on rst_core_n position clk_cfg cycles
  // after its address handshake. The crossing can miss so short a pulse, and the core must then discard the write at
  // the time-out rather than apply it after the reset. Either way the register reads its reset value afterwards.
  task automatic short_core_reset_in_write(input real position, input real width);
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0] response;
    string trial;
    trial = $sformatf("write met by a %0.1f ns core reset %0.1f clk_cfg cycles after its handshake", width, position);
    write_register(LOCK_THRESHOLD, 32'h0123);
    write_register(IRQ_STATUS, 1 << TIMED_OUT);
    @(negedge clk_cfg);
    fork
      axil.write(LOCK_THRESHOLD, 32'd1000, 4'hF, response);
      begin
        wait_write_taken();
        #(position * cfg_period);
        rst_core_n = 1'b0;
        #(width);
        rst_core_n = 1'b1;
      end
    join
    check_answer_time(LOCK_THRESHOLD);
    delay_now = DEFAULT_DELAY;
    met_okay += response === OKAY;
    met_refused += response === SLVERR;
    repeat (RECOVERY + 4) @(negedge clk_cfg);

    if (response !== OKAY && response !== SLVERR)
      fail({trial, ": no answer"});
    read_register(LOCK_THRESHOLD, value);
    if (value !== LOCK_THRESHOLD_RESET)
      fail({trial, $sformatf(" answered %s, and LOCK_THRESHOLD reads %0d after the reset", response_name(response), value)});
    read_register(IRQ_STATUS, status);
    if (status[TIMED_OUT] !== (response === SLVERR))
      fail({trial, $sformatf(" answered %s with IRQ_STATUS[11] %b", response_name(response), status[TIMED_OUT])});
    write_register(IRQ_STATUS, IRQ_USED);
  endtask

  // A write of 1000 to LOCK_THRESHOLD (0x123 before) is cut by a clk_cfg reset while clk_wide, the clock in force,
  // is stopped for 10 clk_cfg cycles, too short to hold the core in reset. Both begin 1 ns after the first clk_wide
  // edge that follows position cycles after the write's handshake, so a sweep of position stops the core after each
  // of its cycles in turn, and the core can hold the cut write's request or acknowledge across the reset. The next
  // access comes lag cycles after the reset: a read of DELAY, which must get its own answer, or a write of 0 to
  // NLMS_STEP, which is out of range and changes nothing.
  task automatic cfg_reset_in_clock_stop(input real position, input int lag, input bit refused);
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0] response;
    logic [1:0] cut_response;
    string trial;
    if (refused) trial = "write of 0 to NLMS_STEP";
    else trial = "read of DELAY";
    trial = {trial, $sformatf(" %0d clk_cfg cycles after a clk_cfg reset in a clock stop near %0.1f cycles after a write's handshake",
                              lag, position)};
    write_register(LOCK_THRESHOLD, 32'h0123);
    write_register(NLMS_STEP, NLMS_STEP_RESET);
    @(negedge clk_cfg);
    fork
      axil.write(LOCK_THRESHOLD, 32'd1000, 4'hF, cut_response);
      begin
        wait_write_taken();
        #(position * cfg_period);
        @(posedge clk_wide);
        #1;
        wide_running = 1'b0;
        rst_cfg_n = 1'b0;
        fork
          begin
            repeat (10) @(negedge clk_cfg);
            wide_running = 1'b1;
          end
          begin
            @(posedge clk_cfg);
            @(negedge clk_cfg);
            #1;
            rst_cfg_n = 1'b1;
            repeat (lag + 1) @(negedge clk_cfg);
            if (refused) axil.write(NLMS_STEP, 32'd0, 4'hF, response);
            else axil.read(DELAY, value, response);
            check_answer_time(refused ? NLMS_STEP : DELAY);
          end
        join
      end
    join
    if (refused && response !== SLVERR)
      fail({trial, $sformatf(" answered %s", response_name(response))});
    if (!refused && (response !== OKAY || value !== delay_now))
      fail({trial, $sformatf(" answered %s with %0d, expected OKAY with %0d", response_name(response), value, delay_now)});

    repeat (PRESENT_BY + RECOVERY) @(negedge clk_cfg);
    expect_register(CLOCK_STATUS, 32'h1C);
    read_register(LOCK_THRESHOLD, value);
    if (value !== 32'h0123 && value !== 32'd1000)
      fail({trial, $sformatf(": LOCK_THRESHOLD reads 0x%0h after its cut write", value)});
    read_register(NLMS_STEP, value);
    if (value !== NLMS_STEP_RESET)
      fail({trial, $sformatf(": NLMS_STEP reads %0d, %0d before", value, NLMS_STEP_RESET)});
    expect_register(DELAY, delay_now);
    read_register(IRQ_STATUS, status);
    if (status[TIMED_OUT] !== 1'b0)
      fail({trial, ": IRQ_STATUS[11] set"});
  endtask

  // clk_wide, the clock in force, stops for length clk_cfg cycles while a write of 1000 to LOCK_THRESHOLD (0x123
  // before) is under way, its address handshake start cycles after the stop begins or before it where negative.
  // A stop that the detector reports holds the core in reset, so the register must then read its reset value
  // whatever the answer. After a shorter stop it reads the written value only after OKAY.
  task automatic access_over_clock_stop(input int length, input int start);
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0] response;
    bit held;
    string trial;
    trial = $sformatf("write %0d clk_cfg cycles from the start of a clock stop of %0d cycles", start, length);
    write_register(LOCK_THRESHOLD, 32'h0123);
    write_register(IRQ_STATUS, 1 << TIMED_OUT);
    held = length > ABSENT_BY;
    @(negedge clk_cfg);
    fork
      begin
        if (start > 0) repeat (start) @(negedge clk_cfg);
        axil.write(LOCK_THRESHOLD, 32'd1000, 4'hF, response);
      end
      begin
        if (start <= 0) begin
          wait_write_taken();
          repeat (-start) @(posedge clk_cfg);
          #1;
        end
        wide_running = 1'b0;
        repeat (length) @(negedge clk_cfg);
        wide_running = 1'b1;
      end
    join
    check_answer_time(LOCK_THRESHOLD);
    met_okay += response === OKAY;
    met_refused += response === SLVERR;
    repeat (PRESENT_BY + RECOVERY + 4) @(negedge clk_cfg);
    expect_register(CLOCK_STATUS, 32'h1C);

    read_register(LOCK_THRESHOLD, value);
    if (held ? value !== LOCK_THRESHOLD_RESET
             : response === OKAY ? value !== 32'd1000 && value !== LOCK_THRESHOLD_RESET
                                 : value !== 32'h0123 && value !== LOCK_THRESHOLD_RESET)
      fail({trial, $sformatf(" answered %s, and LOCK_THRESHOLD reads 0x%0h", response_name(response), value)});
    read_register(IRQ_STATUS, status);
    if (status[TIMED_OUT] !== (response === SLVERR))
      fail({trial, $sformatf(" answered %s with IRQ_STATUS[11] %b", response_name(response), status[TIMED_OUT])});
    write_register(IRQ_STATUS, IRQ_USED);
  endtask

  // Shift mode entered with tracker 0 enabled, the delay line filled and the stream running. The outputs carry
  // the estimates, which this run does not model, so they go unchecked until the tester's resets.
  task automatic shift_with_delay_line_filled();
    stream.check_prefix();
    stream.new_epoch(DEFAULT_DELAY, -1);
    write_register(freq_address(0), 32'h1000_0000);
    write_register(DELAY, DEFAULT_DELAY);
    write_register(TRACKER_ENABLE, ALL_TRACKERS);
    stream.wait_cycles(16);
    stream.enabled = 1'b0;
    stream.traffic(0);
    stream.wait_cycles(DEFAULT_DELAY + PIPELINE + 4 * FRAME);
    expect_register(CORE_STATUS, 1 << 16, 1 << 16);

    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (48) @(negedge clk_scan);
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_scan);
    scan_en = 1'b0;
    scan_mode = 1'b0;

    stream.stop();
    stream.check_quiet();
    stream.enabled = 1'b1;
    current_rate = 0;
    delay_now = DEFAULT_DELAY;
    repeat (4) @(negedge clk_cfg);
    release_both_resets();
    expect_register(DELAY, DEFAULT_DELAY);
    expect_register(TRACKER_ENABLE, 0);
    stream.new_epoch(DEFAULT_DELAY, -1);
    stream.check_epoch_from_now(stream.epoch);
    traffic_for(1_000, 3);
  endtask

  task automatic check_irq(input logic expected);
    repeat (2) @(negedge clk_cfg);
    if (irq !== expected) fail($sformatf("irq is %b, expected %b", irq, expected));
  endtask

  task automatic run_delay();
    int number;
    power_up();

    note("Lengths L and 1,023, each changed with the previous stream still in flight");
    start_segment("at_minimum");
    stream.wait_played();
    start_segment("at_maximum");
    stream.wait_played();
    start_segment("back_to_minimum");
    finish_segment("back_to_minimum");

    note("Restarts at every phase of the frame");
    restart_sweep(2 * FRAME);

    note("Changes in continuous traffic, and a refused one that must not restart");
    restart_passthrough();
    stream.traffic(0);
    stream.wait_cycles(600);
    delay_in_traffic(MAX_DELAY);
    write_register(DELAY, MIN_DELAY - 1, SLVERR);
    stream.wait_cycles(200);
    delay_in_traffic(MIN_DELAY);
    delay_in_traffic(777);
    stream.stop();
    stream.drain(delay_now);

    // Samples in flight in the tracker when the restart lands must not reach the new epoch
    note($sformatf("A restart in the middle of a tracked tone, %0d cycles after the write's handshake", restart_latency));
    start_segment("running");
    stream.wait_sample(2_500);
    number = stream.segment("restarted");
    stream.check_prefix();
    fork
      write_register(DELAY, stream.segment_delay[number]);
      begin
        wait_write_taken();
        stream.play_at(stream.cycle + restart_latency, number);
      end
    join
    clear_after_restart();
    stream.check_epoch_from_now(stream.epoch);
    finish_segment("restarted");
  endtask

  // irq follows IRQ_STATUS a cycle later, so its trace shows where the clearing write landed against
  // the pair's reports
  task automatic saturation_pair(input int offset, inout int close_clears);
    logic trace [24];
    logic [1:0] response;
    int rise;
    int fall;
    int again;
    @(negedge clk_cfg);
    fork
      for (int i = 0; i < 24; i++) begin
        trace[i] = irq;
        @(negedge clk_cfg);
      end
      begin
        repeat (offset) @(negedge clk_cfg);
        axil.write(IRQ_STATUS, 1 << SATURATED, 4'hF, response);
        if (response !== OKAY) fail($sformatf("clearing write to IRQ_STATUS answered %s", response_name(response)));
      end
    join
    rise = -1;
    fall = -1;
    again = -1;
    for (int i = 1; i < 24; i++) begin
      if (rise < 0 && trace[i] === 1'b1 && trace[i - 1] === 1'b0) rise = i;
      else if (rise >= 0 && fall < 0 && trace[i] === 1'b0) fall = i;
      else if (fall >= 0 && again < 0 && trace[i] === 1'b1) again = i;
    end
    if (rise < 0) begin
      fail("a pair of saturated outputs did not raise IRQ_STATUS");
    end else if (fall >= 0 && fall - rise <= 2) begin
      close_clears++;
      if (again < 0)
        fail($sformatf("the second output of a pair was not reported after a clear %0d cycles after the first",
                       fall - rise));
    end
  endtask

  task automatic run_interrupt();
    int number;
    int instant;
    int saturated_from;
    int saturated_to;
    int close_clears;
    power_up();
    start_segment("full_scale");
    number = stream.segment("full_scale");

    note("Lock gained, masked and unmasked, cleared");
    stream.wait_sample(2_400);
    expect_register(IRQ_STATUS, 1 << LOCK_GAINED, (1 << LOCK_GAINED) | (1 << LOCK_LOST) | (1 << SATURATED));
    write_register(IRQ_ENABLE, 1 << LOCK_GAINED);
    check_irq(1'b1);
    write_register(IRQ_ENABLE, 1 << LOCK_LOST);
    check_irq(1'b0);
    write_register(IRQ_ENABLE, 1 << LOCK_GAINED);
    check_irq(1'b1);
    write_register(IRQ_STATUS, 1 << LOCK_GAINED);
    check_irq(1'b0);
    expect_register(IRQ_STATUS, 0, 1 << LOCK_GAINED);
    write_register(IRQ_ENABLE, 0);

    note("A new frequency in traffic, applied at the next decimation instant, clears the lock");
    stream.wait_sample(stream.segment_freq_sample[number]);
    instant = stream.segment_freq_sample[number] + FRAME - 1;
    instant -= instant % FRAME;
    write_register(freq_address(stream.segment_freq_tracker[number]), stream.segment_freq_word[number]);
    if (stream.cycle - stream.first_cycle[stream.check_epoch] >= instant)
      fail("the FREQ write was answered after the decimation instant that should apply it");

    // Two saturated outputs in a row fall within one clk_cfg cycle, and each pair must still be seen.
    // Every saturated output raises IRQ_STATUS, and the toggle that carries saturation changes at most
    // once in eight core cycles, so the second output of a pair is reported at least three clk_cfg
    // cycles after the first. A clearing write that lands within two cycles of the first report must
    // therefore see the bit set again. The write moves one clk_cfg cycle later with each pair.
    note("Saturation: pairs of saturated outputs, each seen, with a clearing write between their reports");
    expect_register(IRQ_STATUS, 0, 1 << SATURATED);
    write_register(IRQ_ENABLE, 1 << SATURATED);
    close_clears = 0;
    for (int pair = 0; pair < stream.mark(number, "spikes"); pair++) begin
      wait_output(stream.mark(number, "spikes_from") + pair * stream.mark(number, "spikes_every"));
      saturation_pair(pair, close_clears);
      wait_output(stream.mark(number, "spikes_from") + pair * stream.mark(number, "spikes_every") + 40);
      expect_register(IRQ_STATUS, {31'd0, irq} << SATURATED, 1 << SATURATED);
      write_register(IRQ_STATUS, 1 << SATURATED);
      expect_register(IRQ_STATUS, 0, 1 << SATURATED);
    end
    if (close_clears == 0) fail("no clearing write landed within two clk_cfg cycles of a pair's first report");
    write_register(IRQ_ENABLE, 0);

    // Saturation comes to clk_cfg as a toggle that changes at most once in eight core cycles, so no
    // write from the port can be made to meet an event in one cycle. The clearing write lands early
    // in a burst of saturated outputs, and the rest of the burst must set the bit again.
    note("Saturation: events after a clearing write set the bit again");
    write_register(IRQ_ENABLE, 1 << SATURATED);
    saturated_from = stream.mark(number, "saturated_from");
    saturated_to = stream.mark(number, "saturated_to");
    wait_output(saturated_from + 8);
    check_irq(1'b1);
    write_register(IRQ_STATUS, 1 << SATURATED);
    if (stream.cycle + 24 >= output_cycle(saturated_to))
      fail("the clearing write ended too late in the burst of saturated outputs");
    wait_output(saturated_to);
    expect_register(IRQ_STATUS, 1 << SATURATED, 1 << SATURATED);
    write_register(IRQ_ENABLE, 0);
    finish_segment("full_scale");
  endtask

  // Saturation count

  // Saturated outputs that the stream checker had passed when the last read of SATURATION_COUNT that the core
  // applied was presented and when it was answered, and the sum of the reads since count_sum was cleared
  int count_presented = 0;
  int count_answered = 0;
  int count_sum = 0;

  function automatic int limited(input int count);
    return count > COUNT_LIMIT ? COUNT_LIMIT : count;
  endfunction

  // The core applies a read after its address handshake and before its response, so the value lies between the
  // saturated outputs from the last read's response to this read's start and those from the last read's start to
  // this response. Where both reads fall in quiet stretches the two bounds meet.
  task automatic read_count(output logic [31:0] value, input logic [1:0] expected = OKAY, input bit either = 1'b0);
    logic [1:0] response;
    int presented;
    int least;
    int most;
    @(negedge clk_cfg);
    presented = stream.saturated_outputs;
    axil.read(SATURATION_COUNT, value, response);
    if (response !== expected && !(either && (response === OKAY || response === SLVERR)))
      fail($sformatf("read of SATURATION_COUNT answered %s, expected %s", response_name(response),
                     response_name(expected)));
    check_answer_time(SATURATION_COUNT);
    if (response !== OKAY) return;
    least = limited(presented - count_answered);
    most = limited(stream.saturated_outputs - count_presented);
    if (value[31:16] !== 16'd0 || int'(value[15:0]) < least || int'(value[15:0]) > most)
      fail($sformatf("SATURATION_COUNT reads 0x%08h, expected %0d to %0d", value, least, most));
    count_sum += int'(value[15:0]);
    count_presented = presented;
    count_answered = stream.saturated_outputs;
  endtask

  // Reads back to back from a quiet stretch, over a burst and into the next quiet stretch. However they fall
  // against the samples, together they return every saturated output of the burst as the model counts it.
  task automatic count_burst(input int number, input string burst);
    logic [31:0] value;
    int reads;
    wait_output(stream.mark(number, {burst, "_from"}) - 200);
    read_count(value);
    count_sum = 0;
    reads = 0;
    while (stream.cycle < output_cycle(stream.mark(number, {burst, "_to"})) + 100) begin
      read_count(value);
      reads++;
      if (reads == 40) write_register(SATURATION_COUNT, 32'h0000_FFFF, SLVERR);
    end
    read_count(value);
    note($sformatf("%0d reads over the burst returned %0d saturated outputs", reads + 1, count_sum));
    if (count_sum != stream.mark(number, {burst, "_count"}))
      fail($sformatf("reads over the burst returned %0d saturated outputs, the model gives %0d", count_sum,
                     stream.mark(number, {burst, "_count"})));
  endtask

  // The clk_cfg reset alone in mid-count, and a read presented in the first cycle after it: the core counts on
  task automatic count_cfg_reset(input int number);
    logic [31:0] value;
    wait_output(stream.mark(number, "reset_from") + 500);
    read_count(value);
    @(negedge clk_cfg);
    #1;
    rst_cfg_n = 1'b0;
    repeat (12) @(negedge clk_cfg);
    #1;
    rst_cfg_n = 1'b1;
    read_count(value);
    read_count(value);
  endtask

  // A clk_cfg reset after the core has applied a read and before its response. The reset comes two cycles before
  // the response would, which in WIDE is always after the read was applied, so the count it took is lost and the
  // next read counts from the applying cycle, no later than the reset. The clocks keep their phases, so the read
  // answers as many cycles after its handshake as the one before it.
  task automatic count_cut_read();
    logic [31:0] value;
    logic [1:0] response;
    int answer;
    int presented;
    int cut;
    read_count(value);
    answer = axil.after_handshake;
    repeat (16) @(negedge clk_cfg);
    presented = stream.saturated_outputs;
    fork
      axil.read(SATURATION_COUNT, value, response);
      begin
        do @(posedge clk_cfg); while (!(s_axil_arvalid && s_axil_arready));
        repeat (answer - 2) @(negedge clk_cfg);
        #1;
        rst_cfg_n = 1'b0;
        cut = stream.saturated_outputs;
      end
    join
    if (!axil.aborted) fail($sformatf("the read to be cut was answered %s before the clk_cfg reset", response_name(response)));
    repeat (8) @(negedge clk_cfg);
    #1;
    rst_cfg_n = 1'b1;
    count_presented = presented;
    count_answered = cut;
    read_count(value);
  endtask

  // The core reset alone in mid-count, with an access during it and in the first clk_cfg cycle after it. The
  // trackers are off after the reset, so the traffic that follows never saturates and the count stays 0.
  task automatic count_core_reset(input int number);
    logic [31:0] value;
    wait_output(stream.mark(number, "reset_from") + 1_000);
    read_count(value);
    repeat (8) @(negedge clk_cfg);
    @(negedge stream.core_clock);
    #1;
    rst_core_n = 1'b0;
    stream.check_quiet();
    stream.ignore_then(0, IGNORED);
    read_count(value, SLVERR);
    write_register(SATURATION_COUNT, 32'h0000_0000, SLVERR);
    @(negedge stream.core_clock);
    #1;
    rst_core_n = 1'b1;
    delay_now = DEFAULT_DELAY;
    stream.new_epoch(DEFAULT_DELAY, -1);
    stream.check_epoch_from_now(stream.epoch);
    stream.ignore_then(1, TRAFFIC);
    count_presented = stream.saturated_outputs;
    count_answered = stream.saturated_outputs;
    read_count(value, OKAY, 1'b1);
    repeat (RECOVERY) @(negedge clk_cfg);
    read_count(value);
    stream.wait_cycles(delay_now + PIPELINE + 200);
    read_count(value);
    stream.stop();
    stream.drain(delay_now);
  endtask

  task automatic run_saturation_count();
    int wide;
    int narrow;
    logic [31:0] value;
    stream.load("saturation_count");
    power_up();
    count_presented = stream.saturated_outputs;
    count_answered = stream.saturated_outputs;
    read_count(value);

    note("Saturation count in WIDE: reads back to back over a burst, with a write among them");
    start_segment("count_wide");
    wide = stream.segment("count_wide");
    count_burst(wide, "burst");

    note("clk_cfg reset alone in mid-count, then one between an applied read and its response");
    count_cfg_reset(wide);
    count_cut_read();

    note("Held at 65,535 over the long burst, and restarted by the read");
    wait_output(stream.mark(wide, "hold_from") - 200);
    read_count(value);
    wait_output(stream.mark(wide, "hold_to") + 200);
    read_count(value);
    if (value !== stream.mark(wide, "hold_count"))
      fail($sformatf("SATURATION_COUNT reads %0d after the long burst, the model gives %0d", value,
                     stream.mark(wide, "hold_count")));
    read_count(value);

    // The last burst stays unread until NARROW, past the switch's restart and the segment's own
    note("The count is kept over a rate switch and the restarts around it");
    wait_output(stream.mark(wide, "last_from") - 200);
    read_count(value);
    stream.wait_played();
    switch_rate(1);
    start_segment("count_narrow");
    narrow = stream.segment("count_narrow");
    read_count(value);
    if (value !== stream.mark(wide, "last_count"))
      fail($sformatf("SATURATION_COUNT reads %0d after the switch, the model gives %0d for the last WIDE burst",
                     value, stream.mark(wide, "last_count")));

    note("Saturation count in NARROW: reads back to back, a clk_cfg reset and a core reset in mid-count");
    count_burst(narrow, "burst");
    count_cfg_reset(narrow);
    count_core_reset(narrow);
  endtask

  // With one tracker the design has no pair of enabled trackers, so the separation flag of a close
  // pair (design review R1) cannot be raised at the top level. The run shows that no second tracker can
  // be set up, that the flag stays low wherever FREQ_0 stands, and that tones at the minimum
  // separation from the tracked one pass.
  task automatic separation_low(input logic [31:0] frequency);
    write_register(freq_address(0), frequency);
    repeat (8) @(negedge clk_cfg);
    expect_register(CORE_STATUS, 0, (1 << 8) | (32'h7 & ~ALL_TRACKERS));
    expect_register(IRQ_STATUS, 0, (1 << SEPARATION) | IRQ_ABSENT);
  endtask

  task automatic run_separation();
    logic [31:0] value;
    power_up();
    write_register(IRQ_ENABLE, 1 << SEPARATION);

    note("Enables and registers of absent trackers");
    write_register(TRACKER_ENABLE, 32'hFFFF_FFFF);
    expect_register(TRACKER_ENABLE, ALL_TRACKERS);
    for (int k = TRACKERS; k < 3; k++) begin
      write_register(TRACKER_ENABLE, 1 << k);
      expect_register(TRACKER_ENABLE, 0);
      write_register(freq_address(k), MINIMUM_SEPARATION - 1, SLVERR);
      read_register(freq_address(k), value, SLVERR);
      write_register(correction_address(k), 0, SLVERR);
      read_register(correction_address(k), value, SLVERR);
    end

    // Absent trackers would read as 0, so FREQ_0 near 0 is where a comparison with them would show
    note("The flag stays low with every enable set");
    write_register(TRACKER_ENABLE, 32'hFFFF_FFFF);
    separation_low(32'h0000_0000);
    separation_low(MINIMUM_SEPARATION - 1);
    separation_low(-MINIMUM_SEPARATION + 1);
    separation_low(32'h8000_0000);
    separation_low(32'h167D_CE43);
    check_irq(1'b0);

    note("Tones at the minimum separation from the tracked one pass");
    start_segment("pair");
    finish_segment("pair");
    check_irq(1'b0);
    write_register(IRQ_ENABLE, 0);
  endtask

  task automatic run_tone_edges();
    power_up();
    start_segment("edges_wide");
    finish_segment("edges_wide");
    start_segment("edges_wide_far");
    finish_segment("edges_wide_far");
    switch_rate(1);
    start_segment("edges_narrow");
    finish_segment("edges_narrow");
    start_segment("edges_narrow_far");
    finish_segment("edges_narrow_far");
  endtask

  task automatic run_levels();
    string level_names [4] = '{"level_0", "level_10", "level_20", "level_30"};
    power_up();
    foreach (level_names[i]) begin
      start_segment(level_names[i]);
      finish_segment(level_names[i]);
    end
  endtask

  task automatic run_narrow_offset();
    power_up();
    switch_rate(1);
    start_segment("offset_minimum");
    finish_segment("offset_minimum");
    start_segment("offset_maximum");
    finish_segment("offset_maximum");
    start_segment("lock_then_step");
    finish_segment("lock_then_step");
    start_segment("full_scale_corner");
    finish_segment("full_scale_corner");
  endtask

  // Run selection

  string test = "workload";

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("error_limit=%d", error_limit));
    if (test != "registers") stream.load(test);
    case (test)
      "workload": run_workload(0);
      "workload_narrow": run_workload(1);
      "tone_wide": run_tone(0);
      "tone_narrow": run_tone(1);
      "resets": run_resets();
      "rate": run_rate();
      "registers": run_registers();
      "delay": run_delay();
      "interrupt": begin
        run_interrupt();
        run_saturation_count();
      end
      "separation": run_separation();
      "tone_edges": run_tone_edges();
      "levels": run_levels();
      "narrow_offset": run_narrow_offset();
      default: fail({"unknown test ", test});
    endcase
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog: the longest run takes about 1.1 ms of simulated time
  initial begin
    #2_000_000;
    $display("BENCH FAIL watchdog: the run did not finish");
    $finish;
  end

endmodule
