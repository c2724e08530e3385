// Canceller: sum of the trackers' estimates subtracted from the delayed sample, saturated to 12 bits

module nbic_canceller #(
  parameter int TRACKERS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     restart,
  input  logic                     delayed_valid,
  input  logic [11:0]              delayed_i,
  input  logic [11:0]              delayed_q,
  input  logic [TRACKERS*12-1:0]   est_i,
  input  logic [TRACKERS*12-1:0]   est_q,
  output logic [31:0]              m_axis_tdata,
  output logic                     m_axis_tvalid,
  output logic                     saturation
);

  logic               sample_valid;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [13:0] total_i;
  logic signed [13:0] total_q;
  logic signed [13:0] sum_i;
  logic signed [13:0] sum_q;
  logic signed [14:0] difference_i;
  logic signed [14:0] difference_q;
  logic signed [11:0] output_i;
  logic signed [11:0] output_q;
  logic               saturated_i;
  logic               saturated_q;
  logic               output_valid;

  // Sum of estimates
  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int k = 0; k < TRACKERS; k++) begin
      sum_i = sum_i + 14'($signed(est_i[12*k +: 12]));
      sum_q = sum_q + 14'($signed(est_q[12*k +: 12]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_i     <= '0;
      sample_q     <= '0;
      total_i      <= '0;
      total_q      <= '0;
    end else begin
      sample_valid <= delayed_valid & ~restart;
      sample_i     <= delayed_i;
      sample_q     <= delayed_q;
      total_i      <= sum_i;
      total_q      <= sum_q;
    end
  end

  // Subtract and saturate
  assign difference_i = 15'(sample_i) - 15'(total_i);
  assign difference_q = 15'(sample_q) - 15'(total_q);

  nbic_saturate #(.INPUT_WIDTH(15), .OUTPUT_WIDTH(12)) u_saturate_i (
    .value     (difference_i),
    .result    (output_i),
    .saturated (saturated_i)
  );

  nbic_saturate #(.INPUT_WIDTH(15), .OUTPUT_WIDTH(12)) u_saturate_q (
    .value     (difference_q),
    .result    (output_q),
    .saturated (saturated_q)
  );

  // Output register, tdata 0 while not valid
  assign output_valid = sample_valid & ~restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      saturation    <= 1'b0;
    end else begin
      m_axis_tvalid <= output_valid;
      m_axis_tdata  <= output_valid ? {{4{output_q[11]}}, output_q, {4{output_i[11]}}, output_i} : '0;
      saturation    <= output_valid & (saturated_i | saturated_q);
    end
  end

endmodule
