# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl
export HOLD_SLACK_MARGIN = 0.05
# Setup repair after the tree and at global route with room for the route: the routed database read 0.2 ns below
# the placement's figure. Before the tree, with ideal clocks, the margin also covers the tree's skew (0.25 ns on the
# estimator's update paths).
export SETUP_SLACK_MARGIN = 0.15
export NBIC_PLACE_SETUP_MARGIN = 0.35
# Slew and load repair with room for detours and sign-off's 1.12 capacitance scale
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export TNS_END_PERCENT = 100
