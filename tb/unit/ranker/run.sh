#!/usr/bin/env bash
# Build and run the ranker unit bench: run.sh [seed] [--wrong]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
wrong=${2:-}
build=${RANKER_BUILD:-$root/build/ranker/tb}
mkdir -p "$build"

vectors=$build/vectors${wrong:+_wrong}.hex
python3 "$root/tb/unit/ranker/ranker_vectors.py" "$vectors" --seed "$seed" $wrong

cd "$build"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module ranker_tb \
  "$root/rtl/pdcch_pkg.sv" "$root/tb/macros/icg_cell.sv" "$root/tb/macros/fakeram_256x128.sv" \
  "$root/rtl/pdcch_clock_gate.sv" "$root/rtl/pdcch_sram_256x128.sv" "$root/rtl/pdcch_llr_mem.sv" \
  "$root/rtl/pdcch_reg_map.sv" "$root/rtl/pdcch_ranker_first.sv" "$root/rtl/pdcch_ranker_list.sv" \
  "$root/rtl/pdcch_ranker_score.sv" "$root/rtl/pdcch_ranker_words.sv" "$root/rtl/pdcch_ranker_port.sv" \
  "$root/rtl/pdcch_ranker_issue.sv" "$root/rtl/pdcch_ranker.sv" "$root/tb/unit/ranker/ranker_tb.sv" \
  -o ranker_tb > build.log 2>&1 || { tail -30 build.log; exit 1; }
./obj_dir/ranker_tb +vectors="$vectors" +resets="${vectors%.hex}_reset.hex" +seed="$seed" | tee run${wrong:+_wrong}.log
grep -q '^PASS' run${wrong:+_wrong}.log
