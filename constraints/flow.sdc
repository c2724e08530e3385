# Flow constraints: wide clocks with scan_en left free, so that shift paths get hold repair
set sdc_mode flow
source constraints/callao_nbic.sdc

# Flow only: a slew bar well inside the kit's limits. Without it the routed database's worst path had buf_1 cells
# driving 0.3 pF at 1.5 ns slews, which repair left alone as legal.
set_max_transition 0.6 [current_design]
