# Deliberate test fault: s_axil_awvalid loses its gate area
/^  PIN s_axil_awvalid$/,/^  END s_axil_awvalid$/{/ANTENNAGATEAREA/d}
