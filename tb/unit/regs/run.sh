#!/bin/sh
# Register file and control unit bench: run.sh [--wrong]
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/chest/regs
mkdir -p "$BUILD"
python3 "$ROOT/tb/unit/regs/gen_regs_vectors.py" "$BUILD/vectors" "$@"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_regs -Mdir "$BUILD/obj" -DVEC_DIR="\"$BUILD/vectors\"" \
  "$ROOT/rtl/pdcch_pkg.sv" "$ROOT/tb/macros/icg_cell.sv" "$ROOT/rtl/pdcch_clock_gate.sv" \
  "$ROOT/rtl/pdcch_axi_regs.sv" "$ROOT/rtl/pdcch_ctrl.sv" "$ROOT/tb/unit/regs/tb_regs.sv" \
  > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }
"$BUILD/obj/Vtb_regs" | tee "$BUILD/run.log"
grep -q "BENCH PASS" "$BUILD/run.log"
