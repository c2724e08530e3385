# Flow constraints: wide clocks with scan_en left free, so that shift paths get hold repair
set sdc_mode flow
source constraints/callao_nbic.sdc
