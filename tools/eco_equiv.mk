# Equivalence of an ECO netlist with its RTL: the job of equiv.sh, pointed by
# these variables at a netlist, its RTL file list, the hints of the synthesis
# run behind it and a work folder of its own. The top Makefile includes this
# file after eco/eco.mk.
#
#   make eco-equiv
#   make eco-equiv ECO_EQUIV_NETLIST=build/spare/final.v ECO_EQUIV_DIR=build/spare/equiv
#
# Only a proof passes. The work folder gets summary.txt (points by unit) and
# points.txt (every point, proved or undecided, with its cause).

ECO_EQUIV_NETLIST ?= $(ECO_BUILD)/final.v
ECO_EQUIV_FILES ?= $(ECO_BUILD)/rtl_files.f
ECO_EQUIV_HINTS ?= $(ECO_BUILD)/synth_hints
ECO_EQUIV_DIR ?= $(ECO_BUILD)/equiv
ECO_EQUIV_BUDGET_S ?= 1800
ECO_EQUIV_THREADS ?= 4

# further job lines, separated by ';' (for example 'unread: spare')
ECO_EQUIV_KEYS ?=

# the file list's RTL, without the bench's models of macros and cells
ECO_EQUIV_RTL = $(shell grep -v -E '(^|/)tb/' $(ECO_EQUIV_FILES) 2>/dev/null)

# points by unit, from eqcheck's report and the netlist copy of the job
EQUIV_POINTS = $(PYTHON) tools/equiv_points.py

.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV_NETLIST) $(ECO_EQUIV_FILES)
	test -d $(ECO_EQUIV_HINTS)
	test -n "$(ECO_EQUIV_RTL)"
	rm -f $(ECO_EQUIV_DIR)/summary.txt $(ECO_EQUIV_DIR)/points.txt
	status=0; points=0; \
	NUM_CORES=$(ECO_EQUIV_THREADS) EQUIV_KEYS='$(ECO_EQUIV_KEYS)' \
	    tools/equiv.sh $(ECO_EQUIV_HINTS) $(ECO_EQUIV_BUDGET_S) $(ECO_EQUIV_NETLIST) $(ECO_EQUIV_DIR) \
	    -- $(ECO_EQUIV_RTL) || status=$$?; \
	$(EQUIV_POINTS) --work $(ECO_EQUIV_DIR) --exit $$status --macro-libs $(MACRO_LIBS) \
	    --title "$(ECO_EQUIV_NETLIST) against $(ECO_EQUIV_FILES)" || points=$$?; \
	exit $$(( status != 0 ? status : points ))

# the first line of summary.txt for a run that ended without a proof and
# without a difference
ECO_EQUIV_UNDECIDED = INCONCLUSIVE, eqcheck exit 2
