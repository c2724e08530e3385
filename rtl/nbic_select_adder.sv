// Two's-complement sum of a 16-bit coefficient and a 19-bit step, as a carry-select adder of three segments whose
// sums synthesis keeps apart, so that no carry ripples through all 19 bits.

module nbic_select_adder (
  input  logic [15:0] coefficient,
  input  logic [18:0] step,
  output logic [18:0] sum
);

  logic [18:0] extended;
  logic [6:0]  middle;
  (* keep *) logic [6:0] low;
  (* keep *) logic [6:0] middle_plain;
  (* keep *) logic [6:0] middle_carried;
  (* keep *) logic [6:0] high_plain;
  (* keep *) logic [6:0] high_carried;

  assign extended = 19'($signed(coefficient));

  assign low = 7'(extended[5:0]) + 7'(step[5:0]);
  assign middle_plain = 7'(extended[11:6]) + 7'(step[11:6]);
  assign middle_carried = 7'(extended[11:6]) + 7'(step[11:6]) + 7'd1;
  assign high_plain = extended[18:12] + step[18:12];
  assign high_carried = extended[18:12] + step[18:12] + 7'd1;

  assign middle = low[6] ? middle_carried : middle_plain;
  assign sum = {middle[6] ? high_carried : high_plain, middle[5:0], low[5:0]};

endmodule
