# Targets of an implementation that the base flow lays out in a build of its
# own, from a copy of rtl/ and tb/ with patches applied:
#
#   $(eval $(call implementation,NAME,VAR))
#
# after setting VAR_BUILD, VAR_CONFIG (sign-off configuration), VAR_DESIGN
# (design file), VAR_PATCHES, VAR_SDC, VAR_SETTINGS (the flow's settings that
# differ from the base's) and VAR_FLOORPLAN (check_floorplan.py's outline
# options). It gives NAME (the layout to GDS), NAME-FLOWTARGET (a flow target
# in the build), NAME-function, NAME-mutants, NAME-check (CI), NAME-own-checks,
# NAME-signoff-run, NAME-equiv, NAME-handoff, NAME-handoff-check,
# NAME-correlation, NAME-power-breakdown and NAME-power-sources.

define implementation
$(2)_SRC = $$($(2)_BUILD)/src
$(2)_SOURCES = $$($(2)_SRC)/sources.sig
$(2)_FILES = $$($(2)_BUILD)/rtl_files.f
$(2)_SIGNOFF = build/signoff/$(1)
$(2)_MAKE = $$(MAKE) FLOW_BUILD=$$($(2)_BUILD) SDC_FILE=$$($(2)_SDC) RTL_FILE_LIST=$$($(2)_FILES) \
    RTL_FILES="$$$$(grep -v -E '(^|/)tb/' $$($(2)_FILES) | tr '\n' ' ')" $$($(2)_SETTINGS)

.PHONY: $(1) $(1)-sources $(1)-function $(1)-mutants $(1)-check-floorplan $(1)-reset-xcheck $(1)-own-checks \
    $(1)-signoff-run $(1)-equiv $(1)-handoff $(1)-handoff-check $(1)-design $(1)-flow-check $(1)-early $(1)-check \
    $(1)-correlation $(1)-power-breakdown $(1)-power-sources

# sources
$(1)-sources: $$($(2)_SOURCES)

$$($(2)_BUILD)/sources.sig: FORCE
	$$(call signature,$$($(2)_PATCHES) rtl/*.sv tb/*.sv tb/macros/*.sv,)

$$($(2)_SOURCES): $$($(2)_BUILD)/sources.sig
	rm -rf $$($(2)_SRC)
	mkdir -p $$($(2)_SRC)
	cp -r rtl tb $$($(2)_SRC)/
	for patch in $$($(2)_PATCHES); do patch -d $$($(2)_SRC) -p1 --no-backup-if-mismatch -s < $$$$patch; done
	cp $$< $$@

$$($(2)_FILES): $$($(2)_DESIGN) $$($(2)_SOURCES)
	$$(PYTHON) -c "import json; print('\n'.join(json.load(open('$$($(2)_DESIGN)'))['files']))" > $$@
	ls $$($(2)_SRC)/tb/macros/*.sv >> $$@

# layout
$(1)-%: $$($(2)_FILES)
	$$($(2)_MAKE) $$*

$(1): $$($(2)_FILES)
	$$($(2)_MAKE) $$($(2)_BUILD)/final.gds

# function
$(1)-function: $$($(2)_FILES)
	signoff run $$($(2)_CONFIG) -j $$(JOBS) --only lock,design,bench --out $$($(2)_SIGNOFF)_function

$(1)-mutants: $$($(2)_FILES)
	signoff run $$($(2)_CONFIG) -j $$(JOBS) --only mutants,coverage --out $$($(2)_SIGNOFF)_mutants

$(1)-reset-xcheck: $$($(2)_FILES)
	mkdir -p $$($(2)_BUILD)/checks
	$$(SIMULATE_4STATE) -f $$($(2)_FILES) $$($(2)_SRC)/tb/reset_xcheck_tb.sv \
	    --top reset_xcheck_tb > $$($(2)_BUILD)/checks/reset_xcheck.log 2>&1
	grep -q '^RESET XCHECK PASS$$$$' $$($(2)_BUILD)/checks/reset_xcheck.log

# CI: lock and design, the flow through global placement and scan stitching
# with the constraint, macro and supply checks, the stitched netlist against
# the RTL, the floorplan targets of the outline and the early sign-off
$(1)-check-floorplan: $$($(2)_FILES)
	$$($(2)_MAKE) $$($(2)_BUILD)/detail_place.def
	$$(PYTHON) scripts/check_floorplan.py --netlist $$($(2)_BUILD)/synth.v --lef $$(LEF_FILES) --flow flow \
	    --slots $$($(2)_BUILD)/reports/slots.tsv $$($(2)_FLOORPLAN) --def $$($(2)_BUILD)/detail_place.def

$(1)-design: $$($(2)_FILES)
	signoff run $$($(2)_CONFIG) -j $$(JOBS) --only lock,design --out $$($(2)_SIGNOFF)_design

$(1)-flow-check: $$($(2)_FILES)
	$$($(2)_MAKE) flow-ci equiv
	$$(MAKE) $(1)-check-floorplan

$(1)-early: $(1)-flow-check
	signoff run $$($(2)_CONFIG) --early $$($(2)_BUILD)/scan_chains.def --out $$($(2)_SIGNOFF)_early

$(1)-check: $(1)-design $(1)-flow-check $(1)-early

# Own checks of the routed layout: floorplan, scan and slots on its outline,
# the SLVT share, the spare rules and their pin access, the reset x-check of
# its RTL and scan shift through every chain with its seeded failures
$(1)-own-checks: $(1) $(1)-reset-xcheck
	mkdir -p $$($(2)_BUILD)/checks
	$$(PYTHON) scripts/check_floorplan.py --netlist $$($(2)_BUILD)/synth.v --lef $$(LEF_FILES) --flow flow \
	    --slots $$($(2)_BUILD)/reports/slots.tsv $$($(2)_FLOORPLAN) --def $$($(2)_BUILD)/final.def \
	    | tee $$($(2)_BUILD)/checks/floorplan.txt
	$$(PYTHON) scripts/check_vt.py $$($(2)_BUILD)/final.def | tee $$($(2)_BUILD)/checks/vt.txt
	$$(PYTHON) scripts/check_spares.py --def $$($(2)_BUILD)/final.def --lef $$(SC_LEF) $$(ADDITIONAL_LEFS) \
	    | tee $$($(2)_BUILD)/checks/spares.txt
	$$(PYTHON) scripts/check_spare_access.py $$($(2)_BUILD)/final.def --lef $$(TECH_LEF) $$(SC_LEF) \
	    > $$($(2)_BUILD)/checks/spare_access.txt || { tail -4 $$($(2)_BUILD)/checks/spare_access.txt; exit 1; }
	tail -4 $$($(2)_BUILD)/checks/spare_access.txt
	$$(MAKE) scan-shift scan-shift-faults SCAN_NETLIST=$$($(2)_BUILD)/final.v SCAN_DEF=$$($(2)_BUILD)/final.def \
	    SCAN_BUILD=$$($(2)_BUILD)/scan

# the whole sign-off (about 35 minutes and 30 GB)
$(1)-signoff-run: $(1)
	signoff run $$($(2)_CONFIG) -j 8 --out $$($(2)_SIGNOFF)

# The own equivalence check of the routed netlist against its RTL, with the
# hints of the one synthesis run behind it
$(1)-equiv: $(1)
	$$(MAKE) eco-equiv -o $$($(2)_BUILD)/final.v -o $$($(2)_FILES) ECO_EQUIV_NETLIST=$$($(2)_BUILD)/final.v \
	    ECO_EQUIV_FILES=$$($(2)_FILES) ECO_EQUIV_HINTS=$$($(2)_BUILD)/synth_hints \
	    ECO_EQUIV_DIR=$$($(2)_BUILD)/equiv_final ECO_EQUIV_BUDGET_S=1800

# hand-off views, written and read back, and timed in a test top
$(1)-handoff: $(1)
	$$($(2)_MAKE) handoff HANDOFF_SOURCE=$$($(2)_BUILD) HANDOFF_SDC_PREFIX=$$(patsubst %_func.sdc,%,$$($(2)_SDC))

$(1)-handoff-check: $(1)
	$$($(2)_MAKE) handoff-check HANDOFF_SOURCE=$$($(2)_BUILD) HANDOFF_SDC_PREFIX=$$(patsubst %_func.sdc,%,$$($(2)_SDC))

# the flow's extraction against the sign-off run, and the power and clock
# table from it
$(1)-correlation: $$($(2)_FILES)
	$$($(2)_MAKE) correlation CORRELATION_SIGNOFF=$$($(2)_SIGNOFF)

$(1)-power-breakdown:
	$$($(2)_MAKE) power-breakdown BREAKDOWN_SIGNOFF=$$($(2)_SIGNOFF) BREAKDOWN_LAYOUT=$$($(2)_BUILD)

# the assumed bumps for the [power] sources of the configuration, from the
# layout's own straps
$(1)-power-sources: $$($(2)_FILES)
	$$($(2)_MAKE) power-sources
endef
