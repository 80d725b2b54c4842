#!/bin/sh
# Channel estimator unit bench: run.sh [--wrong]
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/chest/tb
mkdir -p "$BUILD"
python3 "$ROOT/tb/unit/chest/gen_chest_vectors.py" "$BUILD/vectors" "$@"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_chest -Mdir "$BUILD/obj" -DVEC_DIR="\"$BUILD/vectors\"" \
  "$ROOT/rtl/pdcch_pkg.sv" "$ROOT/rtl/pdcch_gold_jump_pkg.sv" "$ROOT/tb/macros/icg_cell.sv" \
  "$ROOT/rtl/pdcch_clock_gate.sv" "$ROOT/rtl/pdcch_gold.sv" "$ROOT/rtl/pdcch_chest_map.sv" \
  "$ROOT/rtl/pdcch_chest.sv" "$ROOT/tb/unit/chest/tb_chest.sv" > "$BUILD/build.log" 2>&1 || {
  tail -30 "$BUILD/build.log"; exit 1; }
"$BUILD/obj/Vtb_chest" | tee "$BUILD/run.log"
grep -q "BENCH PASS" "$BUILD/run.log"
