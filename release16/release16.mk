# Release 1.6: acceptance and illegal settings mended in release 1.3's
# function, for every implementation offered for hand-off
#
# The mend is an RTL patch and a bench patch applied after the locked patches
# of releases 1.2 and 1.3 to a copy of rtl/ and tb/ in each build. Each
# implementation is laid out afresh in a build of its own: the tape-out base
# and the 1.2 GHz speed grade on the frozen outline, and the compact
# derivative on its own. All three take the derivative's clock-tree and
# routed ECO stages, so that the spares stand in the layout before routing
# and their open pins stay reachable on M2. The builds of releases 1.1 to
# 1.5 stay as they are.

RELEASE16_PATCHES = $(ECO13_PATCHES) release16/rtl_1_6.patch release16/bench_1_6.patch
RELEASE16_SPARE_STAGES = STAGE_SCRIPT_cts=compact/cts.tcl \
    STAGE_SOURCES_cts="grade/cts.tcl compact/spare_access.tcl flow/cts.tcl grade/spares.tcl eco/spare_plan.py \
        flow/scan_restitch.tcl flow/hold_buffers.tcl flow/power.tcl $(POWER_VCD)" \
    STAGE_SCRIPT_route_eco=compact/route_eco.tcl \
    STAGE_SOURCES_route_eco="flow/route_eco.tcl compact/spare_access_release.tcl flow/power.tcl $(POWER_VCD)"

# The tape-out base: the base flow's floorplan and macro row, with the
# derivative's hold margin, SRAM clock lead and power price
# (compact/compact.mk), which left the fewest hold buffers at 1.06 GHz
BASE16_BUILD = build/base16
BASE16_CONFIG = signoff/kokopo_pdcch_1_6.toml
BASE16_DESIGN = release16/design_base.json
BASE16_PATCHES = $(RELEASE16_PATCHES)
BASE16_SDC = constraints/kokopo_pdcch_func.sdc
BASE16_SETTINGS = HOLD_MARGIN_PS=$(COMPACT_HOLD_MARGIN_PS) SRAM_CLOCK_LEAD_PS=$(COMPACT_SRAM_CLOCK_LEAD_PS) \
    AREA_PER_POWER=$(COMPACT_AREA_PER_POWER) $(RELEASE16_SPARE_STAGES)
BASE16_FLOORPLAN = --frozen-outline $(BASE_UTILIZATION)
$(eval $(call implementation,base16,BASE16))

# The speed grade: its own constraints and settings (grade/grade.mk) and RTL
# patch, on the frozen outline
GRADE16_BUILD = build/grade16
GRADE16_CONFIG = signoff/kokopo_pdcch_1200_1_6.toml
GRADE16_DESIGN = release16/design_grade.json
GRADE16_PATCHES = $(RELEASE16_PATCHES) grade/rtl_1200.patch
GRADE16_SDC = constraints/kokopo_pdcch_1200_func.sdc
GRADE16_SETTINGS = HOLD_MARGIN_PS=$(GRADE_HOLD_MARGIN_PS) AREA_PER_POWER=$(GRADE_AREA_PER_POWER) \
    $(RELEASE16_SPARE_STAGES)
GRADE16_FLOORPLAN = --frozen-outline $(BASE_UTILIZATION)
$(eval $(call implementation,grade16,GRADE16))

# The compact derivative: its own floorplan, macro row and settings
# (compact/compact.mk). Its clock-tree stage also brings spare flops that
# legalizing put far from their centres back beside them, and keeps two
# sites beside each spare flop and XOR free until routing is done
# (release16/compact_cts.tcl): in its full rows a flop landed 9.3 um from its
# centre, and a later repair put a cell against another one.
COMPACT16_BUILD = build/compact16
COMPACT16_CONFIG = signoff/kokopo_pdcch_compact_1_6.toml
COMPACT16_DESIGN = release16/design_compact.json
COMPACT16_PATCHES = $(RELEASE16_PATCHES)
COMPACT16_SDC = constraints/kokopo_pdcch_func.sdc
COMPACT16_SETTINGS = HOLD_MARGIN_PS=$(COMPACT_HOLD_MARGIN_PS) SRAM_CLOCK_LEAD_PS=$(COMPACT_SRAM_CLOCK_LEAD_PS) \
    AREA_PER_POWER=$(COMPACT_AREA_PER_POWER) \
    STAGE_SCRIPT_floorplan=compact/floorplan.tcl STAGE_SOURCES_floorplan=flow/floorplan.tcl \
    STAGE_SCRIPT_macros=compact/macros.tcl STAGE_SOURCES_macros=flow/macros.tcl \
    STAGE_SCRIPT_cts=release16/compact_cts.tcl \
    STAGE_SOURCES_cts="compact/cts.tcl grade/cts.tcl compact/spare_access.tcl compact/spare_access_release.tcl \
        flow/cts.tcl grade/spares.tcl eco/spare_plan.py flow/scan_restitch.tcl flow/hold_buffers.tcl flow/power.tcl \
        $(POWER_VCD)" \
    STAGE_SCRIPT_route_eco=release16/compact_route_eco.tcl \
    STAGE_SOURCES_route_eco="compact/route_eco.tcl flow/route_eco.tcl compact/spare_access_release.tcl flow/power.tcl \
        $(POWER_VCD)"
COMPACT16_FLOORPLAN = $(COMPACT_FLOORPLAN)
$(eval $(call implementation,compact16,COMPACT16))

# Release 1.6's layouts join the released sums (eco/released_layouts.txt)
released-layouts-check: base16 grade16 compact16

# Each new bench run fails on release 1.3's RTL: the runs of the mend, each
# on its own, with release 1.3's RTL and release 1.6's bench
RELEASE16_RUNS = accept_table accept_axi_reset accept_status accept_fft_ready illegal_nrb200 illegal_nrb100_3sym \
    illegal_l7_r5 illegal_sweep
RELEASE16_BEFORE = build/release16_before
RELEASE16_BENCH = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(BASE16_DESIGN)'))['bench']['files']))")
.PHONY: release16-before
release16-before: $(BASE16_FILES) $(ECO13_BUILD)/rtl_files.f
	mkdir -p $(RELEASE16_BEFORE)
	status=0; for run in $(RELEASE16_RUNS); do \
	    $(SIMULATE_4STATE) +incdir+$(BASE16_SRC)/tb -f $(ECO13_BUILD)/rtl_files.f $(RELEASE16_BENCH) \
	        --top kokopo_pdcch_tb +test=$$run > $(RELEASE16_BEFORE)/$$run.log 2>&1 || true; \
	    if grep -q '^BENCH FAIL' $(RELEASE16_BEFORE)/$$run.log; then echo "$$run: fails on release 1.3"; \
	    else echo "$$run: does not fail on release 1.3"; status=1; fi; done; exit $$status

# the run record's pictures, spares marked
.PHONY: release16-pictures
release16-pictures: base16 grade16 compact16
	$(MAKE) picture PICTURE_DEF=$(BASE16_BUILD)/final.def PICTURE_FILE=doc/images/r29_base.png
	$(MAKE) picture PICTURE_DEF=$(GRADE16_BUILD)/final.def PICTURE_FILE=doc/images/r29_grade.png
	$(MAKE) picture PICTURE_DEF=$(COMPACT16_BUILD)/final.def PICTURE_FILE=doc/images/r29_compact.png
