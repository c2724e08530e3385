// Data path testbench: input, delay line, trackers and canceller against the reference model's vectors.
// With SHARED_UNITS = 0 the estimator and FLL are stand-ins that keep the shared units' slots and replay the
// model's estimates and corrections. With SHARED_UNITS = 1 the real nbic_estimator and nbic_fll serve the
// trackers, and the stand-ins only check their slots and answers. Either way the trackers' decimated samples,
// the history reads and m_axis are checked against the model.

`timescale 1ns / 1ps

module tb_datapath;

  parameter int TRACKERS     = 2;
  parameter bit SHARED_UNITS = 0;

  localparam int TAG_BITS    = 7 / TRACKERS;
  localparam int LATENCY     = 8;
  localparam int FLL_LATENCY = 7;
  localparam int START       = 6;
  localparam int MAX_LENGTH  = 1 << 15;
  localparam int MAX_FRAMES  = 256;
  localparam int RUNS        = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.5715 clk = ~clk;

  // Stimulus and expected values
  logic [31:0] input_words [RUNS * MAX_LENGTH];
  logic [35:0] output_words [RUNS * MAX_LENGTH];

  int unsigned runs;
  int unsigned delay [RUNS];
  int unsigned enable_mask [RUNS];
  int unsigned length [RUNS];
  int unsigned frames [RUNS];
  int unsigned freq_word [RUNS][TRACKERS];
  int unsigned write_time;
  int unsigned write_tracker;
  int unsigned write_freq;
  int unsigned restart_cycle;
  string       directory;
  int unsigned run;
  int unsigned first [RUNS];
  int          errors = 0;
  int          checked = 0;
  int          cycle = 0;

  // Design
  logic [31:0]            s_axis_tdata;
  logic                   s_axis_tvalid;
  logic [31:0]            m_axis_tdata;
  logic                   m_axis_tvalid;
  logic                   saturation;
  logic                   restart_request;
  logic                   restart;
  logic                   running;
  logic                   sample_valid;
  logic [11:0]            sample_i;
  logic [11:0]            sample_q;
  logic [6:0]             frame;
  logic [9:0]             delay_length;
  logic [TRACKERS-1:0]    tracker_enable;
  logic [TRACKERS*32-1:0] freq;
  logic [TRACKERS-1:0]    freq_write;
  logic [6:0]             phase_tags;
  logic [6:0]             delayed_tags;
  logic                   delayed_valid;
  logic [11:0]            delayed_i;
  logic [11:0]            delayed_q;
  logic                   filled;
  logic [TRACKERS*12-1:0] est_i;
  logic [TRACKERS*12-1:0] est_q;

  // Tracker ports toward the shared units
  logic [TRACKERS-1:0]    dec_valid;
  logic [TRACKERS*16-1:0] dec_i;
  logic [TRACKERS*16-1:0] dec_q;
  logic [TRACKERS*16-1:0] prev_i;
  logic [TRACKERS*16-1:0] prev_q;
  logic [TRACKERS-1:0]    phi_valid;
  logic [TRACKERS*32-1:0] phi;
  logic [TRACKERS-1:0]    est_start;
  logic [TRACKERS*6-1:0]  est_index;
  logic [TRACKERS*6-1:0]  est_count;
  logic [TRACKERS-1:0]    hist_request;
  logic [TRACKERS-1:0]    hist_write;
  logic [TRACKERS*6-1:0]  hist_address;
  logic [TRACKERS*32-1:0] hist_write_data;
  logic [TRACKERS*64-1:0] hist_read_data;

  nbic_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .restart_request (restart_request),
    .restart         (restart),
    .running         (running),
    .sample_valid    (sample_valid),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .frame           (frame)
  );

  nbic_delay_line u_delay_line (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .restart       (restart),
    .running       (running),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .phase_tags    (phase_tags),
    .delay_length  (delay_length),
    .delayed_valid (delayed_valid),
    .delayed_i     (delayed_i),
    .delayed_q     (delayed_q),
    .delayed_tags  (delayed_tags),
    .filled        (filled)
  );

  if (TRACKERS * TAG_BITS < 7) begin : g_spare_tags
    assign phase_tags[6:TRACKERS*TAG_BITS] = '0;
  end

  if (SHARED_UNITS) begin : g_shared
    nbic_estimator #(.TRACKERS(TRACKERS)) u_estimator (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .scan_mode       (1'b0),
      .restart         (restart),
      .nlms_mu         (4'd3),
      .est_start       (est_start),
      .est_index       (est_index),
      .est_count       (est_count),
      .hist_read_data  (hist_read_data),
      .hist_request    (hist_request),
      .hist_write      (hist_write),
      .hist_address    (hist_address),
      .hist_write_data (hist_write_data)
    );

    nbic_fll #(.TRACKERS(TRACKERS)) u_fll (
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
      .fll_kp         (5'd5),
      .fll_ki         (5'd3),
      .lock_threshold (16'd2048),
      .freq_write     (freq_write),
      .phi_valid      (phi_valid),
      .phi            (phi),
      .locked         (),
      .fll_correction ()
    );
  end

  for (genvar k = 0; k < TRACKERS; k++) begin : g_tracker
    logic        model_phi_valid;
    logic [31:0] model_phi;
    logic        model_request;
    logic        model_write;
    logic [5:0]  model_address;
    logic [31:0] model_write_data;
    logic [31:0] decimated_words [RUNS * MAX_FRAMES];
    logic [31:0] estimate_words [RUNS * MAX_FRAMES];
    logic [31:0] correction_words [RUNS * MAX_FRAMES];
    int          base;
    int unsigned known;

    initial begin
      #0.5;
      for (int r = 0; r < runs; r++) begin
        if (enable_mask[r][k]) begin
          $readmemh({directory, $sformatf("/decimated%0d_%0d.hex", r, k)}, decimated_words, r * MAX_FRAMES,
                    r * MAX_FRAMES + frames[r] - 1);
          $readmemh({directory, $sformatf("/estimate%0d_%0d.hex", r, k)}, estimate_words, r * MAX_FRAMES,
                    r * MAX_FRAMES + frames[r]);
          $readmemh({directory, $sformatf("/correction%0d_%0d.hex", r, k)}, correction_words, r * MAX_FRAMES,
                    r * MAX_FRAMES + frames[r] - 1);
        end
      end
    end

    assign base  = run * MAX_FRAMES;
    assign known = frames[run];

    nbic_tracker #(.INDEX(k), .TRACKERS(TRACKERS)) u_tracker (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .scan_mode       (1'b0),
      .restart         (restart),
      .running         (running),
      .sample_i        (sample_i),
      .sample_q        (sample_q),
      .frame           (frame),
      .enable          (tracker_enable[k]),
      .freq            (freq[32*k +: 32]),
      .freq_write      (freq_write[k]),
      .delay_length    (delay_length),
      .dec_valid       (dec_valid[k]),
      .dec_i           (dec_i[16*k +: 16]),
      .dec_q           (dec_q[16*k +: 16]),
      .prev_i          (prev_i[16*k +: 16]),
      .prev_q          (prev_q[16*k +: 16]),
      .phi_valid       (phi_valid[k]),
      .phi             (phi[32*k +: 32]),
      .est_start       (est_start[k]),
      .est_index       (est_index[6*k +: 6]),
      .est_count       (est_count[6*k +: 6]),
      .hist_request    (hist_request[k]),
      .hist_write      (hist_write[k]),
      .hist_address    (hist_address[6*k +: 6]),
      .hist_write_data (hist_write_data[32*k +: 32]),
      .hist_read_data  (hist_read_data[64*k +: 64]),
      .phase_tag       (phase_tags[TAG_BITS*k +: TAG_BITS]),
      .delayed_filled  (filled),
      .delayed_tag     (delayed_tags[TAG_BITS*k +: TAG_BITS]),
      .est_i           (est_i[12*k +: 12]),
      .est_q           (est_q[12*k +: 12])
    );

    // FLL stand-in: answers FLL_LATENCY cycles after each decimated sample with the model's correction
    int                   fll_frame;
    logic [FLL_LATENCY:1] answer;

    always_ff @(posedge clk) begin
      answer <= {answer[FLL_LATENCY-1:1], dec_valid[k]};
      if (!rst_n || restart) begin
        fll_frame <= 0;
        answer    <= '0;
      end else if (dec_valid[k]) begin
        if (fll_frame < known) begin
          if ({dec_q[16*k +: 16], dec_i[16*k +: 16]} !== decimated_words[base + fll_frame]) begin
            $display("ERROR tracker %0d: d_%0d = %h, model %h", k, fll_frame,
                     {dec_q[16*k +: 16], dec_i[16*k +: 16]}, decimated_words[base + fll_frame]);
            errors++;
          end
          if ({prev_q[16*k +: 16], prev_i[16*k +: 16]} !==
              (fll_frame == 0 ? 32'd0 : decimated_words[base + fll_frame - 1])) begin
            $display("ERROR tracker %0d: previous sample at n = %0d is %h", k, fll_frame,
                     {prev_q[16*k +: 16], prev_i[16*k +: 16]});
            errors++;
          end
          checked++;
        end
        fll_frame <= fll_frame + 1;
      end
    end

    assign model_phi_valid = answer[FLL_LATENCY];

    always_ff @(posedge clk) begin
      if (!rst_n || restart)
        model_phi <= '0;
      else if (answer[FLL_LATENCY - 1])
        model_phi <= fll_frame - 1 < known ? correction_words[base + fll_frame - 1] : model_phi;
    end

    // Estimator stand-in: 33 reads from one cycle after est_start, the estimate written 43 cycles after it
    int unsigned pass;
    int unsigned step;
    int unsigned next_step;

    always_comb begin
      if (est_start[k])
        next_step = 1;
      else if (step != 0 && step < 43)
        next_step = step + 1;
      else
        next_step = 0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || restart) begin
        pass             <= 0;
        step             <= 0;
        model_request    <= 1'b0;
        model_write      <= 1'b0;
        model_address    <= '0;
        model_write_data <= '0;
      end else begin
        step             <= next_step;
        model_request    <= (next_step >= 1 && next_step <= 33) || next_step == 43;
        model_write      <= next_step == 43;
        model_address    <= next_step == 43 ? 6'(pass + 1) : 6'(pass - (next_step - 1));
        model_write_data <= pass + 1 <= known ? estimate_words[base + pass + 1] : 32'd0;
        if (est_start[k]) begin
          if (est_index[6*k +: 6] != 6'(pass) || est_count[6*k +: 6] != 6'(pass < 33 ? pass : 33)) begin
            $display("ERROR tracker %0d: est_index %0d est_count %0d at pass %0d", k, est_index[6*k +: 6],
                     est_count[6*k +: 6], pass);
            errors++;
          end
        end
        if (step == 43)
          pass <= pass + 1;
      end
    end

    if (SHARED_UNITS) begin : g_check
      // The shared units must keep the stand-ins' slots and give the model's corrections and estimates
      always_ff @(posedge clk) begin
        if (rst_n && !restart && pass < known) begin
          if (hist_request[k] !== model_request || hist_write[k] !== model_write ||
              (model_request && hist_address[6*k +: 6] !== model_address) ||
              (model_write && hist_write_data[32*k +: 32] !== model_write_data)) begin
            if (errors < 20)
              $display("ERROR tracker %0d: estimator access %b %b %0d %h, expected %b %b %0d %h", k,
                       hist_request[k], hist_write[k], hist_address[6*k +: 6], hist_write_data[32*k +: 32],
                       model_request, model_write, model_address, model_write_data);
            errors++;
          end
          if (phi_valid[k] !== model_phi_valid || (model_phi_valid && phi[32*k +: 32] !== model_phi)) begin
            if (errors < 20)
              $display("ERROR tracker %0d: FLL answer %b %h, expected %b %h", k, phi_valid[k],
                       phi[32*k +: 32], model_phi_valid, model_phi);
            errors++;
          end
        end
      end
    end else begin : g_stand_in
      assign phi_valid[k]                 = model_phi_valid;
      assign phi[32*k +: 32]              = model_phi;
      assign hist_request[k]              = model_request;
      assign hist_write[k]                = model_write;
      assign hist_address[6*k +: 6]       = model_address;
      assign hist_write_data[32*k +: 32]  = model_write_data;
    end

    // Read data, two cycles after each request
    always_ff @(posedge clk) begin
      if (rst_n && !restart && step >= 3 && step <= 35 && pass < known) begin
        if (step - 3 <= pass && hist_read_data[64*k +: 32] !== decimated_words[base + pass - (step - 3)]) begin
          $display("ERROR tracker %0d: pass %0d read %0d gives d = %h", k, pass, step - 3,
                   hist_read_data[64*k +: 32]);
          errors++;
        end
        if (step == 3 && pass >= 1 && hist_read_data[64*k + 32 +: 32] !== estimate_words[base + pass]) begin
          $display("ERROR tracker %0d: pass %0d reads y = %h, model %h", k, pass,
                   hist_read_data[64*k + 32 +: 32], estimate_words[base + pass]);
          errors++;
        end
      end
    end
  end

  nbic_canceller #(.TRACKERS(TRACKERS)) u_canceller (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .delayed_valid (delayed_valid),
    .delayed_i     (delayed_i),
    .delayed_q     (delayed_q),
    .est_i         (est_i),
    .est_q         (est_q),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .saturation    (saturation)
  );

  // Configuration
  initial begin
    if (!$value$plusargs("case=%s", directory)) $fatal(1, "no +case");
    if (!$value$plusargs("runs=%d", runs)) runs = 1;
    if (!$value$plusargs("write_time=%d", write_time)) write_time = 0;
    if (!$value$plusargs("write_tracker=%d", write_tracker)) write_tracker = 0;
    if (!$value$plusargs("write_freq=%d", write_freq)) write_freq = 0;
    for (int r = 0; r < runs; r++) begin
      if (!$value$plusargs($sformatf("delay%0d=%%d", r), delay[r])) $fatal(1, "no delay");
      if (!$value$plusargs($sformatf("enable%0d=%%d", r), enable_mask[r])) $fatal(1, "no enable");
      if (!$value$plusargs($sformatf("length%0d=%%d", r), length[r])) $fatal(1, "no length");
      if (!$value$plusargs($sformatf("decimated%0d=%%d", r), frames[r])) frames[r] = 0;
      for (int k = 0; k < TRACKERS; k++)
        if (!$value$plusargs($sformatf("freq%0d_%0d=%%d", r, k), freq_word[r][k])) freq_word[r][k] = 0;
      $readmemh({directory, $sformatf("/input%0d.hex", r)}, input_words, r * MAX_LENGTH,
                r * MAX_LENGTH + length[r] - 1);
      $readmemh({directory, $sformatf("/output%0d.hex", r)}, output_words, r * MAX_LENGTH,
                r * MAX_LENGTH + length[r] - 1);
    end
    restart_cycle = runs > 1 ? START + length[0] : 0;
  end

  // Run r starts in cycle first[r]; a second run follows a restart request in its first cycle
  assign first[0] = START;
  assign first[1] = restart_cycle;
  assign run      = restart_cycle != 0 && cycle > restart_cycle + 1 ? 1 : 0;

  always_ff @(posedge clk) begin
    delay_length    <= 10'(delay[cycle >= restart_cycle && restart_cycle != 0 ? 1 : 0]);
    tracker_enable  <= TRACKERS'(enable_mask[cycle >= restart_cycle && restart_cycle != 0 ? 1 : 0]);
    restart_request <= restart_cycle != 0 && cycle == restart_cycle;
  end

  // Stream in: sample t of run r is presented in cycle first[r] + t, a FREQ write in the cycle of its bus time
  always_ff @(posedge clk) begin
    int r;
    int t;
    cycle <= cycle + 1;
    r = restart_cycle != 0 && cycle >= restart_cycle ? 1 : 0;
    t = cycle - first[r];
    if (cycle >= START && t >= 0 && t < int'(length[r])) begin
      s_axis_tvalid <= input_words[r * MAX_LENGTH + t][24];
      s_axis_tdata  <= {{4{input_words[r * MAX_LENGTH + t][23]}}, input_words[r * MAX_LENGTH + t][23:12],
                        {4{input_words[r * MAX_LENGTH + t][11]}}, input_words[r * MAX_LENGTH + t][11:0]};
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= '0;
    end
    for (int k = 0; k < TRACKERS; k++) begin
      freq_write[k] <= write_time != 0 && k == write_tracker && cycle == START + write_time + 2;
      if (cycle == 0 || cycle == restart_cycle)
        freq[32*k +: 32] <= freq_word[r][k];
      else if (write_time != 0 && k == write_tracker && cycle == START + write_time + 2)
        freq[32*k +: 32] <= write_freq;
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
  end

  // Stream out: the output for sample t of run r appears in cycle first[r] + t + D + LATENCY. The first run's
  // outputs stop two cycles after the restart request, and nothing is valid until the second run's sample 0.
  always_ff @(posedge clk) begin
    int r;
    int sample;
    int finish;
    r      = restart_cycle != 0 && cycle > restart_cycle + 2 ? 1 : 0;
    sample = cycle - first[r] - int'(delay[r]) - LATENCY - 1;
    finish = first[runs - 1] + length[runs - 1] + delay[runs - 1] + LATENCY + 1;
    if (rst_n && sample >= 0 && sample < int'(length[r])) begin
      if ({saturation, m_axis_tvalid, m_axis_tdata} !== output_words[r * MAX_LENGTH + sample][33:0]) begin
        if (errors < 20)
          $display("ERROR run %0d sample %0d: saturation %b m_axis %b %h, model %b %b %h", r, sample, saturation,
                   m_axis_tvalid, m_axis_tdata, output_words[r * MAX_LENGTH + sample][33],
                   output_words[r * MAX_LENGTH + sample][32], output_words[r * MAX_LENGTH + sample][31:0]);
        errors++;
      end
      checked++;
    end else if (rst_n && m_axis_tvalid) begin
      if (errors < 20)
        $display("ERROR m_axis valid in cycle %0d, outside run %0d's outputs", cycle - 1, r);
      errors++;
    end
    if (cycle == finish) begin
      $display("FIGURE checked %0d", checked);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  end

endmodule
