# Release 1.4: kokopo_pdcch_1200, the 1.2 GHz speed grade of the release 1.3
# function, laid out afresh on the frozen outline
#
# The grade's RTL is release 1.3's (the locked patches of releases 1.2 and
# 1.3 applied to a copy of rtl/ and tb/) with grade/rtl_1200.patch on top,
# all under build/g1200/src. The base flow's stage scripts serve unchanged:
# the grade runs them in a make of its own with its constraints, build folder
# and settings. The top Makefile includes this file after eco/release13.mk.

GRADE = kokopo_pdcch_1200
GRADE_BUILD = build/g1200
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_CONFIG = signoff/$(GRADE).toml
GRADE_DESIGN = grade/design_1200.json
GRADE_PATCHES = eco/rtl.patch eco/bench.patch eco/rtl_1_3.patch eco/bench_1_3.patch grade/rtl_1200.patch
GRADE_SOURCES = $(GRADE_SRC)/sources.sig
GRADE_SDC = constraints/$(GRADE)_func.sdc
GRADE_FILES = $(GRADE_BUILD)/rtl_files.f

.PHONY: grade-sources
grade-sources: $(GRADE_SOURCES)

$(GRADE_BUILD)/sources.sig: FORCE
	$(call signature,$(GRADE_PATCHES) rtl/*.sv tb/*.sv tb/macros/*.sv,)

# an empty patch file adds nothing
$(GRADE_SOURCES): $(GRADE_BUILD)/sources.sig
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	    if [ -s $$patch ]; then patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch -s < $$patch; fi; done
	cp $< $@

$(GRADE_FILES): $(GRADE_DESIGN) $(GRADE_SOURCES)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(GRADE_DESIGN)'))['files']))" > $@
	ls $(GRADE_SRC)/tb/macros/*.sv >> $@

# The grade's settings of the base flow (doc/plan.rst, Speed grade). Hold
# repair before routing stops 1 ps short of the uncertainty: at 0 ps the
# repair also pads endpoints that already meet hold, 1,271 of them at global
# route in run r23, and the routed ECO repairs the rest on extracted wires.
GRADE_HOLD_MARGIN_PS = -1

# The repairs and placement price the workload's power at 3% of area for 1%
# of power, where the base takes 2%: at 2% the grade's standard cells drew
# 14.14 mW against their 14.07 mW ceiling, at 3% 14.06 mW (run r24).
GRADE_AREA_PER_POWER = 3
GRADE_SETTINGS = FLOW_BUILD=$(GRADE_BUILD) SDC_FILE=$(GRADE_SDC) RTL_FILE_LIST=$(GRADE_FILES) \
    HOLD_MARGIN_PS=$(GRADE_HOLD_MARGIN_PS) AREA_PER_POWER=$(GRADE_AREA_PER_POWER) \
    RTL_FILES="$$(grep -v -E '(^|/)tb/' $(GRADE_FILES) | tr '\n' ' ')" \
    STAGE_SCRIPT_cts=grade/cts.tcl \
    STAGE_SOURCES_cts="flow/cts.tcl grade/spares.tcl eco/spare_plan.py flow/scan_restitch.tcl flow/hold_buffers.tcl flow/power.tcl $(POWER_VCD)"
GRADE_MAKE = $(MAKE) $(GRADE_SETTINGS)

# a base flow target in the grade's build: make grade-FLOWTARGET, for example
# make grade-synth or make grade-detail_place
grade-%: $(GRADE_FILES)
	$(GRADE_MAKE) $*

# the grade's layout to GDS
.PHONY: grade
grade: $(GRADE_FILES)
	$(GRADE_MAKE) $(GRADE_BUILD)/final.gds

# Release 1.4's layout joins the released sums (eco/released_layouts.txt)
released-layouts-check: grade

# lock, design and every bench run, then mutants and coverage, of the
# grade's RTL
.PHONY: grade-function grade-mutants
grade-function: $(GRADE_FILES)
	signoff run $(GRADE_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/g1200_function

grade-mutants: $(GRADE_FILES)
	signoff run $(GRADE_CONFIG) -j $(JOBS) --only mutants,coverage --out build/signoff/g1200_mutants

# the whole sign-off of the grade (about 35 minutes and 30 GB)
.PHONY: grade-signoff-run
grade-signoff-run: grade
	signoff run $(GRADE_CONFIG) -j 8 --out build/signoff/g1200

# Own checks of the grade's layout: floorplan, scan and slots on the frozen
# outline, the SLVT share, the spare rules, the reset x-check of its RTL and
# scan shift through every chain with its seeded failures
.PHONY: grade-own-checks grade-reset-xcheck
grade-reset-xcheck: $(GRADE_FILES)
	mkdir -p $(GRADE_BUILD)/checks
	$(SIMULATE_4STATE) -f $(GRADE_FILES) $(GRADE_SRC)/tb/reset_xcheck_tb.sv \
	    --top reset_xcheck_tb > $(GRADE_BUILD)/checks/reset_xcheck.log 2>&1
	grep -q '^RESET XCHECK PASS$$' $(GRADE_BUILD)/checks/reset_xcheck.log

grade-own-checks: grade grade-reset-xcheck
	mkdir -p $(GRADE_BUILD)/checks
	$(PYTHON) scripts/check_floorplan.py --def $(GRADE_BUILD)/final.def --netlist $(GRADE_BUILD)/synth.v \
	    --lef $(LEF_FILES) --flow flow --slots $(GRADE_BUILD)/reports/slots.tsv \
	    --frozen-outline $(BASE_UTILIZATION) | tee $(GRADE_BUILD)/checks/floorplan.txt
	$(PYTHON) scripts/check_vt.py $(GRADE_BUILD)/final.def | tee $(GRADE_BUILD)/checks/vt.txt
	$(PYTHON) scripts/check_spares.py --def $(GRADE_BUILD)/final.def --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	    | tee $(GRADE_BUILD)/checks/spares.txt
	$(MAKE) scan-shift scan-shift-faults SCAN_NETLIST=$(GRADE_BUILD)/final.v SCAN_DEF=$(GRADE_BUILD)/final.def \
	    SCAN_BUILD=$(GRADE_BUILD)/scan

# Clock arrival at every register by branch of the tree (the clock gate that
# its clock passes last, or the plain tree), at the slow corner on the
# sign-off run's extraction, with the spread of the branches' means
GRADE_SIGNOFF = build/signoff/g1200
.PHONY: grade-clock-branches
grade-clock-branches: grade/clock_branches.tcl scripts/clock_branches.py
	test -s $(GRADE_BUILD)/final.odb -a -s $(GRADE_SIGNOFF)/parasitics/SS.spef
	mkdir -p $(GRADE_BUILD)/clock
	CLOCK_BRANCH_DB=$(GRADE_BUILD)/final.odb CLOCK_BRANCH_SPEF=$(GRADE_SIGNOFF)/parasitics/SS.spef \
	    CLOCK_BRANCH_OUT=$(GRADE_BUILD)/clock/branches.tsv SDC_FILE=$(GRADE_SDC) \
	    $(PLACE_ROUTE) -log $(GRADE_BUILD)/clock/branches.log grade/clock_branches.tcl > /dev/null
	grep -q '^clock branches written' $(GRADE_BUILD)/clock/branches.log
	$(PYTHON) scripts/clock_branches.py $(GRADE_BUILD)/clock/branches.tsv | tee $(GRADE_BUILD)/clock/branches.txt

# the grade's power and clock table from its sign-off run
.PHONY: grade-power-breakdown
grade-power-breakdown:
	$(GRADE_MAKE) power-breakdown BREAKDOWN_SIGNOFF=$(GRADE_SIGNOFF) BREAKDOWN_LAYOUT=$(GRADE_BUILD)

# hand-off views of the grade, written and checked as for the base
.PHONY: grade-handoff grade-handoff-check
GRADE_HANDOFF = HANDOFF_SOURCE=$(GRADE_BUILD) HANDOFF_SDC_PREFIX=constraints/$(GRADE)
grade-handoff: grade
	$(GRADE_MAKE) handoff $(GRADE_HANDOFF)

grade-handoff-check: grade
	$(GRADE_MAKE) handoff-check $(GRADE_HANDOFF)

# the run record's picture of the grade, spares marked
.PHONY: grade-picture
grade-picture: grade
	$(MAKE) picture PICTURE_DEF=$(GRADE_BUILD)/final.def PICTURE_FILE=doc/images/r24_layout.png

# CI of the grade: lock, design and bench of its RTL, its flow through global
# placement and scan stitching with the constraint, macro and supply checks,
# the stitched netlist against the RTL, the floorplan targets, and the early
# sign-off on the stitched DEF
.PHONY: grade-check grade-flow-check grade-early
grade-flow-check: $(GRADE_FILES)
	$(GRADE_MAKE) flow-check

grade-early: grade-flow-check
	signoff run $(GRADE_CONFIG) --early $(GRADE_BUILD)/scan_chains.def --out build/signoff/g1200_early

grade-check: grade-function grade-flow-check grade-early

# The own equivalence check of the grade's routed netlist against its RTL,
# with the hints of the one synthesis run behind it
.PHONY: grade-equiv
grade-equiv: grade
	$(MAKE) eco-equiv -o $(GRADE_BUILD)/final.v -o $(GRADE_FILES) ECO_EQUIV_NETLIST=$(GRADE_BUILD)/final.v \
	    ECO_EQUIV_FILES=$(GRADE_FILES) ECO_EQUIV_HINTS=$(GRADE_BUILD)/synth_hints \
	    ECO_EQUIV_DIR=$(GRADE_BUILD)/equiv_final ECO_EQUIV_BUDGET_S=1800

# Spare pins reachable on M2 in each routed layout with spares, by the rule
# that placed release 1.3's spares. Not in make signoff: it fails on both
# (signoff/pending, spare_access).
.PHONY: spare-access-check
spare-access-check:
	status=0; for layout in $(SPARES_BUILD) $(METAL_BUILD) $(GRADE_BUILD); do \
	    echo "$$layout:"; $(PYTHON) scripts/check_spare_access.py $$layout/final.def --lef $(TECH_LEF) $(SC_LEF) \
	    | tail -4 || status=1; done; exit $$status
