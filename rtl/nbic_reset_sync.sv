// Reset synchronizer: asynchronous assertion, release after two edges

module nbic_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) stages <= 2'b00;
    else           stages <= {stages[0], 1'b1};
  end

  // In scan mode the tester drives the reset pin directly
  assign rst_n_out = scan_mode ? rst_n_in : stages[1];

endmodule
