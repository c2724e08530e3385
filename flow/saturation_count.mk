# Saturation count ECO (release 1.3) on release 1.2's final database. The RTL, testbench, unit-bench and model
# change is eco/saturation_count.patch, applied to a copy of the repository in the build folder, which is
# synthesized with the flow's own synthesis step.
SC := build/saturation_count
SC_SOURCE := $(SC)/source
SC_PATCH := eco/saturation_count.patch
SC_SYNTH := $(SC_SOURCE)/build/orfs/results/ihp-sg13g2/callao_nbic/$(VARIANT)/1_2_yosys.v
RELEASE_DIGEST := eco/release_1.2.def.sha256
DIGEST_DB ?= $(FINAL)/6_final.odb
DIGEST_OUT ?= $(SC)/release_digest

.PHONY: saturation-count-source saturation-count-synth release-digest

saturation-count-source: $(SC)/source.done
saturation-count-synth: $(SC)/synth.done

# The copy holds the repository's tracked files with the patch applied; its build folder lies beside it, so that
# a new copy keeps the copy's synthesis
$(SC)/source.hash: FORCE
	@mkdir -p $(SC)
	@$(STAMP) $@ $$(git ls-files) $(SC_PATCH)

$(SC)/source.done: $(SC)/source.hash
	rm -rf $(SC_SOURCE)
	mkdir -p $(SC_SOURCE) $(SC)/build
	git ls-files -z | rsync -a --from0 --files-from=- . $(SC_SOURCE)/
	patch -s -p1 -d $(SC_SOURCE) < $(SC_PATCH)
	ln -s ../build $(SC_SOURCE)/build
	$(PYTHON) flow/prefix_design.py $(SC_SOURCE)/design.json $(SC_SOURCE) > $(SC)/design.json
	touch $@

$(SC)/synth.done: $(SC)/source.done
	$(MAKE) --no-print-directory -C $(SC_SOURCE) synth TRACKERS=$(TRACKERS)
	test -s $(SC_SYNTH)
	touch $@

# Release 1.2's final database as make rebuilt it, against the digest recorded for the release
release-digest:
	mkdir -p $(DIGEST_OUT)
	NBIC_DB=$(DIGEST_DB) NBIC_DEF=$(DIGEST_OUT)/final.def openroad -no_splash -exit -threads 1 flow/def_digest.tcl \
		> $(DIGEST_OUT)/def.log 2>&1 || { tail -5 $(DIGEST_OUT)/def.log; exit 1; }
	expected=$$(grep -v '^#' $(RELEASE_DIGEST)); actual=$$(sha256sum < $(DIGEST_OUT)/final.def | cut -d' ' -f1); \
		rm -f $(DIGEST_OUT)/final.def; \
		if [ "$$actual" = "$$expected" ]; then echo "release digest: $(DIGEST_DB) is release 1.2's final database"; \
		else echo "release digest: $(DIGEST_DB) gives $$actual, release 1.2 gave $$expected"; exit 1; fi

# CI: the patched copy's function checks and its control unit benches
.PHONY: ci-saturation-count
ci-saturation-count: $(SC)/source.done
	signoff run signoff/callao_nbic_saturation_count.toml --only design,bench,mutants -j 4 \
		--out $(CI_OUT)/saturation_count
	$(SC_SOURCE)/tests/unit/control/run

# The ECO's own variant: release 1.2's final database with the saturation count, routed, filled and extracted
SC_VARIANT := $(VARIANT)_saturation_count
SC_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/callao_nbic/$(SC_VARIANT)
SC_STAGE := $(SC)/eco
ORFS_SC = $(call ORFS_AT,$(SC_VARIANT))
SC_SCRIPTS := flow/saturation_count_eco.tcl flow/saturation_count_lib.tcl flow/saturation_count_select.tcl $(ECO_LIB)

.PHONY: saturation-count

saturation-count: $(SC_STAGE)/check.done

# Release 1.2's timing in every mode and corner, for the report
$(SC_STAGE)/start_check.done: $(BUILD)/eco_gds.done flow/eco_check.tcl flow/eco_check.py
	mkdir -p $(SC_STAGE)
	$(call ECO_CHECK,$(FINAL)/6_final.odb,$(FINAL)/6_final.spef,saturation_count_start)
	cp $(BUILD)/eco_check/saturation_count_start/report.txt $(SC_STAGE)/timing_start.txt
	touch $@

# The edit, placement, repair and incremental route, on the database only once it matches release 1.2's digest.
# The patched synthesis's select code comes from a session of its own, since timing runs on one database at a time.
# A new copy touches synth.done, so the edit follows the netlist's content instead
$(SC)/netlist.hash: $(SC)/synth.done
	@$(STAMP) $@ $(SC_SYNTH) $(dir $(SC_SYNTH))1_synth.odb

$(SC_STAGE)/route.done: $(BUILD)/eco_gds.done $(SC)/netlist.hash $(SC_SCRIPTS)
	mkdir -p $(SC_STAGE) $(SC_RESULTS) $(BUILD)
	$(MAKE) --no-print-directory release-digest DIGEST_DB=$(FINAL)/6_final.odb
	NBIC_DB=$(dir $(SC_SYNTH))1_synth.odb NBIC_OUT=$(SC_STAGE)/decode_patched.txt \
		openroad -no_splash -exit -threads 1 flow/saturation_count_select.tcl > $(SC_STAGE)/decode_patched.log 2>&1 \
		|| { tail -5 $(SC_STAGE)/decode_patched.log; exit 1; }
	rm -f $(SC_RESULTS)/7_5_saturation_count.odb
	$(ORFS_SC) run RUN_SCRIPT=$(abspath flow/saturation_count_eco.tcl) RUN_LOG_NAME_STEM=7_5_saturation_count \
		NBIC_ECO_IN=$(FINAL)/6_final.odb NBIC_ECO_SPEF=$(FINAL)/6_final.spef \
		NBIC_SC_SYNTH=$(abspath $(dir $(SC_SYNTH))1_synth.odb) NBIC_SC_DECODE=$(abspath $(SC_STAGE)/decode_patched.txt) \
		NBIC_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) NBIC_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		NBIC_ECO_OUT=$(SC_RESULTS)/7_5_saturation_count.odb NBIC_ECO_OUT_SPEF=$(SC_RESULTS)/7_5_saturation_count.spef \
		NBIC_SC_REPORT=$(abspath $(SC_STAGE)/physical.txt)
	test -s $(SC_RESULTS)/7_5_saturation_count.spef
	touch $@

# Supplies and metal fill, the final database, its netlist and extraction, and the GDS with its Activ and
# TopMetal1 fill. Release 1.2's metal fill stays wherever no wire, via or cell changed, and is drawn again in
# windows around the changes (flow/saturation_count_fill.py); the GDS's Activ and TopMetal1 fill is drawn again
# as the release's last ECO stage draws it.
$(SC_STAGE)/gds.done: $(SC_STAGE)/route.done flow/saturation_count_fill.py flow/fill_config.py flow/fill_gds.py
	rm -f $(SC_RESULTS)/6_1_fill.odb $(SC_STAGE)/fill.txt
	$(PYTHON) flow/fill_config.py $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $(SC_STAGE)/fill.json
	NBIC_ECO_IN=$(SC_RESULTS)/7_5_saturation_count.odb NBIC_START_DB=$(FINAL)/6_final.odb \
		NBIC_FILL_CONFIG=$(abspath $(SC_STAGE)/fill.json) NBIC_ECO_OUT=$(SC_RESULTS)/6_1_fill.odb \
		NBIC_FILL_REPORT=$(SC_STAGE)/fill.txt openroad -no_splash -exit -threads 1 -python flow/saturation_count_fill.py \
		> $(SC_STAGE)/fill.log 2>&1 || { tail -20 $(SC_STAGE)/fill.log; exit 1; }
	cat $(SC_STAGE)/fill.txt
	test -s $(SC_RESULTS)/6_1_fill.odb
	for sdc in 5_route.sdc 6_1_fill.sdc; do cp $(RESULTS)/5_route.sdc $(SC_RESULTS)/$$sdc; done
	$(ORFS_SC) do-6_final.sdc do-6_report
	$(ORFS_SC) do-gds ADDITIONAL_GDS="$(SRAM_GDS)"
	rm -f $(SC_RESULTS)/6_final.filling.gds
	klayout -b -r flow/fill_gds.py -rd input=$(SC_RESULTS)/6_1_merged.gds -rd output=$(SC_RESULTS)/6_final.filling.gds \
		2>&1 | tee $(SC_STAGE)/fill_gds.log; exit $${PIPESTATUS[0]}
	mv $(SC_RESULTS)/6_final.filling.gds $(SC_RESULTS)/6_final.gds
	touch $@

# The fill step must stop on a database that has fill already, and on new fill that comes within the spacing of
# a kept shape, which it does once kept shapes no longer stand in as metal
.PHONY: saturation-count-fill-selftest
saturation-count-fill-selftest: $(SC_STAGE)/gds.done
	mkdir -p $(SC)/fill_selftest
	for case in filled spacing; do \
		if [ $$case = filled ]; then input=$(SC_RESULTS)/6_1_fill.odb; shadow=6.0; \
		else input=$(SC_RESULTS)/7_5_saturation_count.odb; shadow=0; fi; \
		NBIC_ECO_IN=$$input NBIC_START_DB=$(FINAL)/6_final.odb NBIC_FILL_CONFIG=$(abspath $(SC_STAGE)/fill.json) \
			NBIC_ECO_OUT=$(SC)/fill_selftest/$$case.odb NBIC_FILL_REPORT=$(SC)/fill_selftest/$$case.txt \
			NBIC_FILL_SHADOW_UM=$$shadow openroad -no_splash -exit -threads 1 -python flow/saturation_count_fill.py \
			> $(SC)/fill_selftest/$$case.log 2>&1 && \
			{ echo "fill self-test: the $$case case passed, but must fail"; exit 1; }; \
		grep -h '^saturation_count_fill: ' $(SC)/fill_selftest/$$case.log || \
			{ tail -5 $(SC)/fill_selftest/$$case.log; echo "fill self-test: the $$case case failed without the step's own message"; exit 1; }; \
		rm -f $(SC)/fill_selftest/$$case.odb; \
	done
	echo "fill self-test: both bad inputs stop the step"

# Every mode at slow, typical and fast on the ECO's own extraction, failing on a negative slack, then the report
$(SC_STAGE)/check.done: $(SC_STAGE)/start_check.done $(SC_STAGE)/gds.done
	$(call ECO_CHECK,$(SC_RESULTS)/6_final.odb,$(SC_RESULTS)/6_final.spef,saturation_count)
	cp $(BUILD)/eco_check/saturation_count/report.txt $(SC_STAGE)/timing.txt
	{ cat $(SC_STAGE)/physical.txt; echo; cat $(SC_STAGE)/fill.txt; echo; echo "Worst slack in ns, release 1.2 and after the ECO"; \
		awk '$$1 !~ /^(wide|narrow|shift)$$/ {next} FNR == NR {start[$$1 " " $$2] = $$3 " " $$4; next} \
			FNR == 2 {printf "%-8s %-6s %10s %10s %10s %10s\n", "mode", "corner", "setup 1.2", "setup", "hold 1.2", "hold"} \
			{split(start[$$1 " " $$2], before, " "); \
			printf "%-8s %-6s %10s %10s %10s %10s\n", $$1, $$2, before[1], $$3, before[2], $$4}' \
			$(SC_STAGE)/timing_start.txt $(SC_STAGE)/timing.txt; \
	} > $(SC_STAGE)/report.txt
	cat $(SC_STAGE)/report.txt
	touch $@
