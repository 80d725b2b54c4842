# Synthesis and layout to GDS, one database a stage under build/flow
#
# The top Makefile includes tools/tools.mk first, then this file.

export DESIGN_NAME = kokopo_pdcch
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

FLOW_BUILD ?= build/flow
export RESULTS_DIR = $(FLOW_BUILD)
export REPORTS_DIR = $(FLOW_BUILD)/reports
export LOG_DIR = $(FLOW_BUILD)/logs

# kit views: slow corner, LVT first, then RVT and SLVT; the macros last
VT_TAGS = L R SL
VT_NAMES = LVT RVT SLVT
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS = $(foreach vt,$(VT_NAMES), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_NAMES = fakeram_256x128 fakeram7_128x64
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
export LIB_FILES = $(SLOW_LIBS) $(MACRO_LIBS)

# fast corner for hold, from the clock tree on
FAST_LIBS = $(foreach vt,$(VT_NAMES), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
export FAST_LIB_FILES = $(FAST_LIBS) $(MACRO_LIBS)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

# synthesis
# The kit's small and fractional sizes crowd the pins, scan flops come in at
# the swap, and DFFHQx4 has no scan twin.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN*
export RTL_FILE_LIST = build/rtl_files.f
export SDC_FILE = constraints/kokopo_pdcch_func.sdc
export SYNTH_NETLIST = $(FLOW_BUILD)/synth.v
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_L
RTL_FILES = $(filter rtl/%,$(shell cat $(RTL_FILE_LIST) 2>/dev/null))

# layout
PLACE_STAGES = floorplan macros tapcell pdn pins scan slices global_place scan_chains detail_place
ROUTE_STAGES = cts global_route detail_route route_eco
STAGES = $(PLACE_STAGES) $(ROUTE_STAGES)
STAGE_DBS = $(foreach stage,$(STAGES),$(FLOW_BUILD)/$(stage).odb)
FLOW_SCRIPTS = flow/open.tcl flow/corners.tcl $(SDC_FILE)

# Content signatures: a stage is redone when the content of its scripts,
# constraints or settings changes, not their dates. A .sig file is rewritten
# only when its content changes, and the stage depends on it alone.
.PHONY: FORCE
FORCE:
define signature
	mkdir -p $(@D)
	{ sha256sum $(1); echo '$(2)'; } > $@.new
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: synth $(STAGES) place route filler gds flow-clean

synth: $(SYNTH_NETLIST)

$(FLOW_BUILD)/synth.sig: FORCE $(RTL_FILE_LIST)
	$(call signature,tools/synth.tcl $(SDC_FILE) $(RTL_FILE_LIST) $(RTL_FILES),$(TOOL_THREADS) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL))

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth.sig
	mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	rm -f $@
	/usr/bin/time -v -o $(LOG_DIR)/synth.time $(SYNTHESIZE) > $(LOG_DIR)/synth.log 2>&1
	test -f $@

# cell counts by unit, from a run that keeps the units apart
UNIT_MODULES = pdcch_axi_regs pdcch_ctrl pdcch_chest pdcch_intf pdcch_solver pdcch_lane_ctrl \
    pdcch_lane pdcch_ranker pdcch_llr_mem pdcch_sram_256x128 pdcch_sram_128x64 pdcch_raw_arb \
    pdcch_wht_arb pdcch_reset_sync
.PHONY: synth-units
synth-units: tools/synth.tcl $(SDC_FILE) $(RTL_FILE_LIST) $(RTL_FILES)
	mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	SYNTH_UNITS="$(UNIT_MODULES)" $(SYNTHESIZE) > $(LOG_DIR)/synth_units.log 2>&1
	cat $(REPORTS_DIR)/synth_units.txt

$(FLOW_BUILD)/floorplan.odb: $(SYNTH_NETLIST) $(SDC_FILE)
$(FLOW_BUILD)/macros.odb: $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/tapcell.odb: $(FLOW_BUILD)/macros.odb
$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/tapcell.odb
$(FLOW_BUILD)/pins.odb: $(FLOW_BUILD)/pdn.odb
$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/pins.odb
$(FLOW_BUILD)/slices.odb: $(FLOW_BUILD)/scan.odb
$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/slices.odb
$(FLOW_BUILD)/scan_chains.odb: $(FLOW_BUILD)/global_place.odb
$(FLOW_BUILD)/detail_place.odb: $(FLOW_BUILD)/scan_chains.odb
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/detail_place.odb
STAGE_SOURCES_global_place = flow/power.tcl $(POWER_VCD)
STAGE_SOURCES_cts = flow/scan_restitch.tcl flow/hold_buffers.tcl flow/power.tcl $(POWER_VCD)
STAGE_SOURCES_global_route = flow/power.tcl $(POWER_VCD)
$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/cts.odb
$(FLOW_BUILD)/detail_route.odb: $(FLOW_BUILD)/global_route.odb
$(FLOW_BUILD)/route_eco.odb: $(FLOW_BUILD)/detail_route.odb
STAGE_SOURCES_route_eco = flow/power.tcl $(POWER_VCD)

# global-route capacity kept back by layer (share)
export GRT_ADJUST_M2 ?= 0.4
export GRT_ADJUST_M3 ?= 0.3
export GRT_ADJUST_M4 ?= 0.2
export GRT_ADJUST_UPPER ?= 0.1

# Hold repair at the tree and at global route aims this far above the SDC's
# hold uncertainty (ps). The routed ECO repairs what is left on extracted
# wires, so the early repair keeps no margin.
export HOLD_MARGIN_PS ?= 0

# Clock tree: slew aim at the registers and skew limit (ps). A 60 ps aim lets
# each leaf drive more registers, which took about a quarter of the tree's
# buffers out.
export CTS_MAX_SLEW_PS ?= 60
export CTS_MAX_SKEW_PS ?= 40
export SRAM_CLOCK_LEAD_PS ?= 40

# Port activity of the workload for the repairs' power price, and that price
# (share of area that 1% of power is worth). From 2 on, placement also lines
# registers up along their clock.
export POWER_VCD ?= $(WORKLOAD_VCD)
export AREA_PER_POWER ?= 2
export SPEND_SLACK ?= 0
$(foreach stage,global_place cts global_route route_eco,$(FLOW_BUILD)/$(stage).sig): $(POWER_VCD)

# routed ECO: setup and hold aims on the flow's extraction (ps), and whether
# setup slack beyond the aim goes to area and power
export ECO_SETUP_MARGIN_PS ?= 5
export ECO_HOLD_MARGIN_PS ?= 5
export ECO_RECOVER ?= 0

# detailed routing stops with what is left after this time (s)
export DROUTE_TIME_LIMIT_S ?= 5400

FLOW_SETTINGS = $(TOOL_THREADS) $(DONT_USE_CELLS) $(GRT_ADJUST_M2) $(GRT_ADJUST_M3) $(GRT_ADJUST_M4) \
    $(GRT_ADJUST_UPPER) $(HOLD_MARGIN_PS) $(DROUTE_TIME_LIMIT_S) $(CTS_MAX_SLEW_PS) $(CTS_MAX_SKEW_PS) $(SRAM_CLOCK_LEAD_PS) \
    $(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(ECO_RECOVER) \
    $(AREA_PER_POWER) $(SPEND_SLACK)
# A build may run a stage by a script of its own (STAGE_SCRIPT_stage), which
# names the base script among its STAGE_SOURCES.
stage_script = $(or $(STAGE_SCRIPT_$(1)),flow/$(1).tcl)
$(FLOW_BUILD)/%.sig: FORCE
	$(call signature,$(call stage_script,$*) $(FLOW_SCRIPTS) $(STAGE_SOURCES_$*),$(FLOW_SETTINGS))

$(STAGE_DBS): $(FLOW_BUILD)/%.odb: $(FLOW_BUILD)/%.sig
	mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	rm -f $@
	/usr/bin/time -v -o $(LOG_DIR)/$*.time $(PLACE_ROUTE) -log $(LOG_DIR)/$*.log $(call stage_script,$*)
	test -f $@

$(STAGES): %: $(FLOW_BUILD)/%.odb

# assumed bumps for the drop analysis, from the straps of the placed layout
BUMP_FILES = $(FLOW_BUILD)/VDD.vsrc $(FLOW_BUILD)/VSS.vsrc
$(BUMP_FILES) &: $(FLOW_BUILD)/detail_place.def flow/bump_sources.py
	python3 flow/bump_sources.py --def $< --vsrc $(FLOW_BUILD) --volts 0.63

# the same points as the sign-off's [power] sources
.PHONY: power-sources
power-sources: $(FLOW_BUILD)/detail_place.def flow/bump_sources.py
	python3 flow/bump_sources.py --def $<

# fill cells and the files that sign-off reads
FINAL_FILES = $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v
$(FINAL_FILES) &: $(FLOW_BUILD)/filler.sig $(FLOW_BUILD)/route_eco.odb $(BUMP_FILES)
	mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	rm -f $(FINAL_FILES)
	/usr/bin/time -v -o $(LOG_DIR)/filler.time $(PLACE_ROUTE) -log $(LOG_DIR)/filler.log flow/filler.tcl
	test -f $(FLOW_BUILD)/final.odb -a -f $(FLOW_BUILD)/final.def -a -f $(FLOW_BUILD)/final.v

filler: $(FINAL_FILES)
route: filler

# GDS: the routed DEF streamed by KLayout with the platform's layer map, the
# kit's cell layouts merged; the fakeram macros have none
CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def flow/stream_gds.py
	rm -f $@
	$(PYTHON_EXE) flow/stream_gds.py --def $< --top $(DESIGN_NAME) --out $@ \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	    --gds $(CELL_GDS) --allow-empty fakeram > $(LOG_DIR)/gds.log 2>&1 || (cat $(LOG_DIR)/gds.log; exit 1)
	cat $(LOG_DIR)/gds.log

gds: $(FLOW_BUILD)/final.gds

# The flow's drop analysis on the sign-off's terms: its power of each
# instance, the typical corner's supply and the [power] feed points. It reads
# the power report of a sign-off run of power and ir (make signoff-ir).
IR_COMPARE_DIR = $(FLOW_BUILD)/ir_compare
SIGNOFF_IR_DIR = build/signoff/ir
TYPICAL_VOLTS = 0.7

.PHONY: signoff-ir ir-compare
signoff-ir: $(FLOW_BUILD)/final.def $(SYNTH_NETLIST)
	signoff run signoff/kokopo_pdcch.toml --only power,ir -j $(TOOL_THREADS) --out $(SIGNOFF_IR_DIR)

ir-compare: flow/ir_compare.tcl flow/ir_compare.py
	mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	test -f $(FLOW_BUILD)/final.odb
	rm -f $(IR_COMPARE_DIR)/*.voltage.csv $(REPORTS_DIR)/ir_compare.txt
	python3 flow/ir_compare.py inputs --config signoff/kokopo_pdcch.toml \
	    --instances $(SIGNOFF_IR_DIR)/power/instances.tsv --volts $(TYPICAL_VOLTS) --out $(IR_COMPARE_DIR)
	IR_COMPARE_DIR=$(IR_COMPARE_DIR) IR_COMPARE_VOLTS=$(TYPICAL_VOLTS) \
	    $(PLACE_ROUTE) -log $(LOG_DIR)/ir_compare.log flow/ir_compare.tcl
	python3 flow/ir_compare.py report --flow $(IR_COMPARE_DIR) --signoff $(SIGNOFF_IR_DIR)/ir \
	    --volts $(TYPICAL_VOLTS) --out $(REPORTS_DIR)/ir_compare.txt

# one whole sign-off run, every check in both modes (20 to 40 minutes, about
# 30 GB: run no other large job beside it)
.PHONY: signoff-run
signoff-run: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.def $(SYNTH_NETLIST)
	signoff run signoff/kokopo_pdcch.toml -j 8 --out build/signoff/full

# Hand-off views of the routed block for a top: abstract, timing models at
# each corner, netlist, parasitics and constraints
# From release 1.3 the released layout is the metal ECO's; HANDOFF_SOURCE
# set to build/eco or build/flow gives the views of release 1.2 or 1.1.
HANDOFF_SOURCE ?= build/metal
HANDOFF_LOGS = $(HANDOFF_SOURCE)/logs
HANDOFF_ENV = RESULTS_DIR=$(HANDOFF_SOURCE) LOG_DIR=$(HANDOFF_LOGS)
HANDOFF_DIR = $(HANDOFF_SOURCE)/handoff
HANDOFF_MODES = func shift
HANDOFF_FILES = $(foreach file,$(DESIGN_NAME).gds $(DESIGN_NAME).lef $(DESIGN_NAME)_slow.lib $(DESIGN_NAME)_fast.lib \
    $(DESIGN_NAME).spef $(DESIGN_NAME).v $(foreach mode,$(HANDOFF_MODES),$(DESIGN_NAME)_$(mode).sdc), \
    $(HANDOFF_DIR)/$(file))
HANDOFF_RUN = /usr/bin/time -v -o $(HANDOFF_LOGS)/handoff_$(1)$(2).time env $(HANDOFF_ENV) HANDOFF_VIEW=$(1) \
    $(PLACE_ROUTE) -log $(HANDOFF_LOGS)/handoff_$(1)$(2).log flow/handoff.tcl

# The models are written without the input drivers, whose delay would
# otherwise go into every arc.
export MODEL_SDC_FILE = $(FLOW_BUILD)/model.sdc
$(MODEL_SDC_FILE): $(SDC_FILE)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(HANDOFF_DIR)/$(DESIGN_NAME).lef: flow/handoff.tcl $(HANDOFF_SOURCE)/final.odb
	mkdir -p $(@D) $(HANDOFF_LOGS)
	rm -f $@
	$(call HANDOFF_RUN,lef)
	test -s $@

$(HANDOFF_DIR)/$(DESIGN_NAME).spef: flow/handoff.tcl $(HANDOFF_SOURCE)/final.odb
	mkdir -p $(@D) $(HANDOFF_LOGS)
	rm -f $@
	$(call HANDOFF_RUN,spef)
	test -s $@

# one corner a session
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: flow/handoff.tcl $(HANDOFF_SOURCE)/final.odb \
    $(HANDOFF_DIR)/$(DESIGN_NAME).spef $(MODEL_SDC_FILE)
	rm -f $@
	$(call HANDOFF_RUN,$*)
	test -s $@

# the GDS that sign-off reads
$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(HANDOFF_SOURCE)/final.gds
	mkdir -p $(@D)
	cp $< $@
	cmp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(HANDOFF_SOURCE)/final.v
	mkdir -p $(@D)
	cp $< $@
	grep -q '^module $(DESIGN_NAME)\b' $@

# Constraints of each mode with the port budgets resolved on the layout and
# written as plain SDC, then read back in a plain timer at each corner.
# OpenROAD resolves them, as sign-off does, because the router takes
# another clock arrival at an output delay's reference pin. With scan_en at
# 1 every clock gate passes clk, but OpenSTA drops the gate's rising arc
# when its test pin is held at 1, so the shift SDC declares those pins
# don't-care. The read-back fails on a port time without a path at any
# port that a path can reach.
HANDOFF_SDC_RUN = env $(HANDOFF_ENV) openroad -threads $(TOOL_THREADS) -no_splash -exit flow/handoff_sdc.tcl
HANDOFF_SDC_PREFIX ?= constraints/$(DESIGN_NAME)
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: $(HANDOFF_SDC_PREFIX)_%.sdc flow/handoff_sdc.tcl flow/port_times.tcl \
    flow/handoff_sdc_check.tcl $(HANDOFF_SOURCE)/final.def $(HANDOFF_DIR)/$(DESIGN_NAME).spef $(HANDOFF_DIR)/$(DESIGN_NAME).v
	mkdir -p $(@D) $(HANDOFF_LOGS)
	rm -f $@
	for corner in slow fast; do \
	    log=$(HANDOFF_LOGS)/handoff_sdc_$*_$$corner.log; \
	    HANDOFF_MODE=$* HANDOFF_CORNER=$$corner HANDOFF_SDC_FILE=$< $(HANDOFF_SDC_RUN) > $$log 2>&1 \
	        || { tail -5 $$log; exit 1; }; \
	done
	test -s $@
	for corner in slow fast; do \
	    log=$(HANDOFF_LOGS)/handoff_sdc_$*_$${corner}_check.log; \
	    $(HANDOFF_ENV) HANDOFF_MODE=$* HANDOFF_CORNER=$$corner sta -no_splash -exit flow/handoff_sdc_check.tcl > $$log 2>&1 \
	        && grep -q '^$@ at '$$corner': ' $$log || { tail -5 $$log; rm -f $@; exit 1; }; \
	    grep '^largest\|^$@ at ' $$log; \
	done

# One register behind an ICG in plain sta, one variant a session: the gate's
# arcs from CLK to GCLK as the timer keeps them, the clock edges at the
# register and the port paths. Two variants read a copy of the kit's
# sequential cells, changed, in ICG_CASE_DIR.
ICG_CASE_DIR = build/icg_case
ICG_CASE_VARIANTS = se0 se1 se1_tie ena1 se1_no_gating_attributes se1_no_when se1_generated_clock se1_logic_dc
.PHONY: icg-case
icg-case: tests/cases/icg_case.v tests/cases/icg_case.sdc tests/cases/icg_case.tcl
	mkdir -p $(ICG_CASE_DIR)
	for variant in $(ICG_CASE_VARIANTS); do \
	    log=$(ICG_CASE_DIR)/$$variant.log; \
	    ICG_CASE_VARIANT=$$variant ICG_CASE_LIB_DIR=$(LIB_DIR) ICG_CASE_DIR=$(ICG_CASE_DIR) \
	        sta -no_splash -exit tests/cases/icg_case.tcl > $$log 2>&1 || { cat $$log; exit 1; }; \
	    grep -q '^  u_reg -> q: ' $$log || { cat $$log; exit 1; }; \
	    grep -v '^Warning' $$log; \
	done

# read back: every view against the block, and the abstract against the
# routed DEF (outline, pins, supplies on M9 and clear of its obstruction,
# nothing open below M8)
.PHONY: handoff
handoff: $(HANDOFF_FILES) scripts/check_abstract.py $(HANDOFF_SOURCE)/final.def
	$(call HANDOFF_RUN,check)
	python3 scripts/check_abstract.py --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef --def $(HANDOFF_SOURCE)/final.def \
	    --tech-lef $(TECH_LEF) --open-from M8 --supply-layer M9

# The models against flat timing of a test top with a register on every
# port of the block, one session a view and corner, then the same top
# floorplanned with the block's abstract under a power grid that must reach
# every supply pin of the block
HANDOFF_TOP = tests/cases/handoff_top.v
HANDOFF_CHECK_DIR = $(HANDOFF_DIR)/check
HANDOFF_TOP_RUN = env $(HANDOFF_ENV) HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_TOP_VIEW=$(1) HANDOFF_CORNER=$(2) \
    $(PLACE_ROUTE) -log $(HANDOFF_LOGS)/handoff_top_$(1)_$(2).log flow/handoff_models.tcl

.PHONY: handoff-top handoff-check
handoff-top: $(HANDOFF_DIR)/$(DESIGN_NAME).v
	python3 scripts/handoff_top.py --netlist $< --out $(HANDOFF_TOP)

handoff-check: $(HANDOFF_FILES) $(HANDOFF_TOP) flow/handoff_models.tcl scripts/handoff_top.py \
    scripts/handoff_models_table.py
	python3 scripts/handoff_top.py --netlist $(HANDOFF_DIR)/$(DESIGN_NAME).v --out $(HANDOFF_TOP) --check
	mkdir -p $(HANDOFF_CHECK_DIR)
	rm -f $(HANDOFF_CHECK_DIR)/*.tsv $(HANDOFF_CHECK_DIR)/power_drc.rpt
	for view in model flat; do \
	    for corner in slow fast; do \
	        $(call HANDOFF_TOP_RUN,$${view},$${corner}) > /dev/null || { tail -3 $(HANDOFF_LOGS)/handoff_top_$${view}_$$corner.log; exit 1; }; \
	    done; \
	done
	python3 scripts/handoff_models_table.py --dir $(HANDOFF_CHECK_DIR)
	log=$(HANDOFF_LOGS)/handoff_top_power_slow.log; \
	$(call HANDOFF_TOP_RUN,power,slow) > /dev/null || { grep '^power grid\|^FAIL\|^handoff models' $$log || tail -3 $$log; exit 1; }; \
	grep '^power grid\|^PASS' $$log

place: detail_place

flow-clean:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_BUILD)/scan_chains.v $(FLOW_BUILD)/equiv \
	    $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/*.vsrc $(FLOW_BUILD)/*.guide $(IR_COMPARE_DIR) \
	    $(REPORTS_DIR) $(LOG_DIR)

$(FLOW_BUILD)/scan_chains.def $(FLOW_BUILD)/scan_chains.v: $(FLOW_BUILD)/scan_chains.odb
$(FLOW_BUILD)/detail_place.def: $(FLOW_BUILD)/detail_place.odb

# CI, on the layout after global placement and scan stitching: constraints,
# macros and supplies, the netlist against the RTL, and the early sign-off
.PHONY: flow-ci equiv early check-floorplan
flow-ci: $(FLOW_BUILD)/scan_chains.odb flow/ci_checks.tcl
	mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	rm -f $(REPORTS_DIR)/ci_*.txt
	$(PLACE_ROUTE) -log $(LOG_DIR)/ci_checks.log flow/ci_checks.tcl
	$(CHECK_LAYOUT_REPORTS) $(REPORTS_DIR)

equiv: $(FLOW_BUILD)/scan_chains.v $(SYNTH_NETLIST)
	$(EQUIVALENCE) $< $(FLOW_BUILD)/equiv -- $(RTL_FILES)

early: $(FLOW_BUILD)/scan_chains.def
	signoff run signoff/kokopo_pdcch.toml --early $< --out build/signoff/early

# floorplan and scan targets on the placed layout
check-floorplan: $(FLOW_BUILD)/detail_place.def $(SYNTH_NETLIST)
	python3 scripts/check_floorplan.py --def $< --netlist $(SYNTH_NETLIST) \
	    --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --flow flow \
	    --slots $(REPORTS_DIR)/slots.tsv

# layout picture, small enough for the repository
placement-picture: $(FLOW_BUILD)/detail_place.def flow/picture.tcl
	mkdir -p doc/images
	PICTURE_DEF=$< PICTURE_FILE=doc/images/placement.png QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(TOOL_THREADS) -no_splash -exit flow/picture.tcl

# the names that the top Makefile's check target asks for
.PHONY: flow-check signoff-early
flow-check: flow-ci equiv check-floorplan
signoff-early: early

# Routed block for the README: cells by unit, macros, M9 straps and the
# assumed bumps. PICTURE_DEF may name a copy of another build's DEF.
PICTURE_DEF ?= $(FLOW_BUILD)/final.def
PICTURE_FILE ?= doc/images/layout.png
.PHONY: picture layout-picture
picture: $(PICTURE_DEF) flow/layout_picture.py
	mkdir -p $(dir $(PICTURE_FILE))
	$(PYTHON_EXE) flow/layout_picture.py --def $(PICTURE_DEF) --out $(PICTURE_FILE) \
	    --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(PICTURE_ARGS)
	test $$(stat -c %s $(PICTURE_FILE)) -lt 300000
layout-picture: picture

# Endpoint slacks of the flow's extraction against a sign-off run of the same
# layout, near the limit: the measured ground for the routed ECO's margins
CORRELATION_SIGNOFF ?= build/signoff/full
CORRELATION_DIR = $(FLOW_BUILD)/correlation
.PHONY: correlation
correlation: $(FLOW_BUILD)/final.odb flow/correlation.tcl scripts/correlation.py
	mkdir -p $(CORRELATION_DIR) $(LOG_DIR)
	for corner in slow fast; do \
	    CORRELATION_CORNER=$$corner CORRELATION_DB=$(FLOW_BUILD)/final.odb CORRELATION_OUT=$(CORRELATION_DIR)/$$corner.tsv \
	        $(PLACE_ROUTE) -log $(LOG_DIR)/correlation_$$corner.log flow/correlation.tcl > /dev/null || exit 1; \
	done
	python3 scripts/correlation.py --flow-slow $(CORRELATION_DIR)/slow.tsv --flow-fast $(CORRELATION_DIR)/fast.tsv \
	    --signoff $(CORRELATION_SIGNOFF) | tee $(REPORTS_DIR)/correlation.txt

# Standard-cell power of a routed layout on the workload at TT, split by part
# of the design, with the clock gating, the hold buffers and the clock skew
# behind it. It reads a whole sign-off run of that layout.
BREAKDOWN_SIGNOFF ?= build/signoff/full
BREAKDOWN_LAYOUT ?= build/flow
BREAKDOWN_DIR ?= $(BREAKDOWN_LAYOUT)/power_breakdown
BREAKDOWN_CLOCK ?= clk
# the slow corner's own extraction where the run has one, else the typical
BREAKDOWN_SPEF ?= $(firstword $(wildcard $(BREAKDOWN_SIGNOFF)/parasitics/SS.spef) \
    $(BREAKDOWN_SIGNOFF)/parasitics/TT.spef)
TYPICAL_LIBS = $(foreach vt,$(VT_NAMES), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) \
    $(sort $(wildcard $(BREAKDOWN_SIGNOFF)/power/macro*.lib))
BREAKDOWN_RUN = env BREAKDOWN_SIGNOFF=$(BREAKDOWN_SIGNOFF) BREAKDOWN_DIR=$(BREAKDOWN_DIR) \
    BREAKDOWN_CLOCK=$(BREAKDOWN_CLOCK) BREAKDOWN_SPEF=$(BREAKDOWN_SPEF) BREAKDOWN_LIBS="$(TYPICAL_LIBS)" \
    openroad -threads 4 -no_splash -no_init -exit

.PHONY: power-breakdown
power-breakdown: flow/power_breakdown.tcl flow/clock_skew.tcl scripts/power_breakdown.py
	for file in power/instances.tsv power/ports.sdc activity/activity.tcl layout/final.odb parasitics/TT.spef; do \
	    test -s $(BREAKDOWN_SIGNOFF)/$$file || { echo "power-breakdown: no $(BREAKDOWN_SIGNOFF)/$$file"; exit 1; }; done
	test -s $(BREAKDOWN_SPEF) || { echo "power-breakdown: no $(BREAKDOWN_SPEF)"; exit 1; }
	mkdir -p $(BREAKDOWN_DIR)
	rm -f $(BREAKDOWN_DIR)/*.tsv $(BREAKDOWN_DIR)/*.log $(BREAKDOWN_DIR)/report.txt
	$(BREAKDOWN_RUN) flow/power_breakdown.tcl > $(BREAKDOWN_DIR)/power.log 2>&1 \
	    && grep -q '^power written' $(BREAKDOWN_DIR)/power.log || { tail -5 $(BREAKDOWN_DIR)/power.log; exit 1; }
	echo "slow corner with $(BREAKDOWN_SPEF)"
	$(BREAKDOWN_RUN) flow/clock_skew.tcl > $(BREAKDOWN_DIR)/skew.log 2>&1 \
	    && grep -q '^hold paths' $(BREAKDOWN_DIR)/skew.log || { tail -5 $(BREAKDOWN_DIR)/skew.log; exit 1; }
	$(PYTHON_EXE) scripts/power_breakdown.py --signoff $(BREAKDOWN_SIGNOFF) --layout $(BREAKDOWN_LAYOUT) \
	    --dir $(BREAKDOWN_DIR) --clock $(BREAKDOWN_CLOCK) | tee $(BREAKDOWN_DIR)/report.txt
