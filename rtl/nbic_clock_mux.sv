// Glitch-free mux of the two converter clocks, with the scan clock muxes and the rate control.
// Each converter clock passes an AND gate whose enable flop changes on that clock's falling edge, and an enable
// rises only after its own domain has seen the other enable low. The rate request, the clock-present detectors
// and the switch sequence run in clk_cfg on a reset that only both reset pins together assert, so a reset of
// either domain alone leaves the sample clock as it is. The core is held in reset while the clock it needs has
// stopped, and a stopped source that we are leaving has its enable cleared without its clock.

module nbic_clock_mux (
  input  logic       clk_wide,
  input  logic       clk_narrow,
  input  logic       clk_cfg,
  input  logic       clk_scan,
  input  logic       scan_mode,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,
  output logic       clk_core,
  output logic       clk_cfg_tree,
  output logic       core_reset_n,
  input  logic       core_rst_n,
  output logic       power_reset_n,
  output logic       cfg_power_rst_n,
  input  logic       rate_write,
  input  logic       rate_write_value,
  output logic [1:0] rate_allowed,
  output logic       rate_request,
  output logic       source,
  output logic       switching,
  output logic [1:0] present,
  output logic       core_released,
  output logic       core_ready,
  output logic       switch_done,
  output logic       restart_pending,
  input  logic       restart_ack
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] HANDOFF = 2'd1;
  localparam logic [1:0] RESTART = 2'd2;
  localparam logic [1:0] RELEASE = 2'd3;

  localparam logic [4:0] QUIET_LIMIT = 5'd16;

  logic rate_rst_n;
  logic wide_local;
  logic narrow_local;
  logic wide_rst_n;
  logic narrow_rst_n;
  logic wide_enable_rst_n;
  logic narrow_enable_rst_n;
  logic [2:0] wide_divider;
  logic [2:0] narrow_divider;
  logic narrow_requested_wide;
  logic narrow_requested_narrow;
  logic narrow_enabled_wide;
  logic wide_enabled_narrow;
  logic wide_enable;
  logic narrow_enable;
  logic wide_gated;
  logic narrow_gated;
  logic source_clock;
  logic [1:0] toggle_seen;
  logic [1:0] toggle_last;
  logic [4:0] quiet_count [2];
  logic [1:0] enable_seen;
  logic restart_ack_seen;
  logic [1:0] phase;
  logic [1:0] clear;
  logic [1:0] leaving_stopped;
  logic core_hold;
  logic handoff;
  logic rate_change;

  // Clock cells
  sg13g2_buf_8 u_wide_buf (
    .A (clk_wide),
    .X (wide_local)
  );

  sg13g2_buf_8 u_narrow_buf (
    .A (clk_narrow),
    .X (narrow_local)
  );

  sg13g2_and2_2 u_wide_gate (
    .A (clk_wide),
    .B (wide_enable),
    .X (wide_gated)
  );

  sg13g2_and2_2 u_narrow_gate (
    .A (clk_narrow),
    .B (narrow_enable),
    .X (narrow_gated)
  );

  sg13g2_or2_2 u_source_or (
    .A (wide_gated),
    .B (narrow_gated),
    .X (source_clock)
  );

  sg13g2_mux2_2 u_core_scan_mux (
    .A0 (source_clock),
    .A1 (clk_scan),
    .S  (scan_mode),
    .X  (clk_core)
  );

  sg13g2_mux2_2 u_cfg_scan_mux (
    .A0 (clk_cfg),
    .A1 (clk_scan),
    .S  (scan_mode),
    .X  (clk_cfg_tree)
  );

  // Reset releases
  assign power_reset_n = rst_core_n | rst_cfg_n;

  nbic_reset_sync u_rate_reset_sync (
    .clk       (clk_cfg_tree),
    .rst_n_in  (power_reset_n),
    .scan_mode (scan_mode),
    .rst_n_out (rate_rst_n)
  );

  assign cfg_power_rst_n = rate_rst_n;

  nbic_reset_sync u_wide_reset_sync (
    .clk       (wide_local),
    .rst_n_in  (power_reset_n),
    .scan_mode (scan_mode),
    .rst_n_out (wide_rst_n)
  );

  nbic_reset_sync u_narrow_reset_sync (
    .clk       (narrow_local),
    .rst_n_in  (power_reset_n),
    .scan_mode (scan_mode),
    .rst_n_out (narrow_rst_n)
  );

  // The enable of a stopped source is cleared here without its clock. Release waits for two of its edges.
  nbic_reset_sync u_wide_enable_reset_sync (
    .clk       (wide_local),
    .rst_n_in  (power_reset_n & (scan_mode | !clear[0])),
    .scan_mode (scan_mode),
    .rst_n_out (wide_enable_rst_n)
  );

  nbic_reset_sync u_narrow_enable_reset_sync (
    .clk       (narrow_local),
    .rst_n_in  (power_reset_n & (scan_mode | !clear[1])),
    .scan_mode (scan_mode),
    .rst_n_out (narrow_enable_rst_n)
  );

  assign core_reset_n = rst_core_n & (scan_mode | !core_hold);

  // Wide side
  always_ff @(posedge wide_local or negedge wide_rst_n) begin
    if (!wide_rst_n) wide_divider <= '0;
    else             wide_divider <= wide_divider + 3'd1;
  end

  nbic_sync u_sync_wide_request (
    .clk   (wide_local),
    .rst_n (wide_rst_n),
    .d     (rate_request),
    .q     (narrow_requested_wide)
  );

  nbic_sync u_sync_wide_other (
    .clk   (wide_local),
    .rst_n (wide_rst_n),
    .d     (narrow_enable),
    .q     (narrow_enabled_wide)
  );

  always_ff @(negedge wide_local or negedge wide_enable_rst_n) begin
    if (!wide_enable_rst_n) wide_enable <= 1'b0;
    else                    wide_enable <= !narrow_requested_wide && !narrow_enabled_wide;
  end

  // Narrow side
  always_ff @(posedge narrow_local or negedge narrow_rst_n) begin
    if (!narrow_rst_n) narrow_divider <= '0;
    else               narrow_divider <= narrow_divider + 3'd1;
  end

  nbic_sync u_sync_narrow_request (
    .clk   (narrow_local),
    .rst_n (narrow_rst_n),
    .d     (rate_request),
    .q     (narrow_requested_narrow)
  );

  nbic_sync u_sync_narrow_other (
    .clk   (narrow_local),
    .rst_n (narrow_rst_n),
    .d     (wide_enable),
    .q     (wide_enabled_narrow)
  );

  always_ff @(negedge narrow_local or negedge narrow_enable_rst_n) begin
    if (!narrow_enable_rst_n) narrow_enable <= 1'b0;
    else                      narrow_enable <= narrow_requested_narrow && !wide_enabled_narrow;
  end

  // Clock-present detectors
  nbic_sync #(.WIDTH(2)) u_sync_toggles (
    .clk   (clk_cfg_tree),
    .rst_n (rate_rst_n),
    .d     ({narrow_divider[2], wide_divider[2]}),
    .q     (toggle_seen)
  );

  always_ff @(posedge clk_cfg_tree or negedge rate_rst_n) begin
    if (!rate_rst_n) begin
      toggle_last    <= '0;
      quiet_count[0] <= '0;
      quiet_count[1] <= '0;
    end else begin
      toggle_last <= toggle_seen;
      for (int i = 0; i < 2; i++) begin
        if (toggle_seen[i] != toggle_last[i])   quiet_count[i] <= '0;
        else if (quiet_count[i] != QUIET_LIMIT) quiet_count[i] <= quiet_count[i] + 5'd1;
      end
    end
  end

  assign present[0] = quiet_count[0] != QUIET_LIMIT;
  assign present[1] = quiet_count[1] != QUIET_LIMIT;

  // Status from the other domains
  nbic_sync #(.WIDTH(2)) u_sync_enables (
    .clk   (clk_cfg_tree),
    .rst_n (rate_rst_n),
    .d     ({narrow_enable, wide_enable}),
    .q     (enable_seen)
  );

  nbic_sync u_sync_core_reset (
    .clk   (clk_cfg_tree),
    .rst_n (rate_rst_n),
    .d     (core_rst_n),
    .q     (core_released)
  );

  nbic_sync u_sync_restart_ack (
    .clk   (clk_cfg_tree),
    .rst_n (rate_rst_n),
    .d     (restart_ack),
    .q     (restart_ack_seen)
  );

  // Rate request and switch sequence
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      rate_allowed[i] = present[i] && (phase == IDLE || (phase == HANDOFF && !present[rate_request] && i != int'(rate_request)));
      leaving_stopped[i] = !present[i] && i != int'(rate_request);
    end
  end

  assign rate_change = rate_write && rate_allowed[rate_write_value] && rate_write_value != rate_request;
  assign handoff = enable_seen[rate_request] && !enable_seen[!rate_request];

  always_ff @(posedge clk_cfg_tree or negedge rate_rst_n) begin
    if (!rate_rst_n) begin
      rate_request    <= 1'b0;
      phase           <= IDLE;
      source          <= 1'b0;
      restart_pending <= 1'b0;
      switch_done     <= 1'b0;
    end else begin
      switch_done <= 1'b0;
      if (rate_change) begin
        rate_request <= rate_write_value;
        phase        <= HANDOFF;
      end else begin
        case (phase)
          HANDOFF: begin
            if (handoff) begin
              source          <= rate_request;
              restart_pending <= 1'b1;
              phase           <= RESTART;
            end
          end
          RESTART: begin
            // A core in reset restarts anyway, so it needs no request.
            if (restart_ack_seen || !core_released) begin
              restart_pending <= 1'b0;
              phase           <= RELEASE;
            end
          end
          RELEASE: begin
            if (!restart_ack_seen) begin
              switch_done <= 1'b1;
              phase       <= IDLE;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // Stopped sources and the core hold. The reset also clears whatever the core's synchronizers held when its
  // clock stopped, so nothing stale is acted on when it resumes.
  always_ff @(posedge clk_cfg_tree or negedge rate_rst_n) begin
    if (!rate_rst_n) begin
      clear      <= '0;
      core_hold  <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      clear <= leaving_stopped;
      if ((enable_seen & ~present) != 2'b00 || (phase == HANDOFF && !present[rate_request])) core_hold <= 1'b1;
      else if (handoff && present[rate_request]) core_hold <= 1'b0;
      core_ready <= core_released && enable_seen[source] && present[source] && !core_hold;
    end
  end

  assign switching = phase != IDLE;

  // Invariant
  always_ff @(posedge wide_local) begin
    if (wide_enable) assert (!narrow_enable) else $error("both clock enables high");
  end

  always_ff @(posedge narrow_local) begin
    if (wide_enable) assert (!narrow_enable) else $error("both clock enables high");
  end

endmodule
