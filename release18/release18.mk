# Release 1.8: release 1.7's function, with the speed grade and the compact
# derivative laid out again for their power and clock skew targets
#
# The RTL and bench patches are release 1.7's. The speed grade gives setup
# slack beyond its aim to power in placement and repair, builds its clock
# tree from fuller leaf clusters (release18/grade_cts.tcl) and restores the
# spare pin access that its router took (release18/spare_reroute.tcl). Both
# balance the ends of their clock trees in the routed ECO
# (release18/clock_balance.tcl), and the derivative is release 1.7's layout up
# to that step. The tape-out base is release 1.7's layout, unchanged.

RELEASE18_PATCHES = $(RELEASE17_PATCHES)

# the 1.2 GHz speed grade
GRADE18_BUILD = build/grade18
GRADE18_CONFIG = signoff/kokopo_pdcch_1200_1_8.toml
GRADE18_DESIGN = release18/design_grade.json
GRADE18_PATCHES = $(RELEASE18_PATCHES) grade/rtl_1200.patch
GRADE18_SDC = $(GRADE17_SDC)
GRADE18_SETTINGS = $(GRADE17_SETTINGS) SPEND_SLACK=1 STAGE_SCRIPT_cts=release18/grade_cts.tcl \
    STAGE_SOURCES_cts="compact/cts.tcl grade/cts.tcl compact/spare_access.tcl flow/cts.tcl grade/spares.tcl \
        eco/spare_plan.py flow/scan_restitch.tcl flow/hold_buffers.tcl flow/power.tcl $(POWER_VCD)" \
    STAGE_SCRIPT_route_eco=release18/grade_route_eco.tcl \
    STAGE_SOURCES_route_eco="release18/spare_reroute.tcl scripts/check_spare_access.py compact/spare_access.tcl \
        release18/balanced_route_eco.tcl release18/clock_balance.tcl compact/route_eco.tcl flow/route_eco.tcl \
        compact/spare_access_release.tcl flow/power.tcl $(POWER_VCD)"
GRADE18_FLOORPLAN = $(GRADE17_FLOORPLAN)
$(eval $(call implementation,grade18,GRADE18))

# the compact derivative
COMPACT18_BUILD = build/compact18
COMPACT18_CONFIG = signoff/kokopo_pdcch_compact_1_8.toml
COMPACT18_DESIGN = release18/design_compact.json
COMPACT18_PATCHES = $(RELEASE18_PATCHES)
COMPACT18_SDC = $(COMPACT17_SDC)
COMPACT18_SETTINGS = $(COMPACT17_SETTINGS) STAGE_SCRIPT_route_eco=release18/compact_route_eco.tcl \
    STAGE_SOURCES_route_eco="release18/balanced_route_eco.tcl release18/clock_balance.tcl \
        release16/compact_route_eco.tcl compact/route_eco.tcl flow/route_eco.tcl compact/spare_access_release.tcl \
        flow/power.tcl $(POWER_VCD)"
COMPACT18_FLOORPLAN = $(COMPACT17_FLOORPLAN)
$(eval $(call implementation,compact18,COMPACT18))

# the run record's pictures, spares marked
.PHONY: release18-pictures
release18-pictures: grade18 compact18
	$(MAKE) picture PICTURE_DEF=$(GRADE18_BUILD)/final.def PICTURE_FILE=doc/images/r31_grade.png
	$(MAKE) picture PICTURE_DEF=$(COMPACT18_BUILD)/final.def PICTURE_FILE=doc/images/r31_compact.png

# Release 1.8's layouts join the released sums (eco/released_layouts.txt)
released-layouts-check: grade18 compact18
