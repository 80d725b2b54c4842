# Branch routing of the release 1.3 metal edit, the method for the next metal fix

BRANCH_BUILD ?= build/metal_branch
BRANCH_REPORTS = $(BRANCH_BUILD)/reports
BRANCH_LOGS = $(BRANCH_BUILD)/logs
BRANCH_PATCHED = $(BRANCH_BUILD)/metal_patched
BRANCH_NETS = $(BRANCH_BUILD)/route_nets.txt
LAYER_PROPERTIES = $(PLATFORM_DIR)/KLayout/asap7.lyp
MASK_JOBS ?= 4

# layer ranges of the new branches, tried in this order
BRANCH_LAYER_TRIES ?= M2-M3 M2-M4 M2-M5 M2-M6 M2-M7

# the released metal ECO's edit, on the spare base
$(BRANCH_BUILD)/edit.sig: FORCE
	$(call signature,eco/metal_edit.tcl flow/open.tcl,$(TOOL_THREADS))
$(BRANCH_PATCHED).def $(BRANCH_PATCHED).v $(BRANCH_NETS) &: $(BRANCH_BUILD)/edit.sig $(SPARES_BUILD)/final.odb
	mkdir -p $(BRANCH_REPORTS) $(BRANCH_LOGS)
	rm -f $(BRANCH_PATCHED).def
	METAL_START=$(SPARES_BUILD)/final.odb METAL_NETS=$(BRANCH_NETS) METAL_PATCHED=$(BRANCH_PATCHED) \
	    $(PLACE_ROUTE) -log $(BRANCH_LOGS)/metal_edit.log eco/metal_edit.tcl
	test -f $(BRANCH_PATCHED).def

# geometry of a design for eco/branch_route.py, and the router's checks
define branch_dump
	BRANCH_INPUT=$(1) BRANCH_NETS=$(BRANCH_NETS) BRANCH_DUMP=$(2) $(3) \
	    $(PLACE_ROUTE) -log $(BRANCH_LOGS)/$(notdir $(2)).log eco/branch_dump.tcl
	test -s $(2)
endef

# One router session for each layer range until one ends with an empty
# violation report. A range without kept wire to start a branch from, or a
# session that stops with an error, counts as a failed try, and its log stays.
$(BRANCH_BUILD)/route.sig: FORCE
	$(call signature,eco/branch_dump.tcl eco/branch_route.tcl eco/branch_route.py eco/read_def.tcl flow/open.tcl \
	    flow/filler.tcl flow/corners.tcl flow/stream_gds.py,$(TOOL_THREADS) $(BRANCH_LAYER_TRIES))
BRANCH_FINAL = $(BRANCH_BUILD)/final.odb $(BRANCH_BUILD)/final.def $(BRANCH_BUILD)/final.v $(BRANCH_BUILD)/final.gds
$(BRANCH_FINAL) &: $(BRANCH_BUILD)/route.sig $(BRANCH_PATCHED).def $(BRANCH_NETS) $(SPARES_BUILD)/final.def \
    $(BUMP_FILES)
	rm -f $(BRANCH_BUILD)/layers.txt $(BRANCH_BUILD)/held.def
	$(call branch_dump,$(BRANCH_PATCHED).def,$(BRANCH_BUILD)/patched.dump,)
	for layers in $(BRANCH_LAYER_TRIES); do \
	    $(PYTHON) eco/branch_route.py plan --dump $(BRANCH_BUILD)/patched.dump --patched $(BRANCH_PATCHED).def \
	        --base $(SPARES_BUILD)/final.def --nets $(BRANCH_NETS) --layers $$layers \
	        --out $(BRANCH_BUILD)/plan_$$layers.txt > $(BRANCH_REPORTS)/plan_$$layers.txt 2>&1 \
	        || { cat $(BRANCH_REPORTS)/plan_$$layers.txt; continue; }; \
	    rm -f $(BRANCH_REPORTS)/branch_drc_$$layers.rpt; \
	    if BRANCH_PATCHED=$(BRANCH_PATCHED).def BRANCH_NETS=$(BRANCH_NETS) BRANCH_PLAN=$(BRANCH_BUILD)/plan_$$layers.txt \
	        BRANCH_LAYERS=$$layers BRANCH_DRC=$(BRANCH_REPORTS)/branch_drc_$$layers.rpt \
	        BRANCH_OUT=$(BRANCH_BUILD)/branch_$$layers.def \
	        $(PLACE_ROUTE) -log $(BRANCH_LOGS)/branch_route_$$layers.log eco/branch_route.tcl \
	        && test -f $(BRANCH_REPORTS)/branch_drc_$$layers.rpt \
	        && ! grep -q 'violation type' $(BRANCH_REPORTS)/branch_drc_$$layers.rpt; then \
	        echo $$layers > $(BRANCH_BUILD)/layers.txt; break; \
	    fi; \
	    echo "branches on $$layers do not route clean, see $(BRANCH_LOGS)/branch_route_$$layers.log"; \
	done
	test -s $(BRANCH_BUILD)/layers.txt
	layers=$$(cat $(BRANCH_BUILD)/layers.txt); echo "branches routed on $$layers"; \
	$(PYTHON) eco/branch_route.py splice --patched $(BRANCH_PATCHED).def --routed $(BRANCH_BUILD)/branch_$$layers.def \
	    --plan $(BRANCH_BUILD)/plan_$$layers.txt --nets $(BRANCH_NETS) --out $(BRANCH_BUILD)/held.def
	$(call finish,$(BRANCH_BUILD))

# The result: the router's rule, wiring and antenna checks of the whole block,
# every pin of the changed nets joined and their kept wiring in place, every
# other net as on the spare base, and the layers that differ from the spare
# base's GDS
.PHONY: metal-branch metal-masks
metal-branch: $(BRANCH_FINAL) $(SPARES_BUILD)/final.def $(SPARES_BUILD)/final.gds
	rm -f $(BRANCH_REPORTS)/final_drc.rpt $(BRANCH_REPORTS)/wiring.txt
	$(call branch_dump,$(BRANCH_BUILD)/final.odb,$(BRANCH_BUILD)/final.dump,\
	    BRANCH_DRC=$(BRANCH_REPORTS)/final_drc.rpt BRANCH_WIRING=$(BRANCH_REPORTS)/wiring.txt)
	test -f $(BRANCH_REPORTS)/final_drc.rpt
	! grep -q 'violation type' $(BRANCH_REPORTS)/final_drc.rpt
	cat $(BRANCH_REPORTS)/wiring.txt
	grep -qx 'wiring faults: 0' $(BRANCH_REPORTS)/wiring.txt
	grep -qx 'antenna nets: 0' $(BRANCH_REPORTS)/wiring.txt
	$(PYTHON) eco/branch_route.py check --def $(BRANCH_BUILD)/final.def --dump $(BRANCH_BUILD)/final.dump \
	    --nets $(BRANCH_NETS) --plan $(BRANCH_BUILD)/plan_$$(cat $(BRANCH_BUILD)/layers.txt).txt \
	    > $(BRANCH_REPORTS)/connections.txt || { cat $(BRANCH_REPORTS)/connections.txt; exit 1; }
	cat $(BRANCH_REPORTS)/connections.txt
	$(PYTHON) eco/held_check.py --start $(SPARES_BUILD)/final.def --final $(BRANCH_BUILD)/final.def \
	    --routed $(BRANCH_NETS) > $(BRANCH_REPORTS)/held.txt || { cat $(BRANCH_REPORTS)/held.txt; exit 1; }
	cat $(BRANCH_REPORTS)/held.txt
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(SPARES_BUILD)/final.gds $(BRANCH_BUILD)/final.gds \
	    --lyp $(LAYER_PROPERTIES) --jobs $(MASK_JOBS) --out $(BRANCH_REPORTS)/masks.txt

# the masks of the released metal ECO
metal-masks: $(SPARES_BUILD)/final.gds $(METAL_BUILD)/final.gds
	$(PYTHON_EXE) scripts/gds_layer_diff.py $^ --lyp $(LAYER_PROPERTIES) --jobs $(MASK_JOBS) \
	    --out $(METAL_REPORTS)/masks.txt

# the fix's paths through the spare in both layouts, from the ports to the
# fft_ready register
.PHONY: metal-fix-timing
metal-fix-timing: $(METAL_BUILD)/final.odb $(BRANCH_BUILD)/final.odb
	for build in $(METAL_BUILD) $(BRANCH_BUILD); do \
	    FIX_DB=$$build/final.odb FIX_REPORT=$$build/reports/fix_paths.txt RESULTS_DIR=$$build REPORTS_DIR=$$build/reports \
	        $(PLACE_ROUTE) -log $$build/logs/fix_timing.log eco/branch_timing.tcl || exit 1; \
	    test $$(grep -c 'slack (' $$build/reports/fix_paths.txt) -eq 4 || exit 1; \
	    echo $$build; grep 'slack (' $$build/reports/fix_paths.txt; \
	done
