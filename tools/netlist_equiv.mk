# Equivalence of the routed ECO netlists in small steps, each netlist against
# the one it was made from, by tools/netlist_equiv.sh. Included after the top
# Makefile:
#
#   make -f Makefile -f tools/netlist_equiv.mk netlist-equiv
#
# The netlists are taken as built (make metal builds them all), so that no
# stage signature is rewritten here. Only a proof passes. A step that ends
# undecided fails the target unless NETLIST_EQUIV_KNOWN names it, and every
# step prints one line (build/netlist_equiv/summary.txt).

# work folder, budgets of each job
NETLIST_EQUIV_DIR ?= build/netlist_equiv
NETLIST_EQUIV_BUDGET_S ?= 600
NETLIST_EQUIV_RSS_GB ?= 10
NETLIST_EQUIV_THREADS ?= 4
NETLIST_EQUIV_KNOWN ?=

# netlists of the chain
NETLIST_EQUIV_METAL ?= $(METAL_BUILD)/final.v
NETLIST_EQUIV_SPARES ?= $(SPARES_BUILD)/final.v
NETLIST_EQUIV_ECO ?= $(ECO_BUILD)/final.v
NETLIST_EQUIV_ECO_INPUT ?= $(ECO_BUILD)/eco_input.v
NETLIST_EQUIV_ECO_SYNTH ?= $(ECO_BUILD)/synth.v
NETLIST_EQUIV_BASE ?= $(FLOW_BUILD)/final.v
NETLIST_EQUIV_NETLISTS = $(NETLIST_EQUIV_METAL) $(NETLIST_EQUIV_SPARES) $(NETLIST_EQUIV_ECO) \
    $(NETLIST_EQUIV_ECO_INPUT) $(NETLIST_EQUIV_ECO_SYNTH) $(NETLIST_EQUIV_BASE)

# The metal ECO moves this pin from fft_ready onto the spare AND2. Its golden
# is the spare base with the pin on release 1.3's new term of the RTL, written
# from the block's ports, which are the channel estimator's own.
NETLIST_EQUIV_METAL_PIN = _096052_ A2
NETLIST_EQUIV_METAL_TERM = fft_valid & fft_ready

# Register bits outside the ECO's cones whose next state the release 1.1
# synthesis and the ECO synthesis build differently: the lane's gain operands
# under a unique case on their load conditions, which the two runs fill
# otherwise where more than one condition holds. The step against the ECO synthesis
# cuts them, and the step against release 1.1 proves them.
NETLIST_EQUIV_FILL = u_lanes.g_lane[0].u_lane.gain_a0:4,5,6,7,9,10,12 \
    u_lanes.g_lane[0].u_lane.gain_b0:4,5,6,7,9,10,12 \
    u_lanes.g_lane[0].u_lane.gain_a1:0,1,4,5,9,10,14,15 \
    u_lanes.g_lane[0].u_lane.gain_b1:0,1,4,5,9,10,14,15

# netlist copies, and the environment of netlist_equiv.sh
NETLIST_PREPARE = $(PYTHON) scripts/netlist_prepare.py
NETLIST_EQUIV_LIBERTY = $(foreach lib,$(MACRO_LIBS),--liberty $(lib))
NETLIST_EQUIV_ENV = export NUM_CORES=$(NETLIST_EQUIV_THREADS) MACRO_LIBS='$(MACRO_LIBS)' PYTHON=$(PYTHON) \
    NETLIST_EQUIV_BUDGET_S=$(NETLIST_EQUIV_BUDGET_S) NETLIST_EQUIV_RSS_GB=$(NETLIST_EQUIV_RSS_GB)

# cut lists: the data pins that the ECO input changed against release 1.1,
# every other data pin of the ECO input, and the fill bits
NETLIST_EQUIV_PINS = $(NETLIST_EQUIV_DIR)/pins

.PHONY: netlist-equiv-pins
netlist-equiv-pins:
	for netlist in $(NETLIST_EQUIV_NETLISTS); do test -f $$netlist || { echo "$$netlist: missing"; exit 1; }; done
	mkdir -p $(NETLIST_EQUIV_PINS)
	$(NETLIST_PREPARE) changed $(NETLIST_EQUIV_LIBERTY) --base $(NETLIST_EQUIV_BASE) \
	    --eco $(NETLIST_EQUIV_ECO_INPUT) --out $(NETLIST_EQUIV_PINS)/eco.txt
	$(NETLIST_PREPARE) data-pins $(NETLIST_EQUIV_LIBERTY) --netlist $(NETLIST_EQUIV_ECO_INPUT) \
	    --exclude $(NETLIST_EQUIV_PINS)/eco.txt --out $(NETLIST_EQUIV_PINS)/other.txt
	$(NETLIST_PREPARE) registers --netlist $(NETLIST_EQUIV_ECO_INPUT) --out $(NETLIST_EQUIV_PINS)/fill.txt \
	    $(foreach word,$(NETLIST_EQUIV_FILL),'$(word)')

# Against a netlist without scan (the ECO input's new flops, the
# synthesized netlist) the control rule stops at the scan path that only the
# candidate has (a scan input reading a register, a flop's data beside its scan
# mux), although scan_en is held at 0. Those steps turn the rule off; every
# step between two scanned netlists keeps it.
NETLIST_EQUIV_NO_SCAN = --key 'control_rule: off'

# steps: options of netlist_equiv.sh, golden and candidate
NETLIST_EQUIV_STEP_NAMES ?= metal spares layout outside inside synthesis

NETLIST_EQUIV_OPTIONS_metal = --drive '$(NETLIST_EQUIV_METAL_PIN) $(NETLIST_EQUIV_METAL_TERM)'
NETLIST_EQUIV_GOLDEN_metal = $(NETLIST_EQUIV_SPARES)
NETLIST_EQUIV_CANDIDATE_metal = $(NETLIST_EQUIV_METAL)

NETLIST_EQUIV_GOLDEN_spares = $(NETLIST_EQUIV_ECO)
NETLIST_EQUIV_CANDIDATE_spares = $(NETLIST_EQUIV_SPARES)

NETLIST_EQUIV_OPTIONS_layout = $(NETLIST_EQUIV_NO_SCAN) --key 'cloned_gates: allow'
NETLIST_EQUIV_GOLDEN_layout = $(NETLIST_EQUIV_ECO_INPUT)
NETLIST_EQUIV_CANDIDATE_layout = $(NETLIST_EQUIV_ECO)

NETLIST_EQUIV_OPTIONS_outside = --cut $(NETLIST_EQUIV_PINS)/eco.txt
NETLIST_EQUIV_GOLDEN_outside = $(NETLIST_EQUIV_BASE)
NETLIST_EQUIV_CANDIDATE_outside = $(NETLIST_EQUIV_ECO_INPUT)

NETLIST_EQUIV_OPTIONS_inside = --cut $(NETLIST_EQUIV_PINS)/other.txt --outputs-off \
    --gate-names $(NETLIST_EQUIV_ECO_INPUT) $(NETLIST_EQUIV_NO_SCAN)
NETLIST_EQUIV_GOLDEN_inside = $(NETLIST_EQUIV_ECO_SYNTH)
NETLIST_EQUIV_CANDIDATE_inside = $(NETLIST_EQUIV_ECO_INPUT)

NETLIST_EQUIV_OPTIONS_synthesis = --cut $(NETLIST_EQUIV_PINS)/fill.txt --gate-names $(NETLIST_EQUIV_ECO_INPUT) \
    $(NETLIST_EQUIV_NO_SCAN)
NETLIST_EQUIV_GOLDEN_synthesis = $(NETLIST_EQUIV_ECO_SYNTH)
NETLIST_EQUIV_CANDIDATE_synthesis = $(NETLIST_EQUIV_ECO_INPUT)

# the two ends of the chain against their RTL, by the job of equiv.sh
NETLIST_EQUIV_ANCHOR_NAMES ?= anchor_1_2 anchor_1_1
NETLIST_EQUIV_HINTS_anchor_1_2 = $(ECO_BUILD)/synth_hints
NETLIST_EQUIV_NETLIST_anchor_1_2 = $(NETLIST_EQUIV_ECO_SYNTH)
NETLIST_EQUIV_FILES_anchor_1_2 = $(ECO_BUILD)/rtl_files.f
NETLIST_EQUIV_HINTS_anchor_1_1 = $(FLOW_BUILD)/synth_hints
NETLIST_EQUIV_NETLIST_anchor_1_1 = $(NETLIST_EQUIV_BASE)
NETLIST_EQUIV_FILES_anchor_1_1 = $(RTL_FILE_LIST)

.PHONY: netlist-equiv
netlist-equiv: netlist-equiv-pins
	rm -f $(NETLIST_EQUIV_DIR)/summary.txt
	$(NETLIST_EQUIV_ENV); status=0; \
	judge() { \
	    line=$$(tools/netlist_equiv.sh --summary $(NETLIST_EQUIV_DIR)/$$1) || line="$$1: no summary"; \
	    if [ $$2 -eq 2 ] && echo " $(NETLIST_EQUIV_KNOWN) " | grep -q " $$1 "; then \
	        line="$$line (known miss)"; \
	    elif [ $$2 -ne 0 ]; then status=1; line="$$line FAIL"; fi; \
	    echo "$$line" | tee -a $(NETLIST_EQUIV_DIR)/summary.txt; \
	}; \
	step() { \
	    code=0; eval tools/netlist_equiv.sh $$2 $(NETLIST_EQUIV_DIR)/$$1 $$3 $$4 > $(NETLIST_EQUIV_DIR)/$$1.log 2>&1 || code=$$?; \
	    judge $$1 $$code; \
	}; \
	anchor() { \
	    code=0; EQUIV_KEYS='budget_rss_gb: $(NETLIST_EQUIV_RSS_GB)' tools/equiv.sh $$2 $(NETLIST_EQUIV_BUDGET_S) $$3 $(NETLIST_EQUIV_DIR)/$$1 \
	        -- $$(grep -v -E '(^|/)tb/' $$4) > $(NETLIST_EQUIV_DIR)/$$1.log 2>&1 || code=$$?; \
	    judge $$1 $$code; \
	}; \
	$(foreach name,$(NETLIST_EQUIV_STEP_NAMES),step $(name) "$(NETLIST_EQUIV_OPTIONS_$(name))" \
	    $(NETLIST_EQUIV_GOLDEN_$(name)) $(NETLIST_EQUIV_CANDIDATE_$(name));) \
	$(foreach name,$(NETLIST_EQUIV_ANCHOR_NAMES),anchor $(name) $(NETLIST_EQUIV_HINTS_$(name)) \
	    $(NETLIST_EQUIV_NETLIST_$(name)) $(NETLIST_EQUIV_FILES_$(name));) \
	exit $$status

# The check seen to fail: the metal and spare steps on a copy of the spare
# base whose OA211 at the changed pin is an AO211. This target passes only if
# both steps then end with a difference.
NETLIST_EQUIV_FAULT = $(NETLIST_EQUIV_DIR)/fault
.PHONY: netlist-equiv-fault
netlist-equiv-fault:
	mkdir -p $(NETLIST_EQUIV_FAULT)
	perl -pe 's/^(\s*)OA211x2_ASAP7_75t_R(\s+_096052_\s)/$$1AO211x2_ASAP7_75t_R$$2/' $(NETLIST_EQUIV_SPARES) \
	    > $(NETLIST_EQUIV_FAULT)/spares.v
	test $$(diff $(NETLIST_EQUIV_SPARES) $(NETLIST_EQUIV_FAULT)/spares.v | grep -c '^>') -eq 1
	status=0; \
	$(MAKE) -f Makefile -f tools/netlist_equiv.mk netlist-equiv NETLIST_EQUIV_DIR=$(NETLIST_EQUIV_FAULT) \
	    NETLIST_EQUIV_SPARES=$(NETLIST_EQUIV_FAULT)/spares.v \
	    NETLIST_EQUIV_STEP_NAMES='metal spares' NETLIST_EQUIV_ANCHOR_NAMES= || status=$$?; \
	test $$status -ne 0 && test $$(grep -c ': different at .* FAIL$$' $(NETLIST_EQUIV_FAULT)/summary.txt) -eq 2
