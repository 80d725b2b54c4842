#!/usr/bin/env bash
# Build and run the lane unit benches: run.sh [lanes] [case] [seed] [plusargs...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
lanes=${1:-2}
case_name=${2:-random}
seed=${3:-1}
shift $(( $# < 3 ? $# : 3 ))
build=${LANE_BUILD:-$root/build/lane}
mkdir -p "$build/lanes$lanes" "$build/vectors"

# package copy with the lane count under test
sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$root/rtl/pdcch_pkg.sv" > "$build/lanes$lanes/pdcch_pkg.sv"

vectors=$build/vectors/${case_name}_$seed${CORRUPT:+_bad}
python3 "$root/tb/unit/lane/lane_vectors.py" "$vectors" --case "$case_name" --seed "$seed" ${CORRUPT:+--corrupt}

cd "$build/lanes$lanes"
if [ ! -x obj_dir/tb_lane_ctrl ] || [ -n "${REBUILD:-}" ]; then
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_lane_ctrl \
    "$root/tb/macros/icg_cell.sv" "$root/rtl/pdcch_clock_gate.sv" pdcch_pkg.sv "$root/rtl/pdcch_reg_map.sv" "$root/rtl/pdcch_booth_mul.sv" \
    "$root/rtl/pdcch_lane.sv" "$root/rtl/pdcch_lane_ctrl.sv" "$root/tb/unit/lane/tb_lane_ctrl.sv" \
    -o tb_lane_ctrl > build.log 2>&1 || { tail -20 build.log; exit 1; }
fi
./obj_dir/tb_lane_ctrl +vectors="$vectors" +seed="$seed" "$@"
