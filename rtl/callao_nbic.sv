// callao-nbic top level: narrowband interference canceller of one receive beam

module callao_nbic #(
  parameter int TRACKERS = 1
) (
  input  logic        clk_wide,
  input  logic        clk_narrow,
  input  logic        clk_cfg,
  input  logic        clk_scan,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int TAG_BITS = 7 / TRACKERS;

  // Clocks and resets
  logic clk_core;
  logic clk_cfg_tree;
  logic core_reset_n;
  logic core_rst_n;
  logic cfg_rst_n;
  logic power_reset_n;
  logic core_power_rst_n;
  logic cfg_power_rst_n;

  // Rate control
  logic       rate_write;
  logic       rate_write_value;
  logic [1:0] rate_allowed;
  logic       rate_request;
  logic       source;
  logic       switching;
  logic [1:0] present;
  logic       core_released;
  logic       core_ready;
  logic       switch_done;
  logic       restart_pending;
  logic       restart_ack;

  // Register crossing
  logic                core_request;
  logic                core_request_write;
  logic [11:0]         core_request_address;
  logic [31:0]         core_request_data;
  logic                core_response;
  logic                core_response_error;
  logic [31:0]         core_response_data;
  logic [TRACKERS-1:0] lock_gained;
  logic [TRACKERS-1:0] lock_lost;
  logic                saturation_event;
  logic                separation_event;
  logic                timeout_event;

  // Core configuration and status
  logic [9:0]             delay_length;
  logic [TRACKERS-1:0]    tracker_enable;
  logic [4:0]             fll_kp;
  logic [4:0]             fll_ki;
  logic [3:0]             nlms_mu;
  logic [15:0]            lock_threshold;
  logic [TRACKERS*32-1:0] freq;
  logic [TRACKERS-1:0]    freq_write;
  logic                   restart_request;
  logic [TRACKERS-1:0]    locked;
  logic [TRACKERS*32-1:0] fll_correction;
  logic                   saturation;

  // Sample bus
  logic        restart;
  logic        running;
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [6:0]  frame;

  // Delay line
  logic [TRACKERS*TAG_BITS-1:0] phase_tags;
  logic                         delayed_valid;
  logic [11:0]                  delayed_i;
  logic [11:0]                  delayed_q;
  logic [6:0]                   delayed_tags;
  logic                         filled;

  // Trackers and shared units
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
  logic [TRACKERS*12-1:0] est_i;
  logic [TRACKERS*12-1:0] est_q;

  nbic_clock_mux u_clock_mux (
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
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // Only both reset pins together clear what crosses between clk_cfg and clk_core
  nbic_reset_sync u_core_power_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (power_reset_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_power_rst_n)
  );

  nbic_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg_tree),
    .rst_n_in  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_rst_n)
  );

  // Register file and crossing
  nbic_regs #(.TRACKERS(TRACKERS)) u_regs (
    .clk                  (clk_cfg_tree),
    .rst_n                (cfg_rst_n),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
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
    .scan_mode        (scan_mode),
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
    .fll_correction   (fll_correction),
    .output_valid     (filled),
    .saturation       (saturation)
  );

  // Data path
  nbic_input u_input (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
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
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .restart       (restart),
    .running       (running),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .phase_tags    (7'(phase_tags)),
    .delay_length  (delay_length),
    .delayed_valid (delayed_valid),
    .delayed_i     (delayed_i),
    .delayed_q     (delayed_q),
    .delayed_tags  (delayed_tags),
    .filled        (filled)
  );

  for (genvar k = 0; k < TRACKERS; k++) begin : g_tracker
    nbic_tracker #(
      .INDEX    (k),
      .TRACKERS (TRACKERS)
    ) u_tracker (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .scan_mode       (scan_mode),
      .restart         (restart),
      .running         (running),
      .sample_i        (sample_i),
      .sample_q        (sample_q),
      .frame           (frame),
      .enable          (tracker_enable[k]),
      .freq            (freq[32 * k +: 32]),
      .freq_write      (freq_write[k]),
      .delay_length    (delay_length),
      .dec_valid       (dec_valid[k]),
      .dec_i           (dec_i[16 * k +: 16]),
      .dec_q           (dec_q[16 * k +: 16]),
      .prev_i          (prev_i[16 * k +: 16]),
      .prev_q          (prev_q[16 * k +: 16]),
      .phi_valid       (phi_valid[k]),
      .phi             (phi[32 * k +: 32]),
      .est_start       (est_start[k]),
      .est_index       (est_index[6 * k +: 6]),
      .est_count       (est_count[6 * k +: 6]),
      .hist_request    (hist_request[k]),
      .hist_write      (hist_write[k]),
      .hist_address    (hist_address[6 * k +: 6]),
      .hist_write_data (hist_write_data[32 * k +: 32]),
      .hist_read_data  (hist_read_data[64 * k +: 64]),
      .phase_tag       (phase_tags[TAG_BITS * k +: TAG_BITS]),
      .delayed_filled  (filled),
      .delayed_tag     (delayed_tags[TAG_BITS * k +: TAG_BITS]),
      .est_i           (est_i[12 * k +: 12]),
      .est_q           (est_q[12 * k +: 12])
    );
  end

  nbic_estimator #(.TRACKERS(TRACKERS)) u_estimator (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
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

  nbic_fll #(.TRACKERS(TRACKERS)) u_fll (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .restart        (restart),
    .dec_valid      (dec_valid),
    .dec_i          (dec_i),
    .dec_q          (dec_q),
    .prev_i         (prev_i),
    .prev_q         (prev_q),
    .fll_kp         (fll_kp),
    .fll_ki         (fll_ki),
    .lock_threshold (lock_threshold),
    .freq_write     (freq_write),
    .phi_valid      (phi_valid),
    .phi            (phi),
    .locked         (locked),
    .fll_correction (fll_correction)
  );

  nbic_canceller #(.TRACKERS(TRACKERS)) u_canceller (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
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

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
