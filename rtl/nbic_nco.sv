// Phase accumulator with quarter-wave cosine and sine lookup, two cycles from phase to table value

module nbic_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               advance,
  input  logic [31:0]        frequency,
  output logic [31:0]        phase,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  logic [10:0] table_cosine;
  logic [10:0] table_sine;
  logic [10:0] cosine_magnitude;
  logic [10:0] sine_magnitude;
  logic [1:0]  quadrant;

  // Phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= '0;
    else if (clear)
      phase <= '0;
    else if (advance)
      phase <= phase + frequency;
  end

  // First quadrant lookup
  nbic_sine_rom u_table (
    .address (phase[29:22]),
    .cosine  (table_cosine),
    .sine    (table_sine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_magnitude <= '0;
      sine_magnitude   <= '0;
      quadrant         <= '0;
    end else begin
      cosine_magnitude <= table_cosine;
      sine_magnitude   <= table_sine;
      quadrant         <= phase[31:30];
    end
  end

  // Quadrant symmetry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine   <= '0;
    end else begin
      case (quadrant)
        2'd0: begin
          cosine <= $signed({1'b0, cosine_magnitude});
          sine   <= $signed({1'b0, sine_magnitude});
        end
        2'd1: begin
          cosine <= -$signed({1'b0, sine_magnitude});
          sine   <= $signed({1'b0, cosine_magnitude});
        end
        2'd2: begin
          cosine <= -$signed({1'b0, cosine_magnitude});
          sine   <= -$signed({1'b0, sine_magnitude});
        end
        default: begin
          cosine <= $signed({1'b0, sine_magnitude});
          sine   <= -$signed({1'b0, cosine_magnitude});
        end
      endcase
    end
  end

endmodule
