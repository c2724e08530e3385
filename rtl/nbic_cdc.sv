// Configuration crossing between clk_cfg and clk_core, and the core register file.
// A core access is held in clk_cfg and passed by a four-phase request and acknowledge, and the core answers with
// the read data and whether it applied the transfer. An access still unanswered after 52 clk_cfg cycles, met by a
// core reset, or left standing by a clk_cfg reset is marked cancelled, and the core discards it from then on. The
// answer is SLVERR unless the core applied it before it saw the cancel, and an access with no answer at all is
// refused until the core has closed the handshake. Every core reset opens a round that clk_cfg must close before
// the core takes any request, so an access raised before the reset is never applied after it. The words that cross,
// the request and the core's answer are cleared only by the power-up reset, so a reset of either domain alone never
// changes what the other side is sampling.

module nbic_cdc #(
  parameter int TRACKERS = 2
) (
  input  logic                     scan_mode,
  input  logic                     clk_cfg,
  input  logic                     cfg_rst_n,
  input  logic                     cfg_power_rst_n,
  input  logic                     request,
  input  logic                     request_write,
  input  logic [11:0]              request_address,
  input  logic [31:0]              request_data,
  output logic                     response,
  output logic                     response_error,
  output logic [31:0]              response_data,
  input  logic                     core_released,
  output logic [TRACKERS-1:0]      lock_gained,
  output logic [TRACKERS-1:0]      lock_lost,
  output logic                     saturation_event,
  output logic                     separation_event,
  output logic                     timeout_event,

  input  logic                     clk_core,
  input  logic                     core_rst_n,
  input  logic                     core_power_rst_n,
  input  logic                     restart_pending,
  output logic                     restart_ack,
  output logic [9:0]               delay_length,
  output logic [TRACKERS-1:0]      tracker_enable,
  output logic [4:0]               fll_kp,
  output logic [4:0]               fll_ki,
  output logic [3:0]               nlms_mu,
  output logic [15:0]              lock_threshold,
  output logic [TRACKERS*32-1:0]   freq,
  output logic [TRACKERS-1:0]      freq_write,
  output logic                     restart_request,
  input  logic [TRACKERS-1:0]      locked,
  input  logic [TRACKERS*32-1:0]   fll_correction,
  input  logic                     output_valid,
  input  logic                     saturation
);

  localparam logic [9:0]  DELAY_MIN           = 10'd313;
  localparam logic [9:0]  DELAY_RESET         = 10'd512;
  localparam logic [4:0]  FLL_KP_RESET        = 5'd5;
  localparam logic [4:0]  FLL_KI_RESET        = 5'd3;
  localparam logic [3:0]  NLMS_STEP_RESET     = 4'd3;
  localparam logic [15:0] LOCK_THRESHOLD_RESET = 16'd2048;
  localparam logic signed [31:0] SEPARATION   = 32'sd18454938;
  localparam logic [5:0]  CANCEL_AT           = 6'd51;
  localparam logic [5:0]  TIMEOUT_AT          = 6'd59;

  // Register selects
  localparam logic [3:0] SELECT_DELAY          = 4'd0;
  localparam logic [3:0] SELECT_TRACKER_ENABLE = 4'd1;
  localparam logic [3:0] SELECT_FLL_GAIN       = 4'd2;
  localparam logic [3:0] SELECT_NLMS_STEP      = 4'd3;
  localparam logic [3:0] SELECT_LOCK_THRESHOLD = 4'd4;
  localparam logic [3:0] SELECT_CORE_STATUS    = 4'd5;
  localparam logic [3:0] SELECT_SATURATION_COUNT = 4'd6;
  localparam logic [3:0] SELECT_FREQ           = 4'd8;
  localparam logic [3:0] SELECT_CORRECTION     = 4'd12;

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] BUSY    = 2'd1;
  localparam logic [1:0] RELEASE = 2'd2;

  logic        decode_valid;
  logic        decode_writable;
  logic        decode_in_range;
  logic [3:0]  decode_select;
  logic [1:0]  state;
  logic        queued;
  logic        unanswered;
  logic        answered;
  logic        recovering;
  logic [5:0]  timer;
  logic        request_level;
  logic        request_cancel;
  logic        cancel_recent;
  logic        bundle_write;
  logic [3:0]  bundle_select;
  logic [31:0] bundle_data;
  logic        acknowledge_seen;
  logic        round_seen;
  logic        round_echo;
  logic        round_pending;
  logic        cut;
  logic        raise;
  logic        drop;
  logic [TRACKERS-1:0] locked_seen;
  logic [TRACKERS-1:0] locked_last;
  logic        separation_seen;
  logic        separation_last;
  logic        saturation_seen;
  logic        saturation_last;
  logic        refuse;

  logic        acknowledge;
  logic        core_up;
  logic        reset_held;
  logic        round_open;
  logic        reset_round;
  logic        echo_seen;
  logic        settled;
  logic [31:0] read_data;
  logic        applied;
  logic        request_seen;
  logic        cancel_seen;
  logic        take;
  logic        restart_seen;
  logic [TRACKERS-1:0] locked_core;
  logic        separation;
  logic        separation_next;
  logic        saturation_toggle;
  logic        saturation_held;
  logic [2:0]  saturation_holdoff;
  logic        apply;
  logic [31:0] register_value;
  logic [31:0] freq_word [TRACKERS];
  logic [15:0] saturation_count;
  logic        count_read;

  // Address decode
  always_comb begin
    decode_valid    = 1'b0;
    decode_writable = 1'b1;
    decode_in_range = 1'b1;
    decode_select   = SELECT_DELAY;
    case (request_address)
      12'h100: begin
        decode_valid    = 1'b1;
        decode_select   = SELECT_DELAY;
        decode_in_range = request_data[9:0] >= DELAY_MIN;
      end
      12'h104: begin
        decode_valid  = 1'b1;
        decode_select = SELECT_TRACKER_ENABLE;
      end
      12'h108: begin
        decode_valid  = 1'b1;
        decode_select = SELECT_FLL_GAIN;
      end
      12'h10C: begin
        decode_valid    = 1'b1;
        decode_select   = SELECT_NLMS_STEP;
        decode_in_range = request_data[3:0] != 4'd0;
      end
      12'h110: begin
        decode_valid  = 1'b1;
        decode_select = SELECT_LOCK_THRESHOLD;
      end
      12'h114: begin
        decode_valid    = 1'b1;
        decode_writable = 1'b0;
        decode_select   = SELECT_CORE_STATUS;
      end
      12'h118: begin
        decode_valid    = 1'b1;
        decode_writable = 1'b0;
        decode_select   = SELECT_SATURATION_COUNT;
      end
      default: begin
        for (int k = 0; k < TRACKERS; k++) begin
          if (request_address == 12'h200 + 12'(32 * k)) begin
            decode_valid  = 1'b1;
            decode_select = SELECT_FREQ + 4'(k);
          end
          if (request_address == 12'h204 + 12'(32 * k)) begin
            decode_valid    = 1'b1;
            decode_writable = 1'b0;
            decode_select   = SELECT_CORRECTION + 4'(k);
          end
        end
      end
    endcase
  end

  // An access is refused at once while the core is in reset and while a core reset's round is open
  assign round_pending = round_seen != round_echo;
  assign cut           = state == RELEASE && request_level;
  assign refuse        = !decode_valid || (request_write && (!decode_writable || !decode_in_range)) || recovering ||
                         !core_released || round_pending;

  nbic_sync u_sync_acknowledge (
    .clk   (clk_cfg),
    .rst_n (cfg_power_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Handshake, cancel and time-out
  assign unanswered = queued || (state == BUSY && !answered);

  // The request rises for a new access in IDLE or a queued one in RELEASE, and falls once the acknowledge is seen,
  // for an access in BUSY or one cut short by a clk_cfg reset.
  assign raise = request ? !refuse && state == IDLE :
                 state == RELEASE && !request_level && !acknowledge_seen && !request_cancel && !cancel_recent &&
                 queued && timer < CANCEL_AT && !round_pending;
  assign drop  = acknowledge_seen && ((!request && state == BUSY) || cut);

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      state          <= RELEASE;
      queued         <= 1'b0;
      answered       <= 1'b0;
      recovering     <= 1'b0;
      timer          <= '0;
      response       <= 1'b0;
      response_error <= 1'b0;
      response_data  <= '0;
      timeout_event  <= 1'b0;
    end else begin
      response      <= 1'b0;
      timeout_event <= 1'b0;

      if (request) begin
        if (refuse) begin
          response       <= 1'b1;
          response_error <= 1'b1;
          response_data  <= '0;
        end else begin
          timer         <= '0;
          answered      <= 1'b0;
          if (state == IDLE) state  <= BUSY;
          else               queued <= 1'b1;
        end
      end else begin
        if (unanswered) timer <= timer + 6'd1;

        // A queued access that a core reset's round meets never crossed, and is answered at once
        if (queued && (timer == TIMEOUT_AT || round_pending)) begin
          response       <= 1'b1;
          response_error <= 1'b1;
          response_data  <= '0;
          timeout_event  <= 1'b1;
          queued         <= 1'b0;
          if (timer == TIMEOUT_AT) recovering <= 1'b1;
        end

        case (state)
          BUSY: begin
            if (acknowledge_seen) begin
              if (!answered) begin
                response       <= 1'b1;
                response_error <= !applied;
                response_data  <= applied ? read_data : 32'd0;
                timeout_event  <= !applied;
              end
              answered <= 1'b1;
              state    <= RELEASE;
            end else if (!answered && timer == TIMEOUT_AT) begin
              response       <= 1'b1;
              response_error <= 1'b1;
              response_data  <= '0;
              timeout_event  <= 1'b1;
              answered       <= 1'b1;
              recovering     <= 1'b1;
            end
          end
          RELEASE: begin
            if (raise) begin
              queued <= 1'b0;
              state  <= BUSY;
            end else if (!request_level && !acknowledge_seen && !request_cancel && !cancel_recent && !queued) begin
              state      <= IDLE;
              recovering <= 1'b0;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // Request, transfer bundle, cancel and round echo
  // A clk_cfg reset leaves them as they are, because the core may be taking the bundle in that cycle, and a cancel
  // that fell with the request could be seen without it. A request that the reset leaves standing is cancelled and
  // falls once the core has answered it. The cancel goes out a grace period before the time-out, as soon as a core
  // reset is seen, or when a core reset's round arrives. An answer that arrives after it says whether the core
  // applied the transfer before it saw the cancel, so the response always matches. The cancel drops only once the
  // acknowledge has, and the next request waits two more cycles, so that the core never sees it beside the old
  // cancel. The round is echoed a cycle after the cancel, and only with no request left uncancelled, so the core
  // sees the cancel no later than the echo.
  always_ff @(posedge clk_cfg or negedge cfg_power_rst_n) begin
    if (!cfg_power_rst_n) begin
      request_level  <= 1'b0;
      bundle_write   <= 1'b0;
      bundle_select  <= '0;
      bundle_data    <= '0;
      request_cancel <= 1'b0;
      cancel_recent  <= 1'b0;
      round_echo     <= 1'b0;
    end else begin
      cancel_recent <= request_cancel;

      // The access's words are held at the port until its response, so a queued access is loaded as it is raised
      if (raise) begin
        request_level <= 1'b1;
        bundle_write  <= request_write;
        bundle_select <= decode_select;
        bundle_data   <= request_write ? request_data : 32'd0;
      end else if (drop) begin
        request_level <= 1'b0;
      end

      if (request_level && (cut || (state == BUSY && !answered &&
                                    (timer == CANCEL_AT || !core_released || round_pending)))) begin
        request_cancel <= 1'b1;
      end else if (state == RELEASE && !request_level && !acknowledge_seen) begin
        request_cancel <= 1'b0;
      end

      if (round_pending && (request_cancel || !request_level) && !queued) round_echo <= round_seen;
    end
  end

  // Checks rest from scan mode until the next reset, because the flops then hold shifted data
  logic cfg_scanned;
  logic core_scanned;

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n)     cfg_scanned <= 1'b0;
    else if (scan_mode) cfg_scanned <= 1'b1;
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n)    core_scanned <= 1'b0;
    else if (scan_mode) core_scanned <= 1'b1;
  end

  // A transfer answered SLVERR by the time-out must come back unapplied.
  always_ff @(posedge clk_cfg) begin
    if (!scan_mode && !cfg_scanned && state == BUSY && acknowledge_seen && answered)
      assert (!applied) else $error("refused transfer applied");
  end

  // Status and interrupt events
  // The status synchronizers and their delayed copies run through a clk_cfg reset, so that the reset neither
  // invents an event nor hides one that follows it.
  nbic_sync #(.WIDTH(TRACKERS + 2)) u_sync_status (
    .clk   (clk_cfg),
    .rst_n (cfg_power_rst_n),
    .d     ({saturation_toggle, separation, locked_core}),
    .q     ({saturation_seen, separation_seen, locked_seen})
  );

  always_ff @(posedge clk_cfg or negedge cfg_power_rst_n) begin
    if (!cfg_power_rst_n) begin
      locked_last     <= '0;
      separation_last <= 1'b0;
      saturation_last <= 1'b0;
    end else begin
      locked_last     <= locked_seen;
      separation_last <= separation_seen;
      saturation_last <= saturation_seen;
    end
  end

  assign lock_gained      = locked_seen & ~locked_last;
  assign lock_lost        = ~locked_seen & locked_last;
  assign separation_event = separation_seen && !separation_last;
  assign saturation_event = saturation_seen != saturation_last;

  // clk_core side
  nbic_sync #(.WIDTH(3)) u_sync_request (
    .clk   (clk_core),
    .rst_n (core_power_rst_n),
    .d     ({round_echo, request_cancel, request_level}),
    .q     ({echo_seen, cancel_seen, request_seen})
  );

  nbic_sync u_sync_restart (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (restart_pending),
    .q     (restart_seen)
  );

  // Core reset rounds
  // Each core reset, however short, sets reset_held, and once the core runs again opens a round by changing
  // reset_round, which clk_cfg echoes once no request raised before it can be taken uncancelled. A reset during an
  // open round is held until the round closes and then opens the next, so reset_round never changes under clk_cfg's
  // synchronizer. The core takes a request only with its rounds closed.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) core_up <= 1'b0;
    else             core_up <= 1'b1;
  end

  assign round_open = reset_held && core_up && echo_seen == reset_round;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n)     reset_held <= 1'b1;
    else if (round_open) reset_held <= 1'b0;
  end

  always_ff @(posedge clk_core or negedge core_power_rst_n) begin
    if (!core_power_rst_n) reset_round <= 1'b0;
    else if (round_open)   reset_round <= !reset_round;
  end

  nbic_sync u_sync_round (
    .clk   (clk_cfg),
    .rst_n (cfg_power_rst_n),
    .d     (reset_round),
    .q     (round_seen)
  );

  assign settled = !reset_held && echo_seen == reset_round;
  assign take    = request_seen && !acknowledge && settled;
  assign apply   = take && !cancel_seen;

  for (genvar k = 0; k < TRACKERS; k++) begin : g_freq
    assign freq_word[k] = freq[32 * k +: 32];
  end

  // Read mux
  always_comb begin
    register_value = '0;
    case (bundle_select)
      SELECT_DELAY:          register_value[9:0] = delay_length;
      SELECT_TRACKER_ENABLE: register_value[TRACKERS-1:0] = tracker_enable;
      SELECT_FLL_GAIN: begin
        register_value[4:0]  = fll_kp;
        register_value[12:8] = fll_ki;
      end
      SELECT_NLMS_STEP:      register_value[3:0] = nlms_mu;
      SELECT_LOCK_THRESHOLD: register_value[15:0] = lock_threshold;
      SELECT_CORE_STATUS: begin
        register_value[TRACKERS-1:0] = locked_core;
        register_value[8]            = separation;
        register_value[16]           = output_valid;
      end
      SELECT_SATURATION_COUNT: register_value[15:0] = saturation_count;
      default: begin
        for (int k = 0; k < TRACKERS; k++) begin
          if (bundle_select == SELECT_FREQ + 4'(k))       register_value = freq_word[k];
          if (bundle_select == SELECT_CORRECTION + 4'(k)) register_value = fll_correction[32 * k +: 32];
        end
      end
    endcase
  end

  // Handshake and answer
  // A core reset leaves the acknowledge and the answer as they are, so that clk_cfg always gets the verdict on a
  // transfer that the core applied just before the reset.
  always_ff @(posedge clk_core or negedge core_power_rst_n) begin
    if (!core_power_rst_n) begin
      acknowledge <= 1'b0;
      applied     <= 1'b0;
      read_data   <= '0;
    end else begin
      if (take) begin
        acknowledge <= 1'b1;
        applied     <= !cancel_seen;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end

      if (apply) read_data <= register_value;
    end
  end

  // Register writes
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      delay_length    <= DELAY_RESET;
      tracker_enable  <= '0;
      fll_kp          <= FLL_KP_RESET;
      fll_ki          <= FLL_KI_RESET;
      nlms_mu         <= NLMS_STEP_RESET;
      lock_threshold  <= LOCK_THRESHOLD_RESET;
      freq            <= '0;
      freq_write      <= '0;
      restart_request <= 1'b0;
      restart_ack     <= 1'b0;
    end else begin
      freq_write      <= '0;
      restart_request <= restart_seen && !restart_ack;
      restart_ack     <= restart_seen;

      if (apply && bundle_write) begin
        case (bundle_select)
          SELECT_DELAY: begin
            delay_length    <= bundle_data[9:0];
            restart_request <= 1'b1;
          end
          SELECT_TRACKER_ENABLE: begin
            tracker_enable  <= bundle_data[TRACKERS-1:0];
            restart_request <= 1'b1;
          end
          SELECT_FLL_GAIN: begin
            fll_kp <= bundle_data[4:0];
            fll_ki <= bundle_data[12:8];
          end
          SELECT_NLMS_STEP:      nlms_mu <= bundle_data[3:0];
          SELECT_LOCK_THRESHOLD: lock_threshold <= bundle_data[15:0];
          default: begin
            for (int k = 0; k < TRACKERS; k++) begin
              if (bundle_select == SELECT_FREQ + 4'(k)) begin
                freq[32 * k +: 32] <= bundle_data;
                freq_write[k]      <= 1'b1;
              end
            end
          end
        endcase
      end
    end
  end

  // Separation flag
  always_comb begin
    separation_next = 1'b0;
    for (int i = 0; i < TRACKERS; i++) begin
      for (int j = i + 1; j < TRACKERS; j++) begin
        if (tracker_enable[i] && tracker_enable[j] &&
            $signed(freq_word[i] - freq_word[j]) < SEPARATION &&
            $signed(freq_word[i] - freq_word[j]) > -SEPARATION) begin
          separation_next = 1'b1;
        end
      end
    end
  end

  // Status
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      locked_core <= '0;
      separation  <= 1'b0;
    end else begin
      locked_core <= locked;
      separation  <= separation_next;
    end
  end

  // Saturation toggles at most once in eight cycles, so that clk_cfg sees every change. A core reset leaves it as
  // it is, because clk_cfg may miss a short core reset, and a change just before one must still be seen.
  always_ff @(posedge clk_core or negedge core_power_rst_n) begin
    if (!core_power_rst_n) begin
      saturation_toggle  <= 1'b0;
      saturation_held    <= 1'b0;
      saturation_holdoff <= '0;
    end else begin
      if (saturation_holdoff != 3'd0) begin
        saturation_holdoff <= saturation_holdoff - 3'd1;
        if (saturation) saturation_held <= 1'b1;
      end else if (saturation || saturation_held) begin
        saturation_toggle  <= !saturation_toggle;
        saturation_held    <= 1'b0;
        saturation_holdoff <= 3'd7;
      end
    end
  end

  // Saturated output samples since the last read, held at 65,535. The cycle that applies a read of
  // SATURATION_COUNT takes the count into read_data and restarts it at this cycle's sample, so that no sample is
  // lost between two reads. The register is read-only, so every transfer that reaches it is a read.
  assign count_read = apply && bundle_select == SELECT_SATURATION_COUNT;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      saturation_count <= '0;
    end else if (count_read) begin
      saturation_count <= {15'd0, saturation};
    end else if (saturation && saturation_count != 16'hFFFF) begin
      saturation_count <= saturation_count + 16'd1;
    end
  end

  // Once the time-out has answered SLVERR, the cancel has reached the core.
  always_ff @(posedge clk_core) begin
    if (!scan_mode && !core_scanned && apply) assert (!recovering) else $error("transfer applied after its time-out");
  end

endmodule
