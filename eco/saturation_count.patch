diff --git a/rtl/nbic_cdc.sv b/rtl/nbic_cdc.sv
index a75e68e..7884336 100644
--- a/rtl/nbic_cdc.sv
+++ b/rtl/nbic_cdc.sv
@@ -59,6 +59,7 @@ module nbic_cdc #(
   localparam logic [3:0] SELECT_NLMS_STEP      = 4'd3;
   localparam logic [3:0] SELECT_LOCK_THRESHOLD = 4'd4;
   localparam logic [3:0] SELECT_CORE_STATUS    = 4'd5;
+  localparam logic [3:0] SELECT_SATURATION_COUNT = 4'd6;
   localparam logic [3:0] SELECT_FREQ           = 4'd8;
   localparam logic [3:0] SELECT_CORRECTION     = 4'd12;
 
@@ -109,6 +110,8 @@ module nbic_cdc #(
   logic        apply;
   logic [31:0] register_value;
   logic [31:0] freq_word [TRACKERS];
+  logic [15:0] saturation_count;
+  logic        count_read;
 
   // Address decode
   always_comb begin
@@ -144,6 +147,11 @@ module nbic_cdc #(
         decode_writable = 1'b0;
         decode_select   = SELECT_CORE_STATUS;
       end
+      12'h118: begin
+        decode_valid    = 1'b1;
+        decode_writable = 1'b0;
+        decode_select   = SELECT_SATURATION_COUNT;
+      end
       default: begin
         for (int k = 0; k < TRACKERS; k++) begin
           if (request_address == 12'h200 + 12'(32 * k)) begin
@@ -346,6 +354,7 @@ module nbic_cdc #(
         register_value[8]            = separation;
         register_value[16]           = output_valid;
       end
+      SELECT_SATURATION_COUNT: register_value[15:0] = saturation_count;
       default: begin
         for (int k = 0; k < TRACKERS; k++) begin
           if (bundle_select == SELECT_FREQ + 4'(k))       register_value = freq_word[k];
@@ -451,6 +460,21 @@ module nbic_cdc #(
     end
   end
 
+  // Saturated output samples since the last read, held at 65,535. The cycle that applies a read of
+  // SATURATION_COUNT takes the count into read_data and restarts it at this cycle's sample, so that no sample is
+  // lost between two reads. The register is read-only, so every transfer that reaches it is a read.
+  assign count_read = apply && bundle_select == SELECT_SATURATION_COUNT;
+
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      saturation_count <= '0;
+    end else if (count_read) begin
+      saturation_count <= {15'd0, saturation};
+    end else if (saturation && saturation_count != 16'hFFFF) begin
+      saturation_count <= saturation_count + 16'd1;
+    end
+  end
+
   // Once the time-out has answered SLVERR, the cancel has reached the core.
   always_ff @(posedge clk_core) begin
     if (apply) assert (!recovering) else $error("transfer applied after its time-out");
diff --git a/model/nbic_model.py b/model/nbic_model.py
index 8e79b1d..b3a1e74 100644
--- a/model/nbic_model.py
+++ b/model/nbic_model.py
@@ -10,6 +10,9 @@ depend on the delay. Samples after the end of the input are taken as invalid, be
 uses decimated samples up to about t + 260. freq_writes is a list of (sample, tracker, word): the write applies at
 that tracker's first decimation instant at or after the sample.
 
+From release 1.3, saturation_reads(result.saturated, reads) gives what SATURATION_COUNT returns to reads made in
+the cycles of the given output samples.
+
 Stage functions for the unit testbenches: nco_tables, mix_down, cic_decimate, cic_interpolate, mix_up,
 nlms_pass (with NlmsState) and fll_update (with FllState). Signal helpers: tone, noise, quantize, freq_word and
 suppression_db.
@@ -26,6 +29,7 @@ INSERT_LEAD = 385
 GAIN_OFF = 24
 LOCK_RUN = 16
 LOOKAHEAD = 4 * DECIMATION
+COUNT_LIMIT = 65535
 MASK32 = (1 << 32) - 1
 MASK33 = (1 << 33) - 1
 
@@ -366,6 +370,21 @@ def run(cfg, i, q, valid=None, freq_writes=()):
     return Result(valid, out_i, out_q, saturated, traces)
 
 
+def saturation_reads(saturated, reads):
+    """SATURATION_COUNT for reads applied in the cycles of output samples reads (in order), from a count of 0.
+
+    A read returns the saturated samples since the previous read, held at 65,535, and the count restarts with the
+    read's own sample, which therefore goes to the next read.
+    """
+    saturated = np.asarray(saturated, dtype=bool)
+    values = []
+    last = 0
+    for sample in reads:
+        values.append(min(COUNT_LIMIT, int(np.count_nonzero(saturated[last:sample]))))
+        last = sample
+    return values
+
+
 # Signals and measurement
 
 def freq_word(frequency, fs):
diff --git a/tb/callao_nbic_tb.sv b/tb/callao_nbic_tb.sv
index ffe2454..7ed1cd5 100644
--- a/tb/callao_nbic_tb.sv
+++ b/tb/callao_nbic_tb.sv
@@ -699,7 +699,7 @@ module callao_nbic_tb;
     logic [31:0] value;
     logic [1:0] write_response;
     logic [1:0] read_response;
-    logic [11:0] unused [$] = '{12'h014, 12'h018, 12'h0FC, 12'h102, 12'h118, 12'h1FC, 12'h208, 12'h21C,
+    logic [11:0] unused [$] = '{12'h014, 12'h018, 12'h0FC, 12'h102, 12'h11C, 12'h1FC, 12'h208, 12'h21C,
                                 12'h260, 12'h300, 12'hFFC};
     power_up();
 
@@ -715,6 +715,7 @@ module callao_nbic_tb;
     expect_register(NLMS_STEP, NLMS_STEP_RESET);
     expect_register(LOCK_THRESHOLD, LOCK_THRESHOLD_RESET);
     expect_register(CORE_STATUS, 0);
+    expect_register(SATURATION_COUNT, 0);
     for (int k = 0; k < TRACKERS; k++) begin
       expect_register(freq_address(k), 0);
       expect_register(correction_address(k), 0);
@@ -791,15 +792,18 @@ module callao_nbic_tb;
     write_register(ID, 0, SLVERR);
     write_register(CLOCK_STATUS, 0, SLVERR);
     write_register(CORE_STATUS, 32'h0001_0103, SLVERR);
+    write_register(SATURATION_COUNT, 32'h0000_FFFF, SLVERR);
     for (int k = 0; k < TRACKERS; k++) write_register(correction_address(k), 32'h1234, SLVERR);
     expect_register(ID, ID_VALUE);
     expect_register(CORE_STATUS, 0);
+    expect_register(SATURATION_COUNT, 0);
     expect_register(correction_address(0), 0);
 
     note("Strobes other than 1111");
     write_register(FLL_GAIN, 32'h0303, SLVERR, 4'h7);
     write_register(FLL_GAIN, 32'h0303, SLVERR, 4'h0);
     write_register(IRQ_ENABLE, 32'h0001, SLVERR, 4'h1);
+    write_register(SATURATION_COUNT, 32'h0001, SLVERR, 4'h1);
     expect_register(FLL_GAIN, FLL_GAIN_RESET);
     expect_register(IRQ_ENABLE, 0);
 
@@ -860,6 +864,7 @@ module callao_nbic_tb;
     expect_register(CLOCK_STATUS, 32'h0C);
     write_register(DELAY, 700, SLVERR);
     read_register(DELAY, value, SLVERR);
+    read_register(SATURATION_COUNT, value, SLVERR);
     write_register(IRQ_STATUS, 1 << TIMED_OUT);
     @(negedge stream.core_clock);
     #1;
@@ -889,6 +894,7 @@ module callao_nbic_tb;
     check_irq(1'b1);
     expect_register(IRQ_STATUS, 1 << TIMED_OUT);
     read_register(LOCK_THRESHOLD, value, SLVERR);
+    read_register(SATURATION_COUNT, value, SLVERR);
     repeat (24) @(negedge clk_cfg);
     expect_register(CLOCK_STATUS, 32'h08);
     write_register(IRQ_ENABLE, 0);
@@ -1177,6 +1183,192 @@ module callao_nbic_tb;
     finish_segment("full_scale");
   endtask
 
+  // Saturation count
+
+  // Saturated outputs that the stream checker had passed when the last read of SATURATION_COUNT that the core
+  // applied was presented and when it was answered, and the sum of the reads since count_sum was cleared
+  int count_presented = 0;
+  int count_answered = 0;
+  int count_sum = 0;
+
+  function automatic int limited(input int count);
+    return count > COUNT_LIMIT ? COUNT_LIMIT : count;
+  endfunction
+
+  // The core applies a read after its address handshake and before its response, so the value lies between the
+  // saturated outputs from the last read's response to this read's start and those from the last read's start to
+  // this response. Where both reads fall in quiet stretches the two bounds meet.
+  task automatic read_count(output logic [31:0] value, input logic [1:0] expected = OKAY, input bit either = 1'b0);
+    logic [1:0] response;
+    int presented;
+    int least;
+    int most;
+    @(negedge clk_cfg);
+    presented = stream.saturated_outputs;
+    axil.read(SATURATION_COUNT, value, response);
+    if (response !== expected && !(either && (response === OKAY || response === SLVERR)))
+      fail($sformatf("read of SATURATION_COUNT answered %s, expected %s", response_name(response),
+                     response_name(expected)));
+    check_answer_time(SATURATION_COUNT);
+    if (response !== OKAY) return;
+    least = limited(presented - count_answered);
+    most = limited(stream.saturated_outputs - count_presented);
+    if (value[31:16] !== 16'd0 || int'(value[15:0]) < least || int'(value[15:0]) > most)
+      fail($sformatf("SATURATION_COUNT reads 0x%08h, expected %0d to %0d", value, least, most));
+    count_sum += int'(value[15:0]);
+    count_presented = presented;
+    count_answered = stream.saturated_outputs;
+  endtask
+
+  // Reads back to back from a quiet stretch, over a burst and into the next quiet stretch. However they fall
+  // against the samples, together they return every saturated output of the burst as the model counts it.
+  task automatic count_burst(input int number, input string burst);
+    logic [31:0] value;
+    int reads;
+    wait_output(stream.mark(number, {burst, "_from"}) - 200);
+    read_count(value);
+    count_sum = 0;
+    reads = 0;
+    while (stream.cycle < output_cycle(stream.mark(number, {burst, "_to"})) + 100) begin
+      read_count(value);
+      reads++;
+      if (reads == 40) write_register(SATURATION_COUNT, 32'h0000_FFFF, SLVERR);
+    end
+    read_count(value);
+    note($sformatf("%0d reads over the burst returned %0d saturated outputs", reads + 1, count_sum));
+    if (count_sum != stream.mark(number, {burst, "_count"}))
+      fail($sformatf("reads over the burst returned %0d saturated outputs, the model gives %0d", count_sum,
+                     stream.mark(number, {burst, "_count"})));
+  endtask
+
+  // The clk_cfg reset alone in mid-count, and a read presented in the first cycle after it: the core counts on
+  task automatic count_cfg_reset(input int number);
+    logic [31:0] value;
+    wait_output(stream.mark(number, "reset_from") + 500);
+    read_count(value);
+    @(negedge clk_cfg);
+    #1;
+    rst_cfg_n = 1'b0;
+    repeat (12) @(negedge clk_cfg);
+    #1;
+    rst_cfg_n = 1'b1;
+    read_count(value);
+    read_count(value);
+  endtask
+
+  // A clk_cfg reset after the core has applied a read and before its response. The reset comes two cycles before
+  // the response would, which in WIDE is always after the read was applied, so the count it took is lost and the
+  // next read counts from the applying cycle, no later than the reset. The clocks keep their phases, so the read
+  // answers as many cycles after its handshake as the one before it.
+  task automatic count_cut_read();
+    logic [31:0] value;
+    logic [1:0] response;
+    int answer;
+    int presented;
+    int cut;
+    read_count(value);
+    answer = axil.after_handshake;
+    repeat (16) @(negedge clk_cfg);
+    presented = stream.saturated_outputs;
+    fork
+      axil.read(SATURATION_COUNT, value, response);
+      begin
+        do @(posedge clk_cfg); while (!(s_axil_arvalid && s_axil_arready));
+        repeat (answer - 2) @(negedge clk_cfg);
+        #1;
+        rst_cfg_n = 1'b0;
+        cut = stream.saturated_outputs;
+      end
+    join
+    if (!axil.aborted) fail($sformatf("the read to be cut was answered %s before the clk_cfg reset", response_name(response)));
+    repeat (8) @(negedge clk_cfg);
+    #1;
+    rst_cfg_n = 1'b1;
+    count_presented = presented;
+    count_answered = cut;
+    read_count(value);
+  endtask
+
+  // The core reset alone in mid-count, with an access during it and in the first clk_cfg cycle after it. The
+  // trackers are off after the reset, so the traffic that follows never saturates and the count stays 0.
+  task automatic count_core_reset(input int number);
+    logic [31:0] value;
+    wait_output(stream.mark(number, "reset_from") + 1_000);
+    read_count(value);
+    repeat (8) @(negedge clk_cfg);
+    @(negedge stream.core_clock);
+    #1;
+    rst_core_n = 1'b0;
+    stream.check_quiet();
+    stream.ignore_then(0, IGNORED);
+    read_count(value, SLVERR);
+    write_register(SATURATION_COUNT, 32'h0000_0000, SLVERR);
+    @(negedge stream.core_clock);
+    #1;
+    rst_core_n = 1'b1;
+    delay_now = DEFAULT_DELAY;
+    stream.new_epoch(DEFAULT_DELAY, -1);
+    stream.check_epoch_from_now(stream.epoch);
+    stream.ignore_then(1, TRAFFIC);
+    count_presented = stream.saturated_outputs;
+    count_answered = stream.saturated_outputs;
+    read_count(value, OKAY, 1'b1);
+    repeat (RECOVERY) @(negedge clk_cfg);
+    read_count(value);
+    stream.wait_cycles(delay_now + PIPELINE + 200);
+    read_count(value);
+    stream.stop();
+    stream.drain(delay_now);
+  endtask
+
+  task automatic run_saturation_count();
+    int wide;
+    int narrow;
+    logic [31:0] value;
+    stream.load("saturation_count");
+    power_up();
+    count_presented = stream.saturated_outputs;
+    count_answered = stream.saturated_outputs;
+    read_count(value);
+
+    note("Saturation count in WIDE: reads back to back over a burst, with a write among them");
+    start_segment("count_wide");
+    wide = stream.segment("count_wide");
+    count_burst(wide, "burst");
+
+    note("clk_cfg reset alone in mid-count, then one between an applied read and its response");
+    count_cfg_reset(wide);
+    count_cut_read();
+
+    note("Held at 65,535 over the long burst, and restarted by the read");
+    wait_output(stream.mark(wide, "hold_from") - 200);
+    read_count(value);
+    wait_output(stream.mark(wide, "hold_to") + 200);
+    read_count(value);
+    if (value !== stream.mark(wide, "hold_count"))
+      fail($sformatf("SATURATION_COUNT reads %0d after the long burst, the model gives %0d", value,
+                     stream.mark(wide, "hold_count")));
+    read_count(value);
+
+    // The last burst stays unread until NARROW, past the switch's restart and the segment's own
+    note("The count is kept over a rate switch and the restarts around it");
+    wait_output(stream.mark(wide, "last_from") - 200);
+    read_count(value);
+    stream.wait_played();
+    switch_rate(1);
+    start_segment("count_narrow");
+    narrow = stream.segment("count_narrow");
+    read_count(value);
+    if (value !== stream.mark(wide, "last_count"))
+      fail($sformatf("SATURATION_COUNT reads %0d after the switch, the model gives %0d for the last WIDE burst",
+                     value, stream.mark(wide, "last_count")));
+
+    note("Saturation count in NARROW: reads back to back, a clk_cfg reset and a core reset in mid-count");
+    count_burst(narrow, "burst");
+    count_cfg_reset(narrow);
+    count_core_reset(narrow);
+  endtask
+
   // With one tracker the design has no pair of enabled trackers, so the separation flag of a close
   // pair (design review R1) cannot be raised at the top level. The run shows that no second tracker can
   // be set up, that the flag stays low wherever FREQ_0 stands, and that tones at the minimum
@@ -1274,7 +1466,10 @@ module callao_nbic_tb;
       "rate": run_rate();
       "registers": run_registers();
       "delay": run_delay();
-      "interrupt": run_interrupt();
+      "interrupt": begin
+        run_interrupt();
+        run_saturation_count();
+      end
       "separation": run_separation();
       "tone_edges": run_tone_edges();
       "levels": run_levels();
@@ -1286,7 +1481,7 @@ module callao_nbic_tb;
     $finish;
   end
 
-  // Watchdog: the longest run takes about 0.6 ms of simulated time
+  // Watchdog: the longest run takes about 0.8 ms of simulated time
   initial begin
     #2_000_000;
     $display("BENCH FAIL watchdog: the run did not finish");
diff --git a/tb/nbic_stream_bench.sv b/tb/nbic_stream_bench.sv
index fc6d97a..f3eb008 100644
--- a/tb/nbic_stream_bench.sv
+++ b/tb/nbic_stream_bench.sv
@@ -23,6 +23,7 @@ module nbic_stream_bench
   localparam int MOST_WRITES = 512;
   localparam int MOST_TONES = 3;
 
+  // Bit 64 of a sample is its valid flag, and bit 65 marks an output that the model saturates
   logic [67:0] samples [MOST_SAMPLES];
   int          segments = 0;
   string       segment_name [MOST_SEGMENTS];
@@ -65,6 +66,7 @@ module nbic_stream_bench
   logic        driven_valid [HISTORY];
   logic [31:0] driven_data [HISTORY];
   logic [31:0] driven_expected [HISTORY];
+  bit          driven_saturated [HISTORY];
   int          driven_epoch [HISTORY];
   int          driven_index [HISTORY];
 
@@ -105,6 +107,9 @@ module nbic_stream_bench
   int counted_cycles = 0;
   int counted_outputs = 0;
 
+  // Outputs that matched a sample that the model saturates
+  int saturated_outputs = 0;
+
   // Tone correlations of the segment being checked
   real input_re [MOST_TONES];
   real input_im [MOST_TONES];
@@ -122,6 +127,7 @@ module nbic_stream_bench
       driven_valid[i] = 1'b0;
       driven_data[i] = 32'd0;
       driven_expected[i] = 32'd0;
+      driven_saturated[i] = 1'b0;
       driven_epoch[i] = -1;
       driven_index[i] = -1;
     end
@@ -449,6 +455,8 @@ module nbic_stream_bench
                              first_cycle[check_epoch], epoch_delay[check_epoch]));
         if (known && valid && m_axis_tvalid && slot >= 0 && epoch_segment[check_epoch] >= 0)
           correlate(slot, epoch_segment[check_epoch]);
+        if (known && valid && m_axis_tvalid === 1'b1 && m_axis_tdata === data && slot >= 0 && driven_saturated[slot])
+          saturated_outputs++;
       end
 
       // The old epoch may be cut by a restart at any cycle, and stays cut
@@ -458,6 +466,8 @@ module nbic_stream_bench
           if (cut) mismatch("output valid after the stream was cut by a restart");
           else if (!known || !valid || m_axis_tdata !== data)
             mismatch($sformatf("before the restart, expected tvalid %b tdata 0x%08h", valid, data));
+          else if (slot >= 0 && driven_saturated[slot])
+            saturated_outputs++;
         end else if (known && valid) begin
           cut = 1'b1;
         end
@@ -477,6 +487,8 @@ module nbic_stream_bench
           expected_at(check_epoch, known, valid, data, slot);
           if (!known || m_axis_tvalid !== valid || m_axis_tdata !== data)
             mismatch($sformatf("first output after the restart, expected 0x%08h", data));
+          else if (valid && slot >= 0 && driven_saturated[slot])
+            saturated_outputs++;
         end else if (cycle - epoch_delay[check_epoch] - PIPELINE > find_to + 4) begin
           mismatch("no output from the restarted stream");
           checking = QUIET;
@@ -504,6 +516,7 @@ module nbic_stream_bench
     slot = cycle % HISTORY;
     driven_epoch[slot] = drive_epoch;
     driven_index[slot] = -1;
+    driven_saturated[slot] = 1'b0;
     if (source == IGNORED && after_ignored != IDLE) begin
       if (ignored_left == 0) source = after_ignored;
       else ignored_left--;
@@ -514,6 +527,7 @@ module nbic_stream_bench
         s_axis_tvalid = word[64];
         s_axis_tdata = word[64] ? word[63:32] : next_noise();
         driven_expected[slot] = word[31:0];
+        driven_saturated[slot] = word[65];
         driven_index[slot] = drive_index;
         drive_index++;
         if (drive_index >= segment_count[drive_segment]) source = IDLE;
diff --git a/tb/nbic_tb_pkg.sv b/tb/nbic_tb_pkg.sv
index 009832c..d510361 100644
--- a/tb/nbic_tb_pkg.sv
+++ b/tb/nbic_tb_pkg.sv
@@ -31,6 +31,7 @@ package nbic_tb_pkg;
   localparam logic [11:0] NLMS_STEP = 12'h10C;
   localparam logic [11:0] LOCK_THRESHOLD = 12'h110;
   localparam logic [11:0] CORE_STATUS = 12'h114;
+  localparam logic [11:0] SATURATION_COUNT = 12'h118;
 
   function automatic logic [11:0] freq_address(input int tracker);
     return 12'h200 + 12'(tracker * 32);
@@ -44,6 +45,7 @@ package nbic_tb_pkg;
   localparam logic [31:0] FLL_GAIN_RESET = 32'h00000305;
   localparam logic [31:0] NLMS_STEP_RESET = 32'd3;
   localparam logic [31:0] LOCK_THRESHOLD_RESET = 32'd2048;
+  localparam int COUNT_LIMIT = 65535;
 
   // CLOCK_STATUS bits
   localparam int ACTIVE_NARROW = 0;
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 2ad83b8..3dc7376 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1,7 +1,9 @@
 #!/usr/bin/env python3
 """Stimulus and expected output of the top-level testbench, from the reference model.
 
-Run from the repository root: python3 tests/gen_cases.py
+Run from the repository root: python3 tests/gen_cases.py [folder], which writes to tests/cases unless a folder is
+given. The saturation count's cases come from this file as eco/saturation_count.patch changes it, and are kept in
+the repository's own tests/cases, where the patched testbench reads them.
 """
 
 import pathlib
@@ -17,6 +19,7 @@ from model import nbic_model as model  # noqa: E402
 
 CASES = ROOT / "tests" / "cases"
 COMMAND = "python3 tests/gen_cases.py"
+PATCHED = f"{COMMAND}, as eco/saturation_count.patch changes it"
 
 
 def bench_trackers():
@@ -41,6 +44,7 @@ FLL_GAIN = 0x108
 NLMS_STEP = 0x10C
 LOCK_THRESHOLD = 0x110
 CORE_STATUS = 0x114
+SATURATION_COUNT = 0x118
 IRQ_STATUS = 0x00C
 
 
@@ -81,8 +85,9 @@ def extended(i, q):
 class Case:
     """The segments of one bench run and the register state that carries from one to the next."""
 
-    def __init__(self, name, seed):
+    def __init__(self, name, seed, command=COMMAND):
         self.name = name
+        self.command = command
         self.random = np.random.default_rng(seed)
         self.registers = dict(RESET)
         self.lines = []
@@ -99,13 +104,14 @@ class Case:
                             lock_threshold=self.registers[LOCK_THRESHOLD])
 
     def segment(self, name, signal, valid=None, writes=(), rate=0, tones=(), passing=(), window=None, tail=0,
-                marks=None, freq_writes=(), reads=True, events_from=0, probes=None):
+                marks=None, freq_writes=(), reads=True, events_from=0, probes=None, flags=False):
         """Append one segment: the writes that end in its restart, its samples and what to read after it.
 
         tones are (amplitude, start frequency in Hz, drift in Hz over the segment, phase) as model.tone takes them,
         and window the samples over which the bench correlates input and output with each. The tones must be
         suppressed, and those in passing, which no tracker is assigned, must leave unchanged. With probes (by
-        default where there are reads), the bench reads the lock states while the segment plays.
+        default where there are reads), the bench reads the lock states while the segment plays. With flags, bit 65
+        of a sample's line marks an output that the model saturates.
         """
         fs = NARROW if rate else WIDE
         for address, value in writes:
@@ -129,7 +135,8 @@ class Case:
         junk = self.random.integers(0, 256, count)
         for t in range(count):
             if run_valid[t]:
-                self.lines.append(f"1_{word(run_i[t], run_q[t], junk[t]):08x}_{extended(result.i[t], result.q[t]):08x}")
+                head = 1 | int(flags and result.saturated[t]) << 1
+                self.lines.append(f"{head}_{word(run_i[t], run_q[t], junk[t]):08x}_{extended(result.i[t], result.q[t]):08x}")
             else:
                 self.lines.append(f"0_{word(0, 0, junk[t]):08x}_00000000")
 
@@ -232,9 +239,9 @@ class Case:
         self.text.append(f"read {CORE_STATUS:03x} {status:08x} {status_mask:08x}")
         self.text.append(f"read {IRQ_STATUS:03x} {interrupts:08x} {interrupt_mask:08x}")
 
-    def write(self):
-        (CASES / f"{self.name}.hex").write_text(f"// {COMMAND}\n" + "\n".join(self.lines) + "\n")
-        (CASES / f"{self.name}.txt").write_text(f"# {COMMAND}\n" + "\n".join(self.text) + "\n")
+    def write(self, folder):
+        (folder / f"{self.name}.hex").write_text(f"// {self.command}\n" + "\n".join(self.lines) + "\n")
+        (folder / f"{self.name}.txt").write_text(f"# {self.command}\n" + "\n".join(self.text) + "\n")
 
 
 # Signals
@@ -439,16 +446,74 @@ def narrow_offset():
     return case
 
 
+def square_bursts(fs, plan):
+    """Full-scale square waves at fs / 8, with zeros in the stretches that plan's (kind, length) pairs name quiet.
+
+    A tracker on 5 fs / 8 takes the square wave's -3rd harmonic, whose estimate has the opposite sign to the input
+    in I or Q at each of the eight phases, so every output of a burst saturates once the estimate has formed.
+    """
+    signal = []
+    for kind, length in plan:
+        if kind == "quiet":
+            signal.append(np.zeros(length, dtype=complex))
+        else:
+            signal.append(model.tone(length, 1e6, fs / 8, fs, 0.0, 0.2))
+    bounds = np.cumsum([0] + [length for _, length in plan])
+    return np.concatenate(signal), bounds
+
+
+def saturation_count():
+    """Bursts of saturated outputs between quiet stretches, in WIDE and then in NARROW.
+
+    The marks give the bounds of each stretch and what SATURATION_COUNT returns to reads made in the quiet stretches
+    on either side of a burst. The WIDE segment's long burst runs past 65,535 saturated outputs, and its last burst
+    is left for the first read in NARROW.
+    """
+    case = Case("saturation_count", 23, PATCHED)
+    plans = (
+        ("count_wide", 0, WIDE, [("quiet", 600), ("burst", 3_000), ("quiet", 1_000), ("reset", 2_000),
+                                 ("quiet", 1_000), ("hold", 66_000), ("quiet", 1_000), ("last", 400),
+                                 ("quiet", 600)]),
+        ("count_narrow", 1, NARROW, [("quiet", 600), ("burst", 3_000), ("quiet", 1_000), ("reset", 3_000),
+                                     ("quiet", 600)]),
+    )
+    for name, rate, fs, plan in plans:
+        signal, bounds = square_bursts(fs, plan)
+        writes = [(freq_address(0), 0xA000_0000)] + TRACKING + [(DELAY, 512), (TRACKER_ENABLE, 0b01)]
+        marks = {}
+        for index, (kind, _) in enumerate(plan):
+            if kind != "quiet":
+                marks[f"{kind}_from"] = int(bounds[index])
+                marks[f"{kind}_to"] = int(bounds[index + 1])
+        result = case.segment(name, signal, writes=writes, rate=rate, tail=1_200, reads=False, probes=False,
+                              flags=True, marks=marks)
+        saturated = result.saturated[:len(signal)]
+
+        # Each burst as reads in the quiet stretches on either side of it see it
+        for index, (kind, length) in enumerate(plan):
+            stretch = saturated[bounds[index]:bounds[index + 1]]
+            if kind == "quiet":
+                if np.any(stretch):
+                    raise SystemExit(f"saturation_count: {name} saturates in the quiet stretch at {bounds[index]}")
+                continue
+            if np.count_nonzero(stretch) < length - 512:
+                raise SystemExit(f"saturation_count: {name} saturates only {np.count_nonzero(stretch)} of {length}")
+            reads = [int(bounds[index]) - 1, int(bounds[index + 1]) + 1]
+            case.text.append(f"mark {kind}_count {model.saturation_reads(saturated, reads)[1]}")
+    return case
+
+
 RUNS = [workload, lambda: tone_run("tone_wide", 0, WIDE), lambda: tone_run("tone_narrow", 1, NARROW), resets, rate,
         delay, interrupt, separation, tone_edges, levels, narrow_offset,
-        lambda: workload("workload_narrow", 22, 1, NARROW)]
+        lambda: workload("workload_narrow", 22, 1, NARROW), saturation_count]
 
 
 def main():
-    CASES.mkdir(parents=True, exist_ok=True)
+    folder = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else CASES
+    folder.mkdir(parents=True, exist_ok=True)
     for build in RUNS:
         case = build()
-        case.write()
+        case.write(folder)
         print(f"{case.name}: {len(case.lines)} samples")
     return 0
 
diff --git a/tests/unit/control/cdc_tb.sv b/tests/unit/control/cdc_tb.sv
index d8ee3e0..3ea4947 100644
--- a/tests/unit/control/cdc_tb.sv
+++ b/tests/unit/control/cdc_tb.sv
@@ -57,6 +57,16 @@ module cdc_tb;
   int applies_before;
   logic apply_before_edge = 1'b0;
 
+  // SATURATION_COUNT by its definition: saturated cycles since the cycle that applied the last read of it, that
+  // cycle's own included, held at 65,535. A clk_core edge with apply high ends the applying cycle.
+  localparam logic [11:0] SATURATION_COUNT = 12'h118;
+  logic [11:0] access_address = '0;
+  bit access_write = 1'b0;
+  int saturated_cycles = 0;
+  int counted_from = 0;
+  int count_taken = 0;
+  int count_reads = 0;
+
   always #(CFG_HALF) clk_cfg = !clk_cfg;
 
   initial begin
@@ -135,6 +145,19 @@ module cdc_tb;
   always @(negedge clk_core) apply_before_edge = dut.apply;
   always @(posedge clk_core) if (core_rst_n === 1'b1 && apply_before_edge) applies++;
 
+  always @(posedge clk_core or negedge core_rst_n) begin
+    if (core_rst_n !== 1'b1) begin
+      counted_from = saturated_cycles;
+    end else begin
+      if (apply_before_edge && access_address == SATURATION_COUNT && !access_write) begin
+        count_taken = saturated_cycles - counted_from > 65535 ? 65535 : saturated_cycles - counted_from;
+        counted_from = saturated_cycles;
+        count_reads++;
+      end
+      if (saturation) saturated_cycles++;
+    end
+  end
+
   always @(negedge clk_cfg) begin
     if (cfg_rst_n === 1'b1) begin
       lock_gains += $countones(lock_gained);
@@ -168,6 +191,8 @@ module cdc_tb;
     request_write = write;
     request_address = address;
     request_data = data;
+    access_address = address;
+    access_write = write;
     @(negedge clk_cfg);
     request = 1'b0;
     cycles = 1;
@@ -205,6 +230,18 @@ module cdc_tb;
           $sformatf("read of %03h gave %08h (error %0d), expected %08h", address, value, error, expected));
   endtask
 
+  // A read of SATURATION_COUNT that the core applies returns what the definition gives for its applying cycle
+  task automatic read_count(output logic [31:0] read_value);
+    bit error;
+    int cycles;
+    int reads_before;
+    reads_before = count_reads;
+    access(1'b0, SATURATION_COUNT, 32'd0, error, read_value, cycles);
+    check(!error && count_reads == reads_before + 1 && read_value == count_taken,
+          $sformatf("SATURATION_COUNT read gave %08h (error %0d, %0d applied), expected %0d", read_value, error,
+                    count_reads - reads_before, count_taken));
+  endtask
+
   task automatic read_refused(input logic [11:0] address);
     bit error;
     logic [31:0] value;
@@ -224,6 +261,9 @@ module cdc_tb;
   int latency_max = 0;
   logic [9:0] old_delay;
   logic [9:0] new_delay;
+  int count_total;
+  int saturated_before;
+  int count_gap;
 
   initial begin
     #0.1;
@@ -243,6 +283,7 @@ module cdc_tb;
     read_expect(12'h10C, 32'd3);
     read_expect(12'h110, 32'd2048);
     read_expect(12'h114, 32'd0);
+    read_expect(12'h118, 32'd0);
     read_expect(12'h200, 32'd0);
     read_expect(12'h220, 32'd0);
     read_expect(12'h204, 32'h0000_1234);
@@ -279,7 +320,8 @@ module cdc_tb;
     write_refused(12'h204, 32'd1);
     write_refused(12'h240, 32'd1);
     write_refused(12'h102, 32'd512);
-    read_refused(12'h118);
+    write_refused(12'h118, 32'd0);
+    read_refused(12'h11C);
     read_refused(12'h244);
     read_refused(12'h300);
     read_expect(12'h100, 32'd700);
@@ -328,6 +370,99 @@ module cdc_tb;
     saturation = 1'b0;
     check(saturations - baseline > 40, $sformatf("continuous saturation gave only %0d events", saturations - baseline));
 
+    // Saturation count: reads after single pulses, then reads back to back with the flag high in every cycle,
+    // so that each read meets a saturated cycle, and a refused write among them
+    read_count(value);
+    for (int pulses = 1; pulses <= 3; pulses++) begin
+      repeat (pulses) begin
+        @(negedge clk_core);
+        saturation = 1'b1;
+        @(negedge clk_core);
+        saturation = 1'b0;
+        core_cycles(3);
+      end
+      read_count(value);
+      check(value == pulses, $sformatf("%0d saturated cycles read as %0d", pulses, value));
+    end
+    saturated_before = saturated_cycles;
+    count_total = 0;
+    @(negedge clk_core);
+    saturation = 1'b1;
+    for (int i = 0; i < 30; i++) begin
+      read_count(value);
+      count_total += value;
+      if (i == 10) write_refused(12'h118, 32'd0);
+    end
+    @(negedge clk_core);
+    saturation = 1'b0;
+    cfg_cycles(2);
+    read_count(value);
+    count_total += value;
+    check(count_total == saturated_cycles - saturated_before,
+          $sformatf("reads under constant saturation summed to %0d of %0d", count_total,
+                    saturated_cycles - saturated_before));
+
+    // Random saturation, with reads at every phase against the flag
+    for (int i = 0; i < 60; i++) begin
+      fork
+        read_count(value);
+        repeat (30) begin
+          @(negedge clk_core);
+          saturation = $urandom_range(0, 2) != 0;
+        end
+      join
+      @(negedge clk_core);
+      saturation = 1'b0;
+    end
+
+    // Held at 65,535, and restarted by the read
+    @(negedge clk_core);
+    saturation = 1'b1;
+    core_cycles(65_600);
+    read_count(value);
+    check(value == 32'd65535, $sformatf("count after 65,600 saturated cycles reads %0d", value));
+    @(negedge clk_core);
+    saturation = 1'b0;
+    read_count(value);
+    check(value > 0 && value < 32, $sformatf("count after the held read reads %0d", value));
+
+    // A clk_cfg reset after the core applied a read and before its response: the count it took is lost
+    @(negedge clk_core);
+    saturation = 1'b1;
+    core_cycles(40);
+    count_gap = count_reads;
+    fork
+      access(1'b0, SATURATION_COUNT, 32'd0, error, value, cycles);
+      begin
+        wait (count_reads == count_gap + 1);
+        @(negedge clk_cfg);
+        cfg_rst_n = 1'b0;
+        #30;
+        cfg_rst_n = 1'b1;
+      end
+    join_any
+    disable fork;
+    request = 1'b0;
+    check(count_taken > 40, $sformatf("the cut read took %0d", count_taken));
+    @(negedge clk_core);
+    saturation = 1'b0;
+    @(posedge clk_cfg);
+    read_count(value);
+
+    // A core reset in mid-count clears it, and a read is refused during the reset
+    @(negedge clk_core);
+    saturation = 1'b1;
+    core_cycles(50);
+    @(negedge clk_core);
+    saturation = 1'b0;
+    core_reset_pin = 1'b0;
+    cfg_cycles(6);
+    read_refused(12'h118);
+    core_reset_pin = 1'b1;
+    cfg_cycles(6);
+    read_count(value);
+    check(value == 32'd0, $sformatf("count after a core reset reads %0d", value));
+
     // A core reset clears the saturation toggle without an event
     baseline = saturations;
     @(negedge clk_core);
@@ -461,7 +596,7 @@ module cdc_tb;
   end
 
   initial begin
-    #400000;
+    #1000000;
     $fatal(1, "FAIL cdc_tb: watchdog");
   end
 
diff --git a/tests/unit/control/run b/tests/unit/control/run
index 3ec42b1..b6d2fe3 100755
--- a/tests/unit/control/run
+++ b/tests/unit/control/run
@@ -1,7 +1,7 @@
 #!/bin/bash
 # Build and run the control unit testbenches with Icarus; exits non-zero if any fails
 set -u
-root=$(git rev-parse --show-toplevel)
+root=$(cd "$(dirname "$0")/../../.." && pwd)
 build=$root/build/unit_c
 cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
 mkdir -p "$build"
