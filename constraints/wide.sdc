# Wide mode: clk_core from clk_wide at 140 MHz
set sdc_mode wide
source constraints/callao_nbic.sdc
