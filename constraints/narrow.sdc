# Narrow mode: clk_core from clk_narrow at 112 MHz
set sdc_mode narrow
source constraints/callao_nbic.sdc
