# ORFS design configuration of callao_nbic; the root Makefile passes RTL_FILES, TRACKERS and the outline.

export DESIGN_NAME = callao_nbic
export DESIGN_NICKNAME = callao_nbic
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# Synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = TRACKERS $(TRACKERS)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7143

# SRAM views, black boxes in synthesis
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export CORNERS = slow fast

# Floorplan
export DIE_AREA CORE_AREA
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/keep_clock_mux.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export NBIC_MACRO_KEEPOUT = 10
export POST_TAPCELL_TCL = $(FLOW_DIR)/clock_mux.tcl
export PRE_PDN_TCL = $(FLOW_DIR)/scan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Filling, without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
