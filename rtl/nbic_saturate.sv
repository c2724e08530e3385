// Two's complement saturation to a narrower width

module nbic_saturate #(
  parameter int INPUT_WIDTH  = 14,
  parameter int OUTPUT_WIDTH = 12
) (
  input  logic signed [INPUT_WIDTH-1:0]  value,
  output logic signed [OUTPUT_WIDTH-1:0] result,
  output logic                           saturated
);

  logic sign;

  assign sign      = value[INPUT_WIDTH-1];
  assign saturated = value[INPUT_WIDTH-1:OUTPUT_WIDTH-1] != {(INPUT_WIDTH - OUTPUT_WIDTH + 1){sign}};
  assign result    = saturated ? {sign, {(OUTPUT_WIDTH - 1){~sign}}} : value[OUTPUT_WIDTH-1:0];

endmodule
