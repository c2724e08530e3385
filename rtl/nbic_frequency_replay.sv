// Frequency word in force for the down NCO and its replay for the sample leaving the delay line.
// The word changes once a frame, so we keep the last nine words and count how many changes lie
// between the replayed sample and now.

module nbic_frequency_replay #(
  parameter int PHASE = 0
) (
  input  logic        clk,
  input  logic        history_clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        capture,
  input  logic [31:0] freq,
  input  logic        freq_write,
  input  logic [31:0] phi,
  input  logic [6:0]  frame,
  input  logic [9:0]  delay_length,
  output logic [31:0] frequency,
  output logic [31:0] replay_frequency
);

  // A word takes effect 20 samples after the decimation instant; frame trails the bus by one cycle
  localparam logic [6:0] CHANGE_FRAME = 7'((PHASE + 19) % 128);

  logic             pending;
  logic [31:0]      assigned;
  logic [8:0][31:0] history;
  logic [9:0]       span;
  logic [6:0]       since_change;
  logic [3:0]       select;

  // Assigned frequency, taken at the first decimation instant at or after a FREQ write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending  <= 1'b0;
      assigned <= '0;
    end else if (restart) begin
      pending  <= 1'b0;
      assigned <= freq;
    end else if (capture && (pending || freq_write)) begin
      pending  <= 1'b0;
      assigned <= freq;
    end else if (freq_write) begin
      pending  <= 1'b1;
    end
  end

  // Word in force and the eight before it
  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n)
      history <= '0;
    else
      history <= {history[7:0], restart ? freq : assigned + phi};
  end

  assign frequency = history[0];

  // Changes within the last D - 1 cycles
  assign span         = delay_length - 10'd1;
  assign since_change = frame - CHANGE_FRAME;
  assign select       = {1'b0, span[9:7]} + {3'b000, since_change < span[6:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      replay_frequency <= '0;
    else
      replay_frequency <= history[select];
  end

endmodule
