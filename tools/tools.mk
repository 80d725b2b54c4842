# Command lines of the synthesis and layout tools; flow/flow.mk calls them by these names

TOOL_THREADS ?= 8

# synthesis: gatesyn with the script beside this file
SYNTHESIZE = gatesyn tools/synth.tcl

# inner stages and clock-gate hints of gatesyn, which eqcheck reads
export SYNTH_HINTS = $(FLOW_BUILD)/synth_hints

# place and route: laypnr runs one stage script and exits
PLACE_ROUTE = laypnr -threads $(TOOL_THREADS) -no_splash -exit

# the CI stage's reports, judged by the form in which laypnr writes them
CHECK_LAYOUT_REPORTS = python3 tools/check_flow_reports.py

# synthesis reports its threads from NUM_CORES
export NUM_CORES = $(TOOL_THREADS)

# equivalence: eqcheck of a netlist against the RTL with scan_en held low;
# only its exit 0, a proof, passes
EQUIV_BUDGET_S = 300
EQUIVALENCE = tools/equiv.sh $(SYNTH_HINTS) $(EQUIV_BUDGET_S)

# proof that a mutant of the RTL changes no output: eqcheck of the mutant's
# netlist against the mutated and the original RTL
MUTANT_PROOF_BUDGET_S = 600
MUTANT_PROOF = tools/mutant_proof.sh $(MUTANT_PROOF_BUDGET_S)

# proof that the RTL keeps the ports of a release: eqcheck of the RTL,
# synthesized at one top, against the release's RTL, with the reset named
RELEASE_EQUIV_BUDGET_S = 900
RELEASE_EQUIVALENCE = tools/release_equiv.sh $(RELEASE_EQUIV_BUDGET_S)

# the global router's summary of edges over the adjusted capacity, as its
# log words it, for the congestion map's cross-check
GRT_OVERFLOW_LINE = \[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks
