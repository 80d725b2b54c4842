#!/usr/bin/env bash
# Build and run the Booth multiplier bench: run_booth.sh [plusargs...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${LANE_BUILD:-$root/build/lane}/booth
mkdir -p "$build"
cd "$build"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_booth_mul \
  "$root/tb/macros/icg_cell.sv" "$root/rtl/pdcch_clock_gate.sv" "$root/rtl/pdcch_booth_mul.sv" \
  "$root/tb/unit/lane/tb_booth_mul.sv" -o tb_booth_mul > build.log 2>&1 || { tail -20 build.log; exit 1; }
./obj_dir/tb_booth_mul "$@"
