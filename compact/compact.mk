# Release 1.5: kokopo_pdcch_compact, the release 1.3 function at 1.06 GHz on
# an outline of at most 90% of the frozen one
#
# The derivative's RTL and bench are release 1.3's (the locked patches of
# releases 1.2 and 1.3 applied to a copy of rtl/ and tb/, under
# build/compact/src). It runs the base
# flow's stage scripts where they serve, with its own floorplan, macro row,
# clock-tree stage (spares and their pin access) and routed ECO stage. The
# top Makefile includes this file after grade/grade.mk.

COMPACT = kokopo_pdcch_compact
COMPACT_BUILD = build/compact
COMPACT_SRC = $(COMPACT_BUILD)/src
COMPACT_CONFIG = signoff/$(COMPACT).toml
COMPACT_DESIGN = compact/design_compact.json
COMPACT_PATCHES = eco/rtl.patch eco/bench.patch eco/rtl_1_3.patch eco/bench_1_3.patch
COMPACT_SOURCES = $(COMPACT_SRC)/sources.sig
COMPACT_SDC = constraints/kokopo_pdcch_func.sdc
COMPACT_FILES = $(COMPACT_BUILD)/rtl_files.f

.PHONY: compact-sources
compact-sources: $(COMPACT_SOURCES)

$(COMPACT_BUILD)/sources.sig: FORCE
	$(call signature,$(COMPACT_PATCHES) rtl/*.sv tb/*.sv tb/macros/*.sv,)

$(COMPACT_SOURCES): $(COMPACT_BUILD)/sources.sig
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r rtl tb $(COMPACT_SRC)/
	for patch in $(COMPACT_PATCHES); do patch -d $(COMPACT_SRC) -p1 --no-backup-if-mismatch -s < $$patch; done
	cp $< $@

$(COMPACT_FILES): $(COMPACT_DESIGN) $(COMPACT_SOURCES)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(COMPACT_DESIGN)'))['files']))" > $@
	ls $(COMPACT_SRC)/tb/macros/*.sv >> $@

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
COMPACT_SETTINGS = FLOW_BUILD=$(COMPACT_BUILD) SDC_FILE=$(COMPACT_SDC) RTL_FILE_LIST=$(COMPACT_FILES) \
    HOLD_MARGIN_PS=$(COMPACT_HOLD_MARGIN_PS) SRAM_CLOCK_LEAD_PS=$(COMPACT_SRAM_CLOCK_LEAD_PS) \
    AREA_PER_POWER=$(COMPACT_AREA_PER_POWER) \
    RTL_FILES="$$(grep -v -E '(^|/)tb/' $(COMPACT_FILES) | tr '\n' ' ')" \
    STAGE_SCRIPT_floorplan=compact/floorplan.tcl STAGE_SOURCES_floorplan=flow/floorplan.tcl \
    STAGE_SCRIPT_macros=compact/macros.tcl STAGE_SOURCES_macros=flow/macros.tcl \
    STAGE_SCRIPT_cts=compact/cts.tcl \
    STAGE_SOURCES_cts="grade/cts.tcl compact/spare_access.tcl flow/cts.tcl grade/spares.tcl eco/spare_plan.py \
        flow/scan_restitch.tcl flow/hold_buffers.tcl flow/power.tcl $(POWER_VCD)" \
    STAGE_SCRIPT_route_eco=compact/route_eco.tcl \
    STAGE_SOURCES_route_eco="flow/route_eco.tcl compact/spare_access_release.tcl flow/power.tcl $(POWER_VCD)"
COMPACT_MAKE = $(MAKE) $(COMPACT_SETTINGS)

# a base flow target in the derivative's build: make compact-FLOWTARGET, for
# example make compact-synth or make compact-global_route
compact-%: $(COMPACT_FILES)
	$(COMPACT_MAKE) $*

# the derivative's layout to GDS
.PHONY: compact
compact: $(COMPACT_FILES)
	$(COMPACT_MAKE) $(COMPACT_BUILD)/final.gds

# Release 1.5's layout joins the released sums (eco/released_layouts.txt)
released-layouts-check: compact

# lock, design and every bench run, then mutants and coverage, of the
# derivative's RTL and bench
.PHONY: compact-function compact-mutants
compact-function: $(COMPACT_FILES)
	signoff run $(COMPACT_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/compact_function

compact-mutants: $(COMPACT_FILES)
	signoff run $(COMPACT_CONFIG) -j $(JOBS) --only mutants,coverage --out build/signoff/compact_mutants

# The floorplan targets of the derivative's own outline: utilization as
# derived for it (doc/plan.rst, Compact derivative) and a 1.6:1 die whose core
# is set by unequal margins
COMPACT_UTILIZATION = 66.3
COMPACT_FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --netlist $(COMPACT_BUILD)/synth.v \
    --lef $(LEF_FILES) --flow flow --slots $(COMPACT_BUILD)/reports/slots.tsv \
    --utilization $(COMPACT_UTILIZATION) --margins

.PHONY: compact-check-floorplan compact-reset-xcheck compact-own-checks
compact-check-floorplan: $(COMPACT_FILES)
	$(COMPACT_MAKE) $(COMPACT_BUILD)/detail_place.def
	$(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_BUILD)/detail_place.def

compact-reset-xcheck: $(COMPACT_FILES)
	mkdir -p $(COMPACT_BUILD)/checks
	$(SIMULATE_4STATE) -f $(COMPACT_FILES) $(COMPACT_SRC)/tb/reset_xcheck_tb.sv \
	    --top reset_xcheck_tb > $(COMPACT_BUILD)/checks/reset_xcheck.log 2>&1
	grep -q '^RESET XCHECK PASS$$' $(COMPACT_BUILD)/checks/reset_xcheck.log

# Own checks of the derivative's routed layout: floorplan, scan and slots on
# its outline, the SLVT share, the spare rules and their pin access, the reset
# x-check of its RTL and scan shift through every chain with its seeded
# failures
compact-own-checks: compact compact-reset-xcheck
	mkdir -p $(COMPACT_BUILD)/checks
	$(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_BUILD)/final.def | tee $(COMPACT_BUILD)/checks/floorplan.txt
	$(PYTHON) scripts/check_vt.py $(COMPACT_BUILD)/final.def | tee $(COMPACT_BUILD)/checks/vt.txt
	$(PYTHON) scripts/check_spares.py --def $(COMPACT_BUILD)/final.def --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	    | tee $(COMPACT_BUILD)/checks/spares.txt
	$(PYTHON) scripts/check_spare_access.py $(COMPACT_BUILD)/final.def --lef $(TECH_LEF) $(SC_LEF) \
	    > $(COMPACT_BUILD)/checks/spare_access.txt || { tail -4 $(COMPACT_BUILD)/checks/spare_access.txt; exit 1; }
	tail -4 $(COMPACT_BUILD)/checks/spare_access.txt
	$(MAKE) scan-shift scan-shift-faults SCAN_NETLIST=$(COMPACT_BUILD)/final.v SCAN_DEF=$(COMPACT_BUILD)/final.def \
	    SCAN_BUILD=$(COMPACT_BUILD)/scan

# the whole sign-off of the derivative (about 35 minutes and 30 GB)
.PHONY: compact-signoff-run
compact-signoff-run: compact
	signoff run $(COMPACT_CONFIG) -j 8 --out build/signoff/compact

# The derivative's assumed bumps for the [power] sources of its configuration,
# from its own straps
.PHONY: compact-power-sources
compact-power-sources: $(COMPACT_FILES)
	$(COMPACT_MAKE) power-sources

# The own equivalence check of the derivative's routed netlist against its
# RTL, with the hints of the one synthesis run behind it
.PHONY: compact-equiv
compact-equiv: compact
	$(MAKE) eco-equiv -o $(COMPACT_BUILD)/final.v -o $(COMPACT_FILES) ECO_EQUIV_NETLIST=$(COMPACT_BUILD)/final.v \
	    ECO_EQUIV_FILES=$(COMPACT_FILES) ECO_EQUIV_HINTS=$(COMPACT_BUILD)/synth_hints \
	    ECO_EQUIV_DIR=$(COMPACT_BUILD)/equiv_final ECO_EQUIV_BUDGET_S=1800

# hand-off views of the derivative, written and checked as for the base
.PHONY: compact-handoff compact-handoff-check
COMPACT_HANDOFF = HANDOFF_SOURCE=$(COMPACT_BUILD) HANDOFF_SDC_PREFIX=constraints/$(DESIGN_NAME)
compact-handoff: compact
	$(COMPACT_MAKE) handoff $(COMPACT_HANDOFF)

compact-handoff-check: compact
	$(COMPACT_MAKE) handoff-check $(COMPACT_HANDOFF)

# CI of the derivative: its lock and design, its flow through global
# placement and scan stitching with the constraint, macro and supply checks,
# the stitched netlist against the RTL, the floorplan targets of its outline,
# and the early sign-off on the stitched DEF. Its RTL and bench are release
# 1.3's, whose bench runs in CI already (metal-function).
.PHONY: compact-check compact-design compact-flow-check compact-early
compact-design: $(COMPACT_FILES)
	signoff run $(COMPACT_CONFIG) -j $(JOBS) --only lock,design --out build/signoff/compact_design

compact-flow-check: $(COMPACT_FILES)
	$(COMPACT_MAKE) flow-ci equiv
	$(MAKE) compact-check-floorplan

compact-early: compact-flow-check
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_BUILD)/scan_chains.def --out build/signoff/compact_early

compact-check: compact-design compact-flow-check compact-early

# the flow's extraction against the derivative's sign-off run, the ground of
# its routed ECO margins
COMPACT_SIGNOFF = build/signoff/compact
.PHONY: compact-correlation compact-power-breakdown compact-picture
compact-correlation: $(COMPACT_FILES)
	$(COMPACT_MAKE) correlation CORRELATION_SIGNOFF=$(COMPACT_SIGNOFF)

# the derivative's power and clock table from its sign-off run
compact-power-breakdown:
	$(COMPACT_MAKE) power-breakdown BREAKDOWN_SIGNOFF=$(COMPACT_SIGNOFF) BREAKDOWN_LAYOUT=$(COMPACT_BUILD)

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
