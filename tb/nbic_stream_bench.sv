// Stream driver and checker for one case file

module nbic_stream_bench
  import nbic_tb_pkg::*;
(
  input  logic        clk_wide,
  input  logic        clk_narrow,
  input  logic        rst_core_n,
  output logic [31:0] s_axis_tdata,
  output logic        s_axis_tvalid,
  input  logic [31:0] m_axis_tdata,
  input  logic        m_axis_tvalid
);

  // The bench's own view of the sample clock. It follows the rate that the bench has seen
  // take effect, and changes only while both converter clocks are low.
  logic narrow_view = 1'b0;
  wire  core_clock = narrow_view ? clk_narrow : clk_wide;

  // Case file
  localparam int MOST_SAMPLES = 262144;
  localparam int MOST_SEGMENTS = 32;
  localparam int MOST_WRITES = 512;
  localparam int MOST_TONES = 3;

  // Bit 64 of a sample is its valid flag, and bit 65 marks an output that the model saturates
  logic [67:0] samples [MOST_SAMPLES];
  int          segments = 0;
  string       segment_name [MOST_SEGMENTS];
  int          segment_first [MOST_SEGMENTS];
  int          segment_count [MOST_SEGMENTS];
  int          segment_delay [MOST_SEGMENTS];
  int          segment_rate [MOST_SEGMENTS];
  int          segment_writes [MOST_SEGMENTS];
  int          segment_write_first [MOST_SEGMENTS];
  int          segment_tones [MOST_SEGMENTS];
  real         tone_frequency [MOST_SEGMENTS][MOST_TONES];
  real         tone_drift [MOST_SEGMENTS][MOST_TONES];
  real         tone_phase [MOST_SEGMENTS][MOST_TONES];
  bit          tone_passes [MOST_SEGMENTS][MOST_TONES];
  int          window_from [MOST_SEGMENTS];
  int          window_to [MOST_SEGMENTS];
  logic [11:0] write_address [MOST_WRITES];
  logic [31:0] write_data [MOST_WRITES];
  int          writes = 0;
  int          segment_reads [MOST_SEGMENTS];
  int          segment_read_first [MOST_SEGMENTS];
  logic [11:0] read_address [MOST_WRITES];
  logic [31:0] read_value [MOST_WRITES];
  logic [31:0] read_mask [MOST_WRITES];
  int          reads = 0;
  int          segment_probes [MOST_SEGMENTS];
  int          segment_probe_first [MOST_SEGMENTS];
  int          probe_sample [MOST_WRITES];
  logic [11:0] probe_address [MOST_WRITES];
  logic [31:0] probe_value [MOST_WRITES];
  logic [31:0] probe_mask [MOST_WRITES];
  int          probes = 0;
  int          segment_freq_sample [MOST_SEGMENTS];
  int          segment_freq_tracker [MOST_SEGMENTS];
  logic [31:0] segment_freq_word [MOST_SEGMENTS];
  int          marks [string];

  // Driven samples, by cycle
  localparam int HISTORY = 2048;
  logic        driven_valid [HISTORY];
  logic [31:0] driven_data [HISTORY];
  logic [31:0] driven_expected [HISTORY];
  bit          driven_saturated [HISTORY];
  int          driven_epoch [HISTORY];
  int          driven_index [HISTORY];

  int      cycle = 0;
  source_t source = IDLE;
  check_t  checking = QUIET;

  // Epochs: the samples from one restart to the next
  int epoch = 0;
  int drive_epoch = 0;
  int drive_segment = -1;
  int drive_index = 0;
  int gap_every = 0;
  int traffic_count = 0;
  int first_cycle [int];
  int epoch_delay [int];
  int epoch_segment [int];
  bit epoch_found [int];
  int ignored_left = 0;
  source_t after_ignored = IDLE;
  bit enabled = 1'b0;

  // A segment to start, in a new epoch, at a given cycle
  int switch_cycle = -1;
  int switch_segment = 0;

  // Checker state
  int check_epoch = 0;
  bit cut = 1'b0;
  int find_from = 0;
  int find_to = 0;
  int switch_matched = 0;

  // Throughput over the outputs of samples count_from to count_to - 1
  int count_from = 0;
  int count_to = 0;
  bit counting = 1'b0;
  int counted_cycles = 0;
  int counted_outputs = 0;

  // Outputs that matched a sample that the model saturates
  int saturated_outputs = 0;

  // Tone correlations of the segment being checked
  real input_re [MOST_TONES];
  real input_im [MOST_TONES];
  real output_re [MOST_TONES];
  real output_im [MOST_TONES];
  int  correlated = 0;

  logic [31:0] noise = 32'h1F2E3D4C;

  initial begin
    epoch_found[0] = 1'b0;
    s_axis_tdata = 32'd0;
    s_axis_tvalid = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      driven_valid[i] = 1'b0;
      driven_data[i] = 32'd0;
      driven_expected[i] = 32'd0;
      driven_saturated[i] = 1'b0;
      driven_epoch[i] = -1;
      driven_index[i] = -1;
    end
    for (int k = 0; k < MOST_TONES; k++) begin
      input_re[k] = 0.0;
      input_im[k] = 0.0;
      output_re[k] = 0.0;
      output_im[k] = 0.0;
    end
    first_cycle[0] = -1;
    epoch_delay[0] = DEFAULT_DELAY;
    epoch_segment[0] = -1;
  end

  function automatic logic [31:0] next_noise();
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    return noise;
  endfunction

  // The output format of an input word: 12-bit I and Q, sign-extended
  function automatic logic [31:0] extended(input logic [31:0] word);
    return {{4{word[27]}}, word[27:16], {4{word[11]}}, word[11:0]};
  endfunction

  function automatic real signed_half(input logic [15:0] half);
    return real'($signed(half[11:0]));
  endfunction

  // Case loading

  task automatic load(input string run);
    int file;
    int code;
    string word;
    int number;
    int tone;
    int value;
    bit counted;
    logic [31:0] address;
    logic [31:0] data;
    for (int i = 0; i < MOST_SAMPLES; i++) samples[i] = 68'd0;
    $readmemh({"tests/cases/", run, ".hex"}, samples);
    file = $fopen({"tests/cases/", run, ".txt"}, "r");
    if (file == 0) begin
      fail({"no case file tests/cases/", run, ".txt"});
      return;
    end
    segments = 0;
    writes = 0;
    reads = 0;
    probes = 0;
    number = -1;
    counted = 1'b0;
    while (!$feof(file)) begin
      code = $fscanf(file, "%s", word);
      if (code != 1) break;
      if (word == "#") begin
        void'($fgets(word, file));
      end else if (word == "segment") begin
        number = segments;
        segments++;
        code = $fscanf(file, "%s %d %d %d %d", segment_name[number], segment_first[number], segment_count[number],
                       segment_delay[number], segment_rate[number]);
        segment_writes[number] = 0;
        segment_write_first[number] = writes;
        segment_tones[number] = 0;
        window_from[number] = 0;
        window_to[number] = 0;
        segment_reads[number] = 0;
        segment_read_first[number] = reads;
        segment_probes[number] = 0;
        segment_probe_first[number] = probes;
        segment_freq_sample[number] = -1;
      end else if (word == "write") begin
        code = $fscanf(file, "%h %h", address, data);
        write_address[writes] = address[11:0];
        write_data[writes] = data;
        writes++;
        segment_writes[number]++;
      end else if (word == "trackers") begin
        code = $fscanf(file, "%d", value);
        counted = 1'b1;
        if (value != TRACKERS) fail($sformatf("tests/cases/%s.txt was generated for %0d trackers, the design has %0d",
                                              run, value, TRACKERS));
      end else if (word == "tone" || word == "pass") begin
        tone = segment_tones[number];
        code = $fscanf(file, "%f %f %f", tone_frequency[number][tone], tone_drift[number][tone], tone_phase[number][tone]);
        tone_passes[number][tone] = word == "pass";
        segment_tones[number]++;
      end else if (word == "window") begin
        code = $fscanf(file, "%d %d", window_from[number], window_to[number]);
      end else if (word == "read") begin
        code = $fscanf(file, "%h %h %h", address, read_value[reads], read_mask[reads]);
        read_address[reads] = address[11:0];
        reads++;
        segment_reads[number]++;
      end else if (word == "probe") begin
        code = $fscanf(file, "%d %h %h %h", probe_sample[probes], address, probe_value[probes], probe_mask[probes]);
        probe_address[probes] = address[11:0];
        probes++;
        segment_probes[number]++;
      end else if (word == "freq") begin
        code = $fscanf(file, "%d %d %h", segment_freq_sample[number], segment_freq_tracker[number], data);
        segment_freq_word[number] = data;
      end else if (word == "mark") begin
        code = $fscanf(file, "%s %d", word, value);
        marks[{segment_name[number], ".", word}] = value;
      end else begin
        fail({"unknown word in the case file: ", word});
        break;
      end
    end
    $fclose(file);
    if (segments == 0) fail({"no segment in tests/cases/", run, ".txt"});
    if (!counted) fail({"no tracker count in tests/cases/", run, ".txt"});
  endtask

  function automatic int mark(input int number, input string name);
    if (!marks.exists({segment_name[number], ".", name})) begin
      fail({"no mark ", name, " in segment ", segment_name[number]});
      return 0;
    end
    return marks[{segment_name[number], ".", name}];
  endfunction

  function automatic int segment(input string name);
    for (int i = 0; i < segments; i++)
      if (segment_name[i] == name) return i;
    fail({"no segment named ", name});
    return 0;
  endfunction

  // Sources

  // A restart is coming: later samples belong to a new epoch with this delay. Its sample 0 is the
  // first valid sample driven from now on, or, where found is set, the checker finds it at the output.
  task automatic new_epoch(input int delay, input int number, input bit found = 1'b0);
    epoch++;
    drive_epoch = epoch;
    first_cycle[epoch] = -1;
    epoch_delay[epoch] = delay;
    epoch_segment[epoch] = number;
    epoch_found[epoch] = found;
  endtask

  // Valid samples that the block must ignore, for some more cycles, then the given source
  task automatic ignore_then(input int cycles, input source_t next);
    ignored_left = cycles;
    after_ignored = next;
    traffic_count = 0;
    source = IGNORED;
  endtask

  // Random samples that pass unchanged, with an invalid cycle in every so many
  task automatic traffic(input int every);
    gap_every = every;
    traffic_count = 0;
    source = TRAFFIC;
  endtask

  task automatic stop();
    source = IDLE;
  endtask

  task automatic play_at(input int at, input int number);
    switch_segment = number;
    switch_cycle = at;
  endtask

  // Index of the sample that the driver presents next
  task automatic wait_sample(input int index);
    while (source == PLAY && drive_index < index) @(negedge core_clock);
  endtask

  task automatic play(input int number);
    drive_segment = number;
    drive_index = 0;
    for (int k = 0; k < MOST_TONES; k++) begin
      input_re[k] = 0.0;
      input_im[k] = 0.0;
      output_re[k] = 0.0;
      output_im[k] = 0.0;
    end
    correlated = 0;
    source = PLAY;
  endtask

  task automatic wait_played();
    while (source == PLAY) @(negedge core_clock);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clock);
  endtask

  // Idle until every sample in flight has left
  task automatic drain(input int delay);
    wait_cycles(delay + PIPELINE + 4);
  endtask

  task automatic set_view(input bit narrow);
    wait (!clk_wide && !clk_narrow);
    narrow_view = narrow;
  endtask

  // Checking modes

  task automatic check_prefix();
    cut = 1'b0;
    checking = PREFIX;
  endtask

  // After a restart at a known point, the new epoch's samples are checked exactly
  task automatic check_epoch_from_now(input int number);
    check_epoch = number;
    checking = EXACT;
  endtask

  // After a restart that fell somewhere between two cycles
  task automatic check_find(input int number, input int from, input int to);
    check_epoch = number;
    find_from = from;
    find_to = to;
    checking = FIND;
  endtask

  task automatic check_switch();
    switch_matched = cycle - epoch_delay[check_epoch] - PIPELINE - 2;
    checking = SWITCH;
  endtask

  task automatic check_quiet();
    checking = QUIET;
  endtask

  function automatic real suppression_db(input int tone);
    real incoming;
    real remaining;
    incoming = $sqrt(input_re[tone] * input_re[tone] + input_im[tone] * input_im[tone]);
    remaining = $sqrt(output_re[tone] * output_re[tone] + output_im[tone] * output_im[tone]);
    if (remaining <= 0.0) remaining = 1.0e-9;
    return 20.0 * $log10(incoming / remaining);
  endfunction

  // Output check of one cycle

  function automatic void expected_at(input int epoch_number, output bit known, output logic valid,
                                      output logic [31:0] data, output int slot);
    int source_cycle;
    known = 1'b0;
    valid = 1'b0;
    data = 32'd0;
    slot = -1;
    if (first_cycle[epoch_number] < 0) begin
      known = 1'b1;
      return;
    end
    source_cycle = cycle - epoch_delay[epoch_number] - PIPELINE;
    if (source_cycle < first_cycle[epoch_number]) begin
      known = 1'b1;
      return;
    end
    if (cycle - source_cycle >= HISTORY) return;
    slot = source_cycle % HISTORY;
    if (driven_epoch[slot] != epoch_number) begin
      known = 1'b1;
      slot = -1;
      return;
    end
    known = 1'b1;
    valid = driven_valid[slot];
    data = valid ? driven_expected[slot] : 32'd0;
  endfunction

  function automatic void mismatch(input string text);
    fail($sformatf("cycle %0d: %s (m_axis_tvalid %b, m_axis_tdata 0x%08h)", cycle, text, m_axis_tvalid, m_axis_tdata));
  endfunction

  function automatic void correlate(input int slot, input int number);
    int index;
    real angle;
    real reference_re;
    real reference_im;
    real in_i;
    real in_q;
    real out_i;
    real out_q;
    index = driven_index[slot];
    if (index < window_from[number] || index >= window_to[number]) return;
    in_i = signed_half(driven_data[slot][15:0]);
    in_q = signed_half(driven_data[slot][31:16]);
    out_i = signed_half(m_axis_tdata[15:0]);
    out_q = signed_half(m_axis_tdata[31:16]);
    for (int k = 0; k < segment_tones[number]; k++) begin
      angle = tone_phase[number][k] + tone_frequency[number][k] * index + 0.5 * tone_drift[number][k] * index * index;
      angle = 2.0 * 3.14159265358979323846 * (angle - $floor(angle));
      reference_re = $cos(angle);
      reference_im = -$sin(angle);
      input_re[k] += in_i * reference_re - in_q * reference_im;
      input_im[k] += in_i * reference_im + in_q * reference_re;
      output_re[k] += out_i * reference_re - out_q * reference_im;
      output_im[k] += out_i * reference_im + out_q * reference_re;
    end
    correlated++;
  endfunction

  function automatic void check_output();
    bit known;
    logic valid;
    logic [31:0] data;
    int slot;

    if (m_axis_tvalid !== 1'b1 && m_axis_tdata !== 32'd0) mismatch("tdata not 0 while tvalid is low");

    case (checking)
      QUIET: begin
        if (m_axis_tvalid !== 1'b0) mismatch("output valid where none is allowed");
      end

      EXACT: begin
        expected_at(check_epoch, known, valid, data, slot);
        if (known && (m_axis_tvalid !== valid || (valid && m_axis_tdata !== data)))
          mismatch($sformatf("expected tvalid %b tdata 0x%08h for the sample of cycle %0d (epoch %0d from cycle %0d, delay %0d)",
                             valid, data, cycle - epoch_delay[check_epoch] - PIPELINE, check_epoch,
                             first_cycle[check_epoch], epoch_delay[check_epoch]));
        if (known && valid && m_axis_tvalid && slot >= 0 && epoch_segment[check_epoch] >= 0)
          correlate(slot, epoch_segment[check_epoch]);
        if (known && valid && m_axis_tvalid === 1'b1 && m_axis_tdata === data && slot >= 0 && driven_saturated[slot])
          saturated_outputs++;
      end

      // The old epoch may be cut by a restart at any cycle, and stays cut
      PREFIX: begin
        expected_at(check_epoch, known, valid, data, slot);
        if (m_axis_tvalid) begin
          if (cut) mismatch("output valid after the stream was cut by a restart");
          else if (!known || !valid || m_axis_tdata !== data)
            mismatch($sformatf("before the restart, expected tvalid %b tdata 0x%08h", valid, data));
          else if (slot >= 0 && driven_saturated[slot])
            saturated_outputs++;
        end else if (known && valid) begin
          cut = 1'b1;
        end
      end

      // The restart fell between find_from and find_to, so the first valid output names sample 0
      FIND: begin
        if (m_axis_tvalid) begin
          int start;
          start = cycle - epoch_delay[check_epoch] - PIPELINE;
          if (start < find_from || start > find_to) begin
            mismatch($sformatf("first output after the restart is the sample of cycle %0d, outside %0d to %0d",
                               start, find_from, find_to));
          end
          first_cycle[check_epoch] = start;
          checking = EXACT;
          expected_at(check_epoch, known, valid, data, slot);
          if (!known || m_axis_tvalid !== valid || m_axis_tdata !== data)
            mismatch($sformatf("first output after the restart, expected 0x%08h", data));
          else if (valid && slot >= 0 && driven_saturated[slot])
            saturated_outputs++;
        end else if (cycle - epoch_delay[check_epoch] - PIPELINE > find_to + 4) begin
          mismatch("no output from the restarted stream");
          checking = QUIET;
        end
      end

      default: ;
    endcase

    if (counting && checking == EXACT && first_cycle[check_epoch] >= 0) begin
      int index;
      index = cycle - first_cycle[check_epoch] - epoch_delay[check_epoch] - PIPELINE;
      if (index >= count_from && index < count_to) begin
        counted_cycles++;
        if (m_axis_tvalid) counted_outputs++;
      end
    end
  endfunction

  // Input of one cycle

  function automatic void drive_input();
    int slot;
    logic [67:0] word;
    slot = cycle % HISTORY;
    driven_epoch[slot] = drive_epoch;
    driven_index[slot] = -1;
    driven_saturated[slot] = 1'b0;
    if (source == IGNORED && after_ignored != IDLE) begin
      if (ignored_left == 0) source = after_ignored;
      else ignored_left--;
    end
    case (source)
      PLAY: begin
        word = samples[segment_first[drive_segment] + drive_index];
        s_axis_tvalid = word[64];
        s_axis_tdata = word[64] ? word[63:32] : next_noise();
        driven_expected[slot] = word[31:0];
        driven_saturated[slot] = word[65];
        driven_index[slot] = drive_index;
        drive_index++;
        if (drive_index >= segment_count[drive_segment]) source = IDLE;
      end
      TRAFFIC: begin
        s_axis_tvalid = gap_every == 0 || (traffic_count % gap_every) != gap_every - 1;
        traffic_count++;
        s_axis_tdata = next_noise();
        driven_expected[slot] = extended(s_axis_tdata);
      end
      IGNORED: begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = next_noise();
        driven_expected[slot] = 32'd0;
        driven_epoch[slot] = -1;
      end
      default: begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = next_noise();
        driven_expected[slot] = 32'd0;
      end
    endcase
    driven_valid[slot] = s_axis_tvalid && source != IGNORED;
    driven_data[slot] = s_axis_tdata;
    if (driven_valid[slot] && first_cycle[drive_epoch] < 0 && !epoch_found[drive_epoch])
      first_cycle[drive_epoch] = cycle;
  endfunction

  // Every cycle: check what the last rising edge put out, then drive the next sample
  always @(negedge core_clock) begin
    cycle++;
    if (enabled) check_output();
    if (cycle == switch_cycle) begin
      new_epoch(segment_delay[switch_segment], switch_segment);
      play(switch_segment);
    end
    drive_input();
  end

  // While the clock source changes, the bench samples at both converter clocks: an output must
  // be 0 while invalid, and a valid one must be a sample of the old epoch, in order.

  function automatic void check_switch_sample();
    bit found;
    if (checking != SWITCH) return;
    if (m_axis_tvalid !== 1'b1) begin
      if (m_axis_tvalid !== 1'b0 || m_axis_tdata !== 32'd0) mismatch("output unknown, or tdata not 0 while tvalid is low, during a rate switch");
      return;
    end
    found = 1'b0;
    for (int c = switch_matched; c <= cycle && !found; c++) begin
      int slot;
      slot = c % HISTORY;
      if (driven_valid[slot] && driven_epoch[slot] == check_epoch && driven_expected[slot] == m_axis_tdata) begin
        found = 1'b1;
        switch_matched = c;
      end
    end
    if (!found) mismatch("valid output during a rate switch that is no old sample in order");
  endfunction

  always @(negedge clk_wide) check_switch_sample();
  always @(negedge clk_narrow) check_switch_sample();

  // Output changes must come at rising edges of a converter clock, and no closer together than
  // the wide clock's high time, which bounds the core clock's pulses.
  realtime wide_rise = 0.0;
  realtime narrow_rise = 0.0;
  realtime reset_fall = -1.0;
  realtime last_change = -100.0;
  realtime shortest_change = 1.0e9;

  always @(posedge clk_wide) wide_rise = $realtime;
  always @(posedge clk_narrow) narrow_rise = $realtime;
  always @(negedge rst_core_n) reset_fall = $realtime;

  always @(m_axis_tdata or m_axis_tvalid) begin
    if (enabled && rst_core_n && $realtime != reset_fall) begin
      if ($realtime != wide_rise && $realtime != narrow_rise)
        fail($sformatf("m_axis changed at %0.3f ns, at no rising edge of a converter clock", $realtime));
      if ($realtime - last_change < 3.5)
        fail($sformatf("m_axis changed twice within %0.3f ns", $realtime - last_change));
      if ($realtime - last_change < shortest_change) shortest_change = $realtime - last_change;
      last_change = $realtime;
    end
  end

endmodule
