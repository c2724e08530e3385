# callao_nbic implementation flow on IHP SG13G2
SHELL := /bin/bash

# One tracker comes nearest the planned 33,000 logic cells (52,151 against 73,452 with two)
TRACKERS ?= 1
NUM_CORES ?= 4
# Detailed routing repeats exactly only at the thread count that it ran with, and release 1.2 was routed on 10, so
# the flow and the ECO stages keep that count whatever NUM_CORES gives the checks
FLOW_THREADS := 10
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= python3

RTL_FILES ?= $(shell $(PYTHON) flow/rtl_files.py)
CONSTRAINTS := constraints/callao_nbic.sdc constraints/flow.sdc

VARIANT := trackers$(TRACKERS)
BUILD := build/flow/$(VARIANT)
WORK_HOME := $(abspath build/orfs)
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/callao_nbic/$(VARIANT)
REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/callao_nbic/$(VARIANT)
LOGS := $(WORK_HOME)/logs/ihp-sg13g2/callao_nbic/$(VARIANT)

# A lock keeps two builds of one variant from writing the same results at once.
ORFS_AT = flock $(BUILD)/.lock $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(1) NUM_CORES=$(FLOW_THREADS) TRACKERS=$(TRACKERS) \
	RTL_FILES="$(RTL_FILES)"
ORFS = $(call ORFS_AT,$(VARIANT))

# The ECO stages on the routed database write a variant of their own, which holds the final database and GDS
ECO_VARIANT := $(VARIANT)_eco
ECO_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/callao_nbic/$(ECO_VARIANT)
ORFS_ECO = $(call ORFS_AT,$(ECO_VARIANT))
FINAL := $(ECO_RESULTS)
STAMP = $(PYTHON) flow/stamp.py
OPENROAD = openroad -no_splash -exit -threads $(NUM_CORES)
OPENROAD_PYTHON = openroad -no_splash -exit -python

.PHONY: synth floorplan place cts grt route final gds eco eco-check eco-check-selftest ci-flow place-report mux-gating layout-image layout-region check-macros check-placement check-floorplan check-floorplan-selftest capture-timing capture-timing-selftest clean-flow FORCE

synth: $(BUILD)/synth.done
floorplan: $(BUILD)/floorplan.done
place: $(BUILD)/place.done
cts: $(BUILD)/cts.done
grt: $(BUILD)/grt.done
route: $(BUILD)/route.done
final: $(BUILD)/final.done
gds: $(BUILD)/gds.done

# Each stage reruns when the content of its inputs changes: the .hash stamp is rewritten only then.

# Synthesis
$(BUILD)/synth.hash: FORCE
	@$(STAMP) $@ $(RTL_FILES) constraints/flow.sdc flow/config.mk flow/synth.mk --value TRACKERS=$(TRACKERS) --value "RTL=$(RTL_FILES)"

$(BUILD)/synth.done: $(BUILD)/synth.hash
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json and rtl/*.sv are both missing"; exit 1; }
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) flow/synth_cells.py $(REPORTS)/synth_stat.txt | tee $(BUILD)/synth_cells.txt
	touch $@

# Floorplan: outline, pins, macros, clock mux, rows, scan flops, power grid
FLOORPLAN_SCRIPTS := $(addprefix flow/,outline.py make_tracks.tcl fastroute.tcl keep_clock_mux.tcl pins.tcl \
	macros.tcl clock_mux.tcl tapcell.tcl scan.tcl pdn.tcl floorplan_plan.tcl)

$(BUILD)/floorplan.hash: $(BUILD)/synth.done FORCE
	@$(STAMP) $@ $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(FLOORPLAN_SCRIPTS) $(CONSTRAINTS) flow/config.mk flow/floorplan.mk

$(BUILD)/floorplan.done: $(BUILD)/floorplan.hash
	$(PYTHON) flow/outline.py $(REPORTS)/synth_stat.txt --trackers $(TRACKERS) > $(BUILD)/outline.sh
	. ./$(BUILD)/outline.sh && $(ORFS) do-floorplan CORE_AREA="$$CORE_AREA" DIE_AREA="$$DIE_AREA"
	touch $@

# Placement
$(BUILD)/global_place.hash: $(BUILD)/floorplan.done FORCE
	@$(STAMP) $@ $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/post_global_place.tcl flow/capture_flops.tcl flow/scan_chains.tcl flow/connect_supplies.tcl $(CONSTRAINTS) flow/config.mk flow/place.mk

$(BUILD)/global_place.done: $(BUILD)/global_place.hash
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(BUILD)/place.hash: $(BUILD)/global_place.done FORCE
	@$(STAMP) $@ $(RESULTS)/3_3_place_gp.odb $(RESULTS)/2_floorplan.sdc flow/post_detail_place.tcl $(CONSTRAINTS) flow/config.mk flow/place.mk

$(BUILD)/place.done: $(BUILD)/place.hash
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Clock tree: trunk, H-tree and drivers by script, the tree builder below the taps, then balancing and repair
CTS_SCRIPTS := $(addprefix flow/,clock_tree.tcl balance_clock_tree.tcl post_cts.tcl floorplan_plan.tcl)

$(BUILD)/cts.hash: $(BUILD)/place.done FORCE
	@$(STAMP) $@ $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(CTS_SCRIPTS) $(CONSTRAINTS) flow/config.mk flow/cts.mk

$(BUILD)/cts.done: $(BUILD)/cts.hash
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

# Global routing, with repair on its parasitics and antenna repair
$(BUILD)/grt.hash: $(BUILD)/cts.done FORCE
	@$(STAMP) $@ $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/fastroute.tcl flow/pre_global_route.tcl flow/config.mk flow/route.mk

# Hold was repaired after the tree. Hold repair on global-route parasitics legalized after every few buffers and
# had not passed its first ten of 269 endpoints in 25 minutes, so this stage repairs setup only.
$(BUILD)/grt.done: $(BUILD)/grt.hash
	$(ORFS) do-5_1_grt HOLD_SLACK_MARGIN=-1
	touch $@

# Detailed routing and filler cells
$(BUILD)/route.hash: $(BUILD)/grt.done FORCE
	@$(STAMP) $@ $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc flow/config.mk flow/route.mk

$(BUILD)/route.done: $(BUILD)/route.hash
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final database, extraction and the flow's own report
$(BUILD)/final.hash: $(BUILD)/route.done FORCE
	@$(STAMP) $@ $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/config.mk

$(BUILD)/final.done: $(BUILD)/final.hash
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	touch $@

# The SRAMs' layouts join the GDS here, so that adding them reruns no earlier stage
SRAM_GDS := $(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(sram).gds)

$(BUILD)/gds.done: $(BUILD)/final.done
	$(ORFS) do-gds ADDITIONAL_GDS="$(SRAM_GDS)"
	touch $@

# Each ECO stage ends with its own timing on its own extraction, each mode and corner in a session of its own (with
# two corners loaded, clk_core takes the slow latency at the fast corner too). A missing or unparsed result always
# stops the flow. A negative slack stops it after the last stage and on the final database. After the first two
# stages it is the next stage's input, because each stage repairs on the extraction of the one before, and the first
# reroute of release 1.4 moved setup and hold by 50 to 65 ps from the stage's own estimate: $(call ECO_CHECK,
# database,extraction,stage[,advisory])
ECO_CHECK = mkdir -p $(BUILD)/eco_check/$(3) && rm -f $(BUILD)/eco_check/$(3)/*.txt && \
	for mode in wide narrow shift; do for corner in slow typ fast; do \
		NBIC_MODE=$$mode NBIC_CORNER=$$corner NBIC_DB=$(1) NBIC_SPEF=$(2) NBIC_OUT=$(BUILD)/eco_check/$(3)/$$mode.$$corner.txt \
			openroad -no_splash -exit -threads 1 flow/eco_check.tcl > $(BUILD)/eco_check/$(3)/$$mode.$$corner.log 2>&1 & \
	done; done; wait; \
	$(PYTHON) flow/eco_check.py $(BUILD)/eco_check/$(3) | tee $(BUILD)/eco_check/$(3)/report.txt; \
	status=$${PIPESTATUS[0]}; test $$status -eq 0 || { test $$status -eq 2 && test "$(4)" = advisory; }

# The check must fail on a missing result and on a negative slack
eco-check-selftest:
	! $(PYTHON) flow/eco_check.py tests/cases/eco_check/negative_hold > $(BUILD)/eco_check_selftest.txt
	while read -r line; do grep -q -F -- "$$line" $(BUILD)/eco_check_selftest.txt || exit 1; done \
		< tests/cases/eco_check/negative_hold/expected.txt

# The same check on the final database
eco-check: FORCE
	$(call ECO_CHECK,$(FINAL)/6_final.odb,$(FINAL)/6_final.spef,final)

# SHIFT hold at slow and fast and clock-pin slew at typical on a stage's input, one session each, for the stage to
# repair: $(call ECO_FIND,database,extraction,stage)
ECO_FINDINGS_MARGIN := 0.04
ECO_CLOCK_SLEW := 0.15
ECO_CLOCK_SLEW_MARGIN := 0.01
ECO_FINDINGS_FILES = $(foreach find,hold.slow hold.fast clock_slew.typ,$(abspath $(BUILD)/eco_findings/$(1)/$(find).txt))
ECO_FIND = mkdir -p $(BUILD)/eco_findings/$(3) && rm -f $(BUILD)/eco_findings/$(3)/*.txt && \
	for find in hold:slow:$(ECO_FINDINGS_MARGIN) hold:fast:$(ECO_FINDINGS_MARGIN) clock_slew:typ:$(ECO_CLOCK_SLEW_MARGIN); do \
		IFS=: read kind corner margin <<< "$$find"; \
		NBIC_FIND=$$kind NBIC_CORNER=$$corner NBIC_MARGIN=$$margin NBIC_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
			NBIC_DB=$(1) NBIC_SPEF=$(2) NBIC_OUT=$(BUILD)/eco_findings/$(3)/$$kind.$$corner.txt \
			openroad -no_splash -exit -threads 1 flow/eco_findings.tcl > $(BUILD)/eco_findings/$(3)/$$kind.$$corner.log 2>&1 & \
	done; wait
ECO_FINDINGS_INPUTS := flow/eco_findings.tcl flow/libraries.tcl constraints/shift.sdc constraints/wide.sdc

# ECO 1 on the routed database: port buffers, the scan_mode tree, buffers over eight loads (clocks too), load repair
ECO_LIB := flow/eco_lib.tcl $(CONSTRAINTS) flow/config.mk $(ECO_FINDINGS_INPUTS)
ECO_FINDINGS_VALUES = --value MARGIN=$(ECO_FINDINGS_MARGIN) --value CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
	--value CLOCK_SLEW_MARGIN=$(ECO_CLOCK_SLEW_MARGIN)
ECO_CAP_MARGIN := 15
$(BUILD)/eco_structure.hash: $(BUILD)/final.done FORCE
	@$(STAMP) $@ $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(ECO_LIB) flow/eco_structure.tcl \
		--value CAP_MARGIN=$(ECO_CAP_MARGIN) --value SETUP_MARGIN=$(ECO_SETUP_MARGIN) --value HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		$(ECO_FINDINGS_VALUES)

$(BUILD)/eco_structure.done: $(BUILD)/eco_structure.hash
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/7_1_eco.odb
	$(call ECO_FIND,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef,structure)
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco_structure.tcl) RUN_LOG_NAME_STEM=7_1_eco_structure \
		NBIC_ECO_FINDINGS="$(call ECO_FINDINGS_FILES,structure)" \
		NBIC_ECO_IN=$(RESULTS)/6_final.odb NBIC_ECO_SPEF=$(RESULTS)/6_final.spef NBIC_ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
		NBIC_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) NBIC_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		NBIC_ECO_OUT=$(ECO_RESULTS)/7_1_eco.odb NBIC_ECO_OUT_SPEF=$(ECO_RESULTS)/7_1_eco.spef
	test -s $(ECO_RESULTS)/7_1_eco.spef
	$(call ECO_CHECK,$(ECO_RESULTS)/7_1_eco.odb,$(ECO_RESULTS)/7_1_eco.spef,structure,advisory)
	touch $@

# ECO 2: late clock subtrees unpadded to the insertion limit and early leaves padded to the skew limit, then setup,
# then hold at slow and fast, on the first ECO's extraction
ECO_SETUP_MARGIN := 0.03
ECO_HOLD_MARGIN := 0.04
ECO_SKEW := 0.6
ECO_SKEW_MARGIN := 0.03
ECO_PAD_DELAY := 0.09
ECO_INSERTION := 2.7
# At 0.07 the margin took a pad off a register tap, which cost an FLL multiplier path 0.08 ns of setup after
# routing, and moved the latest pin by 8 ps only: that pin is late for a long branch, not for pads (third stage)
ECO_INSERTION_MARGIN := 0.03
$(BUILD)/eco_timing.hash: $(BUILD)/eco_structure.done FORCE
	@$(STAMP) $@ $(ECO_RESULTS)/7_1_eco.odb $(ECO_RESULTS)/7_1_eco.spef $(ECO_LIB) flow/eco_timing.tcl \
		--value SETUP_MARGIN=$(ECO_SETUP_MARGIN) --value HOLD_MARGIN=$(ECO_HOLD_MARGIN) --value SKEW=$(ECO_SKEW) \
		--value SKEW_MARGIN=$(ECO_SKEW_MARGIN) --value PAD_DELAY=$(ECO_PAD_DELAY) --value INSERTION=$(ECO_INSERTION) \
		--value INSERTION_MARGIN=$(ECO_INSERTION_MARGIN) $(ECO_FINDINGS_VALUES)

$(BUILD)/eco_timing.done: $(BUILD)/eco_timing.hash
	rm -f $(ECO_RESULTS)/7_2_eco.odb
	$(call ECO_FIND,$(ECO_RESULTS)/7_1_eco.odb,$(ECO_RESULTS)/7_1_eco.spef,timing)
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco_timing.tcl) RUN_LOG_NAME_STEM=7_2_eco_timing \
		NBIC_ECO_FINDINGS="$(call ECO_FINDINGS_FILES,timing)" \
		NBIC_ECO_IN=$(ECO_RESULTS)/7_1_eco.odb NBIC_ECO_SPEF=$(ECO_RESULTS)/7_1_eco.spef \
		NBIC_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) NBIC_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) NBIC_ECO_SKEW=$(ECO_SKEW) \
		NBIC_ECO_SKEW_MARGIN=$(ECO_SKEW_MARGIN) NBIC_ECO_PAD_DELAY=$(ECO_PAD_DELAY) NBIC_ECO_INSERTION=$(ECO_INSERTION) \
		NBIC_ECO_INSERTION_MARGIN=$(ECO_INSERTION_MARGIN) \
		NBIC_ECO_OUT=$(ECO_RESULTS)/7_2_eco.odb NBIC_ECO_OUT_SPEF=$(ECO_RESULTS)/7_2_eco.spef
	test -s $(ECO_RESULTS)/7_2_eco.spef
	$(call ECO_CHECK,$(ECO_RESULTS)/7_2_eco.odb,$(ECO_RESULTS)/7_2_eco.spef,timing,advisory)
	touch $@

# ECO 3: SHIFT hold and clock-pin slew once more, then slew and capacitance after the earlier ECOs' antenna diodes
# and reroutes, then setup and hold, on the second ECO's database
ECO_CLOSURE_SLEW_MARGIN := 10
ECO_CLOSURE_CAP_MARGIN := 15
# A clk_core leaf whose input slew exceeds this at slow moves beside its branch driver (third stage)
ECO_LEAF_SLEW := 0.25
# The memories' input slew limit in their slow Liberty views
ECO_MACRO_SLEW := 0.5952
$(BUILD)/eco_closure.hash: $(BUILD)/eco_timing.done FORCE
	@$(STAMP) $@ $(ECO_RESULTS)/7_2_eco.odb $(ECO_RESULTS)/7_2_eco.spef $(ECO_LIB) flow/eco_closure.tcl \
		$(ECO_FINDINGS_VALUES) --value HOLD_MARGIN=$(ECO_HOLD_MARGIN) --value SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		--value SLEW_MARGIN=$(ECO_CLOSURE_SLEW_MARGIN) --value CAP_MARGIN=$(ECO_CLOSURE_CAP_MARGIN) \
		--value LEAF_SLEW=$(ECO_LEAF_SLEW) --value MACRO_SLEW=$(ECO_MACRO_SLEW)

$(BUILD)/eco_closure.done: $(BUILD)/eco_closure.hash
	rm -f $(ECO_RESULTS)/7_3_eco.odb
	$(call ECO_FIND,$(ECO_RESULTS)/7_2_eco.odb,$(ECO_RESULTS)/7_2_eco.spef,closure)
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco_closure.tcl) RUN_LOG_NAME_STEM=7_3_eco_closure \
		NBIC_ECO_IN=$(ECO_RESULTS)/7_2_eco.odb NBIC_ECO_SPEF=$(ECO_RESULTS)/7_2_eco.spef \
		NBIC_ECO_FINDINGS="$(call ECO_FINDINGS_FILES,closure)" \
		NBIC_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) NBIC_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		NBIC_ECO_SLEW_MARGIN=$(ECO_CLOSURE_SLEW_MARGIN) \
		NBIC_ECO_CAP_MARGIN=$(ECO_CLOSURE_CAP_MARGIN) NBIC_ECO_LEAF_SLEW=$(ECO_LEAF_SLEW) \
		NBIC_ECO_MACRO_SLEW=$(ECO_MACRO_SLEW) \
		NBIC_ECO_OUT=$(ECO_RESULTS)/7_3_eco.odb NBIC_ECO_OUT_SPEF=$(ECO_RESULTS)/7_3_eco.spef
	test -s $(ECO_RESULTS)/7_3_eco.spef
	$(call ECO_CHECK,$(ECO_RESULTS)/7_3_eco.odb,$(ECO_RESULTS)/7_3_eco.spef,closure)
	touch $@

# The final database with supplies and metal fill, its netlist, extraction and GDS, in the ECO variant. The GDS
# then gets Activ and TopMetal1 fill, which the database does not hold. The fill reads the merged GDS, which do-gds
# writes afresh on every run, so a rerun never fills a filled GDS.
$(BUILD)/eco_gds.done: $(BUILD)/eco_closure.done flow/eco_supplies.tcl flow/fill_config.py flow/fill_gds.py
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	$(PYTHON) flow/fill_config.py $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $(BUILD)/fill.json
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco_supplies.tcl) RUN_LOG_NAME_STEM=7_4_eco_supplies \
		NBIC_ECO_IN=$(ECO_RESULTS)/7_3_eco.odb NBIC_ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
		NBIC_FILL_CONFIG=$(abspath $(BUILD)/fill.json)
	test -s $(ECO_RESULTS)/6_1_fill.odb
	for sdc in 5_route.sdc 6_1_fill.sdc; do cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/$$sdc; done
	$(ORFS_ECO) do-6_final.sdc do-6_report
	$(ORFS_ECO) do-gds ADDITIONAL_GDS="$(SRAM_GDS)"
	rm -f $(ECO_RESULTS)/6_final.filling.gds
	klayout -b -r flow/fill_gds.py -rd input=$(ECO_RESULTS)/6_1_merged.gds -rd output=$(ECO_RESULTS)/6_final.filling.gds \
		2>&1 | tee $(BUILD)/eco_fill_gds.log; exit $${PIPESTATUS[0]}
	mv $(ECO_RESULTS)/6_final.filling.gds $(ECO_RESULTS)/6_final.gds
	touch $@

eco: $(BUILD)/eco_gds.done

# clk_core insertion, skew and WIDE against NARROW: CLOCK_DB with placement parasitics, or with CLOCK_SPEF
CLOCK_DB ?= $(FINAL)/6_final.odb
CLOCK_SPEF ?= $(if $(findstring 6_final,$(CLOCK_DB)),$(dir $(CLOCK_DB))6_final.spef)
CLOCK_OUT ?= $(BUILD)/clock_tree
CLOCK_CORNER ?= slow
clock-tree: FORCE
	mkdir -p $(CLOCK_OUT)
	for mode in wide narrow; do \
		NBIC_DB=$(CLOCK_DB) NBIC_SPEF=$(CLOCK_SPEF) NBIC_MODE=$$mode NBIC_OUT=$(CLOCK_OUT)/$$mode.txt NBIC_CASE=$(CLOCK_CASE) \
			NBIC_CORNER=$(CLOCK_CORNER) \
			openroad -no_splash -exit -threads 1 flow/clock_arrivals.tcl > $(CLOCK_OUT)/$$mode.log 2>&1 & \
	done; wait
	$(PYTHON) scripts/clock_tree_report.py $(CLOCK_OUT)/wide.txt $(CLOCK_OUT)/narrow.txt | tee $(CLOCK_OUT)/report.txt; \
		exit $${PIPESTATUS[0]}

# The same arrivals at the typical and fast corners, for the integration notes; the limits hold at slow
clock-tree-corners:
	for corner in typ fast; do \
		$(MAKE) --no-print-directory clock-tree CLOCK_CORNER=$$corner CLOCK_OUT=$(BUILD)/clock_tree_$$corner || exit 1; \
	done

# The report must fail on a tree with one heavy tap
clock-tree-selftest:
	! $(MAKE) --no-print-directory clock-tree CLOCK_DB=$(RESULTS)/4_cts.odb CLOCK_OUT=$(BUILD)/clock_tree_selftest \
		CLOCK_CASE=$(abspath tests/cases/clock_tree/heavy_tap.tcl)
	grep -q -E -f tests/cases/clock_tree/expected.txt $(BUILD)/clock_tree_selftest/report.txt

# Scan shift flush through every chain, on the routed database by default; the self-test breaks copies of it
SCAN_NETLIST ?= $(FINAL)/6_final.odb
scan-flush:
	scripts/scan_flush $(SCAN_NETLIST)

scan-flush-selftest:
	scripts/scan_flush --selftest $(SCAN_NETLIST)

# SHIFT power at the typical corner, with the activity of 400 shift cycles of random bits through every chain
SHIFT_POWER_DB ?= $(FINAL)/6_final.odb
SHIFT_POWER_SPEF ?= $(basename $(SHIFT_POWER_DB)).spef
SHIFT_POWER_OUT ?= build/shift_power
shift-power:
	mkdir -p $(SHIFT_POWER_OUT)
	SHIFT_POWER_BUILD=$(SHIFT_POWER_OUT) scripts/shift_power --spef $(SHIFT_POWER_SPEF) $(SHIFT_POWER_DB) \
		| tee $(SHIFT_POWER_OUT)/report.txt; exit $${PIPESTATUS[0]}

# The same measurement on the last run's VCD must fail with its scope renamed and without an extraction
shift-power-selftest:
	scripts/shift_power --selftest --spef $(SHIFT_POWER_SPEF) $(SHIFT_POWER_DB)

# Rate select writes until 200 switches are accepted, on the routed netlist with SDF delays at the slow and fast
# corners; the self-test swaps in a plain mux
MUX_SIM_DB ?= $(FINAL)/6_final.odb
clock-mux-sim:
	scripts/clock_mux_sim $(MUX_SIM_DB)

clock-mux-sim-selftest:
	scripts/clock_mux_sim --self-test build/clock_mux_sim/export/netlist.v build/clock_mux_sim/export/netlist.sdf \
		build/clock_mux_sim/export/netlist_fast.sdf

# The trial tree on the clock tree stage's database
clock-tree-trial:
	$(MAKE) --no-print-directory clock-tree CLOCK_DB=$(RESULTS)/4_cts.odb CLOCK_OUT=$(BUILD)/clock_tree_trial

# Timing of each mode at placement
place-report: $(BUILD)/place.done
	for mode in wide narrow shift; do (for corner in slow fast; do \
		NBIC_DB=$(RESULTS)/3_place.odb NBIC_REPORTS=$(BUILD)/place_timing NBIC_MODE=$$mode NBIC_CORNER=$$corner \
			openroad -no_splash -exit -threads 1 flow/report_modes.tcl > $(BUILD)/place_timing.$$mode.$$corner.log 2>&1; \
	done) & done; wait
	grep -h "^TIMING" $(BUILD)/place_timing.*.log | tee $(BUILD)/place_timing.txt

# Layout pictures of LAYOUT_DB, cells coloured by unit: the whole die for the README (runs/layout.png, 800 x 550
# with 64 colours), and a window around the instances that LAYOUT_CELLS lists, one a line, for a run record
LAYOUT_DB ?= $(FINAL)/6_final.odb
LAYOUT_OUT ?= $(BUILD)/layout_region.png
layout-image: FORCE
	$(OPENROAD_PYTHON) flow/layout_image.py $(LAYOUT_DB) runs/layout.png

layout-region: FORCE
	@test -n "$(LAYOUT_CELLS)" || { echo "LAYOUT_CELLS must name a file of instance names"; exit 1; }
	mkdir -p $(dir $(LAYOUT_OUT))
	$(OPENROAD_PYTHON) flow/layout_image.py $(LAYOUT_DB) $(LAYOUT_OUT) --cells $(LAYOUT_CELLS)

# Macro arrangement of any TRACKERS value, checked before placement
check-macros: $(BUILD)/floorplan.done
	NBIC_DB=$(RESULTS)/2_floorplan.odb $(OPENROAD) flow/check_macro_placement.tcl
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --floorplan $(RESULTS)/2_floorplan.odb --placed $(RESULTS)/2_floorplan.odb \
		--unplaced

# Floorplan and scan targets on the placed design
check-placement: $(BUILD)/place.done
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --floorplan $(RESULTS)/2_floorplan.odb \
		--placed $(RESULTS)/3_place.odb --legal

check-floorplan: $(BUILD)/global_place.done
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --floorplan $(RESULTS)/2_floorplan.odb \
		--placed $(RESULTS)/3_3_place_gp.odb

# Each case must fail with the miss that its expected.txt names
check-floorplan-selftest:
	for case in tests/cases/floorplan/*/; do $(OPENROAD_PYTHON) scripts/check_floorplan.py --case $$case || exit 1; done

# CI: synthesis through global placement, then the floorplan check and the constraints checks
ci-flow: $(BUILD)/global_place.done
	$(MAKE) --no-print-directory check-floorplan
	flow/check_constraints.sh $(RESULTS)/3_3_place_gp.odb $(BUILD)/ci
	$(MAKE) --no-print-directory scan-en-proof scan-en-proof-selftest SCAN_EN_DB=$(RESULTS)/3_3_place_gp.odb

# The flow's multicycle on scan_en: in SHIFT every endpoint of scan_en is captured by a clock of five wide periods
# or more; the self-test times the same endpoints in WIDE, where they are captured at 7.143 ns, and must fail
SCAN_EN_DB ?= $(FINAL)/6_final.odb
SCAN_EN_OUT ?= $(BUILD)
scan-en-proof:
	mkdir -p $(SCAN_EN_OUT)
	NBIC_DB=$(SCAN_EN_DB) NBIC_MODE=shift $(OPENROAD) flow/scan_en_proof.tcl > $(SCAN_EN_OUT)/scan_en_proof.log 2>&1 || true
	grep "^SCAN_EN" $(SCAN_EN_OUT)/scan_en_proof.log; grep -q "^SCAN_EN PASS" $(SCAN_EN_OUT)/scan_en_proof.log

scan-en-proof-selftest:
	mkdir -p $(SCAN_EN_OUT)
	NBIC_DB=$(SCAN_EN_DB) NBIC_MODE=wide $(OPENROAD) flow/scan_en_proof.tcl > $(SCAN_EN_OUT)/scan_en_selftest.log 2>&1 || true
	grep "^SCAN_EN" $(SCAN_EN_OUT)/scan_en_selftest.log; grep -q "^SCAN_EN FAIL: endpoints" $(SCAN_EN_OUT)/scan_en_selftest.log

# Clock-gating checks of the clock mux's gates, both enables free (slow and fast), on the placed database or, with
# MUX_DB and MUX_SPEF, on the routed one
MUX_DB ?= $(RESULTS)/3_place.odb
MUX_SPEF ?=
MUX_OUT ?= $(BUILD)
mux-gating: FORCE
	mkdir -p $(MUX_OUT)
	for corner in slow fast; do \
		NBIC_DB=$(MUX_DB) NBIC_SPEF=$(MUX_SPEF) NBIC_PLACED=1 NBIC_CORNER=$$corner $(OPENROAD) flow/report_mux_gating.tcl \
			> $(MUX_OUT)/mux_gating.$$corner.log 2>&1 || status=1; \
		grep -h "^GATING\|^mux gating" $(MUX_OUT)/mux_gating.$$corner.log; \
	done; exit $${status:-0}

# Scan capture cycle (scan_mode high, scan_en low, both trees on clk_scan) at slow and fast, on the final database
# and its extraction, or on CAPTURE_DB and the SPEF beside it
CAPTURE_DB ?= $(FINAL)/6_final.odb
CAPTURE_SPEF ?= $(basename $(CAPTURE_DB)).spef
CAPTURE_CORNERS ?= slow fast
CAPTURE_OUT ?= $(BUILD)/capture_timing
capture-timing: FORCE
	flow/capture_timing.sh "$(CAPTURE_OUT)" "$(CAPTURE_DB)" "$(CAPTURE_SPEF)" "$(CAPTURE_CORNERS)" "$(CAPTURE_CASE)"

# Each case must fail and print the lines of its expected.txt: a 4 ns tester clock at slow, the core tree 1 ns late
# at fast, scan_en high, and a missing extraction
CAPTURE_SELFTEST := $(BUILD)/capture_timing_selftest
CAPTURE_BAD = $(MAKE) --no-print-directory capture-timing CAPTURE_OUT=$(CAPTURE_SELFTEST)/$(1) $(2) \
		> $(CAPTURE_SELFTEST)/$(1).txt && { echo "$(1): the check passed"; exit 1; }; \
	cat $(CAPTURE_SELFTEST)/$(1).txt; \
	while read -r line; do \
		grep -q -E -- "$$line" $(CAPTURE_SELFTEST)/$(1).txt || { echo "$(1): no line matches $$line"; exit 1; }; \
	done < tests/cases/capture_timing/$(1)/expected.txt

capture-timing-selftest: FORCE
	mkdir -p $(CAPTURE_SELFTEST)
	$(call CAPTURE_BAD,short_period,CAPTURE_CORNERS=slow CAPTURE_CASE=$(abspath tests/cases/capture_timing/short_period/case.tcl))
	$(call CAPTURE_BAD,late_core_tree,CAPTURE_CORNERS=fast CAPTURE_CASE=$(abspath tests/cases/capture_timing/late_core_tree/case.tcl))
	$(call CAPTURE_BAD,scan_en_high,CAPTURE_CORNERS=fast CAPTURE_CASE=$(abspath tests/cases/capture_timing/scan_en_high/case.tcl))
	$(call CAPTURE_BAD,missing_spef,CAPTURE_SPEF=$(abspath $(CAPTURE_SELFTEST))/missing.spef)

clean-flow:
	rm -rf $(BUILD) $(WORK_HOME)/*/ihp-sg13g2/callao_nbic/$(VARIANT)

FORCE:

# Sign-off: the flow to GDS from whatever stage changed, the hand-off views, the full signoff run, then the project's
# own checks of the routed design. Each check runs however the others end; the target fails if any of them failed.
SIGNOFF_OUT := build/signoff/full
# --record renews runs/signoff.csv from this run, --release applies the release bars
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: $(BUILD)/eco_gds.done
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory clock-tree || status=1; \
	$(MAKE) --no-print-directory mux-gating MUX_DB=$(FINAL)/6_final.odb MUX_SPEF=$(FINAL)/6_final.spef || status=1; \
	scripts/xprop_sim $(FINAL)/6_final.odb || status=1; \
	scripts/scan_flush $(FINAL)/6_final.odb || status=1; \
	scripts/clock_mux_sim $(FINAL)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory scan-en-proof || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory power-narrow || status=1; \
	$(MAKE) --no-print-directory shift-power || status=1; \
	$(MAKE) --no-print-directory capture-timing || status=1; \
	exit $$status

# DRC with the kit's extra rules and density rules, which the main configuration leaves out as a release of this
# size does; the configuration is DRC_EXTRA_SOURCE with both turned on in its shared part, written into the build
# folder
DRC_EXTRA_JOBS ?= 4
DRC_EXTRA_SOURCE ?= $(SIGNOFF_CONFIG)
DRC_EXTRA_DIR ?= build/drc_extra_config
DRC_EXTRA_OUT ?= build/signoff/drc_extra
DRC_EXTRA_CONFIG = $(DRC_EXTRA_DIR)/$(notdir $(DRC_EXTRA_SOURCE))
.PHONY: drc-extra
drc-extra:
	mkdir -p $(DRC_EXTRA_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true\ndensity = true/' signoff/callao_nbic.common.toml \
		> $(DRC_EXTRA_DIR)/common.toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_DIR)/common.toml
	{ echo "patience = 4"; sed 's#"signoff/callao_nbic.common.toml"#"$(DRC_EXTRA_DIR)/common.toml"#' $(DRC_EXTRA_SOURCE); } \
		> $(DRC_EXTRA_CONFIG)
	grep -q '"$(DRC_EXTRA_DIR)/common.toml"' $(DRC_EXTRA_CONFIG)
	signoff run $(DRC_EXTRA_CONFIG) --only drc -j $(DRC_EXTRA_JOBS) --out $(DRC_EXTRA_OUT)

# Power of the final netlist from the NARROW workload, by sign-off's power check in NARROW
POWER_NARROW_OUT ?= build/signoff/power_narrow
.PHONY: power-narrow
power-narrow:
	signoff run $(SIGNOFF_CONFIG) --only power -D power_mode=narrow -D power_run=+test=workload_narrow \
		-j $(NUM_CORES) --out $(POWER_NARROW_OUT)

# CI: the README's test command
CI_OUT := build/ci
SIGNOFF_CONFIG := signoff/callao_nbic.toml

.PHONY: ci ci-release ci-function ci-units ci-early scan-en-proof scan-en-proof-selftest clock-tree clock-tree-corners clock-tree-trial clock-tree-selftest scan-flush scan-flush-selftest shift-power shift-power-selftest clock-mux-sim clock-mux-sim-selftest

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(CI_OUT)/function

ci-units:
	tests/unit/estimator/run
	tests/unit/fll/run
	tests/unit/control/run
	scripts/xprop_sim

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) --out $(CI_OUT)/early

ci: check-floorplan-selftest
	mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory ci-release
	@echo "ci: passed (floorplan self-test, function, unit benches, flow to global placement, early sign-off)"

ci-release:
	$(MAKE) --no-print-directory ci-function ci-units ci-early
-include flow/views.mk
-include flow/docs.mk
