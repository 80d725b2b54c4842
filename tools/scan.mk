# Scan shift through every chain of the routed netlist, in four states with
# zero-delay cell models

SCAN_BUILD = build/scan
SCAN_NETLIST ?= build/flow/final.v
SCAN_DEF ?= build/flow/final.def
SCAN_THREADS ?= 4

# the kit's RVT models, renamed copies for LVT and SLVT, the SRAM models; the
# kit's ICG models stand in for tb/macros/icg_cell.sv, which would clash
SCAN_MODELS = $(SCAN_BUILD)/models/cells.f
SCAN_SOURCES = -f $(SCAN_MODELS) tb/macros/fakeram_256x128.sv tb/macros/fakeram7_128x64.sv \
    rtl/pdcch_pkg.sv tb/scan_shift_tb.sv
SIMULATE_NETLIST = $(SIMULATE_4STATE) -nospecify --threads $(SCAN_THREADS) \
    --build-threads $(SCAN_THREADS) --top scan_shift_tb $(SCAN_SOURCES)

$(SCAN_MODELS): scripts/asap7_vt_models.py
	python3 scripts/asap7_vt_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $(SCAN_BUILD)/models

# chain lengths and inversions of the layout, as plusargs
$(SCAN_BUILD)/chains.f: $(SCAN_DEF) scripts/scan_chain_lengths.py scripts/check_floorplan.py
	mkdir -p $(SCAN_BUILD)
	python3 scripts/scan_chain_lengths.py --def $(SCAN_DEF) \
	    --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --out $@

.PHONY: scan-shift scan-shift-faults
scan-shift: $(SCAN_NETLIST) $(SCAN_MODELS) $(SCAN_BUILD)/chains.f tb/scan_shift_tb.sv
	$(SIMULATE_NETLIST) $(SCAN_NETLIST) -f $(SCAN_BUILD)/chains.f > $(SCAN_BUILD)/scan_shift.log 2>&1 \
	    || (tail -40 $(SCAN_BUILD)/scan_shift.log; exit 1)
	grep '^chain' $(SCAN_BUILD)/scan_shift.log
	grep -q '^SCAN SHIFT PASS$$' $(SCAN_BUILD)/scan_shift.log

# The bench must fail on a netlist with the first scan input moved to
# scan_in[0], and on a chain length one over the layout's.
scan-shift-faults: $(SCAN_NETLIST) $(SCAN_MODELS) $(SCAN_BUILD)/chains.f tb/scan_shift_tb.sv
	awk '!moved && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(scan_in[0])"); moved = 1 } 1' \
	    $(SCAN_NETLIST) > $(SCAN_BUILD)/moved_si.v
	! $(SIMULATE_NETLIST) $(SCAN_BUILD)/moved_si.v -f $(SCAN_BUILD)/chains.f > $(SCAN_BUILD)/moved_si.log 2>&1
	grep 'SCAN SHIFT FAIL' $(SCAN_BUILD)/moved_si.log
	awk -F= '/^\+scan_length3=/ { print $$1 "=" $$2 + 1; next } 1' $(SCAN_BUILD)/chains.f > $(SCAN_BUILD)/long_chain.f
	! $(SIMULATE_NETLIST) $(SCAN_NETLIST) -f $(SCAN_BUILD)/long_chain.f > $(SCAN_BUILD)/long_chain.log 2>&1
	grep 'chain 3: .* in the layout' $(SCAN_BUILD)/long_chain.log
