# kokopo-pdcch: model, bench, flow and sign-off
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
CONFIG := signoff/kokopo_pdcch.toml
JOBS ?= 8

-include tools/tools.mk
-include tools/sim.mk
-include tools/scan.mk
-include flow/flow.mk
-include eco/eco.mk
-include eco/release13.mk
-include eco/branch_route.mk
-include eco/drc_windows.mk
-include flow/implementation.mk
-include grade/grade.mk
-include compact/compact.mk
-include release16/release16.mk
-include release17/release17.mk
-include release18/release18.mk
-include tools/eco_equiv.mk
-include tools/netlist_equiv.mk

.PHONY: check doc-paths model-test cases cases-check signoff-function signoff-mutants signoff-early signoff clean-signoff

# everything CI runs: the model and bench cases, and for each implementation
# of release 1.8 its lock and design, its flow through global placement with
# the constraint, macro and supply checks, the placed netlist against the RTL
# and the early sign-off; the bench, mutants, coverage and reset x-check of
# the release 1.7 RTL, which release 1.8 keeps, on the base, the bench of the
# grade's RTL, each run of release 1.6 failing on release 1.3's RTL and the
# run of release 1.7 failing on release 1.6's. The derivative's RTL and bench
# are the base's, and the base's layout is release 1.7's. The builds of
# releases 1.1 to 1.7 are left to their own targets.
check: doc-paths model-test cases-check base17-function base17-mutants base17-reset-xcheck base17-check \
    grade18-function grade18-check compact18-check release16-before release17-before

# every repository file that the README, doc/ and runs/ name exists
doc-paths:
	$(PYTHON) scripts/check_doc_paths.py

# reference model self-tests
model-test:
	$(PYTHON) -m pytest -q tests

# bench cases from the model
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# lock, design and every bench run on the RTL
signoff-function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/function

signoff-mutants:
	signoff run $(CONFIG) -j $(JOBS) --only mutants,coverage --out build/signoff/mutants

# RTL file list for synthesis and the project's own simulations: design.json's
# files, then the simulation models of the macros and the clock-gate cell
build/rtl_files.f: design.json
	mkdir -p build
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $@
	ls tb/macros/*.sv >> $@

# SLVT share of the routed block's logic cells
.PHONY: check-vt own-checks signoff
check-vt: build/flow/final.def
	$(PYTHON) scripts/check_vt.py build/flow/final.def

# the project's own checks of what sign-off does not measure
# floorplan, scan and slot targets again on the routed layout, after the clock tree
.PHONY: check-final-floorplan
check-final-floorplan: build/flow/final.def $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_floorplan.py --def build/flow/final.def --netlist $(SYNTH_NETLIST) \
	    --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --flow flow --slots $(REPORTS_DIR)/slots.tsv

own-checks: reset-xcheck check-floorplan check-final-floorplan check-vt scan-shift scan-shift-faults

# Everything from a clean checkout to GDS for the three implementations of
# release 1.8, each with the whole sign-off (one after the other, since each
# takes about 30 GB), its own checks, the own equivalence check of its routed
# netlist and its hand-off views (LEF, Liberty at SS and FF, netlist, SPEF,
# SDC of both modes) written and timed against flat timing. The base is
# release 1.7's layout. The earlier releases are built and judged apart:
# released-layouts-check rebuilds every released layout, 1.1 to 1.8, against
# its sums, and signoff-1.1 to signoff-1.7 and signoff-spares sign the
# earlier ones off.
signoff: base17-signoff-run base17-own-checks compact18-signoff-run compact18-own-checks grade18-signoff-run \
    grade18-own-checks base17-equiv compact18-equiv grade18-equiv base17-handoff base17-handoff-check \
    compact18-handoff compact18-handoff-check grade18-handoff grade18-handoff-check

.PHONY: signoff-1.1 signoff-1.2 signoff-spares signoff-1.3 signoff-1.4 signoff-1.5 signoff-1.6 signoff-1.7
signoff-1.1: signoff-run own-checks
signoff-1.2: eco-signoff-run eco-own-checks
signoff-spares: spares-signoff-run spares-own-checks
signoff-1.3: metal-signoff-run metal-own-checks equiv-ecos netlist-equiv handoff handoff-check
signoff-1.4: grade-signoff-run grade-own-checks grade-equiv grade-handoff grade-handoff-check
signoff-1.5: compact-signoff-run compact-own-checks compact-equiv compact-handoff compact-handoff-check
signoff-1.6: base16-signoff-run base16-own-checks compact16-signoff-run compact16-own-checks grade16-signoff-run \
    grade16-own-checks base16-equiv compact16-equiv grade16-equiv base16-handoff base16-handoff-check \
    compact16-handoff compact16-handoff-check grade16-handoff grade16-handoff-check
signoff-1.7: base17-signoff-run base17-own-checks compact17-signoff-run compact17-own-checks grade17-signoff-run \
    grade17-own-checks base17-equiv compact17-equiv grade17-equiv base17-handoff base17-handoff-check \
    compact17-handoff compact17-handoff-check grade17-handoff grade17-handoff-check

# The two control mutants that the bench leaves change no output by the
# reasoning of runs/r06_mutants.rst. These targets try to prove it, with the
# equivalence checker and with a miter of the lane control. Neither is in CI,
# since neither has decided the drawn mutants; mutant-proof-sum-valid below
# decides sum_valid (mutant 106).
SURVIVING_MUTANTS = metric_load_enable sum_valid
MITER_SECONDS ?= 900

.PHONY: mutant-proofs mutant-miters
mutant-proofs: build/rtl_files.f
	status=0; for mutant in $(SURVIVING_MUTANTS); do \
	    $(MUTANT_PROOF) $$mutant build/mutant_proofs/$$mutant -- $(RTL_FILES) || status=1; done; exit $$status

mutant-miters:
	status=0; for mutant in $(SURVIVING_MUTANTS); do \
	    $(PYTHON) scripts/mutant_miter.py $$mutant --work build/miter/$$mutant --seconds $(MITER_SECONDS) \
	    || status=1; done; exit $$status

# Control mutant 106 (lane 0's sum_valid stuck at 1) on the release 1.3 RTL, on a product model
# of the lane control that holds lane 0's back end twice: ABC's PDR on the model, and PDR and Yosys
# induction on its substituted form, with the invariants of the script. The same steps with
# sum_valid stuck at 0 must fail, and a bounded search must find its LLR write data differing.
# About 6 to 7 minutes with 4 jobs, so it is not in CI.
.PHONY: mutant-proof-sum-valid
mutant-proof-sum-valid: $(ECO13_SOURCES)
	$(PYTHON) scripts/mutant_sum_valid_proof.py --source $(ECO13_SRC)/rtl \
	    --work build/mutant_proofs/sum_valid_product --jobs 4

# The synthesized netlist against the RTL, and the RTL against that of release
# 1.0 at the ports of the block or of single units (RELEASE_TOPS), for a change
# after the freeze that must keep every port the same. Neither is in CI; the
# placed netlist's check (equiv) is.
RELEASE_COMMIT ?= fdd6b68
RELEASE_DIR = build/release
RELEASE_TOPS ?= $(DESIGN_NAME)

.PHONY: equiv-synth equiv-release
equiv-synth: $(SYNTH_NETLIST)
	$(EQUIVALENCE) $< build/equiv_synth -- $(RTL_FILES)

equiv-release: build/rtl_files.f
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)/rtl
	for file in $(RTL_FILES); do git show $(RELEASE_COMMIT):$$file > $(RELEASE_DIR)/$$file; done
	status=0; for top in $(RELEASE_TOPS); do \
	    $(RELEASE_EQUIVALENCE) $$top build/equiv_release/$$top $(RELEASE_DIR)/rtl -- $(RTL_FILES) || status=1; done; \
	    exit $$status
