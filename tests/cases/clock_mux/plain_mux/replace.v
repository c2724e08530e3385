// A plain mux in place of the gated OR: the rate request selects a converter clock at once, whatever its level
sg13g2_mux2_2 \u_clock_mux.u_source_or (
  .A0 ({u_clock_mux.u_wide_gate/A}),
  .A1 ({u_clock_mux.u_narrow_gate/A}),
  .S  ({u_clock_mux.rate_request*/Q}),
  .X  ({u_clock_mux.u_source_or/X})
);
