# Hand-off views of the final database in build/views. The LEF and the Liberty files are committed in views/ by
# make update-views, and sign-off holds the committed ones to those that make views writes.
# Another final database gets its own views folder, for example the saturation count ECO's:
#   make views FINAL=build/orfs/results/ihp-sg13g2/callao_nbic/trackers1_saturation_count VIEWS=build/views_saturation_count
#   make update-views VIEWS=build/views_saturation_count COMMITTED_VIEWS=views/saturation_count
VIEWS := build/views
COMMITTED_VIEWS := views
VIEWS_WORK := $(VIEWS)_work
VIEWS_JOBS := 3
VIEW_MODES := wide narrow shift
VIEW_CORNERS := slow typ fast
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),callao_nbic_$(mode)_$(corner).lib))
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),callao_nbic_$(mode).sdc)
VIEW_INPUTS := $(FINAL)/6_final.odb $(FINAL)/6_final.spef $(FINAL)/6_final.gds
MODEL_SDC := $(VIEWS)/model_sdc
VIEW_LOGS := $(VIEWS_WORK)/logs
CLOCK_DRIVERS := set_driving_cell -lib_cell sg13g2_buf_8 -pin X \[get_ports {clk_wide clk_narrow clk_cfg clk_scan}\]
VIEW_SESSION = openroad -no_splash -exit -threads 1

.PHONY: views update-views view-sessions check-views check-views-selftest check-abstract-selftest

views:
	command -v openroad > /dev/null || { echo "views: openroad is not on the PATH"; exit 1; }
	for input in $(VIEW_INPUTS); do test -s $$input || { echo "views: $$input is missing; build $(FINAL) first"; exit 1; }; done
	rm -rf $(VIEWS) $(VIEW_LOGS)
	mkdir -p $(MODEL_SDC) $(VIEW_LOGS)

# Constraints of the timing models: each mode's own without the clock ports' driving cell, which
# write_timing_model would count into every arc and the SoC's clock tree times again
	test "$$(grep -c '^$(CLOCK_DRIVERS)$$' constraints/callao_nbic.sdc)" = 1 || \
		{ echo "views: constraints/callao_nbic.sdc no longer sets the clock ports' driving cell in one line"; exit 1; }
	grep -v '^$(CLOCK_DRIVERS)$$' constraints/callao_nbic.sdc > $(MODEL_SDC)/callao_nbic.sdc
	for mode in $(VIEW_MODES); do \
		test "$$(grep -c '^source constraints/callao_nbic.sdc$$' constraints/$$mode.sdc)" = 1 || \
			{ echo "views: constraints/$$mode.sdc does not source constraints/callao_nbic.sdc once"; exit 1; }; \
		sed 's#^source constraints/callao_nbic.sdc$$#source $(MODEL_SDC)/callao_nbic.sdc#' constraints/$$mode.sdc \
			> $(MODEL_SDC)/$$mode.sdc || exit 1; \
	done

	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) view-sessions
	cp $(FINAL)/6_final.gds $(VIEWS)/callao_nbic.gds
	ls -l $(VIEWS)/callao_nbic* | awk '{ printf "%12d %s\n", $$5, $$9 }'

update-views:
	mkdir -p $(COMMITTED_VIEWS)
	cp $(VIEWS)/callao_nbic.lef $(addprefix $(VIEWS)/,$(VIEW_LIBS)) $(COMMITTED_VIEWS)/

view-sessions: $(VIEWS)/callao_nbic.lef $(addprefix $(VIEWS)/,$(VIEW_LIBS) $(VIEW_SDCS))

# Abstract, netlists and extraction. The abstract must pass the LEF part of check-views, or it is set aside as
# callao_nbic.lef.rejected, so that make update-views can't commit it.
$(VIEWS)/callao_nbic.lef:
	NBIC_DB=$(FINAL)/6_final.odb NBIC_OUT=$(VIEW_LOGS)/pin_antenna.txt \
		openroad -no_splash -exit -python flow/pin_antenna.py > $(VIEW_LOGS)/pin_antenna.log 2>&1 || \
		{ tail -20 $(VIEW_LOGS)/pin_antenna.log; echo "views: antenna session failed, see $(VIEW_LOGS)/pin_antenna.log"; exit 1; }
	NBIC_DB=$(FINAL)/6_final.odb NBIC_SPEF=$(FINAL)/6_final.spef NBIC_VIEWS=$(VIEWS) \
		NBIC_ANTENNA=$(VIEW_LOGS)/pin_antenna.txt \
		$(VIEW_SESSION) flow/write_views.tcl > $(VIEW_LOGS)/abstract.log 2>&1 || \
		{ tail -20 $(VIEW_LOGS)/abstract.log; echo "views: abstract session failed, see $(VIEW_LOGS)/abstract.log"; exit 1; }
	$(PYTHON) scripts/check_views --abstract --db $(FINAL)/6_final.odb --spef $(FINAL)/6_final.spef --views $(VIEWS) \
		--out $(VIEW_LOGS)/abstract_check --work $(VIEW_LOGS)/abstract_check || \
		{ mv $@ $@.rejected; echo "views: the abstract fails its check, see $(VIEW_LOGS)/abstract_check/lef.txt"; exit 1; }

# Timing models, one session for each mode and corner
$(VIEWS)/callao_nbic_%.lib:
	NBIC_DB=$(FINAL)/6_final.odb NBIC_SPEF=$(FINAL)/6_final.spef NBIC_SDC=$(MODEL_SDC)/$(word 1,$(subst _, ,$*)).sdc \
		NBIC_MODE=$(word 1,$(subst _, ,$*)) NBIC_CORNER=$(word 2,$(subst _, ,$*)) NBIC_OUT=$@ \
		$(VIEW_SESSION) flow/write_liberty.tcl > $(VIEW_LOGS)/$*.log 2>&1 || \
		{ tail -20 $(VIEW_LOGS)/$*.log; echo "views: timing model session failed, see $(VIEW_LOGS)/$*.log"; exit 1; }
	test -s $@

# Each mode's constraints as signed off
$(VIEWS)/callao_nbic_%.sdc:
	NBIC_DB=$(FINAL)/6_final.odb NBIC_SPEF=$(FINAL)/6_final.spef NBIC_MODE=$* NBIC_OUT=$@ \
		$(VIEW_SESSION) flow/write_sdc.tcl > $(VIEW_LOGS)/sdc_$*.log 2>&1 || \
		{ tail -20 $(VIEW_LOGS)/sdc_$*.log; echo "views: constraints session failed, see $(VIEW_LOGS)/sdc_$*.log"; exit 1; }
	test -s $@

# Consistency of the views with the final database: pins, antenna data and obstructions against the interface and
# the database, port slacks against flat timing in every mode and corner. The views just built by default;
# sign-off's rebuilt check holds the committed ones to them. The tables go beside the views checked, or to
# build/views/check for a folder outside build, such as the committed views/.
CHECK_VIEWS ?= $(VIEWS)
CHECK_OUT := $(if $(filter build/%,$(CHECK_VIEWS)),$(CHECK_VIEWS),$(VIEWS))
check-views:
	$(PYTHON) scripts/check_views --db $(FINAL)/6_final.odb --spef $(FINAL)/6_final.spef --views $(CHECK_VIEWS) \
		--out $(CHECK_OUT)/check --work $(CHECK_OUT)_work/check --jobs $(VIEWS_JOBS)

# The check must fail on a LEF with a moved pin, a TopMetal1 obstruction over the supply pins, an input without
# its gate area and a gap in the Metal4 obstruction, and on a Liberty file with a dropped arc.
# check-abstract-selftest is the LEF part alone, as make views runs it.
check-views-selftest:
	$(PYTHON) scripts/check_views --db $(FINAL)/6_final.odb --spef $(FINAL)/6_final.spef --views $(CHECK_VIEWS) \
		--out $(CHECK_OUT)_work/selftest --work $(CHECK_OUT)_work/selftest --jobs $(VIEWS_JOBS) \
		--selftest tests/cases/views

check-abstract-selftest:
	$(PYTHON) scripts/check_views --abstract --db $(FINAL)/6_final.odb --spef $(FINAL)/6_final.spef \
		--views $(CHECK_VIEWS) --out $(CHECK_OUT)_work/abstract_selftest --work $(CHECK_OUT)_work/abstract_selftest \
		--selftest tests/cases/views
