# Release 1.5: kokopo_pdcch_compact, the release 1.3 function at 1.06 GHz on
# an outline of at most 90% of the frozen one
#
# The derivative's RTL and bench are release 1.3's (the locked patches of
# releases 1.2 and 1.3 applied to a copy of rtl/ and tb/, under
# build/compact/src). It runs the base flow's stage scripts where they serve,
# with its own floorplan, macro row, clock-tree stage (spares and their pin
# access) and routed ECO stage. The top Makefile includes this file after
# grade/grade.mk.

COMPACT_BUILD = build/compact
COMPACT_CONFIG = signoff/kokopo_pdcch_compact.toml
COMPACT_DESIGN = compact/design_compact.json
COMPACT_PATCHES = $(ECO13_PATCHES)
COMPACT_SDC = constraints/kokopo_pdcch_func.sdc

# The derivative's settings of the base flow (doc/plan.rst, Compact
# derivative), from the trials of run r27. Hold repair before routing stops
# 1 ps short of the uncertainty, as for the grade: at 0 ps the repair at
# global route also pads 1,147 endpoints that already meet hold. The SRAM
# clock pins lead the registers by 60 ps, and the repairs and placement price
# power at 3% of area as for the grade. With the base's 40 ps and 2% the
# layout ended with 2,011 hold buffers, with 60 ps and 3% with 1,052.
COMPACT_HOLD_MARGIN_PS = -1
COMPACT_SRAM_CLOCK_LEAD_PS = 60
COMPACT_AREA_PER_POWER = 3
COMPACT_SETTINGS = HOLD_MARGIN_PS=$(COMPACT_HOLD_MARGIN_PS) SRAM_CLOCK_LEAD_PS=$(COMPACT_SRAM_CLOCK_LEAD_PS) \
    AREA_PER_POWER=$(COMPACT_AREA_PER_POWER) \
    STAGE_SCRIPT_floorplan=compact/floorplan.tcl STAGE_SOURCES_floorplan=flow/floorplan.tcl \
    STAGE_SCRIPT_macros=compact/macros.tcl STAGE_SOURCES_macros=flow/macros.tcl \
    STAGE_SCRIPT_cts=compact/cts.tcl \
    STAGE_SOURCES_cts="grade/cts.tcl compact/spare_access.tcl flow/cts.tcl grade/spares.tcl eco/spare_plan.py \
        flow/scan_restitch.tcl flow/hold_buffers.tcl flow/power.tcl $(POWER_VCD)" \
    STAGE_SCRIPT_route_eco=compact/route_eco.tcl \
    STAGE_SOURCES_route_eco="flow/route_eco.tcl compact/spare_access_release.tcl flow/power.tcl $(POWER_VCD)"
# The floorplan targets of the derivative's own outline: utilization as
# derived for it (doc/plan.rst, Compact derivative) and a 1.6:1 die whose core
# is set by unequal margins
COMPACT_FLOORPLAN = --utilization 66.3 --margins

$(eval $(call implementation,compact,COMPACT))

# Release 1.5's layout joins the released sums (eco/released_layouts.txt)
released-layouts-check: compact

# the run record's picture of the derivative, spares marked
compact-picture: compact
	$(MAKE) picture PICTURE_DEF=$(COMPACT_BUILD)/final.def PICTURE_FILE=doc/images/r27_layout.png

# Congestion map of the derivative's global route: demand of the guides that
# span more than one gcell over the tracks left after the reserved shares,
# worst layer of each direction, checked against the router's report
.PHONY: compact-congestion
compact-congestion: $(COMPACT_FILES)
	$(COMPACT_MAKE) $(COMPACT_BUILD)/global_route.odb $(COMPACT_BUILD)/detail_place.def
	$(PYTHON_EXE) scripts/congestion_map.py --build $(COMPACT_BUILD) --lef $(TECH_LEF) $(ADDITIONAL_LEFS) \
	    --out doc/images/r27_congestion.png --runs-only --title "compact derivative, global route" \
	    --adjust-m2 $(GRT_ADJUST_M2) --adjust-m3 $(GRT_ADJUST_M3) --adjust-m4 $(GRT_ADJUST_M4) \
	    --adjust-upper $(GRT_ADJUST_UPPER) --log-pattern '$(GRT_OVERFLOW_LINE)'
