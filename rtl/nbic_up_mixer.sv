// Up mixer: rotation of the interpolated estimate by the replayed phase, rounding and 12-bit saturation

module nbic_up_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic signed [13:0] interpolated_i,
  input  logic signed [13:0] interpolated_q,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output logic signed [11:0] estimate_i,
  output logic signed [11:0] estimate_q
);

  logic signed [25:0] product_ic;
  logic signed [25:0] product_qs;
  logic signed [25:0] product_qc;
  logic signed [25:0] product_is;
  logic signed [26:0] sum_i;
  logic signed [26:0] sum_q;
  logic signed [11:0] saturated_i;
  logic signed [11:0] saturated_q;

  // Products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ic <= '0;
      product_qs <= '0;
      product_qc <= '0;
      product_is <= '0;
    end else begin
      product_ic <= interpolated_i * cosine;
      product_qs <= interpolated_q * sine;
      product_qc <= interpolated_q * cosine;
      product_is <= interpolated_i * sine;
    end
  end

  // Sum, round and saturate
  assign sum_i = product_ic - product_qs + 27'sd4096;
  assign sum_q = product_qc + product_is + 27'sd4096;

  nbic_saturate #(.INPUT_WIDTH(14), .OUTPUT_WIDTH(12)) u_saturate_i (
    .value     (sum_i[26:13]),
    .result    (saturated_i),
    .saturated ()
  );

  nbic_saturate #(.INPUT_WIDTH(14), .OUTPUT_WIDTH(12)) u_saturate_q (
    .value     (sum_q[26:13]),
    .result    (saturated_q),
    .saturated ()
  );

  // A restart leaves the estimate at 0, which is all a disabled tracker then shows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_i <= '0;
      estimate_q <= '0;
    end else if (clear) begin
      estimate_i <= '0;
      estimate_q <= '0;
    end else begin
      estimate_i <= saturated_i;
      estimate_q <= saturated_q;
    end
  end

endmodule
