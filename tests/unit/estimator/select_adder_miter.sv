// The carry-select adder against the update's original expression, for every coefficient, step and rounding bit
module select_adder_miter (
  input  logic [15:0]        coefficient,
  input  logic signed [17:0] delta,
  input  logic               rounding,
  output logic               equal
);

  function automatic logic signed [15:0] saturate16(input logic signed [39:0] value);
    if (value[39:15] == {25{value[39]}}) return value[15:0];
    return value[39] ? 16'sh8000 : 16'sh7fff;
  endfunction

  logic [18:0] step;
  logic [18:0] sum;

  assign step = 19'(delta) + 19'(rounding);
  nbic_select_adder u_adder (.coefficient(coefficient), .step(step), .sum(sum));

  assign equal = saturate16(40'($signed(sum))) == saturate16(40'($signed(coefficient)) + 40'(delta) + 40'(rounding))
                 && saturate16(40'($signed(step))) == saturate16(40'(delta) + 40'(rounding));

endmodule
