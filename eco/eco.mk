# Release 1.2: the gapped-CORESET ECO on the release 1.1 layout
#
# The RTL and bench patches are applied to copies under build/eco/src, never
# to rtl/ or tb/.

ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_CONFIG = signoff/kokopo_pdcch_eco.toml
ECO_PATCHES = eco/rtl.patch eco/bench.patch
ECO_SOURCES = $(ECO_SRC)/sources.sig

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)

$(ECO_BUILD)/sources.sig: FORCE
	$(call signature,$(ECO_PATCHES) rtl/*.sv tb/*.sv tb/macros/*.sv,)

$(ECO_SOURCES): $(ECO_BUILD)/sources.sig
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    if [ -s $$patch ]; then patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch; fi; done
	cp $< $@

# RTL file list of the patched design, as build/rtl_files.f for the base
$(ECO_BUILD)/rtl_files.f: eco/design.json $(ECO_SOURCES)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('eco/design.json'))['files']))" > $@
	ls $(ECO_SRC)/tb/macros/*.sv >> $@

# lock, design and every bench run of the patched RTL
.PHONY: eco-function eco-mutants
eco-function: $(ECO_SOURCES)
	signoff run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/eco_function

eco-mutants: $(ECO_SOURCES)
	signoff run $(ECO_CONFIG) -j $(JOBS) --only mutants,coverage --out build/signoff/eco_mutants

# synthesis of the patched RTL by the base's script and settings
ECO_SYNTH = $(ECO_BUILD)/synth.v
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_LOGS = $(ECO_BUILD)/logs

$(ECO_BUILD)/synth.sig: FORCE $(ECO_BUILD)/rtl_files.f
	$(call signature,tools/synth.tcl $(SDC_FILE) $(ECO_BUILD)/rtl_files.f $$(cat $(ECO_BUILD)/rtl_files.f),$(TOOL_THREADS) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL))

$(ECO_SYNTH): $(ECO_BUILD)/synth.sig
	mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $@
	RTL_FILE_LIST=$(ECO_BUILD)/rtl_files.f SYNTH_NETLIST=$@ SYNTH_HINTS=$(ECO_BUILD)/synth_hints \
	    REPORTS_DIR=$(ECO_REPORTS) $(SYNTHESIZE) > $(ECO_LOGS)/synth.log 2>&1
	test -f $@

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

# The ECO layout: the patched netlist in the base layout's form, then the
# ECO's stages on the release 1.1 database that make rebuilds (route_eco.odb,
# before fill), then fill and GDS by the base flow's scripts in build/eco
ECO_NETLIST = $(ECO_BUILD)/eco_input.v
ECO_ENV = ECO_RESULTS=$(ECO_BUILD) ECO_NETLIST=$(ECO_NETLIST) REPORTS_DIR=$(ECO_REPORTS) LOG_DIR=$(ECO_LOGS)

$(ECO_NETLIST): $(ECO_SYNTH) $(FLOW_BUILD)/final.v $(SYNTH_NETLIST) eco/prepare_netlist.py
	$(PYTHON) eco/prepare_netlist.py --synth $(ECO_SYNTH) --layout $(FLOW_BUILD)/final.v \
	    --base-synth $(SYNTH_NETLIST) --out $@ --summary $(ECO_BUILD)/eco_input.json

$(ECO_BUILD)/eco_place.sig: FORCE
	$(call signature,eco/eco_place.tcl tools/eco_hooks.tcl $(FLOW_SCRIPTS),$(FLOW_SETTINGS))
$(ECO_BUILD)/eco_route.sig: FORCE
	$(call signature,eco/eco_route.tcl tools/eco_hooks.tcl $(FLOW_SCRIPTS),$(FLOW_SETTINGS))

$(ECO_BUILD)/eco_place.odb: $(ECO_BUILD)/eco_place.sig $(ECO_NETLIST) $(FLOW_BUILD)/route_eco.odb
	mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $@
	$(ECO_ENV) /usr/bin/time -v -o $(ECO_LOGS)/eco_place.time $(PLACE_ROUTE) -log $(ECO_LOGS)/eco_place.log eco/eco_place.tcl
	test -f $@

$(ECO_BUILD)/route_eco.odb: $(ECO_BUILD)/eco_route.sig $(ECO_BUILD)/eco_place.odb
	rm -f $@
	$(ECO_ENV) /usr/bin/time -v -o $(ECO_LOGS)/eco_route.time $(PLACE_ROUTE) -log $(ECO_LOGS)/eco_route.log eco/eco_route.tcl
	test -f $@

ECO_FINAL = $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v
$(ECO_FINAL) &: $(ECO_BUILD)/route_eco.odb $(FLOW_BUILD)/filler.sig $(BUMP_FILES)
	cp $(BUMP_FILES) $(ECO_BUILD)/
	rm -f $(ECO_FINAL)
	RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_REPORTS) LOG_DIR=$(ECO_LOGS) \
	    $(PLACE_ROUTE) -log $(ECO_LOGS)/filler.log flow/filler.tcl
	test -f $(ECO_BUILD)/final.odb -a -f $(ECO_BUILD)/final.def -a -f $(ECO_BUILD)/final.v

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/stream_gds.py
	rm -f $@
	$(PYTHON_EXE) flow/stream_gds.py --def $< --top $(DESIGN_NAME) --out $@ \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	    --gds $(CELL_GDS) --allow-empty fakeram > $(ECO_LOGS)/gds.log 2>&1 || (cat $(ECO_LOGS)/gds.log; exit 1)

.PHONY: eco eco-place eco-route
eco-place: $(ECO_BUILD)/eco_place.odb
eco-route: $(ECO_BUILD)/route_eco.odb
eco: $(ECO_BUILD)/final.gds

# the frozen comparison starts from the release 1.1 database before fill
$(ECO_BUILD)/base_route_eco.def: $(FLOW_BUILD)/route_eco.odb eco/write_def.tcl
	mkdir -p $(ECO_LOGS)
	ECO_RESULTS=$(ECO_BUILD) $(PLACE_ROUTE) -log $(ECO_LOGS)/write_def.log eco/write_def.tcl
	test -f $@

# The committed [frozen] table must name exactly what the rebuilt ECO changes
.PHONY: eco-except eco-except-check
eco-except: $(ECO_BUILD)/base_route_eco.def $(ECO_BUILD)/final.def
	$(PYTHON) eco/frozen_except.py --start $< --final $(ECO_BUILD)/final.def --out signoff/kokopo_pdcch_eco_frozen.toml

eco-except-check: $(ECO_BUILD)/base_route_eco.def $(ECO_BUILD)/final.def
	$(PYTHON) eco/frozen_except.py --start $< --final $(ECO_BUILD)/final.def --out signoff/kokopo_pdcch_eco_frozen.toml --check

# the whole sign-off of the ECO layout (about 20 minutes, 30 GB: run no other
# large job beside it)
.PHONY: eco-signoff-run
eco-signoff-run: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.def $(ECO_NETLIST) $(ECO_BUILD)/base_route_eco.def eco-except-check
	signoff run $(ECO_CONFIG) -j 8 --out build/signoff/eco

# The own checks on the ECO: the reset x-check of the patched RTL, scan shift
# through every chain of the ECO netlist with its seeded failure, floorplan
# and slot checks and the SLVT share on the ECO layout
.PHONY: eco-own-checks eco-reset-xcheck eco-check-floorplan eco-check-vt eco-scan-shift
eco-reset-xcheck: $(ECO_BUILD)/rtl_files.f
	mkdir -p $(ECO_BUILD)/checks
	$(SIMULATE_4STATE) -f $(ECO_BUILD)/rtl_files.f $(ECO_SRC)/tb/reset_xcheck_tb.sv \
	    --top reset_xcheck_tb > $(ECO_BUILD)/checks/reset_xcheck.log 2>&1
	grep -q '^RESET XCHECK PASS$$' $(ECO_BUILD)/checks/reset_xcheck.log

# The outline is frozen at release 1.1, so the ECO's utilization is judged by
# the specification's rule for a frozen outline (doc/plan.rst, Floorplan):
# at most 60%, beside the base's 56.76%.
eco-check-floorplan: $(ECO_BUILD)/final.def $(ECO_SYNTH)
	mkdir -p $(ECO_BUILD)/checks
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_BUILD)/final.def --netlist $(ECO_SYNTH) \
	    --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --flow flow --slots $(REPORTS_DIR)/slots.tsv \
	    --frozen-outline 56.76 | tee $(ECO_BUILD)/checks/floorplan.txt

eco-check-vt: $(ECO_BUILD)/final.def
	$(PYTHON) scripts/check_vt.py $(ECO_BUILD)/final.def

eco-scan-shift: $(ECO_BUILD)/final.v $(ECO_BUILD)/final.def
	$(MAKE) scan-shift scan-shift-faults SCAN_NETLIST=$(ECO_BUILD)/final.v SCAN_DEF=$(ECO_BUILD)/final.def \
	    SCAN_BUILD=$(ECO_BUILD)/scan

eco-own-checks: eco-reset-xcheck eco-check-floorplan eco-check-vt eco-scan-shift

# the README's picture: the ECO layout with the cells that the ECO added marked
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final.def $(ECO_BUILD)/base_route_eco.def
	$(MAKE) picture PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_FILE=doc/images/r17_layout.png \
	    PICTURE_ARGS="--added-since $(ECO_BUILD)/base_route_eco.def"
