# Clock tree: the trunk, H-tree and drivers by script, the tree builder below the taps
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export NBIC_SDC = $(PROJECT_DIR)/constraints/flow.sdc
# The kit's fanout limit of 8 binds the clock nets too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
