# Sign-off of the saturation count ECO: its views, its own signoff run, and the project's own checks on its final
# database, each in a folder of its own beside release 1.2's
SC_FINAL := $(WORK_HOME)/results/ihp-sg13g2/callao_nbic/$(VARIANT)_saturation_count
SC_CONFIG := signoff/callao_nbic_saturation_count.toml
SC_VIEWS := build/views_saturation_count
SC_CHECKS := $(SC)/checks
SC_SIGNOFF_OUT := build/signoff/saturation_count

.PHONY: signoff-saturation-count saturation-count-cones saturation-count-cones-selftest views-saturation-count check-views-saturation-count update-views-saturation-count

views-saturation-count:
	$(MAKE) --no-print-directory views FINAL=$(SC_FINAL) VIEWS=$(SC_VIEWS) VIEWS_WORK=$(SC_VIEWS)_work

check-views-saturation-count:
	$(MAKE) --no-print-directory check-views FINAL=$(SC_FINAL) VIEWS=$(SC_VIEWS) VIEWS_WORK=$(SC_VIEWS)_work \
		CHECK_VIEWS=$(SC_VIEWS)

update-views-saturation-count:
	$(MAKE) --no-print-directory update-views VIEWS=$(SC_VIEWS) COMMITTED_VIEWS=views/saturation_count

signoff-saturation-count: $(SC_STAGE)/check.done
	status=0; \
	$(MAKE) --no-print-directory views-saturation-count || status=1; \
	signoff run $(SC_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(SC_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory clock-tree CLOCK_DB=$(SC_FINAL)/6_final.odb CLOCK_OUT=$(SC_CHECKS)/clock_tree || status=1; \
	$(MAKE) --no-print-directory mux-gating MUX_DB=$(SC_FINAL)/6_final.odb MUX_SPEF=$(SC_FINAL)/6_final.spef \
		MUX_OUT=$(SC_CHECKS)/mux_gating || status=1; \
	XPROP_BUILD=$(SC_CHECKS)/xprop scripts/xprop_sim $(SC_FINAL)/6_final.odb || status=1; \
	SCAN_FLUSH_BUILD=$(SC_CHECKS)/scan_flush scripts/scan_flush $(SC_FINAL)/6_final.odb || status=1; \
	CLOCK_MUX_SIM_BUILD=$(SC_CHECKS)/clock_mux_sim scripts/clock_mux_sim $(SC_FINAL)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory capture-timing CAPTURE_DB=$(SC_FINAL)/6_final.odb CAPTURE_OUT=$(SC_CHECKS)/capture_timing \
		|| status=1; \
	$(MAKE) --no-print-directory scan-en-proof SCAN_EN_DB=$(SC_FINAL)/6_final.odb SCAN_EN_OUT=$(SC_CHECKS)/scan_en \
		|| status=1; \
	$(MAKE) --no-print-directory check-views-saturation-count || status=1; \
	$(MAKE) --no-print-directory power-narrow SIGNOFF_CONFIG=$(SC_CONFIG) POWER_NARROW_OUT=$(SC_CHECKS)/power_narrow \
		|| status=1; \
	$(MAKE) --no-print-directory shift-power SHIFT_POWER_DB=$(SC_FINAL)/6_final.odb SHIFT_POWER_OUT=$(SC_CHECKS)/shift_power \
		|| status=1; \
	$(MAKE) --no-print-directory saturation-count-cones || status=1; \
	exit $$status

# Picture of the changed region for the ECO's record: every instance that the ECO's database adds to release 1.2's
# (fillers aside), drawn with flow/layout_image.py in a window around them
.PHONY: saturation-count-region
saturation-count-region: $(SC_STAGE)/check.done
	mkdir -p $(SC_CHECKS)
	$(OPENROAD_PYTHON) flow/added_cells.py $(FINAL)/6_final.odb $(SC_FINAL)/6_final.odb $(SC_CHECKS)/added_cells.txt
	$(MAKE) --no-print-directory layout-region LAYOUT_DB=$(SC_FINAL)/6_final.odb LAYOUT_CELLS=$(SC_CHECKS)/added_cells.txt \
		LAYOUT_OUT=runs/saturation_count_region.png

# Every register's fan-in cone in the ECO's database against release 1.2's: only the registers that
# eco/saturation_count.changed lists may differ
saturation-count-cones: $(SC_STAGE)/check.done
	mkdir -p $(SC_CHECKS)
	$(OPENROAD_PYTHON) scripts/eco_cones.py $(FINAL)/6_final.odb $(SC_FINAL)/6_final.odb $(SC_CHECKS)/cones.txt \
		--changed eco/saturation_count.changed

# Without the list of the ECO's registers the comparison must fail, on the u_cdc cones that the ECO changes
saturation-count-cones-selftest: $(SC_STAGE)/check.done
	mkdir -p $(SC_CHECKS)
	! $(OPENROAD_PYTHON) scripts/eco_cones.py $(FINAL)/6_final.odb $(SC_FINAL)/6_final.odb $(SC_CHECKS)/cones_selftest.txt
	grep -q "^  CHANGED u_cdc" $(SC_CHECKS)/cones_selftest.txt
	grep -q "^ECO CONES FAIL" $(SC_CHECKS)/cones_selftest.txt

# The digest check must fail on a database that is not release 1.2's final one: the ECO's own
.PHONY: release-digest-selftest
release-digest-selftest: $(SC_STAGE)/check.done
	mkdir -p $(SC)/release_digest_selftest
	! $(MAKE) --no-print-directory release-digest DIGEST_DB=$(SC_FINAL)/6_final.odb DIGEST_OUT=$(SC)/release_digest_selftest \
		> $(SC)/release_digest_selftest/make.log 2>&1
	cat $(SC)/release_digest_selftest/make.log
	grep -q "^release digest: $(SC_FINAL)/6_final.odb gives [0-9a-f]\{64\}, release 1.2 gave" \
		$(SC)/release_digest_selftest/make.log

# Sign-off's rtl check away from the ECO: release 1.2's configuration and the ECO's, each on the placement database
# of its own synthesis (scan stitched, nothing edited), in configurations written into build/rtl_placement. It
# shows whether the rtl finding on the ECO's database follows the patched RTL or the ECO's edits.
RTL_PLACEMENT := build/rtl_placement
SC_PLACE := $(SC_SOURCE)/build/orfs/results/ihp-sg13g2/callao_nbic/$(VARIANT)/3_place.odb
.PHONY: rtl-placement
rtl-placement: $(BUILD)/place.done $(SC)/synth.done
	$(MAKE) --no-print-directory -C $(SC_SOURCE) place TRACKERS=$(TRACKERS)
	mkdir -p $(RTL_PLACEMENT)
	sed 's#^odb = "build/orfs/results/ihp-sg13g2/callao_nbic/$$final/6_final.odb"$$#odb = "$(RESULTS:$(abspath .)/%=%)/3_place.odb"#' \
		$(SIGNOFF_CONFIG) > $(RTL_PLACEMENT)/release.toml
	sed 's#^odb = "build/orfs/results/ihp-sg13g2/callao_nbic/$$final/6_final.odb"$$#odb = "$(SC_PLACE)"#' \
		$(SC_CONFIG) > $(RTL_PLACEMENT)/saturation_count.toml
	grep -q '^odb = ".*/3_place.odb"$$' $(RTL_PLACEMENT)/release.toml
	grep -q '^odb = ".*/3_place.odb"$$' $(RTL_PLACEMENT)/saturation_count.toml
	status=0; \
	signoff run $(RTL_PLACEMENT)/release.toml --only rtl -j 2 --out $(RTL_PLACEMENT)/release || status=1; \
	signoff run $(RTL_PLACEMENT)/saturation_count.toml --only rtl -j 2 --out $(RTL_PLACEMENT)/saturation_count \
		|| status=1; \
	exit $$status
