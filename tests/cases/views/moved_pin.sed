# Deliberate test fault: s_axis_tvalid moved from the west edge to the south edge, still on Metal3
/^  PIN s_axis_tvalid$/,/^  END s_axis_tvalid$/s/^\( *RECT \).*;$/\1 1000 0 1000.2 0.72 ;/
