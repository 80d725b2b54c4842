#!/usr/bin/env bash
# eqcheck of a netlist against the RTL in functional mode: scan_en held at 0,
# scan_out taken off both sides
#
# usage: tools/equiv.sh HINTS_DIR BUDGET_S NETLIST WORK_DIR -- RTL_FILES
# LIB_FILES, DESIGN_NAME and NUM_CORES come from the make include, and
# EQUIV_KEYS, if set, adds job lines separated by ';'.
set -euo pipefail

hints=$1
budget=$2
netlist=$3
work=$4
if [[ $# -lt 6 || $5 != "--" ]]; then
    echo "usage: $0 HINTS_DIR BUDGET_S NETLIST WORK_DIR -- RTL_FILES" >&2
    exit 2
fi
shift 5

# eqcheck refuses paths through a link and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libs=()
for lib in $LIB_FILES; do
    libs+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN_NAME" "${libs[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# the netlist without the scan_out port, whose nets stay as wires
perl -0pe 's/,\s*scan_out\)/)/; s/^(\s*)output\s+\[15:0\]\s+scan_out;/$1wire [15:0] scan_out;/m' \
    "$netlist" > "$work/in/netlist.v"
if grep -q -E '^\s*output\s.*\bscan_out\b' "$work/in/netlist.v"; then
    echo "scan_out is still a port of the netlist copy" >&2
    exit 1
fi
cp -r "$hints" "$work/in/hints"

# a library list in the job's own syntax
lib_list=$(printf "'%s', " $LIB_FILES)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock_gates: as_enables
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/hints']
threads: $NUM_CORES
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# further job lines from the caller, separated by ';'
if [[ -n ${EQUIV_KEYS:-} ]]; then
    tr ';' '\n' <<< "$EQUIV_KEYS" | sed 's/^ *//' >> "$work/job.yaml"
fi

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck exit $status (0 is a proof of equivalence)"
exit $status
