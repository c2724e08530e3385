// Configuration crossing unit testbench: core registers, status events, time-out, cancel and recovery
`timescale 1ns/1ps

module cdc_tb;

  localparam int TRACKERS = 2;
  localparam real CFG_HALF = 14.286 / 2.0;
  localparam real CORE_HALF = 7.143 / 2.0;

  logic clk_cfg = 1'b0;
  logic clk_core = 1'b0;
  logic core_run = 1'b1;
  logic power_rst_n;
  logic cfg_power_rst_n;
  logic core_power_rst_n;
  logic cfg_rst_n;
  logic core_reset_pin;
  logic core_hold = 1'b0;
  bit hold_model = 1'b1;
  logic core_rst_n;
  logic core_released;

  logic request = 1'b0;
  logic request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic response;
  logic response_error;
  logic [31:0] response_data;
  logic [TRACKERS-1:0] lock_gained;
  logic [TRACKERS-1:0] lock_lost;
  logic saturation_event;
  logic separation_event;
  logic timeout_event;
  logic restart_pending = 1'b0;
  logic restart_ack;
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
  logic [TRACKERS*32-1:0] fll_correction = {32'hFFFF_FF00, 32'h0000_1234};
  logic output_valid = 1'b0;
  logic saturation = 1'b0;

  int errors = 0;
  int restarts = 0;
  int freq_writes [TRACKERS];
  int lock_gains = 0;
  int lock_losses = 0;
  int saturations = 0;
  int separations = 0;
  int timeouts = 0;
  int applies = 0;
  int applies_before;
  realtime apply_time = 0.0;
  logic apply_before_edge = 1'b0;

  // SATURATION_COUNT by its definition: saturated cycles since the cycle that applied the last read of it, that
  // cycle's own included, held at 65,535. A clk_core edge with apply high ends the applying cycle.
  localparam logic [11:0] SATURATION_COUNT = 12'h118;
  logic [11:0] access_address = '0;
  bit access_write = 1'b0;
  int saturated_cycles = 0;
  int counted_from = 0;
  int count_taken = 0;
  int count_reads = 0;

  always #(CFG_HALF) clk_cfg = !clk_cfg;

  initial begin
    #1.1;
    forever #(CORE_HALF) if (core_run) clk_core = !clk_core;
  end

  // The clock mux holds the core in reset once its clock has been absent for the detector's time
  always @(negedge core_run) begin
    #(14.286 * 19);
    if (!core_run && hold_model) begin
      core_hold = 1'b1;
      wait (core_run);
      core_hold = 1'b0;
    end
  end

  nbic_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (core_reset_pin && !core_hold),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  // Both reset pins low together, at power-up only
  nbic_reset_sync u_cfg_power_reset_sync (
    .clk       (clk_cfg),
    .rst_n_in  (power_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (cfg_power_rst_n)
  );

  nbic_reset_sync u_core_power_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (power_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_power_rst_n)
  );

  nbic_sync u_sync_core_reset (
    .clk   (clk_cfg),
    .rst_n (power_rst_n),
    .d     (core_rst_n),
    .q     (core_released)
  );

  nbic_cdc #(.TRACKERS(TRACKERS)) dut (
    .scan_mode        (1'b0),
    .clk_cfg          (clk_cfg),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_power_rst_n  (cfg_power_rst_n),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .response         (response),
    .response_error   (response_error),
    .response_data    (response_data),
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
    .fll_correction   (fll_correction),
    .output_valid     (output_valid),
    .saturation       (saturation)
  );

  // Event counters
  always @(negedge clk_core) begin
    if (core_rst_n === 1'b1) begin
      if (restart_request) restarts++;
      for (int k = 0; k < TRACKERS; k++) if (freq_write[k]) freq_writes[k]++;
    end
  end

  // An access counts as applied at the clk_core edge that takes it, so one whose clock stops first does not count
  always @(negedge clk_core) apply_before_edge = dut.apply;
  always @(posedge clk_core) begin
    if (core_rst_n === 1'b1 && apply_before_edge) begin
      applies++;
      apply_time = $realtime;
    end
  end

  always @(posedge clk_core or negedge core_rst_n) begin
    if (core_rst_n !== 1'b1) begin
      counted_from = saturated_cycles;
    end else begin
      if (apply_before_edge && access_address == SATURATION_COUNT && !access_write) begin
        count_taken = saturated_cycles - counted_from > 65535 ? 65535 : saturated_cycles - counted_from;
        counted_from = saturated_cycles;
        count_reads++;
      end
      if (saturation) saturated_cycles++;
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_rst_n === 1'b1) begin
      lock_gains += $countones(lock_gained);
      lock_losses += $countones(lock_lost);
      saturations += saturation_event;
      separations += separation_event;
      timeouts += timeout_event;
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

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // One access; cycles counts clk_cfg edges from the request to the response
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, output bit error,
                        output logic [31:0] read_value, output int cycles);
    @(negedge clk_cfg);
    request = 1'b1;
    request_write = write;
    request_address = address;
    request_data = data;
    access_address = address;
    access_write = write;
    @(negedge clk_cfg);
    request = 1'b0;
    cycles = 1;
    while (!response && cycles < 200) begin
      @(negedge clk_cfg);
      cycles++;
    end
    check(cycles < 200, "no response");
    error = response_error;
    read_value = response_data;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    logic [31:0] value;
    int cycles;
    access(1'b1, address, data, error, value, cycles);
    check(!error, $sformatf("write of %08h to %03h refused", data, address));
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data);
    bit error;
    logic [31:0] value;
    int cycles;
    access(1'b1, address, data, error, value, cycles);
    check(error, $sformatf("write of %08h to %03h accepted", data, address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    bit error;
    logic [31:0] value;
    int cycles;
    access(1'b0, address, 32'd0, error, value, cycles);
    check(!error && value == expected,
          $sformatf("read of %03h gave %08h (error %0d), expected %08h", address, value, error, expected));
  endtask

  // A read of SATURATION_COUNT that the core applies returns what the definition gives for its applying cycle
  task automatic read_count(output logic [31:0] read_value);
    bit error;
    int cycles;
    int reads_before;
    reads_before = count_reads;
    access(1'b0, SATURATION_COUNT, 32'd0, error, read_value, cycles);
    check(!error && count_reads == reads_before + 1 && read_value == count_taken,
          $sformatf("SATURATION_COUNT read gave %08h (error %0d, %0d applied), expected %0d", read_value, error,
                    count_reads - reads_before, count_taken));
  endtask

  task automatic read_refused(input logic [11:0] address);
    bit error;
    logic [31:0] value;
    int cycles;
    access(1'b0, address, 32'd0, error, value, cycles);
    check(error, $sformatf("read of %03h accepted", address));
  endtask

  // A reset of one domain alone, with its net reaching the held flops at different times around the other
  // clock's sampling edge. Zero-delay RTL clears every flop on a reset net at once, so the bench models the spread
  // itself. A flop that the reset port clears keeps its old value until its own arrival time, given in ns after
  // the port falls.
  real arrival_write;
  real arrival_select;
  real arrival_data;
  real arrival_level;
  real arrival_acknowledge;
  real arrival_applied;
  real arrival_read_data;

  // Values that the flops hold until the reset reaches them, and take when it does. force needs static variables.
  logic held_write;
  logic cleared_write;
  logic [3:0] held_select;
  logic [3:0] cleared_select;
  logic [31:0] held_data;
  logic [31:0] cleared_data;
  logic held_level;
  logic cleared_level;
  logic held_acknowledge;
  logic cleared_acknowledge;
  logic held_applied;
  logic cleared_applied;
  logic [31:0] held_read_data;
  logic [31:0] cleared_read_data;

  task spread_cfg_reset();
    held_write = dut.bundle_write;
    held_select = dut.bundle_select;
    held_data = dut.bundle_data;
    held_level = dut.request_level;
    cfg_rst_n = 1'b0;
    #0.001;
    cleared_write = dut.bundle_write;
    cleared_select = dut.bundle_select;
    cleared_data = dut.bundle_data;
    cleared_level = dut.request_level;
    fork
      if (cleared_write !== held_write) begin
        force dut.bundle_write = held_write;
        #(arrival_write);
        force dut.bundle_write = cleared_write;
        release dut.bundle_write;
      end
      if (cleared_select !== held_select) begin
        force dut.bundle_select = held_select;
        #(arrival_select);
        force dut.bundle_select = cleared_select;
        release dut.bundle_select;
      end
      if (cleared_data !== held_data) begin
        force dut.bundle_data = held_data;
        #(arrival_data);
        force dut.bundle_data = cleared_data;
        release dut.bundle_data;
      end
      if (cleared_level !== held_level) begin
        force dut.request_level = held_level;
        #(arrival_level);
        force dut.request_level = cleared_level;
        release dut.request_level;
      end
    join
  endtask

  task spread_core_reset();
    held_acknowledge = dut.acknowledge;
    held_applied = dut.applied;
    held_read_data = dut.read_data;
    core_reset_pin = 1'b0;
    #0.001;
    cleared_acknowledge = dut.acknowledge;
    cleared_applied = dut.applied;
    cleared_read_data = dut.read_data;
    fork
      if (cleared_acknowledge !== held_acknowledge) begin
        force dut.acknowledge = held_acknowledge;
        #(arrival_acknowledge);
        force dut.acknowledge = cleared_acknowledge;
        release dut.acknowledge;
      end
      if (cleared_applied !== held_applied) begin
        force dut.applied = held_applied;
        #(arrival_applied);
        force dut.applied = cleared_applied;
        release dut.applied;
      end
      if (cleared_read_data !== held_read_data) begin
        force dut.read_data = held_read_data;
        #(arrival_read_data);
        force dut.read_data = cleared_read_data;
        release dut.read_data;
      end
    join
  endtask

  // Configuration outputs, to show that a cut write changed at most its own register
  function automatic logic [127:0] configuration();
    return {delay_length, tracker_enable, fll_kp, fll_ki, nlms_mu, lock_threshold, freq[63:32]};
  endfunction

  // cfg_rst_n falls lead ns before the clk_core edge at which the core applies a write of FREQ_0, with the core's
  // request synchronizer already holding the request. The write is applied whole or not at all.
  task automatic cut_write(input real lead, input string order);
    logic [31:0] old_freq;
    logic [31:0] new_freq;
    logic [127:0] others;
    int restarts_before;
    int freq_writes_before;
    bit error;
    logic [31:0] value;
    int cycles;
    old_freq = 32'h0BAD_0000 + 32'($rtoi(lead * 1000.0));
    new_freq = 32'h1234_5001;
    write_ok(12'h100, 32'd600);
    write_ok(12'h200, old_freq);
    core_cycles(4);
    others = configuration();
    restarts_before = restarts;
    freq_writes_before = freq_writes[0];
    fork
      access(1'b1, 12'h200, new_freq, error, value, cycles);
      begin
        @(posedge dut.apply);
        #(2.0 * CORE_HALF - lead);
        spread_cfg_reset();
      end
    join_any
    disable fork;
    request = 1'b0;
    cfg_cycles(3);
    cfg_rst_n = 1'b1;
    cfg_cycles(12);
    if (freq[31:0] == new_freq) begin
      check(freq_writes[0] == freq_writes_before + 1 && configuration() == others && restarts == restarts_before,
            $sformatf("write cut %0.3f ns before its edge (%s): applied with other changes", lead, order));
    end else begin
      check(freq[31:0] == old_freq && freq_writes[0] == freq_writes_before && configuration() == others &&
            restarts == restarts_before,
            $sformatf("write cut %0.3f ns before its edge (%s): FREQ_0 %08h, DELAY %0d, %0d restarts, %0d FREQ pulses",
                      lead, order, freq[31:0], delay_length, restarts - restarts_before,
                      freq_writes[0] - freq_writes_before));
    end
    read_after_cut(12'h200);
  endtask

  // core_rst_n falls lead ns before the clk_cfg edge that takes the core's answer to a read of FREQ_0. The answer
  // is OKAY with the whole value or SLVERR, and only a SLVERR counts as timed out.
  task automatic cut_read(input real lead, input string order);
    logic [31:0] value;
    bit error;
    int cycles;
    int timeouts_before;
    string answer;
    write_ok(12'h200, 32'hA5C3_1234);
    timeouts_before = timeouts;
    fork
      access(1'b0, 12'h200, 32'd0, error, value, cycles);
      begin
        @(posedge dut.acknowledge_seen);
        #(2.0 * CFG_HALF - lead);
        spread_core_reset();
      end
    join
    cfg_cycles(2);
    answer = error ? "SLVERR" : "OKAY";
    check(error ? value == 32'd0 : value == 32'hA5C3_1234,
          $sformatf("read cut %0.3f ns before its answer (%s): %s with %08h", lead, order, answer, value));
    check(timeouts == timeouts_before + error,
          $sformatf("read cut %0.3f ns before its answer (%s): %s with %0d time-out events", lead, order, answer,
                    timeouts - timeouts_before));
    cfg_cycles(2);
    core_reset_pin = 1'b1;
    read_after_cut(12'h200);
  endtask

  // The crossing answers again once the reset has passed, and the core registers read back consistently
  task automatic read_after_cut(input logic [11:0] address);
    bit error;
    logic [31:0] value;
    int cycles;
    int waited;
    waited = 0;
    do begin
      access(1'b0, address, 32'd0, error, value, cycles);
      waited += cycles;
    end while (error && waited < 100);
    check(!error, $sformatf("reads of %03h still refused %0d clk_cfg cycles after a reset that cut an access",
                            address, waited));
    check(value == freq[31:0], $sformatf("read of %03h gave %08h, the core holds %08h", address, value, freq[31:0]));
  endtask

  // Core reset pulses against single accesses
  realtime taken_time = 0.0;
  realtime reset_fall [2];
  int applies_at_fall [2];
  int cfg_edges = 0;
  int trial = 0;
  int flight_okay;
  int flight_refused;
  int flight_longest;
  int queued_trials;
  int queued_longest;

  realtime level_rise = 0.0;

  always @(posedge clk_cfg) begin
    cfg_edges++;
    if (request === 1'b1) taken_time = $realtime;
  end

  always @(posedge dut.request_level) level_rise = $realtime;

  function automatic string answer_name(input bit error);
    if (error) return "SLVERR";
    return "OKAY";
  endfunction

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  // A synchronizer's bits may resolve a cycle apart. With cancel_late set, the cancel bit of the core's request
  // synchronizer resolves a clk_core cycle after the round echo beside it.
  bit cancel_late = 1'b0;

  always @(posedge dut.request_cancel) begin
    if (cancel_late) begin
      force dut.u_sync_request.d = {dut.round_echo, 1'b0, dut.request_level};
      @(posedge clk_core);
      #0.1;
      release dut.u_sync_request.d;
    end
  end

  // The transfer bundle is not synchronized, and reaches the core's flops up to a clk_core cycle after it changes.
  // A positive bundle_skew holds the old bundle toward the core for that many ns after every change, which only
  // matters if the core can take a request while the bundle changes.
  real bundle_skew = 0.0;
  logic old_write;
  logic [3:0] old_select;
  logic [31:0] old_data;
  logic new_write;
  logic [3:0] new_select;
  logic [31:0] new_data;

  always @(negedge clk_cfg) begin
    old_write = dut.bundle_write;
    old_select = dut.bundle_select;
    old_data = dut.bundle_data;
  end

  always @(posedge clk_cfg) begin
    if (bundle_skew > 0.0) begin
      #0.01;
      new_write = dut.bundle_write;
      new_select = dut.bundle_select;
      new_data = dut.bundle_data;
      if (new_write !== old_write || new_select !== old_select || new_data !== old_data) begin
        force dut.bundle_write = old_write;
        force dut.bundle_select = old_select;
        force dut.bundle_data = old_data;
        #(bundle_skew);
        force dut.bundle_write = new_write;
        force dut.bundle_select = new_select;
        force dut.bundle_data = new_data;
        release dut.bundle_write;
        release dut.bundle_select;
        release dut.bundle_data;
      end
    end
  end

  task automatic reset_pulse(input int index, input real width);
    core_reset_pin = 1'b0;
    reset_fall[index] = $realtime;
    applies_at_fall[index] = applies;
    #(width);
    core_reset_pin = 1'b1;
  endtask

  // An access to FREQ_0 that met core resets, checked once nothing more can happen to it. held is the value that
  // FREQ_0 had before the first reset, and events counts the time-out events up to two cycles after the answer.
  task automatic check_met(input string label, input bit write, input logic [31:0] data, input logic [31:0] held,
                           input int resets, input realtime taken, input bit error, input logic [31:0] value,
                           input int cycles, input int applies_before, input int events);
    int applied;
    logic [31:0] expected;
    string answer;
    applied = applies - applies_before;
    answer = answer_name(error);
    check(applied <= 1, $sformatf("%s: %s, applied %0d times", label, answer, applied));
    check(error == (applied == 0), $sformatf("%s: %s but %0d applied", label, answer, applied));
    check(cycles <= 64, $sformatf("%s: %s after %0d clk_cfg cycles", label, answer, cycles));
    for (int i = 0; i < resets; i++) begin
      if (taken < reset_fall[i])
        check(applies == applies_at_fall[i], $sformatf("%s: %s, applied %0.3f ns after reset %0d fell", label,
                                                       answer, apply_time - reset_fall[i], i + 1));
    end

    if (write) begin
      expected = (applied != 0 && apply_time > reset_fall[resets - 1]) ? data : 32'd0;
      check(freq[31:0] == expected, $sformatf("%s: %s, FREQ_0 holds %08h, expected %08h", label, answer, freq[31:0],
                                              expected));
    end else if (!error) begin
      expected = apply_time < reset_fall[0] ? held : 32'd0;
      check(value == expected, $sformatf("%s: OKAY with %08h, expected %08h", label, value, expected));
    end

    // A refusal comes at the edge that samples the request, and every SLVERR after that is of an access that the
    // crossing took, which raises exactly one time-out event
    check(events == (error && cycles > 1), $sformatf("%s: %s after %0d cycles with %0d time-out events", label, answer,
                                                      cycles, events));
  endtask

  // One access to FREQ_0 with a core reset pulse offset ns from the clk_cfg edge that takes it, and optionally a
  // second pulse gap ns after the core's synchronizer has released the first
  task automatic access_met(input bit write, input real offset, input real width, input int resets, input real gap,
                            input real second_width);
    logic [31:0] data;
    logic [31:0] held;
    logic [31:0] value;
    bit error;
    int cycles;
    int applies_before;
    int timeouts_before;
    int events;
    realtime taken;
    realtime answered;
    string label;
    trial++;
    data = 32'hC000_0000 + 32'(trial);
    held = 32'h3000_0000 + 32'(trial);
    label = $sformatf("%s with a %0.1f ns core reset %0.3f ns from its edge", access_name(write), width, offset);
    if (resets > 1) label = $sformatf("%s, then a %0.1f ns one %0.1f ns after its release", label, second_width, gap);
    if (!write) write_ok(12'h200, held);
    cfg_cycles(2);

    @(negedge clk_cfg);
    applies_before = applies;
    timeouts_before = timeouts;
    fork
      begin
        repeat (3) @(negedge clk_cfg);
        access(write, 12'h200, data, error, value, cycles);
        answered = $realtime - CFG_HALF;
      end
      begin
        #(9.0 * CFG_HALF + offset);
        reset_pulse(0, width);
        if (resets > 1) begin
          wait (core_rst_n === 1'b1);
          #(gap);
          reset_pulse(1, second_width);
        end
      end
    join
    taken = taken_time;
    cfg_cycles(2);
    events = timeouts - timeouts_before;

    // Nothing may follow the answer
    cfg_cycles(70);
    check(timeouts - timeouts_before == events, $sformatf("%s: time-out event after the answer", label));
    check_met(label, write, data, held, resets, taken, error, value, cycles, applies_before, events);

    // A running core answers an access that the round cancelled long before the time-out's own cancel
    if (taken < reset_fall[0] && reset_fall[0] < answered) begin
      if (error) flight_refused++;
      else       flight_okay++;
      if (cycles > flight_longest) flight_longest = cycles;
      check(cycles < 52, $sformatf("%s: in flight, answered after %0d cycles", label, cycles));
    end
    read_after_cut(12'h200);
  endtask

  // A second access presented while the first one's acknowledge is still up, met by a core reset pulse offset ns
  // from the clk_cfg edge that takes it. Until it has crossed, it can only be refused. The round of a reset that
  // falls up to about three cycles before that edge arrives while the access waits, which is why the sweep starts
  // four cycles before it.
  task automatic queued_met(input bit write, input real offset, input real width);
    logic [31:0] data;
    logic [31:0] held;
    logic [31:0] value;
    bit error;
    bit first_error;
    bit queued;
    bit crossed;
    int cycles;
    int first_cycles;
    int applies_before;
    int applies_first;
    int timeouts_before;
    int events;
    realtime taken;
    string label;
    trial++;
    data = 32'hD000_0000 + 32'(trial);
    held = 32'h4000_0000 + 32'(trial);
    write_ok(12'h200, held);
    cfg_cycles(2);

    // The first request rises at the next falling edge and is answered about seven cycles later, and the second
    // one rises a cycle after that and is taken half a cycle later. The label gives the offset from the edge that
    // took it.
    @(negedge clk_cfg);
    applies_before = applies;
    fork
      begin
        access(1'b1, 12'h220, 32'h5000_0000 + 32'(trial), first_error, value, first_cycles);
        applies_first = applies;
        timeouts_before = timeouts;
        fork
          access(write, 12'h200, data, error, value, cycles);
          begin
            wait (request === 1'b1);
            queued = dut.acknowledge_seen === 1'b1;
          end
        join
      end
      begin
        #(19.0 * CFG_HALF + offset);
        reset_pulse(0, width);
      end
    join
    taken = taken_time;
    crossed = level_rise >= taken && level_rise < reset_fall[0];
    label = $sformatf("queued %s with a %0.1f ns core reset %0.3f ns from its edge", access_name(write), width,
                      reset_fall[0] - taken);
    cfg_cycles(2);
    events = timeouts - timeouts_before;
    cfg_cycles(70);
    check(first_error == (applies_first == applies_before), $sformatf("%s: first access %s with %0d applied",
                                                                       label, answer_name(first_error),
                                                                       applies_first - applies_before));
    check(queued, $sformatf("%s: the first acknowledge was down when it was presented", label));
    check(timeouts - timeouts_before == events, $sformatf("%s: time-out event after the answer", label));
    if (!crossed) begin
      queued_trials++;
      if (cycles > queued_longest) queued_longest = cycles;
      check(error && applies == applies_first && cycles <= 64 && (reset_fall[0] < taken || events == 1),
            $sformatf("%s, before it crossed: %s after %0d cycles, %0d applied, %0d time-out events", label,
                      answer_name(error), cycles, applies - applies_first, events));
      check(freq[31:0] == 32'd0, $sformatf("%s, before it crossed: FREQ_0 holds %08h", label, freq[31:0]));
      if (reset_fall[0] < taken)
        check_met(label, write, data, held, 1, taken, error, value, cycles, applies_first, events);
    end else begin
      check_met(label, write, data, held, 1, taken, error, value, cycles, applies_first, events);
    end
    read_after_cut(12'h200);
  endtask

  // A second access queued behind the first one's acknowledge while clk_core stops, the clock returning resume
  // clk_cfg cycles after the stop. Into the hold it can only be refused, and without the hold model it either
  // completes or times out. Either way the crossing must recover once the core runs again.
  task automatic queued_stopped(input real resume, input bit hold);
    logic [31:0] held;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    bit error;
    bit queued;
    int cycles;
    int applies_before;
    int timeouts_before;
    int events;
    string label;
    string answer;
    trial++;
    held = 32'h7000_0000 + 32'(trial);
    data = 32'hE000_0000 + 32'(trial);
    label = $sformatf("write queued behind a stopped clock, resumed after %0.2f cycles", resume);
    if (!hold) label = {label, " without the hold model"};
    write_ok(12'h200, held);
    cfg_cycles(4);

    hold_model = hold;
    access(1'b1, 12'h220, 32'h5000_0000 + 32'(trial), error, value, cycles);
    check(!error, $sformatf("%s: first access refused", label));
    wait (clk_core == 1'b0);
    #0.2;
    core_run = 1'b0;
    applies_before = applies;
    timeouts_before = timeouts;
    fork
      access(1'b1, 12'h200, data, error, value, cycles);
      begin
        wait (request === 1'b1);
        queued = dut.acknowledge_seen === 1'b1;
        #(resume * 2.0 * CFG_HALF - 2.0 * CFG_HALF);
        core_run = 1'b1;
      end
    join
    cfg_cycles(2);
    events = timeouts - timeouts_before;
    cfg_cycles(70);
    hold_model = 1'b1;
    answer = answer_name(error);
    if (hold) expected = 32'd0;
    else      expected = error ? held : data;
    check(queued, $sformatf("%s: the first acknowledge was down when it was presented", label));
    check((error || !hold) && cycles <= 64 && applies == applies_before + !error && events == error &&
          freq[31:0] == expected,
          $sformatf("%s: %s after %0d cycles, %0d applied, %0d time-out events, FREQ_0 %08h", label, answer, cycles,
                    applies - applies_before, events, freq[31:0]));

    // The core has run for more than the recovery time by now
    access(1'b0, 12'h200, 32'd0, error, value, cycles);
    check(!error && value == expected, $sformatf("%s: read %s with %08h 70 cycles after the answer", label,
                                                 answer_name(error), value));

    // A port that stays refused is freed by a clk_cfg reset, so that the cases after this one still run
    if (error) begin
      @(negedge clk_cfg);
      cfg_rst_n = 1'b0;
      cfg_cycles(2);
      cfg_rst_n = 1'b1;
      cfg_cycles(4);
    end
    read_after_cut(12'h200);
  endtask

  // A clk_cfg reset with an access in flight, and a read of FREQ_0 at once after it. The clock stops after the
  // core's edges-th rising edge since the request rose, for stop clk_cfg cycles, and the reset follows lead cycles
  // later. With stop 0 the clock runs, and the reset falls delay ns after that edge. The cut access is a write of
  // FREQ_0, or a read of FREQ_1 holding another value.
  int follower_longest = 0;
  string follower_longest_case;
  int follower_refused_longest = 0;
  string follower_refused_case;
  int follower_running_longest = 0;
  string follower_running_case;
  int cut_trials;
  bit release_at_edge = 1'b0;
  bit control_done;
  bit cut_answered;

  task automatic cut_then_read(input bit cut_write, input int edges, input int lead, input real stop,
                               input real delay);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    logic [31:0] value;
    bit error;
    int cycles;
    int applies_before;
    int applies_presented;
    int timeouts_before;
    int cut_applied;
    realtime stopped_at;
    realtime presented;
    realtime resume_at;
    string label;
    trial++;
    old_value = 32'h6000_0000 + 32'(trial);
    new_value = 32'h9000_0000 + 32'(trial);
    if (stop > 0)
      label = $sformatf("%s cut by a clk_cfg reset %0d cycles after a stop of %0.2f cycles at core edge %0d",
                        access_name(cut_write), lead, stop, edges);
    else
      label = $sformatf("%s cut by a clk_cfg reset %0.1f ns after core edge %0d", access_name(cut_write), delay,
                        edges);
    if (release_at_edge) label = {label, ", released at the second clk_cfg edge"};
    write_ok(12'h200, old_value);
    if (!cut_write) write_ok(12'h220, new_value);
    cfg_cycles(4);

    applies_before = applies;
    control_done = 1'b0;
    cut_answered = 1'b0;
    fork
      begin
        access(cut_write, cut_write ? 12'h200 : 12'h220, new_value, error, value, cycles);
        cut_answered = 1'b1;
      end
      begin
        wait (dut.request_level === 1'b1);
        repeat (edges) @(posedge clk_core);
        if (stop > 0) begin
          wait (clk_core == 1'b0);
          #0.2;
          core_run = 1'b0;
          stopped_at = $realtime;
          repeat (lead) @(negedge clk_cfg);
          #3;
        end else begin
          #(delay);
        end
        cfg_rst_n = 1'b0;
        if (release_at_edge) begin
          repeat (2) @(posedge clk_cfg);
          #0.1;
        end else begin
          #30;
        end
        cfg_rst_n = 1'b1;
        control_done = 1'b1;
      end
    join_any
    wait (control_done);
    disable fork;
    request = 1'b0;
    if (!cut_answered) cut_trials++;
    if (stop > 0) begin
      resume_at = stopped_at + stop * 2.0 * CFG_HALF;
      fork
        begin
          #(resume_at - $realtime);
          core_run = 1'b1;
        end
      join_none
    end

    // The follower, presented in the first cycle after the reset
    timeouts_before = timeouts;
    applies_presented = applies;
    presented = $realtime;
    access(1'b0, 12'h200, 32'd0, error, value, cycles);
    if (stop < 13.0 && cycles > follower_longest) begin
      follower_longest = cycles;
      follower_longest_case = label;
    end
    if (stop == 0.0 && cycles > follower_running_longest) begin
      follower_running_longest = cycles;
      follower_running_case = label;
    end
    if (stop >= 13.0 && cycles > follower_refused_longest) begin
      follower_refused_longest = cycles;
      follower_refused_case = label;
    end
    cfg_cycles(70);
    cut_applied = applies - applies_before - (error ? 0 : 1);
    expected = (cut_write && cut_applied == 1) ? new_value : old_value;
    if (stop < 13.0) begin
      check(!error && value == expected && freq[31:0] == expected,
            $sformatf("%s: the read gave %s with %08h, FREQ_0 holds %08h, expected %08h", label,
                      answer_name(error), value, freq[31:0], expected));
      check(cut_applied == 0 || cut_applied == 1, $sformatf("%s: %0d applied", label, applies - applies_before));
      check(apply_time > presented, $sformatf("%s: the read was answered without being applied", label));
    end else begin
      check(error && cycles <= 64 && applies == applies_presented,
            $sformatf("%s: the read gave %s after %0d cycles with %0d applied", label, answer_name(error),
                      cycles, applies - applies_presented));
    end
    check(timeouts - timeouts_before == (stop < 13.0 ? 0 : 1),
          $sformatf("%s: %0d time-out events", label, timeouts - timeouts_before));
    read_after_cut(12'h200);
  endtask

  // Accesses to DELAY in every clk_cfg cycle until one is answered OKAY, and the clk_cfg rising edges from the call
  // to that answer. A refused access answers at the edge that takes it, so the request stands for the next edge.
  task automatic first_okay(output int edges);
    int start;
    bit okay;
    int waited;
    start = cfg_edges;
    okay = 1'b0;
    waited = 0;
    access_address = 12'h100;
    access_write = 1'b0;
    @(negedge clk_cfg);
    request_write = 1'b0;
    request_address = 12'h100;
    request_data = 32'd0;
    while (!okay && waited < 200) begin
      request = 1'b1;
      @(negedge clk_cfg);
      waited++;
      if (!response) begin
        request = 1'b0;
        while (!response && waited < 200) begin
          @(negedge clk_cfg);
          waited++;
        end
        okay = !response_error;
        if (okay) check(response_data == 32'd512, $sformatf("first read after a core reset gave %08h", response_data));
      end
    end
    request = 1'b0;
    check(okay, "no access answered OKAY within 200 clk_cfg cycles of a core reset's release");
    edges = cfg_edges - start;
  endtask

  // Status events at every clk_cfg edge, in a clk_cfg reset too, against the ones that IRQ_STATUS can take
  int saturation_pulses = 0;
  int gain_pulses = 0;
  int loss_pulses = 0;
  int separation_pulses = 0;
  realtime pulse_time = 0.0;
  int pulse_edges = 0;

  always @(negedge clk_cfg) begin
    if (cfg_power_rst_n === 1'b1) begin
      saturation_pulses += saturation_event;
      gain_pulses += $countones(lock_gained);
      loss_pulses += $countones(lock_lost);
      separation_pulses += separation_event;
      if (saturation_event || lock_gained != '0 || lock_lost != '0) begin
        pulse_time = $realtime;
        pulse_edges = cfg_edges;
      end
    end
  end

  // Toggle spacing
  logic toggle_last = 1'bx;
  int toggle_cycles = 0;

  always @(negedge clk_core) begin
    toggle_cycles++;
    if (dut.saturation_toggle !== toggle_last) begin
      if (toggle_last !== 1'bx && toggle_cycles < 8)
        check(1'b0, $sformatf("saturation toggle changed %0d clk_core cycles after its last change", toggle_cycles));
      toggle_cycles = 0;
      toggle_last = dut.saturation_toggle;
    end
  end

  // Two saturated samples inside one spacing window of the toggle, so that the second one waits for its turn. The
  // second one comes later cycles after the first one's event has been seen (and, with counted set, after a read of
  // SATURATION_COUNT has applied), and a core reset of width ns falls delay ns after the edge that took it. beyond
  // is set once the reset falls after the turn.
  int waiting_trials = 0;
  int waiting_missed = 0;
  int waiting_spacings [8];
  int turn_edges;

  task automatic waiting_sample(input bit counted, input int later, input real delay, input real width,
                                output bit beyond);
    int base;
    int reads_before;
    int first_count;
    int spacing;
    realtime turn;
    logic [31:0] value;
    string label;
    waiting_trials++;
    cfg_cycles(2);
    base = saturations;
    reads_before = count_reads;
    first_count = -1;
    spacing = 0;
    fork
      if (counted) begin
        read_count(value);
        first_count = value;
      end
      begin
        if (counted) @(posedge dut.request_level);
        @(negedge clk_core);
        saturation = 1'b1;
        @(posedge clk_core);
        turn = $realtime + 8.0 * 2.0 * CORE_HALF;
        fork
          begin
            #(8.0 * 2.0 * CORE_HALF - 0.01);
            turn_edges = cfg_edges;
          end
        join_none
        @(negedge clk_core);
        saturation = 1'b0;
        while (saturations == base || (counted && count_reads == reads_before)) begin
          @(posedge clk_core);
          spacing++;
          @(negedge clk_core);
        end
        repeat (later) begin
          @(posedge clk_core);
          spacing++;
          @(negedge clk_core);
        end
        saturation = 1'b1;
        @(posedge clk_core);
        spacing++;
        fork
          begin
            #(delay);
            core_reset_pin = 1'b0;
            #(width);
            core_reset_pin = 1'b1;
          end
          begin
            @(negedge clk_core);
            saturation = 1'b0;
          end
        join
      end
    join
    label = $sformatf("second saturated sample %0d cycles after the first", spacing);
    if (counted) label = {label, " and a read between them"};
    label = $sformatf("%s, %0.1f ns core reset %0.2f ns after it", label, width, delay);
    beyond = delay > (8 - spacing) * 2.0 * CORE_HALF;
    if (spacing < 8) waiting_spacings[spacing]++;
    check(spacing < 8, $sformatf("%s: the second sample came after the spacing window", label));
    cfg_cycles(12);
    if (saturations != base + 2) waiting_missed++;
    check(saturations == base + 2, $sformatf("%s: %0d saturation events, expected 2", label, saturations - base));
    // A toggle at the turn passes both synchronizer flops before its event, so an early one shows fewer edges
    check(pulse_edges - turn_edges >= 2 && pulse_time < turn + 3.0 * 2.0 * CFG_HALF,
          $sformatf("%s: the last event came %0.3f ns and %0d clk_cfg edges after the turn", label,
                    pulse_time - turn, pulse_edges - turn_edges));

    // The core reset returns the count to 0, and the waiting sample came before it
    cfg_cycles(24);
    if (counted) begin
      check(first_count == 1, $sformatf("%s: the read between the samples gave %0d", label, first_count));
      read_count(value);
      check(value == 32'd0, $sformatf("%s: SATURATION_COUNT after the core reset reads %0d", label, value));
    end
  endtask

  // A status change offset clk_core cycles from the release of a clk_cfg reset of length clk_cfg cycles. kind 0 is
  // a saturated sample, 1 a lock gain and 2 a lock loss of tracker 0. The reset rises 0.1 ns after a clk_cfg edge,
  // as the reset synchronizer's output does. The change must raise exactly one event, and the reset none.
  string status_name [3] = '{"saturation", "lock gain", "lock loss"};
  int status_trials [3];
  int status_recorded [3];
  int status_in_reset [3];
  int status_lost_from [3];
  int status_lost_to [3];

  task automatic status_over_cfg_reset(input int kind, input int offset, input int length);
    int saturations_before;
    int gains_before;
    int losses_before;
    int separations_before;
    int saturation_pulses_before;
    int gain_pulses_before;
    int loss_pulses_before;
    int separation_pulses_before;
    int expected [3];
    int recorded;
    realtime reset_fall;
    realtime reset_rise;
    realtime change_edge;
    string label;
    label = $sformatf("%s %0d clk_core cycles from the release of a %0d-cycle clk_cfg reset", status_name[kind],
                      offset, length);
    status_trials[kind]++;

    // Settle the lock state ahead of the trial
    locked[0] = kind == 2;
    cfg_cycles(10);

    saturations_before = saturations;
    gains_before = lock_gains;
    losses_before = lock_losses;
    separations_before = separations;
    saturation_pulses_before = saturation_pulses;
    gain_pulses_before = gain_pulses;
    loss_pulses_before = loss_pulses;
    separation_pulses_before = separation_pulses;
    @(posedge clk_cfg);
    reset_rise = $realtime + (length + 8) * 2.0 * CFG_HALF + 0.1;
    reset_fall = reset_rise - 0.1 - length * 2.0 * CFG_HALF + 3.0;
    fork
      begin
        #(reset_fall - $realtime);
        cfg_rst_n = 1'b0;
        #(reset_rise - $realtime);
        cfg_rst_n = 1'b1;
      end
      begin
        #(reset_rise + offset * 2.0 * CORE_HALF - $realtime);
        @(negedge clk_core);
        change_edge = $realtime + CORE_HALF;
        if (kind == 0) begin
          saturation = 1'b1;
          @(negedge clk_core);
          saturation = 1'b0;
        end else begin
          locked[0] = kind == 1;
        end
      end
    join
    cfg_cycles(10);

    expected = '{0, 0, 0};
    expected[kind] = 1;
    check(saturation_pulses - saturation_pulses_before == expected[0] &&
          gain_pulses - gain_pulses_before == expected[1] && loss_pulses - loss_pulses_before == expected[2] &&
          separation_pulses == separation_pulses_before,
          $sformatf("%s: %0d saturation, %0d lock gain, %0d lock loss and %0d separation events", label,
                    saturation_pulses - saturation_pulses_before, gain_pulses - gain_pulses_before,
                    loss_pulses - loss_pulses_before, separation_pulses - separation_pulses_before));
    check(pulse_time > change_edge && pulse_time - change_edge < 3.0 * 2.0 * CFG_HALF,
          $sformatf("%s: event %0.3f ns after the clk_core edge that took the change", label,
                    pulse_time - change_edge));
    case (kind)
      0: recorded = saturations - saturations_before;
      1: recorded = lock_gains - gains_before;
      default: recorded = lock_losses - losses_before;
    endcase
    if (change_edge > reset_rise)
      check(recorded == 1, $sformatf("%s: the change came %0.3f ns after the release and left %0d events", label,
                                     change_edge - reset_rise, recorded));
    if (recorded == 1) begin
      status_recorded[kind]++;
    end else begin
      if (offset < status_lost_from[kind]) status_lost_from[kind] = offset;
      if (offset > status_lost_to[kind]) status_lost_to[kind] = offset;
    end
    if (pulse_time > reset_fall && pulse_time < reset_rise) status_in_reset[kind]++;
  endtask

  // Reads of SATURATION_COUNT with every output sample saturated, each request spacing clk_cfg cycles after the
  // last, or at the first clk_cfg falling edge after the last answer with spacing 0. The first two reads and the
  // one that ends the series are left out of the figures.
  localparam int REQUEST_SPACING = 0;
  localparam int COUNT = 1;
  localparam int APPLY_SPACING = 2;
  int steady_figures [3][64];

  function automatic string histogram(input int figure, input real scale);
    string text;
    text = "";
    for (int v = 0; v < 64; v++)
      if (steady_figures[figure][v] > 0) begin
        if (scale == 1.0) text = {text, $sformatf(" %0d", v)};
        else              text = {text, $sformatf(" %0.1f", v * scale)};
        text = {text, $sformatf(" (%0d)", steady_figures[figure][v])};
      end
    return text;
  endfunction

  task automatic steady_reads(input int spacing, input int reads);
    logic [31:0] value;
    int total;
    int saturated_from;
    int core_spacing;
    int request_spacing;
    realtime last_apply;
    realtime last_request;
    for (int f = 0; f < 3; f++)
      for (int v = 0; v < 64; v++) steady_figures[f][v] = 0;
    read_count(value);
    saturated_from = saturated_cycles;
    total = 0;
    @(negedge clk_core);
    saturation = 1'b1;
    read_count(value);
    total += value;
    last_apply = apply_time;
    last_request = taken_time;
    for (int i = -1; i < reads; i++) begin
      if (spacing > 0)
        while ($realtime < last_request + (spacing - 1) * 2.0 * CFG_HALF - 1.0) @(posedge clk_cfg);
      read_count(value);
      total += value;
      request_spacing = $rtoi((taken_time - last_request) / (2.0 * CFG_HALF) + 0.5);
      core_spacing = $rtoi((apply_time - last_apply) / (2.0 * CORE_HALF) + 0.5);
      check(spacing == 0 || request_spacing == spacing,
            $sformatf("reads every %0d clk_cfg cycles: a request came %0d cycles after the last", spacing,
                      request_spacing));
      check(value == core_spacing,
            $sformatf("steady saturation: a read gave %0d, %0d clk_core edges after the last applying cycle", value,
                      core_spacing));
      if (i >= 0) begin
        if (request_spacing < 64) steady_figures[REQUEST_SPACING][request_spacing]++;
        if (value < 64) steady_figures[COUNT][value]++;
        if (core_spacing < 64) steady_figures[APPLY_SPACING][core_spacing]++;
      end
      last_apply = apply_time;
      last_request = taken_time;
    end
    @(negedge clk_core);
    saturation = 1'b0;
    cfg_cycles(2);
    read_count(value);
    total += value;
    check(total == saturated_cycles - saturated_from,
          $sformatf("steady reads every %0d clk_cfg cycles summed to %0d of %0d", spacing, total,
                    saturated_cycles - saturated_from));
    $display("SATURATION_COUNT in steady saturation, %0d reads, requests apart in clk_cfg cycles%s, counts%s, applying cycles apart in clk_cfg cycles%s",
             reads, histogram(REQUEST_SPACING, 1.0), histogram(COUNT, 1.0), histogram(APPLY_SPACING, 0.5));
  endtask

  bit error;
  logic [31:0] value;
  int cycles;
  int baseline;
  int recovery_cycles;
  int recovery_max = 0;
  int okay_count;
  int refused_count;
  int latency_max = 0;
  logic [9:0] old_delay;
  logic [9:0] new_delay;
  int count_total;
  int saturated_before;
  int count_gap;
  string kind;
  real pulse_widths [4] = '{1.0, 4.0, 9.0, 20.0};
  real second_gaps [6] = '{0.5, 2.9, 6.1, 11.3, 17.9, 24.7};
  real waiting_widths [4] = '{1.0, 3.0, 14.3, 35.7};
  int status_lengths [3] = '{1, 3, 12};
  realtime period_start;
  bit beyond;
  string spacings;

  initial begin
    #0.1;
    power_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_reset_pin = 1'b0;
    #60;
    power_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_reset_pin = 1'b1;
    cfg_cycles(8);

    // Reset values
    read_expect(12'h100, 32'd512);
    read_expect(12'h104, 32'd0);
    read_expect(12'h108, 32'h0000_0305);
    read_expect(12'h10C, 32'd3);
    read_expect(12'h110, 32'd2048);
    read_expect(12'h114, 32'd0);
    read_expect(12'h118, 32'd0);
    read_expect(12'h200, 32'd0);
    read_expect(12'h220, 32'd0);
    read_expect(12'h204, 32'h0000_1234);
    read_expect(12'h224, 32'hFFFF_FF00);
    check(delay_length == 10'd512 && fll_kp == 5'd5 && fll_ki == 5'd3 && nlms_mu == 4'd3 &&
          lock_threshold == 16'd2048 && tracker_enable == '0 && freq == '0, "configuration reset values");

    // Writes, restarts and frequency pulses
    baseline = restarts;
    write_ok(12'h100, 32'd700);
    core_cycles(2);
    check(delay_length == 10'd700 && restarts == baseline + 1, "DELAY write and its restart");
    write_ok(12'h104, 32'hFFFF_FFFF);
    core_cycles(2);
    check(tracker_enable == 2'b11 && restarts == baseline + 2, "TRACKER_ENABLE write and its restart");
    read_expect(12'h104, 32'd3);
    write_ok(12'h108, 32'hFFFF_1F1A);
    read_expect(12'h108, 32'h0000_1F1A);
    check(fll_kp == 5'd26 && fll_ki == 5'd31, "FLL_GAIN fields");
    write_ok(12'h10C, 32'd15);
    write_ok(12'h110, 32'h0001_ABCD);
    read_expect(12'h110, 32'h0000_ABCD);
    write_ok(12'h200, 32'h1000_0000);
    write_ok(12'h220, 32'h2000_0000);
    core_cycles(2);
    check(freq == {32'h2000_0000, 32'h1000_0000}, "FREQ words");
    check(freq_writes[0] == 1 && freq_writes[1] == 1 && restarts == baseline + 2, "one pulse per FREQ write");
    read_expect(12'h220, 32'h2000_0000);

    // Refusals
    write_refused(12'h100, 32'd312);
    write_refused(12'h10C, 32'd0);
    write_refused(12'h114, 32'd1);
    write_refused(12'h204, 32'd1);
    write_refused(12'h240, 32'd1);
    write_refused(12'h102, 32'd512);
    write_refused(12'h118, 32'd0);
    read_refused(12'h11C);
    read_refused(12'h244);
    read_refused(12'h300);
    read_expect(12'h100, 32'd700);
    read_expect(12'h10C, 32'd15);
    write_ok(12'h100, 32'd313);
    write_ok(12'h100, 32'd1023);
    read_expect(12'h100, 32'd1023);

    // Separation flag on enabled pairs closer than the minimum
    baseline = separations;
    write_ok(12'h200, 32'd1_000_000);
    write_ok(12'h220, 32'd1_000_000 + 32'd18_454_937);
    cfg_cycles(6);
    read_expect(12'h114, 32'h0000_0100);
    check(separations == baseline + 1, "separation event");
    write_ok(12'h220, 32'd1_000_000 + 32'd18_454_938);
    cfg_cycles(6);
    read_expect(12'h114, 32'h0000_0000);
    write_ok(12'h200, 32'h7FFF_FFF0);
    write_ok(12'h220, 32'h8000_0010);
    cfg_cycles(6);
    read_expect(12'h114, 32'h0000_0100);
    write_ok(12'h104, 32'd1);
    cfg_cycles(6);
    read_expect(12'h114, 32'h0000_0000);
    check(separations == baseline + 2, "separation events across the sign boundary");

    // Lock, output valid and saturation status
    locked = 2'b10;
    output_valid = 1'b1;
    cfg_cycles(6);
    check(lock_gains == 1, "lock gained event");
    read_expect(12'h114, 32'h0001_0002);
    locked = 2'b00;
    cfg_cycles(6);
    check(lock_losses == 1, "lock lost event");
    @(negedge clk_core);
    saturation = 1'b1;
    @(negedge clk_core);
    saturation = 1'b0;
    cfg_cycles(8);
    check(saturations == 1, "single saturation event");
    baseline = saturations;
    saturation = 1'b1;
    cfg_cycles(200);
    saturation = 1'b0;
    check(saturations - baseline > 40, $sformatf("continuous saturation gave only %0d events", saturations - baseline));

    // Saturation count: reads after single pulses, then reads back to back with the flag high in every cycle,
    // so that each read meets a saturated cycle, and a refused write among them
    read_count(value);
    for (int pulses = 1; pulses <= 3; pulses++) begin
      repeat (pulses) begin
        @(negedge clk_core);
        saturation = 1'b1;
        @(negedge clk_core);
        saturation = 1'b0;
        core_cycles(3);
      end
      read_count(value);
      check(value == pulses, $sformatf("%0d saturated cycles read as %0d", pulses, value));
    end
    saturated_before = saturated_cycles;
    count_total = 0;
    @(negedge clk_core);
    saturation = 1'b1;
    for (int i = 0; i < 30; i++) begin
      read_count(value);
      count_total += value;
      if (i == 10) write_refused(12'h118, 32'd0);
    end
    @(negedge clk_core);
    saturation = 1'b0;
    cfg_cycles(2);
    read_count(value);
    count_total += value;
    check(count_total == saturated_cycles - saturated_before,
          $sformatf("reads under constant saturation summed to %0d of %0d", count_total,
                    saturated_cycles - saturated_before));

    // Random saturation, with reads at every phase against the flag
    for (int i = 0; i < 60; i++) begin
      fork
        read_count(value);
        repeat (30) begin
          @(negedge clk_core);
          saturation = $urandom_range(0, 2) != 0;
        end
      join
      @(negedge clk_core);
      saturation = 1'b0;
    end

    // Held at 65,535, and restarted by the read
    @(negedge clk_core);
    saturation = 1'b1;
    core_cycles(65_600);
    read_count(value);
    check(value == 32'd65535, $sformatf("count after 65,600 saturated cycles reads %0d", value));
    @(negedge clk_core);
    saturation = 1'b0;
    read_count(value);
    check(value > 0 && value < 32, $sformatf("count after the held read reads %0d", value));

    // A clk_cfg reset after the core applied a read and before its response: the count it took is lost
    @(negedge clk_core);
    saturation = 1'b1;
    core_cycles(40);
    count_gap = count_reads;
    fork
      access(1'b0, SATURATION_COUNT, 32'd0, error, value, cycles);
      begin
        wait (count_reads == count_gap + 1);
        @(negedge clk_cfg);
        cfg_rst_n = 1'b0;
        #30;
        cfg_rst_n = 1'b1;
      end
    join_any
    disable fork;
    request = 1'b0;
    check(count_taken > 40, $sformatf("the cut read took %0d", count_taken));
    @(negedge clk_core);
    saturation = 1'b0;
    @(posedge clk_cfg);
    read_count(value);

    // A core reset in mid-count clears it, and a read is refused during the reset
    @(negedge clk_core);
    saturation = 1'b1;
    core_cycles(50);
    @(negedge clk_core);
    saturation = 1'b0;
    core_reset_pin = 1'b0;
    cfg_cycles(6);
    read_refused(12'h118);
    core_reset_pin = 1'b1;
    cfg_cycles(6);
    read_count(value);
    check(value == 32'd0, $sformatf("count after a core reset reads %0d", value));

    // A core reset clears the saturation toggle without an event
    baseline = saturations;
    @(negedge clk_core);
    saturation = 1'b1;
    @(negedge clk_core);
    saturation = 1'b0;
    cfg_cycles(8);
    check(saturations == baseline + 1, "saturation before the core reset");
    check(dut.saturation_toggle == 1'b1 || dut.saturation_toggle == 1'b0, "toggle known");
    core_reset_pin = 1'b0;
    cfg_cycles(6);
    read_refused(12'h100);
    core_reset_pin = 1'b1;
    cfg_cycles(6);
    check(saturations == baseline + 1, "core reset raised a saturation event");
    read_expect(12'h100, 32'd512);

    // Time-out with the core clock stopped, then recovery
    old_delay = delay_length;
    wait (clk_core == 1'b0);
    core_run = 1'b0;
    baseline = timeouts;
    access(1'b1, 12'h100, 32'd600, error, value, cycles);
    $display("time-out: SLVERR %0d clk_cfg cycles after the request", cycles);
    cfg_cycles(1);
    check(error && timeouts == baseline + 1, "time-out answer");
    access(1'b0, 12'h100, 32'd0, error, value, cycles);
    check(error && cycles <= 2, "access during recovery not refused at once");
    cfg_cycles(20);
    core_run = 1'b1;
    recovery_cycles = 0;
    do begin
      access(1'b0, 12'h100, 32'd0, error, value, cycles);
      recovery_cycles += cycles;
    end while (error && recovery_cycles < 100);
    $display("recovery: first accepted access answered %0d clk_cfg cycles after the clock resumed",
             recovery_cycles);
    check(!error && value == 32'd512, "cancelled write applied after recovery");
    check(delay_length == 10'd512, "cancelled write reached the configuration");

    // Core clock resumes around the time-out: each answer must match what the core did
    // The hold model is off here, because the sweep tests the crossing's own time-out race and stops this long would
    // otherwise always hold the core.
    hold_model = 1'b0;
    okay_count = 0;
    refused_count = 0;
    for (int step = 0; step < 90; step++) begin
      old_delay = delay_length;
      new_delay = (old_delay == 10'd400) ? 10'd401 : 10'd400;
      wait (clk_core == 1'b0);
      #0.2;
      core_run = 1'b0;
      applies_before = applies;
      baseline = timeouts;
      fork
        access(1'b1, 12'h100, {22'd0, new_delay}, error, value, cycles);
        begin
          #(14.286 * 40 + step * 14.286 / 3.0);
          core_run = 1'b1;
        end
      join
      cfg_cycles(30);
      if (error) refused_count++;
      else okay_count++;
      if (cycles > latency_max) latency_max = cycles;
      check(applies == applies_before + !error,
            $sformatf("step %0d: answer %0d but %0d applied", step, error, applies - applies_before));
      check(delay_length == (error ? old_delay : new_delay),
            $sformatf("step %0d: answer %0d, DELAY %0d", step, error, delay_length));
      check(timeouts == baseline + error,
            $sformatf("step %0d: answer %0d with %0d time-out events", step, error, timeouts - baseline));
    end
    hold_model = 1'b1;
    $display("resume sweep: %0d OKAY, %0d SLVERR, longest answer %0d clk_cfg cycles", okay_count, refused_count,
             latency_max);
    check(okay_count > 0 && refused_count > 0, "resume sweep did not straddle the time-out");

    // The same stops with the hold: every access meets a core reset before the core can take it
    for (int step = 0; step < 90; step += 9) begin
      write_ok(12'h100, 32'd700);
      cfg_cycles(8);
      wait (clk_core == 1'b0);
      #0.2;
      core_run = 1'b0;
      applies_before = applies;
      baseline = timeouts;
      fork
        access(1'b1, 12'h100, 32'd400, error, value, cycles);
        begin
          #(14.286 * 40 + step * 14.286 / 3.0);
          core_run = 1'b1;
        end
      join
      cfg_cycles(30);
      check(error && applies == applies_before && timeouts == baseline + 1,
            $sformatf("held step %0d: answer %0d, %0d applied, %0d time-out events", step, error,
                      applies - applies_before, timeouts - baseline));
      read_expect(12'h100, 32'd512);
    end

    // Core clock stops a few edges after the request rises, and resumes after the time-out
    for (int edges = 0; edges < 5; edges++) begin
      old_delay = delay_length;
      new_delay = (old_delay == 10'd400) ? 10'd401 : 10'd400;
      applies_before = applies;
      fork
        access(1'b1, 12'h100, {22'd0, new_delay}, error, value, cycles);
        begin
          wait (dut.request_level);
          repeat (edges) @(posedge clk_core);
          #0.2;
          core_run = 1'b0;
          #(14.286 * 70);
          core_run = 1'b1;
        end
      join
      cfg_cycles(30);
      check(applies == applies_before + !error,
            $sformatf("stop after %0d edges: answer %0d but %0d applied", edges, error, applies - applies_before));
    end

    // clk_cfg reset in mid-transfer, and an access in the first cycle after it
    fork
      access(1'b1, 12'h110, 32'd77, error, value, cycles);
      begin
        wait (dut.request_level);
        cfg_rst_n = 1'b0;
        #30;
        cfg_rst_n = 1'b1;
      end
    join_any
    disable fork;
    request = 1'b0;
    @(posedge clk_cfg);
    access(1'b0, 12'h110, 32'd0, error, value, cycles);
    check(!error && (value == 32'd77 || value == 32'd2048),
          $sformatf("read after clk_cfg reset: error %0d, value %08h", error, value));
    write_ok(12'h110, 32'd55);
    read_expect(12'h110, 32'd55);

    // Core reset in mid-transfer, and an access in the first cycle after it
    applies_before = applies;
    fork
      access(1'b1, 12'h110, 32'd88, error, value, cycles);
      begin
        wait (dut.request_level);
        core_reset_pin = 1'b0;
        #40;
        core_reset_pin = 1'b1;
      end
    join
    check(applies == applies_before + !error, "answer against what the core applied across a core reset");
    wait (core_rst_n);
    access(1'b0, 12'h110, 32'd0, error, value, cycles);
    check(error || value == 32'd2048 || value == 32'd88, "access after the core reset");
    cfg_cycles(4);
    read_expect(12'h100, 32'd512);

    // A reset of either domain alone, spread over its net around the other clock's sampling edge. The port falls
    // in 0.1 ns steps from 0.65 ns before the edge to 0.15 ns after it, so the edge falls between the arrivals of
    // some pairs of flops in each order.
    for (int step = 0; step < 9; step++) begin
      arrival_level = 0.1;
      arrival_write = 0.5;
      arrival_select = 0.0;
      arrival_data = 0.25;
      cut_write(0.65 - 0.1 * step, "select first");
      arrival_select = 0.25;
      arrival_data = 0.0;
      cut_write(0.65 - 0.1 * step, "data first");
    end
    for (int step = 0; step < 9; step++) begin
      arrival_acknowledge = 0.5;
      arrival_applied = 0.25;
      arrival_read_data = 0.0;
      cut_read(0.65 - 0.1 * step, "data first");
      arrival_applied = 0.0;
      arrival_read_data = 0.25;
      cut_read(0.65 - 0.1 * step, "verdict first");
    end

    // Short core resets around an access, from three cycles before the edge that takes it to twelve after
    foreach (pulse_widths[w]) begin
      for (int write = 1; write >= 0; write--) begin
        flight_okay = 0;
        flight_refused = 0;
        flight_longest = 0;
        for (real offset = -3.0 * 2.0 * CFG_HALF; offset < 12.0 * 2.0 * CFG_HALF; offset += 1.3)
          access_met(write, offset, pulse_widths[w], 1, 0.0, 0.0);
        kind = {access_name(write), "s"};
        $display("%s with %0.1f ns core resets: %0d in flight answered OKAY, %0d SLVERR, longest answer %0d cycles",
                 kind, pulse_widths[w], flight_okay, flight_refused, flight_longest);
        check(flight_okay > 0 && flight_refused > 0,
              $sformatf("%0.1f ns core resets: the sweep did not reach both verdicts", pulse_widths[w]));
      end
    end

    // Late cancel bit
    cancel_late = 1'b1;
    for (int write = 1; write >= 0; write--) begin
      flight_okay = 0;
      flight_refused = 0;
      flight_longest = 0;
      for (real offset = -3.0 * 2.0 * CFG_HALF; offset < 12.0 * 2.0 * CFG_HALF; offset += 1.3) begin
        access_met(write, offset, 1.0, 1, 0.0, 0.0);
        access_met(write, offset, 9.0, 1, 0.0, 0.0);
      end
      kind = {access_name(write), "s"};
      $display("%s with core resets and a late cancel: %0d in flight answered OKAY, %0d SLVERR, longest answer %0d cycles",
               kind, flight_okay, flight_refused, flight_longest);
      check(flight_okay > 0 && flight_refused > 0, "late cancel: the sweep did not reach both verdicts");
    end
    cancel_late = 1'b0;

    // Two short core resets, the second one soon after the core's synchronizer has released the first
    for (int write = 1; write >= 0; write--) begin
      flight_okay = 0;
      flight_refused = 0;
      flight_longest = 0;
      foreach (second_gaps[g]) begin
        for (real offset = -1.0 * 2.0 * CFG_HALF; offset < 8.0 * 2.0 * CFG_HALF; offset += 2.1) begin
          access_met(write, offset, 1.0, 2, second_gaps[g], 1.0);
          access_met(write, offset, 4.0, 2, second_gaps[g], 9.0);
        end
      end
      kind = {access_name(write), "s"};
      $display("%s with two core resets: %0d in flight answered OKAY, %0d SLVERR, longest answer %0d cycles", kind,
               flight_okay, flight_refused, flight_longest);
      check(flight_okay > 0 && flight_refused > 0, "two core resets: the sweep did not reach both verdicts");
    end

    // A queued access met by a short core reset
    for (int write = 1; write >= 0; write--) begin
      queued_trials = 0;
      queued_longest = 0;
      for (real offset = -4.0 * 2.0 * CFG_HALF; offset < 6.0 * 2.0 * CFG_HALF; offset += 0.9) begin
        queued_met(write, offset, 1.0);
        queued_met(write, offset, 6.0);
      end
      kind = {access_name(write), "s"};
      $display("queued %s: %0d met a core reset before crossing, longest answer %0d clk_cfg cycles", kind,
               queued_trials, queued_longest);
      check(queued_trials > 0, "no queued access met a core reset before crossing");
    end

    // A queued access behind a stopped clock, resumed around the time-out
    for (int hold = 1; hold >= 0; hold--)
      for (int step = 0; step <= 90; step++)
        queued_stopped(40.0 + step / 3.0, hold);

    // clk_cfg reset with clk_core stopped for less than the hold, and a read at once after it
    cut_trials = 0;
    for (int cut_write = 1; cut_write >= 0; cut_write--) begin
      for (int edges = 0; edges <= 5; edges++) begin
        for (int lead = 1; lead <= 2; lead++) begin
          cut_then_read(cut_write, edges, lead, 6, 0.0);
          cut_then_read(cut_write, edges, lead, 12, 0.0);
        end
        cut_then_read(cut_write, edges, 1, 100, 0.0);
        for (real delay = 0.3; delay < 2.0 * CORE_HALF; delay += 0.9) begin
          cut_then_read(cut_write, edges, 0, 0, delay);
          release_at_edge = 1'b1;
          cut_then_read(cut_write, edges, 0, 0, delay);
          release_at_edge = 1'b0;
        end
      end
    end

    // Clock stopped just after the core's request synchronizer rose, and back around the follower's request
    bundle_skew = 3.0;
    for (int cut_write = 1; cut_write >= 0; cut_write--)
      for (real stop = 3.0; stop < 7.0; stop += 0.9 / (2.0 * CFG_HALF)) cut_then_read(cut_write, 2, 1, stop, 0.0);
    bundle_skew = 0.0;

    $display("clk_cfg reset followers: %0d accesses cut, longest OKAY %0d clk_cfg cycles (%s)", cut_trials,
             follower_longest, follower_longest_case);
    $display("clk_cfg reset followers with the clock running: longest OKAY %0d clk_cfg cycles (%s)",
             follower_running_longest, follower_running_case);
    $display("clk_cfg reset followers with the clock held: longest SLVERR %0d clk_cfg cycles (%s)",
             follower_refused_longest, follower_refused_case);
    check(cut_trials > 0, "no access was cut by a clk_cfg reset");

    // First OKAY after a core reset's release, over two clk_cfg periods of release phases
    for (int pulse = 0; pulse <= 1; pulse++) begin
      int edges;
      int longest;
      real longest_phase;
      longest = 0;
      longest_phase = 0.0;
      for (real phase = 0.0; phase < 4.0 * CFG_HALF; phase += 0.357) begin
        @(posedge clk_cfg);
        if (pulse == 0) begin
          core_reset_pin = 1'b0;
          cfg_cycles(4);
          #(phase);
        end else begin
          #(phase);
          core_reset_pin = 1'b0;
          #1.0;
        end
        core_reset_pin = 1'b1;
        first_okay(edges);
        if (edges > longest) begin
          longest = edges;
          longest_phase = phase;
        end
        cfg_cycles(10);
      end
      kind = "1 ns";
      if (pulse == 0) kind = "four-cycle";
      $display("first OKAY after a %s core reset: at most %0d clk_cfg edges after rst_core_n rises (release %0.3f ns after a clk_cfg edge)",
               kind, longest, longest_phase);
    end

    // A waiting saturated sample over core resets, over the rest of the toggle's spacing window
    saturation = 1'b0;
    cfg_cycles(24);
    read_count(value);
    for (int counted = 0; counted <= 1; counted++) begin
      for (int later = 0; later <= 2; later++) begin
        foreach (waiting_widths[w]) begin
          beyond = 1'b0;
          for (int step = 0; !beyond; step++)
            waiting_sample(counted, later, 0.2 + 0.9 * step, waiting_widths[w], beyond);
        end
      end
    end
    spacings = "";
    foreach (waiting_spacings[c])
      if (waiting_spacings[c] > 0) spacings = {spacings, $sformatf(" %0d (%0d)", c, waiting_spacings[c])};
    $display("waiting saturated sample over core resets: %0d trials, %0d without the second event, spacings%s",
             waiting_trials, waiting_missed, spacings);

    // Status changes before, in and after a clk_cfg reset. IRQ_STATUS is held at 0 in the reset, so a change whose
    // event comes inside it is counted as an event but not as recorded.
    for (int kind = 0; kind < 3; kind++) begin
      foreach (status_lengths[l]) begin
        status_trials[kind] = 0;
        status_recorded[kind] = 0;
        status_in_reset[kind] = 0;
        status_lost_from[kind] = 1000;
        status_lost_to[kind] = -1000;
        for (int offset = -(2 * status_lengths[l] + 8); offset <= 12; offset++)
          status_over_cfg_reset(kind, offset, status_lengths[l]);
        $display("%s from %0d to 12 clk_core cycles about the release of a %0d-cycle clk_cfg reset: %0d trials, %0d recorded, %0d events inside the reset (changes %0d to %0d cycles from the release)",
                 status_name[kind], -(2 * status_lengths[l] + 8), status_lengths[l], status_trials[kind],
                 status_recorded[kind], status_in_reset[kind], status_lost_from[kind], status_lost_to[kind]);
      end
    end
    locked = '0;
    cfg_cycles(10);

    // Steady saturation. The 1 ps time step makes clk_core's period 7.144 ns, so its edges drift against clk_cfg's
    // and both series cover every phase more than twice.
    @(posedge clk_core);
    period_start = $realtime;
    core_cycles(1000);
    $display("steady reads: clk_core period %0.4f ns, clk_cfg period %0.4f ns", ($realtime - period_start) / 1000.0,
             2.0 * CFG_HALF);
    steady_reads(0, 1000);
    steady_reads(9, 1000);

    $display("longest recovery: %0d clk_cfg cycles", recovery_cycles);
    if (errors == 0) $display("PASS cdc_tb");
    else $fatal(1, "FAIL cdc_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #40_000_000;
    $fatal(1, "FAIL cdc_tb: watchdog");
  end

endmodule
