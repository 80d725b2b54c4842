#!/usr/bin/env bash
# eqcheck of the RTL against the RTL of a release, at the ports of one module or
# of the block: the current RTL is synthesized at that top, and the netlist is
# proved against a reference of the release's files, with the reset named.
#
# usage: tools/release_equiv.sh BUDGET_S TOP WORK_DIR RELEASE_RTL_DIR -- RTL_FILES
# LIB_FILES, DESIGN_NAME, NUM_CORES and the synthesis settings come from the
# make include. Run from the project's root.
set -euo pipefail

budget=$1
top=$2
work=$3
release=$4
if [[ $# -lt 6 || $5 != "--" ]]; then
    echo "usage: $0 BUDGET_S TOP WORK_DIR RELEASE_RTL_DIR -- RTL_FILES" >&2
    exit 2
fi
shift 5
rtl_files=("$@")

# test pin and resets of each top
case $top in
    "$DESIGN_NAME")
        test_pin=scan_en
        resets="{rst_n: 0, axi_aresetn: 0}"
        ;;
    pdcch_ctrl)
        test_pin=test_en
        resets="{rst_n: 0, axi_rst_n: 0}"
        ;;
    pdcch_solver|pdcch_ranker|pdcch_ranker_issue|pdcch_ranker_score|pdcch_ranker_list)
        test_pin=test_en
        resets="{rst_n: 0}"
        ;;
    *)
        echo "no test pin and reset known for $top" >&2
        exit 2
        ;;
esac

release_files=()
for source in "${rtl_files[@]}"; do
    if [[ ! -f $release/$(basename "$source") ]]; then
        echo "$release has no $(basename "$source")" >&2
        exit 1
    fi
    release_files+=("$(realpath "$release/$(basename "$source")")")
done

# eqcheck refuses paths through a link and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/reports" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in" "$work/reports"
printf '%s\n' "${rtl_files[@]}" > "$work/rtl_files.f"

# the current RTL at this top, with its stages as hints
printf 'create_clock -name clk -period 943 [get_ports clk]\nset_case_analysis 0 [get_ports %s]\n' \
    "$test_pin" > "$work/clock.sdc"
DESIGN_NAME=$top SDC_FILE=$work/clock.sdc RTL_FILE_LIST=$work/rtl_files.f SYNTH_NETLIST=$work/in/synth.v \
    SYNTH_HINTS=$work/in/hints REPORTS_DIR=$work/reports gatesyn tools/synth.tcl > "$work/synth.log" 2>&1

# reference of the release
libs=()
for lib in $LIB_FILES; do
    libs+=(--lib "$lib")
done
gatesyn ref --top "$top" "${libs[@]}" --findings "$work/in/findings.txt" \
    -o "$work/in/release.v" "${release_files[@]}" > "$work/ref.log" 2>&1

# A test pin that the release's unit lacks is tied low inside a copy of the
# netlist, which the constant holds anyway in the proof.
constants="constants: {$test_pin: 0}"
if ! grep -q -E "^\s*input\s+$test_pin;" "$work/in/release.v"; then
    mv "$work/in/synth.v" "$work/in/synth_with_test_pin.v"
    perl -0pe "s/,\s*$test_pin,/,/; s/^(\s*)input\s+$test_pin;/\$1wire $test_pin = 1'b0;/m" \
        "$work/in/synth_with_test_pin.v" > "$work/in/synth.v"
    if grep -q -E "^\s*input\s+$test_pin;" "$work/in/synth.v"; then
        echo "$test_pin is still a port of the netlist copy" >&2
        exit 1
    fi
    constants=""
fi

lib_list=$(printf "'%s', " $LIB_FILES)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/release.v', 'in/release.v.boxes']
  - ['in/synth.v', 'in/release.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
reset: $resets
reset_cycles: 8
golden_x: dont_care
coarse_cells: true
clock_gates: as_enables
clock: ['clk']
$constants
hints: ['in/hints']
threads: $NUM_CORES
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -h 'Verdict' "$work/eqcheck.log" || tail -5 "$work/run.log"
echo "$top: current RTL against the release RTL, eqcheck exit $status (0 is a proof of equivalence)"
exit $status
