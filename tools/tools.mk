# Command lines of the synthesis and layout tools; flow/flow.mk calls them by these names

TOOL_THREADS ?= 8

# synthesis: gatesyn with the script beside this file
SYNTHESIZE = gatesyn tools/synth.tcl

# inner stages and clock-gate hints of gatesyn, which eqcheck reads
export SYNTH_HINTS = $(FLOW_BUILD)/synth_hints

# place and route: laypnr runs one stage script and exits
PLACE_ROUTE = laypnr -threads $(TOOL_THREADS) -no_splash -exit

# synthesis reports its threads from NUM_CORES
export NUM_CORES = $(TOOL_THREADS)
