# Synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = TRACKERS $(TRACKERS)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7143
# Each NCO's sine table is a 256 x 22 case ROM, which Yosys infers as a memory before mapping it to logic.
export SYNTH_MEMORY_MAX_BITS = 8192
