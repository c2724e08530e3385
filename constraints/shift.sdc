# Shift mode: clk_core and the clk_cfg tree from clk_scan at 25 MHz
set sdc_mode shift
source constraints/callao_nbic.sdc
