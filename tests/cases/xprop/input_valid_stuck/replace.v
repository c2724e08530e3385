// The stream input register takes the released core reset for s_axis_tvalid, so every sample is valid and the
// output never shows the gaps of the driven stream
sg13g2_sdfrbpq_1 \u_input.input_valid$_DFF_PN0_ (
  .Q       ({u_input.input_valid$_DFF_PN0_/Q}),
  .CLK     ({u_input.input_valid$_DFF_PN0_/CLK}),
  .RESET_B ({u_input.input_valid$_DFF_PN0_/RESET_B}),
  .SCD     ({u_input.input_valid$_DFF_PN0_/SCD}),
  .D       ({u_input.input_valid$_DFF_PN0_/RESET_B}),
  .SCE     ({u_input.input_valid$_DFF_PN0_/SCE})
);
