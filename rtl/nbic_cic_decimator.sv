// Third-order CIC decimator for one component: pipelined 33-bit integrators and three comb stages

module nbic_cic_decimator (
  input  logic               clk,
  input  logic               first_comb_clk,
  input  logic               second_comb_clk,
  input  logic               third_comb_clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic signed [11:0] mixed,
  output logic signed [15:0] decimated,
  output logic signed [15:0] previous
);

  logic [32:0] integrator1;
  logic [32:0] integrator2;
  logic [32:0] integrator3;
  logic [32:0] sample_delay;
  logic [32:0] comb1;
  logic [32:0] comb1_delay;
  logic [32:0] comb2;
  logic [32:0] comb2_delay;
  logic [32:0] comb3;

  // Integrators, each adding the previous stage's registered value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator1 <= '0;
      integrator2 <= '0;
      integrator3 <= '0;
    end else if (clear) begin
      integrator1 <= '0;
      integrator2 <= '0;
      integrator3 <= '0;
    end else begin
      integrator1 <= integrator1 + 33'(mixed);
      integrator2 <= integrator2 + integrator1;
      integrator3 <= integrator3 + integrator2;
    end
  end

  // Combs, one stage a cycle after the decimation instant. A restart clears the delays; comb1 and comb2 are
  // rewritten before they are next used.
  always_ff @(posedge first_comb_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_delay <= '0;
      comb1        <= '0;
    end else begin
      sample_delay <= clear ? '0 : integrator3;
      comb1        <= integrator3 - sample_delay;
    end
  end

  always_ff @(posedge second_comb_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb1_delay <= '0;
      comb2       <= '0;
    end else begin
      comb1_delay <= clear ? '0 : comb1;
      comb2       <= comb1 - comb1_delay;
    end
  end

  assign comb3 = comb2 - comb2_delay;

  always_ff @(posedge third_comb_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb2_delay <= '0;
      decimated   <= '0;
      previous    <= '0;
    end else if (clear) begin
      comb2_delay <= '0;
      decimated   <= '0;
      previous    <= '0;
    end else begin
      comb2_delay <= comb2;
      decimated   <= comb3[32:17];
      previous    <= decimated;
    end
  end

endmodule
