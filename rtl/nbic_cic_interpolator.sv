// Third-order CIC interpolator for one component. The combs run once a frame into a holding register, one
// sample a frame is inserted, and three 32-bit integrators follow. We keep the combs' state as the two sums
// that the next frame subtracts, so the holding register sees a single subtraction. Each integrator adds its
// low and high halves a cycle apart with the carry in a register, and the low halves run a cycle ahead, so
// the high halves and the output keep the timing of a plain 32-bit integrator.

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
  logic        [18:0] estimate_wide;
  logic        [18:0] triple;
  logic        [18:0] comb_base;
  logic        [18:0] next_base;
  logic        [18:0] holding;
  logic        [2:0]  inserted_high;
  logic        [15:0] inserted_low;
  logic        [15:0] low1;
  logic        [15:0] low2;
  logic        [15:0] low3;
  logic        [15:0] high1;
  logic        [15:0] high2;
  logic        [15:0] high3;
  logic               carry1;
  logic               carry2;
  logic               carry3;
  logic signed [13:0] saturated;

  // Combs, modulo 2^19, which holds g3 exactly: g3_n = y_n - K_n with K_n = y_(n-1) + g1_(n-1) + g2_(n-1),
  // K_(n+1) = 3 y_n - M_n and M_(n+1) = 3 y_n - y_(n-1)
  assign estimate_wide = 19'(estimate);
  assign triple        = estimate_wide + (estimate_wide << 1);

  always_ff @(posedge holding_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_delay <= '0;
      comb_base      <= '0;
      next_base      <= '0;
      holding        <= '0;
    end else if (clear) begin
      estimate_delay <= '0;
      comb_base      <= '0;
      next_base      <= '0;
      holding        <= '0;
    end else begin
      estimate_delay <= estimate;
      comb_base      <= triple - next_base;
      next_base      <= triple - 19'(estimate_delay);
      holding        <= estimate_wide - comb_base;
    end
  end

  // Insertion and integrators
  assign inserted_low = insert ? holding[15:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {inserted_high, carry1, low1, carry2, low2, carry3, low3, high1, high2, high3} <= '0;
    end else if (clear) begin
      {inserted_high, carry1, low1, carry2, low2, carry3, low3, high1, high2, high3} <= '0;
    end else begin
      inserted_high  <= insert ? holding[18:16] : '0;
      {carry1, low1} <= 17'(low1) + 17'(inserted_low);
      {carry2, low2} <= 17'(low2) + 17'(low1);
      {carry3, low3} <= 17'(low3) + 17'(low2);
      high1          <= high1 + 16'($signed(inserted_high)) + 16'(carry1);
      high2          <= high2 + high1 + 16'(carry2);
      high3          <= high3 + high2 + 16'(carry3);
    end
  end

  nbic_saturate #(.INPUT_WIDTH(16), .OUTPUT_WIDTH(14)) u_saturate (
    .value     (high3),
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
