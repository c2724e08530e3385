// AXI4-Lite slave with the local registers and the interrupt.
// The slave takes one transfer at a time, a write before a read presented in the same cycle, and answers local
// registers itself. Every other address goes to the configuration crossing, which checks it and answers for the
// core. The AXI4-Lite outputs and irq come from flops.

module nbic_regs #(
  parameter int TRACKERS = 2
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [11:0]         s_axil_awaddr,
  input  logic                s_axil_awvalid,
  output logic                s_axil_awready,
  input  logic [31:0]         s_axil_wdata,
  input  logic [3:0]          s_axil_wstrb,
  input  logic                s_axil_wvalid,
  output logic                s_axil_wready,
  output logic [1:0]          s_axil_bresp,
  output logic                s_axil_bvalid,
  input  logic                s_axil_bready,
  input  logic [11:0]         s_axil_araddr,
  input  logic                s_axil_arvalid,
  output logic                s_axil_arready,
  output logic [31:0]         s_axil_rdata,
  output logic [1:0]          s_axil_rresp,
  output logic                s_axil_rvalid,
  input  logic                s_axil_rready,
  output logic                irq,

  output logic                rate_write,
  output logic                rate_write_value,
  input  logic [1:0]          rate_allowed,
  input  logic                rate_request,
  input  logic                source,
  input  logic                switching,
  input  logic [1:0]          present,
  input  logic                core_ready,
  input  logic                switch_done,

  output logic                core_request,
  output logic                core_request_write,
  output logic [11:0]         core_request_address,
  output logic [31:0]         core_request_data,
  input  logic                core_response,
  input  logic                core_response_error,
  input  logic [31:0]         core_response_data,
  input  logic [TRACKERS-1:0] lock_gained,
  input  logic [TRACKERS-1:0] lock_lost,
  input  logic                saturation_event,
  input  logic                separation_event,
  input  logic                timeout_event
);

  localparam logic [31:0] ID_VALUE = 32'h4E424943;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  localparam logic [11:0] ADDRESS_ID           = 12'h000;
  localparam logic [11:0] ADDRESS_RATE         = 12'h004;
  localparam logic [11:0] ADDRESS_CLOCK_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE   = 12'h010;

  localparam logic [2:0] IDLE         = 3'd0;
  localparam logic [2:0] WRITE_ACCEPT = 3'd1;
  localparam logic [2:0] READ_ACCEPT  = 3'd2;
  localparam logic [2:0] EXECUTE      = 3'd3;
  localparam logic [2:0] CORE_WAIT    = 3'd4;
  localparam logic [2:0] RESPOND      = 3'd5;

  localparam logic [2:0]  TRACKER_BITS = 3'((1 << TRACKERS) - 1);
  localparam logic [11:0] IRQ_BITS     = {4'b1111, 1'b0, TRACKER_BITS, 1'b0, TRACKER_BITS};

  logic [2:0]  state;
  logic        is_write;
  logic [11:0] address;
  logic [31:0] data;
  logic        strobes_full;
  logic        local_access;
  logic        local_write;
  logic        local_error;
  logic [31:0] local_value;
  logic [11:0] irq_status;
  logic [11:0] irq_enable;
  logic [11:0] irq_events;
  logic [11:0] irq_clear;

  assign local_access = address[11:8] == 4'h0;
  assign local_write  = state == EXECUTE && local_access && is_write && !local_error;

  // The RATE write is checked and applied in the same cycle, so its answer matches what the mux did.
  assign rate_write       = local_write && address == ADDRESS_RATE;
  assign rate_write_value = data[0];
  assign irq_clear        = local_write && address == ADDRESS_IRQ_STATUS ? data[11:0] : 12'd0;

  // Local decode
  always_comb begin
    local_error = 1'b0;
    local_value = '0;
    case (address)
      ADDRESS_ID: begin
        local_value = ID_VALUE;
        local_error = is_write;
      end
      ADDRESS_RATE: begin
        local_value[0] = rate_request;
        local_error    = is_write && !rate_allowed[data[0]];
      end
      ADDRESS_CLOCK_STATUS: begin
        local_value[4:0] = {core_ready, present, switching, source};
        local_error      = is_write;
      end
      ADDRESS_IRQ_STATUS: local_value[11:0] = irq_status;
      ADDRESS_IRQ_ENABLE: local_value[11:0] = irq_enable;
      default:            local_error = 1'b1;
    endcase
    if (is_write && !strobes_full) local_error = 1'b1;
  end

  // Transfer sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state                <= IDLE;
      is_write             <= 1'b0;
      address              <= '0;
      data                 <= '0;
      strobes_full         <= 1'b0;
      s_axil_awready       <= 1'b0;
      s_axil_wready        <= 1'b0;
      s_axil_arready       <= 1'b0;
      s_axil_bvalid        <= 1'b0;
      s_axil_bresp         <= OKAY;
      s_axil_rvalid        <= 1'b0;
      s_axil_rresp         <= OKAY;
      s_axil_rdata         <= '0;
      core_request         <= 1'b0;
      core_request_write   <= 1'b0;
      core_request_address <= '0;
      core_request_data    <= '0;
      irq_enable           <= '0;
    end else begin
      core_request <= 1'b0;

      case (state)
        IDLE: begin
          if (s_axil_awvalid && s_axil_wvalid) begin
            s_axil_awready <= 1'b1;
            s_axil_wready  <= 1'b1;
            state          <= WRITE_ACCEPT;
          end else if (s_axil_arvalid && !s_axil_awvalid) begin
            s_axil_arready <= 1'b1;
            state          <= READ_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          s_axil_awready <= 1'b0;
          s_axil_wready  <= 1'b0;
          is_write       <= 1'b1;
          address        <= s_axil_awaddr;
          data           <= s_axil_wdata;
          strobes_full   <= s_axil_wstrb == 4'b1111;
          state          <= EXECUTE;
        end

        READ_ACCEPT: begin
          s_axil_arready <= 1'b0;
          is_write       <= 1'b0;
          address        <= s_axil_araddr;
          data           <= '0;
          strobes_full   <= 1'b1;
          state          <= EXECUTE;
        end

        EXECUTE: begin
          if (local_access) begin
            if (local_write && address == ADDRESS_IRQ_ENABLE) irq_enable <= data[11:0] & IRQ_BITS;
            s_axil_bvalid <= is_write;
            s_axil_bresp  <= local_error ? SLVERR : OKAY;
            s_axil_rvalid <= !is_write;
            s_axil_rresp  <= local_error ? SLVERR : OKAY;
            s_axil_rdata  <= local_error ? 32'd0 : local_value;
            state         <= RESPOND;
          end else if (is_write && !strobes_full) begin
            s_axil_bvalid <= 1'b1;
            s_axil_bresp  <= SLVERR;
            state         <= RESPOND;
          end else begin
            core_request         <= 1'b1;
            core_request_write   <= is_write;
            core_request_address <= address;
            core_request_data    <= data;
            state                <= CORE_WAIT;
          end
        end

        CORE_WAIT: begin
          if (core_response) begin
            s_axil_bvalid <= is_write;
            s_axil_bresp  <= core_response_error ? SLVERR : OKAY;
            s_axil_rvalid <= !is_write;
            s_axil_rresp  <= core_response_error ? SLVERR : OKAY;
            s_axil_rdata  <= core_response_data;
            state         <= RESPOND;
          end
        end

        RESPOND: begin
          if (s_axil_bvalid && s_axil_bready) s_axil_bvalid <= 1'b0;
          if (s_axil_rvalid && s_axil_rready) s_axil_rvalid <= 1'b0;
          if ((s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready)) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Interrupt status: a clearing write loses to an event in the same cycle
  assign irq_events = {timeout_event, switch_done, separation_event, saturation_event, 1'b0, 3'(lock_lost), 1'b0,
                       3'(lock_gained)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | (irq_events & IRQ_BITS);
      irq        <= (irq_status & irq_enable) != 12'd0;
    end
  end

endmodule
