# Simulator command lines for the project's own checks

# four-state simulation: poppy starts every register unknown
SIMULATE_4STATE = poppy sim --timescale 1ns/1ps

.PHONY: reset-xcheck
reset-xcheck: build/rtl_files.f tb/reset_xcheck_tb.sv
	mkdir -p build/checks
	$(SIMULATE_4STATE) -f build/rtl_files.f tb/reset_xcheck_tb.sv --top reset_xcheck_tb > build/checks/reset_xcheck.log 2>&1
	grep -q '^RESET XCHECK PASS$$' build/checks/reset_xcheck.log
