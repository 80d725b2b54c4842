# Release 1.7: a CORESET without CCEs that is accepted while the CORESET
# before it is still scoring completes, for every implementation offered for
# hand-off
#
# The mend is an RTL patch and a bench patch applied after those of release
# 1.6 to a copy of rtl/ and tb/ in each build. Each implementation is laid out
# afresh in a build of its own with release 1.6's settings and stage scripts
# (release16/release16.mk). The builds of releases 1.1 to 1.6 stay as they
# are.

RELEASE17_PATCHES = $(RELEASE16_PATCHES) release17/rtl_1_7.patch release17/bench_1_7.patch

# the tape-out base
BASE17_BUILD = build/base17
BASE17_CONFIG = signoff/kokopo_pdcch_1_7.toml
BASE17_DESIGN = release17/design_base.json
BASE17_PATCHES = $(RELEASE17_PATCHES)
BASE17_SDC = $(BASE16_SDC)
BASE17_SETTINGS = $(BASE16_SETTINGS)
BASE17_FLOORPLAN = $(BASE16_FLOORPLAN)
$(eval $(call implementation,base17,BASE17))

# the 1.2 GHz speed grade, whose own RTL patch applies last
GRADE17_BUILD = build/grade17
GRADE17_CONFIG = signoff/kokopo_pdcch_1200_1_7.toml
GRADE17_DESIGN = release17/design_grade.json
GRADE17_PATCHES = $(RELEASE17_PATCHES) grade/rtl_1200.patch
GRADE17_SDC = $(GRADE16_SDC)
GRADE17_SETTINGS = $(GRADE16_SETTINGS)
GRADE17_FLOORPLAN = $(GRADE16_FLOORPLAN)
$(eval $(call implementation,grade17,GRADE17))

# The compact derivative, whose port buffers stay where detailed placement
# put them until the tree stage ends (release17/compact_detail_place.tcl):
# with release 1.6's stages the tree stage's setup repair took four of them
# 25 to 35 um from their pins.
COMPACT17_BUILD = build/compact17
COMPACT17_CONFIG = signoff/kokopo_pdcch_compact_1_7.toml
COMPACT17_DESIGN = release17/design_compact.json
COMPACT17_PATCHES = $(RELEASE17_PATCHES)
COMPACT17_SDC = $(COMPACT16_SDC)
COMPACT17_SETTINGS = $(COMPACT16_SETTINGS) \
    STAGE_SCRIPT_detail_place=release17/compact_detail_place.tcl STAGE_SOURCES_detail_place=flow/detail_place.tcl \
    STAGE_SCRIPT_cts=release17/compact_cts.tcl \
    STAGE_SOURCES_cts="release16/compact_cts.tcl compact/cts.tcl grade/cts.tcl compact/spare_access.tcl \
        compact/spare_access_release.tcl flow/cts.tcl grade/spares.tcl eco/spare_plan.py flow/scan_restitch.tcl \
        flow/hold_buffers.tcl flow/power.tcl $(POWER_VCD)"
COMPACT17_FLOORPLAN = $(COMPACT16_FLOORPLAN)
$(eval $(call implementation,compact17,COMPACT17))

# The new run fails on release 1.6's RTL: release 1.7's bench with release
# 1.6's RTL, as sign-off runs it and at two and three lanes, and release
# 1.7's RTL at two and three lanes
RELEASE17_BEFORE = build/release17_before
RELEASE17_BENCH = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(BASE17_DESIGN)'))['bench']['files']))")
RELEASE17_RUN = +test=queued_empty +period_ns=0.943 +mismatches=100000

$(RELEASE17_BEFORE)/%/rtl_files.f: $(BASE16_FILES) $(BASE17_FILES)
	rm -rf $(RELEASE17_BEFORE)/$*
	mkdir -p $(RELEASE17_BEFORE)/$*
	cp -r $(if $(filter before%,$*),$(BASE16_SRC),$(BASE17_SRC))/rtl $(RELEASE17_BEFORE)/$*/
	sed -i 's/localparam int LANES = 1;/localparam int LANES = $(patsubst before,1,$(subst before_,,$(subst after_,,$*)));/' \
	    $(RELEASE17_BEFORE)/$*/rtl/pdcch_pkg.sv
	grep -q 'localparam int LANES = $(patsubst before,1,$(subst before_,,$(subst after_,,$*)));' \
	    $(RELEASE17_BEFORE)/$*/rtl/pdcch_pkg.sv
	sed 's|^build/base1[67]/src/rtl/|$(RELEASE17_BEFORE)/$*/rtl/|' $(BASE17_FILES) > $@

.PHONY: release17-before
release17-before: $(foreach run,before before_2 before_3 after_2 after_3,$(RELEASE17_BEFORE)/$(run)/rtl_files.f)
	status=0; for run in before before_2 before_3 after_2 after_3; do \
	    $(SIMULATE_4STATE) +incdir+$(BASE17_SRC)/tb -f $(RELEASE17_BEFORE)/$$run/rtl_files.f $(RELEASE17_BENCH) \
	        --top kokopo_pdcch_tb $(RELEASE17_RUN) > $(RELEASE17_BEFORE)/$$run.log 2>&1 || true; \
	    grep 'trials failed' $(RELEASE17_BEFORE)/$$run.log || true; \
	    case $$run in \
	    before*) if grep -q '^BENCH FAIL' $(RELEASE17_BEFORE)/$$run.log; then echo "$$run: fails on release 1.6"; \
	        else echo "$$run: does not fail on release 1.6"; status=1; fi;; \
	    *) if [ "$$(tail -1 $(RELEASE17_BEFORE)/$$run.log)" = "BENCH PASS" ]; then echo "$$run: passes"; \
	        else echo "$$run: does not pass"; status=1; fi;; \
	    esac; done; exit $$status

# the run record's pictures, spares marked
.PHONY: release17-pictures
release17-pictures: base17 grade17 compact17
	$(MAKE) picture PICTURE_DEF=$(BASE17_BUILD)/final.def PICTURE_FILE=doc/images/r30_base.png
	$(MAKE) picture PICTURE_DEF=$(GRADE17_BUILD)/final.def PICTURE_FILE=doc/images/r30_grade.png
	$(MAKE) picture PICTURE_DEF=$(COMPACT17_BUILD)/final.def PICTURE_FILE=doc/images/r30_compact.png

# Release 1.7's layouts join the released sums (eco/released_layouts.txt)
released-layouts-check: base17 grade17 compact17
