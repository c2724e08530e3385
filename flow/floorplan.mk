# Floorplan: outline from the Makefile, then macros, pins, rows, clock mux, scan flops and power grid
export DIE_AREA CORE_AREA
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/keep_clock_mux.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export NBIC_MACRO_KEEPOUT = 10
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/clock_mux.tcl
export PRE_PDN_TCL = $(FLOW_DIR)/scan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
