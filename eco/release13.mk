# Release 1.3: spare cells in the release 1.2 layout (the spare base), and a
# metal-only ECO on it that changes fft_ready at a CORESET's last RE. Each
# stage is redone when the content of its scripts or inputs changes.

SPARES_BUILD ?= build/spares
SPARES_REPORTS = $(SPARES_BUILD)/reports
SPARES_LOGS = $(SPARES_BUILD)/logs
SPARES_CONFIG = signoff/kokopo_pdcch_spares.toml
LEF_FILES = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# Held-wire routing of a stage's listed nets: DIR/held.def from a patched DEF
# and DIR/route_nets.txt, on the given layers, with every other net's wiring
# kept (eco/held_route.tcl)
define held_route
	mkdir -p $(2)/reports $(2)/logs
	rm -f $(2)/held.def
	HELD_ROUTE_DEF=$(1) HELD_ROUTE_NETS=$(2)/route_nets.txt HELD_ROUTE_LAYERS=$(3) \
	    HELD_ROUTE_DRC=$(2)/reports/held_route_drc.rpt HELD_ROUTE_OUT=$(2)/held_scratch.def \
	    $(PLACE_ROUTE) -log $(2)/logs/held_route.log eco/held_route.tcl
	! grep -q 'violation type' $(2)/reports/held_route_drc.rpt
	$(PYTHON) eco/held_route.py --patched $(1) --routed $(2)/held_scratch.def --nets $(2)/route_nets.txt \
	    --out $(2)/held.def
	rm -f $(2)/held_scratch.def
endef

# a routed stage's DEF as its database, then fill (none where the rows are
# full), the final views and the routed timing, and the GDS
define finish
	ECO_DEF=$(1)/held.def ECO_DB=$(1)/route_eco.odb $(PLACE_ROUTE) -log $(1)/logs/read_def.log eco/read_def.tcl
	cp $(BUMP_FILES) $(1)/
	rm -f $(1)/final.odb $(1)/final.def $(1)/final.v $(1)/final.gds
	RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports LOG_DIR=$(1)/logs $(PLACE_ROUTE) -log $(1)/logs/filler.log flow/filler.tcl
	$(PYTHON_EXE) flow/stream_gds.py --def $(1)/final.def --top $(DESIGN_NAME) --out $(1)/final.gds \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_FILES) \
	    --gds $(CELL_GDS) --allow-empty fakeram > $(1)/logs/gds.log 2>&1 || (cat $(1)/logs/gds.log; exit 1)
	test -f $(1)/final.def -a -f $(1)/final.v -a -f $(1)/final.gds
endef

# the start of the spare base: release 1.2's routed database before fill,
# also the start of its [frozen] comparison
$(SPARES_BUILD)/base_route_eco.def: $(ECO_BUILD)/route_eco.odb eco/write_def.tcl
	mkdir -p $(SPARES_LOGS)
	RESULTS_DIR=$(ECO_BUILD) ECO_RESULTS=$(SPARES_BUILD) $(PLACE_ROUTE) -log $(SPARES_LOGS)/write_def.log eco/write_def.tcl
	test -f $@

$(SPARES_BUILD)/plan.sig: FORCE
	$(call signature,eco/spare_plan.py,)
$(SPARES_BUILD)/clusters.tsv: $(SPARES_BUILD)/plan.sig $(SPARES_BUILD)/base_route_eco.def
	$(PYTHON) eco/spare_plan.py --def $(SPARES_BUILD)/base_route_eco.def --lef $(SC_LEF) $(ADDITIONAL_LEFS) --out $@

# spares and ties on free sites, with the tie nets to route
SPARES_PLACED = $(SPARES_BUILD)/spares_placed
$(SPARES_BUILD)/place.sig: FORCE
	$(call signature,eco/spares_place.tcl flow/open.tcl,$(TOOL_THREADS))
$(SPARES_PLACED).def $(SPARES_PLACED).v $(SPARES_BUILD)/route_nets.txt &: $(SPARES_BUILD)/place.sig \
    $(SPARES_BUILD)/clusters.tsv $(ECO_BUILD)/route_eco.odb
	rm -f $(SPARES_PLACED).def
	SPARE_START=$(ECO_BUILD)/route_eco.odb SPARE_PLAN=$(SPARES_BUILD)/clusters.tsv \
	    SPARE_NETS=$(SPARES_BUILD)/route_nets.txt SPARE_PLACED=$(SPARES_PLACED) \
	    $(PLACE_ROUTE) -log $(SPARES_LOGS)/spares_place.log eco/spares_place.tcl
	test -f $(SPARES_PLACED).def

# the tie nets are local and route on M2 to M4
$(SPARES_BUILD)/route.sig: FORCE
	$(call signature,eco/held_route.tcl eco/held_route.py eco/read_def.tcl flow/open.tcl flow/filler.tcl \
	    flow/corners.tcl flow/stream_gds.py,$(TOOL_THREADS) M2-M4)
SPARES_FINAL = $(SPARES_BUILD)/final.odb $(SPARES_BUILD)/final.def $(SPARES_BUILD)/final.v $(SPARES_BUILD)/final.gds
$(SPARES_FINAL) &: $(SPARES_BUILD)/route.sig $(SPARES_PLACED).def $(SPARES_BUILD)/route_nets.txt $(BUMP_FILES)
	$(call held_route,$(SPARES_PLACED).def,$(SPARES_BUILD),M2-M4)
	$(call finish,$(SPARES_BUILD))

.PHONY: spares
spares: $(SPARES_BUILD)/final.gds

# The metal-only ECO on the spare base
METAL_BUILD ?= build/metal
METAL_REPORTS = $(METAL_BUILD)/reports
METAL_LOGS = $(METAL_BUILD)/logs
METAL_CONFIG = signoff/kokopo_pdcch_metal.toml
METAL_PATCHED = $(METAL_BUILD)/metal_patched

$(METAL_BUILD)/edit.sig: FORCE
	$(call signature,eco/metal_edit.tcl flow/open.tcl,$(TOOL_THREADS))
$(METAL_PATCHED).def $(METAL_PATCHED).v $(METAL_BUILD)/route_nets.txt &: $(METAL_BUILD)/edit.sig \
    $(SPARES_BUILD)/final.odb
	mkdir -p $(METAL_REPORTS) $(METAL_LOGS)
	rm -f $(METAL_PATCHED).def
	METAL_START=$(SPARES_BUILD)/final.odb METAL_NETS=$(METAL_BUILD)/route_nets.txt METAL_PATCHED=$(METAL_PATCHED) \
	    $(PLACE_ROUTE) -log $(METAL_LOGS)/metal_edit.log eco/metal_edit.tcl
	test -f $(METAL_PATCHED).def

# The four nets keep the wires they have and the router completes them on
# M2 to M7, which keeps M8 and M9 as they are. Limited to M2 to M4, the
# router takes away the wires that two of the nets have above M4.
$(METAL_BUILD)/route.sig: FORCE
	$(call signature,eco/held_route.tcl eco/held_route.py eco/read_def.tcl flow/open.tcl flow/filler.tcl \
	    flow/corners.tcl flow/stream_gds.py,$(TOOL_THREADS) M2-M7)
METAL_FINAL = $(METAL_BUILD)/final.odb $(METAL_BUILD)/final.def $(METAL_BUILD)/final.v $(METAL_BUILD)/final.gds
$(METAL_FINAL) &: $(METAL_BUILD)/route.sig $(METAL_PATCHED).def $(METAL_BUILD)/route_nets.txt $(BUMP_FILES)
	$(call held_route,$(METAL_PATCHED).def,$(METAL_BUILD),M2-M7)
	$(call finish,$(METAL_BUILD))

.PHONY: metal
metal: $(METAL_BUILD)/final.gds

# own checks of both stages: every other net keeps its wiring, and the spare
# rules hold
.PHONY: spares-held-check metal-held-check spares-check metal-spares-check
spares-held-check: $(SPARES_BUILD)/final.def $(SPARES_BUILD)/base_route_eco.def
	$(PYTHON) eco/held_check.py --start $(SPARES_BUILD)/base_route_eco.def --final $(SPARES_BUILD)/final.def \
	    --routed $(SPARES_BUILD)/route_nets.txt

metal-held-check: $(METAL_BUILD)/final.def $(SPARES_BUILD)/final.def
	$(PYTHON) eco/held_check.py --start $(SPARES_BUILD)/final.def --final $(METAL_BUILD)/final.def \
	    --routed $(METAL_BUILD)/route_nets.txt

spares-check: $(SPARES_BUILD)/final.def
	$(PYTHON) scripts/check_spares.py --def $< --lef $(SC_LEF) $(ADDITIONAL_LEFS)

metal-spares-check: $(METAL_BUILD)/final.def
	$(PYTHON) scripts/check_spares.py --def $< --lef $(SC_LEF) $(ADDITIONAL_LEFS)

# The release 1.3 RTL and bench: release 1.2's patches and this release's,
# applied to copies under build/eco13/src, never to rtl/ or tb/
ECO13_BUILD = build/eco13
ECO13_SRC = $(ECO13_BUILD)/src
ECO13_PATCHES = eco/rtl.patch eco/bench.patch eco/rtl_1_3.patch eco/bench_1_3.patch
ECO13_SOURCES = $(ECO13_SRC)/sources.sig
ECO13_DESIGN = eco/design_1_3.json

.PHONY: eco13-sources
eco13-sources: $(ECO13_SOURCES)

$(ECO13_BUILD)/sources.sig: FORCE
	$(call signature,$(ECO13_PATCHES) rtl/*.sv tb/*.sv tb/macros/*.sv,)

$(ECO13_SOURCES): $(ECO13_BUILD)/sources.sig
	rm -rf $(ECO13_SRC)
	mkdir -p $(ECO13_SRC)
	cp -r rtl tb $(ECO13_SRC)/
	for patch in $(ECO13_PATCHES); do patch -d $(ECO13_SRC) -p1 --no-backup-if-mismatch -s < $$patch; done
	cp $< $@

$(ECO13_BUILD)/rtl_files.f: $(ECO13_DESIGN) $(ECO13_SOURCES)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(ECO13_DESIGN)'))['files']))" > $@
	ls $(ECO13_SRC)/tb/macros/*.sv >> $@

# Releases 1.1, 1.2 and both layouts of 1.3 rebuilt exactly
.PHONY: released-layouts-check
released-layouts-check: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.gds \
    $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.gds $(SPARES_FINAL) $(METAL_FINAL)
	$(PYTHON) scripts/check_released.py --sums eco/released_layouts.txt

# The whole sign-off of each release 1.3 layout
.PHONY: spares-signoff-run metal-signoff-run
spares-signoff-run: $(SPARES_FINAL) $(SPARES_PLACED).v $(SPARES_BUILD)/base_route_eco.def $(ECO_SOURCES)
	signoff run $(SPARES_CONFIG) -j 8 --out build/signoff/spares

metal-signoff-run: $(METAL_FINAL) $(METAL_PATCHED).v $(SPARES_FINAL) $(ECO13_SOURCES)
	signoff run $(METAL_CONFIG) -j 8 --out build/signoff/metal

# Own checks of a release 1.3 layout in DIR: floorplan, scan and slots on the
# frozen outline (its utilization against the base's 56.76%), the SLVT share,
# the spare rules, held wiring, and scan shift through every chain with its
# seeded failures
BASE_UTILIZATION = 56.76
define layout_checks
	mkdir -p $(1)/checks
	$(PYTHON) scripts/check_floorplan.py --def $(1)/final.def --netlist $(ECO_SYNTH) \
	    --lef $(LEF_FILES) --flow flow --slots $(REPORTS_DIR)/slots.tsv --frozen-outline $(BASE_UTILIZATION) \
	    | tee $(1)/checks/floorplan.txt
	$(PYTHON) scripts/check_vt.py $(1)/final.def | tee $(1)/checks/vt.txt
	$(PYTHON) scripts/check_spares.py --def $(1)/final.def --lef $(SC_LEF) $(ADDITIONAL_LEFS) | tee $(1)/checks/spares.txt
	$(PYTHON) eco/held_check.py --start $(2) --final $(1)/final.def --routed $(1)/route_nets.txt \
	    | tee $(1)/checks/held.txt
	$(MAKE) scan-shift scan-shift-faults SCAN_NETLIST=$(1)/final.v SCAN_DEF=$(1)/final.def SCAN_BUILD=$(1)/scan
endef

.PHONY: spares-own-checks metal-own-checks eco13-reset-xcheck
spares-own-checks: $(SPARES_FINAL) $(SPARES_BUILD)/base_route_eco.def $(ECO_SYNTH) eco-reset-xcheck
	$(call layout_checks,$(SPARES_BUILD),$(SPARES_BUILD)/base_route_eco.def)

# the reset x-check of the release 1.3 RTL
eco13-reset-xcheck: $(ECO13_BUILD)/rtl_files.f
	mkdir -p $(ECO13_BUILD)/checks
	$(SIMULATE_4STATE) -f $(ECO13_BUILD)/rtl_files.f $(ECO13_SRC)/tb/reset_xcheck_tb.sv \
	    --top reset_xcheck_tb > $(ECO13_BUILD)/checks/reset_xcheck.log 2>&1
	grep -q '^RESET XCHECK PASS$$' $(ECO13_BUILD)/checks/reset_xcheck.log

metal-own-checks: $(METAL_FINAL) $(SPARES_FINAL) $(ECO_SYNTH) eco13-reset-xcheck spare-table-check
	$(call layout_checks,$(METAL_BUILD),$(SPARES_BUILD)/final.def)

# lock, design and every bench run of the release 1.3 RTL, the gapped and
# ready_last runs included
.PHONY: metal-function metal-mutants
metal-function: $(ECO13_SOURCES)
	signoff run $(METAL_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/metal_function

metal-mutants: $(ECO13_SOURCES)
	signoff run $(METAL_CONFIG) -j $(JOBS) --only mutants,coverage --out build/signoff/metal_mutants

# the README's picture: the metal ECO's layout with the spare and tie cells
# and the ECO's nets marked
.PHONY: metal-picture
metal-picture: $(METAL_BUILD)/final.def $(METAL_BUILD)/route_nets.txt
	$(MAKE) picture PICTURE_DEF=$(METAL_BUILD)/final.def PICTURE_FILE=doc/images/r18_layout.png \
	    PICTURE_ARGS="--nets $$(cat $(METAL_BUILD)/route_nets.txt | tr '\n' ' ') --nets-label 'net of the metal ECO'"

# the integration notes' table of spare clusters, from the released layout
.PHONY: spare-table spare-table-check
spare-table: $(METAL_BUILD)/final.def
	$(PYTHON) eco/spare_table.py --def $< --lef $(SC_LEF) --out doc/spare_clusters.rst

spare-table-check: $(METAL_BUILD)/final.def
	$(PYTHON) eco/spare_table.py --def $< --lef $(SC_LEF) --out doc/spare_clusters.rst --check

# The own equivalence check of the ECO netlists against their patched RTL:
# release 1.2's routed netlist and the spare base's against release 1.2's
# RTL, the metal ECO's against release 1.3's, three jobs side by side. A
# netlist that holds the logic of two synthesis runs is left undecided by the
# checker (exit 2, doc/design_review.rst, Release 1.2 review); that outcome is
# a listed miss (signoff/pending) and is printed, and any other failure stops.
# The three jobs' makes take the netlists as built (-o), since side by side
# they would rewrite the same stage signatures at once.
EQUIV_ECOS_BUDGET_S ?= 900
EQUIV_ECOS_MAKE = $(MAKE) eco-equiv ECO_EQUIV_BUDGET_S=$(EQUIV_ECOS_BUDGET_S) \
    -o $(ECO_BUILD)/final.v -o $(SPARES_BUILD)/final.v -o $(METAL_BUILD)/final.v \
    -o $(ECO_BUILD)/rtl_files.f -o $(ECO13_BUILD)/rtl_files.f
.PHONY: equiv-ecos
equiv-ecos: $(ECO_BUILD)/final.v $(SPARES_BUILD)/final.v $(METAL_BUILD)/final.v \
    $(ECO_BUILD)/rtl_files.f $(ECO13_BUILD)/rtl_files.f
	$(EQUIV_ECOS_MAKE) > $(ECO_BUILD)/equiv.log 2>&1 & first=$$!; \
	$(EQUIV_ECOS_MAKE) ECO_EQUIV_NETLIST=$(SPARES_BUILD)/final.v \
	    ECO_EQUIV_DIR=$(SPARES_BUILD)/equiv > $(SPARES_BUILD)/equiv.log 2>&1 & second=$$!; \
	$(EQUIV_ECOS_MAKE) ECO_EQUIV_NETLIST=$(METAL_BUILD)/final.v \
	    ECO_EQUIV_FILES=$(ECO13_BUILD)/rtl_files.f ECO_EQUIV_DIR=$(METAL_BUILD)/equiv > $(METAL_BUILD)/equiv.log 2>&1 & third=$$!; \
	status=0; \
	for job in "$$first $(ECO_BUILD)" "$$second $(SPARES_BUILD)" "$$third $(METAL_BUILD)"; do \
	    set -- $$job; code=0; wait $$1 || code=$$?; \
	    head -3 $$2/equiv/summary.txt 2>/dev/null || { echo "$$2: no summary"; status=1; }; \
	    if [ $$code -ne 0 ] && ! grep -q '$(ECO_EQUIV_UNDECIDED)' $$2/equiv/summary.txt 2>/dev/null; then status=1; fi; \
	done; exit $$status
