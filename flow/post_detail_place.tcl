# Setup repair on the legal placement, against the flow constraints with ideal clocks
# Hold waits for the clock tree, whose skew it depends on.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(NBIC_PLACE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect
