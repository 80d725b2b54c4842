# Simulator command lines for the project's own checks

# four-state simulation: poppy starts every register unknown
SIMULATE_4STATE = poppy sim --timescale 1ns/1ps

.PHONY: reset-xcheck
reset-xcheck: build/rtl_files.f tb/reset_xcheck_tb.sv
	mkdir -p build/checks
	$(SIMULATE_4STATE) -f build/rtl_files.f tb/reset_xcheck_tb.sv --top reset_xcheck_tb > build/checks/reset_xcheck.log 2>&1
	grep -q '^RESET XCHECK PASS$$' build/checks/reset_xcheck.log

# Port activity of the workload run, which the layout's repairs price as the
# block's power (POWER_VCD in flow/flow.mk)
WORKLOAD_VCD = build/power/workload.vcd
BENCH_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
$(WORKLOAD_VCD): build/rtl_files.f $(BENCH_FILES) tb/power/workload_vcd.sv $(wildcard tests/cases/*.hex)
	mkdir -p $(@D)
	rm -f $@
	$(SIMULATE_4STATE) +incdir+tb -f build/rtl_files.f $(BENCH_FILES) tb/power/workload_vcd.sv \
	    --top kokopo_pdcch_tb --top workload_vcd +test=workload +vcd=$@ > $(@D)/workload.log 2>&1
	grep -q '^BENCH PASS$$' $(@D)/workload.log
	test -s $@

.PHONY: workload-vcd
workload-vcd: $(WORKLOAD_VCD)
