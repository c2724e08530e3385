# Synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
# Unpacked arrays stay registers. As memories, the estimator's partial products were mapped to flops four words to a
# row (partial_high[0][25] held partial_high[1][0]), which the rtl check could not pair with the RTL.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export VERILOG_TOP_PARAMS = TRACKERS $(TRACKERS)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7143
# Each NCO's sine table is a 256 x 22 case ROM, which Yosys infers as a memory before mapping it to logic.
export SYNTH_MEMORY_MAX_BITS = 8192
