# Balance the tree, then read the constraints again against it and repair from there
source [file join [file dirname [info script]] balance_clock_tree.tcl]
detailed_placement

# Port budgets now follow the built tree
set ::clock_tree_built 1
source $::env(NBIC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
