# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Filling, without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# More rip-up rounds than the stock 30: the last overflow sits east of the delay line's upper row
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 25 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
