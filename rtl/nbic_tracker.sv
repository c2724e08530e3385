// Interference tracker. The down NCO and mixer bring the assigned interferer to zero frequency, and the CIC
// decimator hands one sample a frame to the FLL and the estimator and writes it to the history memory. The
// interpolator takes each prediction back from the memory at the instant that lines it up with the delay line,
// and the up mixer rotates it with the down NCO's phase, which a second NCO replays exactly D cycles later.

module nbic_tracker #(
  parameter int INDEX    = 0,
  parameter int TRACKERS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      scan_mode,

  // Broadcast bus
  input  logic                      restart,
  input  logic                      running,
  input  logic [11:0]               sample_i,
  input  logic [11:0]               sample_q,
  input  logic [6:0]                frame,

  // Configuration
  input  logic                      enable,
  input  logic [31:0]               freq,
  input  logic                      freq_write,
  input  logic [9:0]                delay_length,

  // Frequency-locked loop
  output logic                      dec_valid,
  output logic [15:0]               dec_i,
  output logic [15:0]               dec_q,
  output logic [15:0]               prev_i,
  output logic [15:0]               prev_q,
  input  logic                      phi_valid,
  input  logic [31:0]               phi,

  // Estimator
  output logic                      est_start,
  output logic [5:0]                est_index,
  output logic [5:0]                est_count,
  input  logic                      hist_request,
  input  logic                      hist_write,
  input  logic [5:0]                hist_address,
  input  logic [31:0]               hist_write_data,
  output logic [63:0]               hist_read_data,

  // Phase tags
  output logic [7/TRACKERS-1:0]     phase_tag,
  input  logic                      delayed_filled,
  input  logic [7/TRACKERS-1:0]     delayed_tag,

  // Canceller
  output logic [11:0]               est_i,
  output logic [11:0]               est_q
);

  localparam int PHASE    = 128 * INDEX / TRACKERS;
  localparam int TAG_BITS = 7 / TRACKERS;

  // Schedule, in bus cycles after the decimation instant
  localparam int COMB_START    = 5;
  localparam int FREQUENCY_SET = 19;
  localparam int HOLDING_READ  = 52;
  localparam int HOLDING_READY = HOLDING_READ + 3;
  localparam int INSERT_LEAD   = 385;
  localparam int FLL_LATENCY   = 7;
  localparam int LEAST_DELAY   = HOLDING_READY + INSERT_LEAD + 1 - 128;

  // A flag seen in cycle tau_n + k is set while the bus copy holds sample tau_n + k - 2
  localparam logic [6:0] COMB_FRAME        = 7'((PHASE + COMB_START - 2) % 128);
  localparam logic [6:0] FREQUENCY_FRAME   = 7'((PHASE + FREQUENCY_SET - 2) % 128);
  localparam logic [6:0] HOLDING_FRAME     = 7'((PHASE + HOLDING_READ - 2) % 128);
  localparam logic [6:0] INSERT_FRAME_BASE = 7'((PHASE - INSERT_LEAD - 3 + 512) % 128);

  // Frames between the estimate read in slot H3 and the decimated sample of its frame
  localparam logic [10:0] HOLDING_LEAD = 11'(INSERT_LEAD + HOLDING_READY + 128);

  logic                      tracker_clk;
  logic [2:0]                comb_clk;
  logic                      frequency_clk;
  logic                      holding_clk;

  logic                      running_copy;
  logic [6:0]                frame_copy;
  logic [11:0]               sample_copy_i;
  logic [11:0]               sample_copy_q;
  logic                      running_aligned;
  logic [11:0]               sample_aligned_i;
  logic [11:0]               sample_aligned_q;

  logic                      started;
  logic [5:0]                decimated_index;
  logic [5:0]                decimated_count;
  logic [2:0]                comb_enable;
  logic                      dec_event;
  logic                      frequency_set;
  logic                      holding_read;
  logic [1:0]                holding_delay;
  logic [1:0]                holding_valid;
  logic [5:0]                holding_address;
  logic [1:0]                insert;
  logic [9:0]                replay_wait;
  logic                      replay_running;

  logic [10:0]               lead;
  logic signed [3:0]         frames_ahead;
  logic signed [6:0]         estimate_number;

  logic [31:0]               frequency;
  logic [31:0]               replay_frequency;
  logic [31:0]               down_phase;
  logic [31:0]               replay_phase;
  logic signed [11:0]        down_cosine;
  logic signed [11:0]        down_sine;
  logic signed [11:0]        replay_cosine;
  logic signed [11:0]        replay_sine;
  logic signed [11:0]        mixed_i;
  logic signed [11:0]        mixed_q;
  logic signed [15:0]        estimate_i;
  logic signed [15:0]        estimate_q;
  logic signed [13:0]        interpolated_i;
  logic signed [13:0]        interpolated_q;

  logic                      ram_enable;
  logic                      ram_write;
  logic [5:0]                ram_address;
  logic [63:0]               ram_write_data;
  logic [63:0]               ram_write_mask;
  logic [63:0]               ram_read_data;
  logic                      enable_aligned;

  // A change of the enable always comes with a restart one cycle later. The gate follows the enable in that same
  // cycle, so that the last edge before the restart still reaches the tracker and no pulse is held over it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      enable_aligned <= 1'b0;
    else
      enable_aligned <= enable;
  end

  // Clock gates
  nbic_clock_gate u_cg_tracker (
    .clk         (clk),
    .enable      (enable_aligned | restart),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  for (genvar stage = 0; stage < 3; stage++) begin : g_comb_gate
    nbic_clock_gate u_cg_comb (
      .clk         (clk),
      .enable      (comb_enable[stage] | restart),
      .test_enable (scan_en),
      .gated_clk   (comb_clk[stage])
    );
  end

  nbic_clock_gate u_cg_frequency (
    .clk         (clk),
    .enable      (frequency_set | restart),
    .test_enable (scan_en),
    .gated_clk   (frequency_clk)
  );

  nbic_clock_gate u_cg_holding (
    .clk         (clk),
    .enable      (holding_delay[1] | restart),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  // Bus copy and alignment with the NCO table
  always_ff @(posedge tracker_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_copy     <= 1'b0;
      frame_copy       <= '0;
      sample_copy_i    <= '0;
      sample_copy_q    <= '0;
      running_aligned  <= 1'b0;
      sample_aligned_i <= '0;
      sample_aligned_q <= '0;
    end else begin
      running_copy     <= running;
      frame_copy       <= frame;
      sample_copy_i    <= sample_i;
      sample_copy_q    <= sample_q;
      running_aligned  <= running_copy & ~restart;
      sample_aligned_i <= sample_copy_i;
      sample_aligned_q <= sample_copy_q;
    end
  end

  // Frame schedule
  always_ff @(posedge tracker_clk or negedge rst_n) begin
    if (!rst_n) begin
      started         <= 1'b0;
      decimated_index <= '1;
      decimated_count <= '0;
    end else if (restart) begin
      started         <= 1'b0;
      decimated_index <= '1;
      decimated_count <= '0;
    end else if (running_copy && frame_copy == 7'(PHASE)) begin
      started         <= 1'b1;
      decimated_index <= decimated_index + 6'd1;
      if (started && decimated_count != 6'd33)
        decimated_count <= decimated_count + 6'd1;
    end
  end

  always_ff @(posedge tracker_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_enable   <= '0;
      dec_event     <= 1'b0;
      frequency_set <= 1'b0;
      holding_read  <= 1'b0;
      holding_delay <= '0;
    end else if (restart) begin
      comb_enable   <= '0;
      dec_event     <= 1'b0;
      frequency_set <= 1'b0;
      holding_read  <= 1'b0;
      holding_delay <= '0;
    end else begin
      comb_enable   <= {comb_enable[1:0], started && frame_copy == COMB_FRAME};
      dec_event     <= comb_enable[2];
      frequency_set <= started && frame_copy == FREQUENCY_FRAME;
      holding_read  <= started && frame_copy == HOLDING_FRAME;
      holding_delay <= {holding_delay[0], holding_read};
    end
  end

  // Estimate for the next insertion: y_m with m = n + frames_ahead, which reads as 0 for m < 1
  assign lead            = HOLDING_LEAD - {1'b0, delay_length};
  assign frames_ahead    = $signed(lead[10:7]);
  assign estimate_number = $signed({1'b0, decimated_count}) + 7'(frames_ahead);

  always_ff @(posedge tracker_clk or negedge rst_n) begin
    if (!rst_n) begin
      holding_address <= '0;
      holding_valid   <= '0;
    end else begin
      holding_address <= decimated_index + 6'(frames_ahead);
      holding_valid   <= {holding_valid[0], estimate_number > 7'sd0};
    end
  end

  // Interpolator insertion, in the cycle before sample tau_m - 385 reaches the interpolator. Each interpolator
  // takes its own copy of the flag, kept apart in synthesis.
  for (genvar k = 0; k < 2; k++) begin : g_insert
    (* keep *) always_ff @(posedge tracker_clk or negedge rst_n) begin
      if (!rst_n)
        insert[k] <= 1'b0;
      else
        insert[k] <= running_copy && frame_copy == INSERT_FRAME_BASE + delay_length[6:0];
    end
  end

  // Replay starts when sample 0 is D cycles old
  always_ff @(posedge tracker_clk or negedge rst_n) begin
    if (!rst_n)
      replay_wait <= '1;
    else if (restart)
      replay_wait <= delay_length;
    else if (running && !replay_running)
      replay_wait <= replay_wait - 10'd1;
  end

  assign replay_running = replay_wait == '0;

  // Frequency words
  nbic_frequency_replay #(.PHASE(PHASE)) u_frequency (
    .clk              (tracker_clk),
    .history_clk      (frequency_clk),
    .rst_n            (rst_n),
    .restart          (restart),
    .capture          (dec_event),
    .freq             (freq),
    .freq_write       (freq_write),
    .phi              (phi),
    .frame            (frame_copy),
    .delay_length     (delay_length),
    .frequency        (frequency),
    .replay_frequency (replay_frequency)
  );

  // Down conversion
  nbic_nco u_down_nco (
    .clk       (tracker_clk),
    .rst_n     (rst_n),
    .clear     (restart),
    .advance   (running),
    .frequency (frequency),
    .phase     (down_phase),
    .cosine    (down_cosine),
    .sine      (down_sine)
  );

  assign phase_tag = down_phase[31 -: TAG_BITS];

  nbic_mixer u_mixer (
    .clk      (tracker_clk),
    .rst_n    (rst_n),
    .clear    (restart),
    .live     (running_aligned),
    .sample_i (sample_aligned_i),
    .sample_q (sample_aligned_q),
    .cosine   (down_cosine),
    .sine     (down_sine),
    .mixed_i  (mixed_i),
    .mixed_q  (mixed_q)
  );

  // Decimation
  nbic_cic_decimator u_decimator_i (
    .clk             (tracker_clk),
    .first_comb_clk  (comb_clk[0]),
    .second_comb_clk (comb_clk[1]),
    .third_comb_clk  (comb_clk[2]),
    .rst_n           (rst_n),
    .clear           (restart),
    .mixed           (mixed_i),
    .decimated       (dec_i),
    .previous        (prev_i)
  );

  nbic_cic_decimator u_decimator_q (
    .clk             (tracker_clk),
    .first_comb_clk  (comb_clk[0]),
    .second_comb_clk (comb_clk[1]),
    .third_comb_clk  (comb_clk[2]),
    .rst_n           (rst_n),
    .clear           (restart),
    .mixed           (mixed_q),
    .decimated       (dec_q),
    .previous        (prev_q)
  );

  assign dec_valid = dec_event;
  assign est_start = dec_event;
  assign est_index = decimated_index;
  assign est_count = decimated_count;

  // History port: slot H0 writes d_n, the estimator owns the port in its window, slot H3 reads an estimate
  assign ram_enable     = hist_request | dec_event | holding_read;
  assign ram_write      = hist_request ? hist_write : dec_event;
  assign ram_address    = hist_request ? hist_address : (holding_read ? holding_address : decimated_index);
  assign ram_write_data = {hist_write_data, dec_q, dec_i};
  assign ram_write_mask = hist_request ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  nbic_sram_1p_64x64 u_history_ram (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .write_mask   (ram_write_mask),
    .read_data    (ram_read_data)
  );

  always_ff @(posedge tracker_clk or negedge rst_n) begin
    if (!rst_n)
      hist_read_data <= '0;
    else
      hist_read_data <= ram_read_data;
  end

  // The valid flag gates 32 bits of the estimate, so each byte takes its own copy, kept apart in synthesis
  logic [3:0] estimate_valid;

  for (genvar k = 0; k < 4; k++) begin : g_estimate_valid
    (* keep *) always_ff @(posedge tracker_clk or negedge rst_n) begin
      if (!rst_n) estimate_valid[k] <= 1'b0;
      else estimate_valid[k] <= holding_valid[1];
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      estimate_i[b] = hist_read_data[32 + b] & estimate_valid[b / 8];
      estimate_q[b] = hist_read_data[48 + b] & estimate_valid[2 + b / 8];
    end
  end

  // Interpolation
  nbic_cic_interpolator u_interpolator_i (
    .clk          (tracker_clk),
    .holding_clk  (holding_clk),
    .rst_n        (rst_n),
    .clear        (restart),
    .insert       (insert[0]),
    .estimate     (estimate_i),
    .interpolated (interpolated_i)
  );

  nbic_cic_interpolator u_interpolator_q (
    .clk          (tracker_clk),
    .holding_clk  (holding_clk),
    .rst_n        (rst_n),
    .clear        (restart),
    .insert       (insert[1]),
    .estimate     (estimate_q),
    .interpolated (interpolated_q)
  );

  // Up conversion
  nbic_nco u_replay_nco (
    .clk       (tracker_clk),
    .rst_n     (rst_n),
    .clear     (restart),
    .advance   (replay_running),
    .frequency (replay_frequency),
    .phase     (replay_phase),
    .cosine    (replay_cosine),
    .sine      (replay_sine)
  );

  nbic_mixer #(.INPUT_WIDTH(14), .SHIFT(13), .UP(1'b1)) u_up_mixer (
    .clk      (tracker_clk),
    .rst_n    (rst_n),
    .clear    (restart),
    .live     (1'b1),
    .sample_i (interpolated_i),
    .sample_q (interpolated_q),
    .cosine   (replay_cosine),
    .sine     (replay_sine),
    .mixed_i  (est_i),
    .mixed_q  (est_q)
  );

  // Assertion history
  logic [FLL_LATENCY-1:0] dec_event_history;
  logic [TAG_BITS-1:0] replay_tag_history [4];

  always_ff @(posedge clk) begin
    dec_event_history <= {dec_event_history[FLL_LATENCY-2:0], dec_event};
    replay_tag_history[0] <= replay_phase[31 -: TAG_BITS];
    for (int stage = 1; stage < 4; stage++)
      replay_tag_history[stage] <= replay_tag_history[stage - 1];
  end

  // Checks rest from scan mode until the next reset. The flops then hold shifted data, and the delay line holds
  // tags that its macros, off in scan mode, never stored.
  logic scanned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scanned <= 1'b0;
    else if (scan_mode)
      scanned <= 1'b1;
  end

  // Invariants
  always_ff @(posedge clk) begin
    if (!scan_mode && !scanned) begin
      if (hist_request)
        assert (!dec_event && !holding_read)
          else $error("history port: estimator access meets slot H0 or H3");
      if (running && enable_aligned)
        assert (delay_length >= 10'(LEAST_DELAY))
          else $error("delay length %0d below the least delay %0d", delay_length, LEAST_DELAY);
      if (phi_valid)
        assert (dec_event_history[FLL_LATENCY-1])
          else $error("FLL answer not %0d cycles after the decimated sample", FLL_LATENCY);
      if (enable_aligned && delayed_filled)
        assert (delayed_tag == replay_tag_history[3])
          else $error("replayed phase %0h does not match the tag %0h of the delayed sample",
                      replay_tag_history[3], delayed_tag);
    end
  end

endmodule
