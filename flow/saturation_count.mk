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
