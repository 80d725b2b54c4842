#!/bin/sh
# Interference estimator and solver unit bench: run.sh [seed] [--corrupt N | --corrupt-cov N]
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/solver/tb
SEED=${1:-1}
[ $# -gt 0 ] && shift
VECTORS=$BUILD/vectors_$SEED${1:+_bad}
mkdir -p "$BUILD"
python3 "$ROOT/tb/unit/solver/gen_vectors.py" "$VECTORS" --seed "$SEED" "$@"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_solver -Mdir "$BUILD/obj" -o tb_solver \
  "$ROOT/rtl/pdcch_pkg.sv" "$ROOT/tb/macros/icg_cell.sv" "$ROOT/tb/macros/fakeram7_128x64.sv" \
  "$ROOT/rtl/pdcch_clock_gate.sv" "$ROOT/rtl/pdcch_sram_128x64.sv" "$ROOT/rtl/pdcch_wht_arb.sv" \
  "$ROOT/rtl/pdcch_rsqrt.sv" "$ROOT/rtl/pdcch_solver_mul.sv" "$ROOT/rtl/pdcch_solver.sv" \
  "$ROOT/rtl/pdcch_intf.sv" "$ROOT/tb/unit/solver/tb_solver.sv" > "$BUILD/build.log" 2>&1 || {
  tail -30 "$BUILD/build.log"; exit 1; }
"$BUILD/obj/tb_solver" +vectors="$VECTORS" +verilator+seed+"$SEED" | tee "$BUILD/run_$SEED.log"
grep -q "^PASS" "$BUILD/run_$SEED.log"
