// Stream input register, restart control and the sample bus to the delay line and the trackers

module nbic_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        restart_request,
  output logic        restart,
  output logic        running,
  output logic        sample_valid,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic [6:0]  frame
);

  logic        input_valid;
  logic [11:0] input_i;
  logic [11:0] input_q;

  // Port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_i     <= '0;
      input_q     <= '0;
    end else begin
      input_valid <= s_axis_tvalid;
      input_i     <= s_axis_tdata[11:0];
      input_q     <= s_axis_tdata[27:16];
    end
  end

  // The restart pulse also follows the core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      restart <= 1'b1;
    else
      restart <= restart_request;
  end

  // Bus: sample t with frame = t mod 128, invalid samples as 0, nothing before sample 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      sample_valid <= 1'b0;
      sample_i     <= '0;
      sample_q     <= '0;
      frame        <= '0;
    end else if (restart_request) begin
      running      <= 1'b0;
      sample_valid <= 1'b0;
      sample_i     <= '0;
      sample_q     <= '0;
      frame        <= '0;
    end else begin
      running      <= running | input_valid;
      sample_valid <= input_valid;
      sample_i     <= input_valid ? input_i : '0;
      sample_q     <= input_valid ? input_q : '0;
      frame        <= running ? frame + 7'd1 : '0;
    end
  end

endmodule
