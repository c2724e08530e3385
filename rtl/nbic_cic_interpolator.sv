// Third-order CIC interpolator for one component: combs at the decimated rate into a holding register,
// one inserted sample a frame, and pipelined 32-bit integrators

module nbic_cic_interpolator (
  input  logic               clk,
  input  logic               holding_clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               insert,
  input  logic signed [15:0] estimate,
  output logic signed [13:0] interpolated
);

  logic signed [15:0] estimate_delay;
  logic signed [16:0] comb1;
  logic signed [16:0] comb1_delay;
  logic signed [17:0] comb2;
  logic signed [17:0] comb2_delay;
  logic signed [18:0] comb3;
  logic signed [18:0] holding;
  logic signed [18:0] inserted;
  logic [31:0]        integrator1;
  logic [31:0]        integrator2;
  logic [31:0]        integrator3;
  logic signed [13:0] saturated;

  // Combs
  assign comb1 = estimate - estimate_delay;
  assign comb2 = comb1 - comb1_delay;
  assign comb3 = comb2 - comb2_delay;

  always_ff @(posedge holding_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_delay <= '0;
      comb1_delay    <= '0;
      comb2_delay    <= '0;
      holding        <= '0;
    end else if (clear) begin
      estimate_delay <= '0;
      comb1_delay    <= '0;
      comb2_delay    <= '0;
      holding        <= '0;
    end else begin
      estimate_delay <= estimate;
      comb1_delay    <= comb1;
      comb2_delay    <= comb2;
      holding        <= comb3;
    end
  end

  // Insertion and integrators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inserted    <= '0;
      integrator1 <= '0;
      integrator2 <= '0;
      integrator3 <= '0;
    end else if (clear) begin
      inserted    <= '0;
      integrator1 <= '0;
      integrator2 <= '0;
      integrator3 <= '0;
    end else begin
      inserted    <= insert ? holding : '0;
      integrator1 <= integrator1 + 32'(inserted);
      integrator2 <= integrator2 + integrator1;
      integrator3 <= integrator3 + integrator2;
    end
  end

  nbic_saturate #(.INPUT_WIDTH(16), .OUTPUT_WIDTH(14)) u_saturate (
    .value     (integrator3[31:16]),
    .result    (saturated),
    .saturated ()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      interpolated <= '0;
    else
      interpolated <= saturated;
  end

endmodule
