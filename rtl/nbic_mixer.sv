// Complex mixer: rotation by the NCO phase, rounding and 12-bit saturation. The down mixer rotates by -theta,
// the up mixer (UP = 1) by +theta; both register the four products and then the rounded sums.

module nbic_mixer #(
  parameter int INPUT_WIDTH = 12,
  parameter int SHIFT       = 11,
  parameter bit UP          = 1'b0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clear,
  input  logic                          live,
  input  logic signed [INPUT_WIDTH-1:0] sample_i,
  input  logic signed [INPUT_WIDTH-1:0] sample_q,
  input  logic signed [11:0]            cosine,
  input  logic signed [11:0]            sine,
  output logic signed [11:0]            mixed_i,
  output logic signed [11:0]            mixed_q
);

  localparam int PRODUCT_WIDTH = INPUT_WIDTH + 12;
  localparam int SUM_WIDTH     = PRODUCT_WIDTH + 1;

  logic signed [PRODUCT_WIDTH-1:0] product_ic;
  logic signed [PRODUCT_WIDTH-1:0] product_qs;
  logic signed [PRODUCT_WIDTH-1:0] product_qc;
  logic signed [PRODUCT_WIDTH-1:0] product_is;
  logic                            product_live;
  logic signed [SUM_WIDTH-1:0]     sum_i;
  logic signed [SUM_WIDTH-1:0]     sum_q;
  logic signed [11:0]              saturated_i;
  logic signed [11:0]              saturated_q;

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
  if (UP) begin : g_up
    assign sum_i = product_ic - product_qs + SUM_WIDTH'(1 << (SHIFT - 1));
    assign sum_q = product_qc + product_is + SUM_WIDTH'(1 << (SHIFT - 1));
  end else begin : g_down
    assign sum_i = product_ic + product_qs + SUM_WIDTH'(1 << (SHIFT - 1));
    assign sum_q = product_qc - product_is + SUM_WIDTH'(1 << (SHIFT - 1));
  end

  nbic_saturate #(.INPUT_WIDTH(SUM_WIDTH - SHIFT), .OUTPUT_WIDTH(12)) u_saturate_i (
    .value     (sum_i[SUM_WIDTH-1:SHIFT]),
    .result    (saturated_i),
    .saturated ()
  );

  nbic_saturate #(.INPUT_WIDTH(SUM_WIDTH - SHIFT), .OUTPUT_WIDTH(12)) u_saturate_q (
    .value     (sum_q[SUM_WIDTH-1:SHIFT]),
    .result    (saturated_q),
    .saturated ()
  );

  // Samples before sample 0 and those in flight at a restart leave as 0, and so does a disabled tracker's estimate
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
