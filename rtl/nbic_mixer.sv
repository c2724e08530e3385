// Down mixer: rotation by the NCO phase, rounding and 12-bit saturation

module nbic_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               live,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output logic signed [11:0] mixed_i,
  output logic signed [11:0] mixed_q
);

  logic signed [23:0] product_ic;
  logic signed [23:0] product_qs;
  logic signed [23:0] product_qc;
  logic signed [23:0] product_is;
  logic               product_live;
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic signed [11:0] saturated_i;
  logic signed [11:0] saturated_q;

  // Products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ic   <= '0;
      product_qs   <= '0;
      product_qc   <= '0;
      product_is   <= '0;
      product_live <= 1'b0;
    end else begin
      product_ic   <= sample_i * cosine;
      product_qs   <= sample_q * sine;
      product_qc   <= sample_q * cosine;
      product_is   <= sample_i * sine;
      product_live <= live & ~clear;
    end
  end

  // Sum, round and saturate
  assign sum_i = product_ic + product_qs + 25'sd1024;
  assign sum_q = product_qc - product_is + 25'sd1024;

  nbic_saturate #(.INPUT_WIDTH(14), .OUTPUT_WIDTH(12)) u_saturate_i (
    .value     (sum_i[24:11]),
    .result    (saturated_i),
    .saturated ()
  );

  nbic_saturate #(.INPUT_WIDTH(14), .OUTPUT_WIDTH(12)) u_saturate_q (
    .value     (sum_q[24:11]),
    .result    (saturated_q),
    .saturated ()
  );

  // Samples before sample 0 and those in flight at a restart enter the integrators as 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixed_i <= '0;
      mixed_q <= '0;
    end else if (clear || !product_live) begin
      mixed_i <= '0;
      mixed_q <= '0;
    end else begin
      mixed_i <= saturated_i;
      mixed_q <= saturated_q;
    end
  end

endmodule
