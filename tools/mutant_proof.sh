#!/usr/bin/env bash
# Proof that a mutant of the RTL changes no output in functional mode: the
# mutation is applied to a copy of rtl/, the copy is synthesized, and eqcheck
# proves the netlist equal first to the mutated RTL and then to the original.
# Only two proofs (exit 0 each) pass.
#
# usage: tools/mutant_proof.sh BUDGET_S MUTANT WORK_DIR -- RTL_FILES
# LIB_FILES, DESIGN_NAME, NUM_CORES and the synthesis settings come from the
# make include. Run from the project's root.
set -euo pipefail

budget=$1
mutant=$2
work=$3
if [[ $# -lt 5 || $4 != "--" ]]; then
    echo "usage: $0 BUDGET_S MUTANT WORK_DIR -- RTL_FILES" >&2
    exit 2
fi
shift 4
rtl_files=("$@")

# mutations: file, the text that is replaced, the replacement. Both survivors
# lie in the lane control and its lanes, so they are proved at its ports.
top=pdcch_lane_ctrl
test_pin=test_en
resets="{rst_n: 0}"
case $mutant in
    metric_cce_enable)
        # 'advance & phase[8]' stuck at 1 in the load enable of metric_cce alone
        file=rtl/pdcch_lane_ctrl.sv
        from='      metric_cce <= set_data.cce;\n'
        to='    end\n    if (set_data.valid & set_data.last) begin\n      metric_cce <= set_data.cce;\n'
        ;;
    metric_load_enable)
        # survivor 103, the same stuck-at on the enable that metric_scaled and metric_cce share
        file=rtl/pdcch_lane_ctrl.sv
        from='if (advance & phase[8] & set_data.valid & set_data.last) begin'
        to="if (1'b1 & set_data.valid & set_data.last) begin"
        ;;
    sum_valid)
        # survivor 105, '&x_product_valid' stuck at 1 in lane 0's sum_valid
        file=rtl/pdcch_lane.sv
        from='sum_valid <= &x_product_valid;'
        to="sum_valid <= (INDEX == 0) ? 1'b1 : &x_product_valid;"
        ;;
    metric_cce_plus_one)
        # a change that the outputs show, to see the proof fail
        file=rtl/pdcch_lane_ctrl.sv
        from='      metric_cce <= set_data.cce;\n'
        to="      metric_cce <= set_data.cce + 5'd1;\n"
        ;;
    sum_valid_block)
        # survivor 105 again, proved with the whole block
        file=rtl/pdcch_lane.sv
        from='sum_valid <= &x_product_valid;'
        to="sum_valid <= (INDEX == 0) ? 1'b1 : &x_product_valid;"
        top=$DESIGN_NAME
        test_pin=scan_en
        resets="{rst_n: 0, axi_aresetn: 0}"
        ;;
    *)
        echo "unknown mutant $mutant" >&2
        exit 2
        ;;
esac

# eqcheck refuses paths through a link and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/rtl" "$work/in" "$work/mutant" "$work/original" "$work/reports"
mkdir -p "$work/rtl" "$work/in" "$work/reports"

# mutated copy of the sources, with exactly one replacement
for source in "${rtl_files[@]}"; do
    cp "$source" "$work/rtl/"
done
copy="$work/rtl/$(basename "$file")"
FROM=$from TO=$to perl -0pi -e '
    my ($from, $to) = ($ENV{FROM}, $ENV{TO});
    $from =~ s/\\n/\n/g;
    $to =~ s/\\n/\n/g;
    my $count = () = /\Q$from\E/g;
    die "mutation matched $count times\n" unless $count == 1;
    s/\Q$from\E/$to/;
' "$copy"
diff -u "$file" "$copy" > "$work/mutation.diff" || true
if [[ ! -s $work/mutation.diff ]]; then
    echo "the copy of $file is unchanged" >&2
    exit 1
fi
cat "$work/mutation.diff"

mutated_files=()
for source in "${rtl_files[@]}"; do
    mutated_files+=("$work/rtl/$(basename "$source")")
done
printf '%s\n' "${mutated_files[@]}" > "$work/rtl_files.f"

# the mutant's netlist, with its stages as hints, at the block's clock period
printf 'create_clock -name clk -period 943 [get_ports clk]\nset_case_analysis 0 [get_ports %s]\n' \
    "$test_pin" > "$work/clock.sdc"
DESIGN_NAME=$top SDC_FILE=$work/clock.sdc RTL_FILE_LIST=$work/rtl_files.f SYNTH_NETLIST=$work/in/synth.v \
    SYNTH_HINTS=$work/in/hints REPORTS_DIR=$work/reports gatesyn tools/synth.tcl > "$work/synth.log" 2>&1

# references of the mutated and the original RTL
libs=()
for lib in $LIB_FILES; do
    libs+=(--lib "$lib")
done
gatesyn ref --top "$top" "${libs[@]}" --findings "$work/in/mutant_findings.txt" \
    -o "$work/in/mutant.v" "${mutated_files[@]}" > "$work/ref_mutant.log" 2>&1
gatesyn ref --top "$top" "${libs[@]}" --findings "$work/in/original_findings.txt" \
    -o "$work/in/original.v" "${rtl_files[@]}" > "$work/ref_original.log" 2>&1

lib_list=$(printf "'%s', " $LIB_FILES)

# one job for each reference, against the same netlist
prove() {
    local name=$1
    mkdir -p "$work/$name"
    cat > "$work/$name.yaml" <<EOF
input_paths:
  - ['in/$name.v', 'in/$name.v.boxes']
  - ['in/synth.v', 'in/$name.v.boxes']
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
constants: {$test_pin: 0}
hints: ['in/hints']
threads: $NUM_CORES
budget_wall_s: $budget
report_json: '$name/report.json'
log_file: '$name/eqcheck.log'
EOF
    local status=0
    (cd "$work" && eqcheck --config "$name.yaml" > "$name/run.log" 2>&1) || status=$?
    grep -h 'Verdict' "$work/$name/eqcheck.log" || tail -5 "$work/$name/run.log"
    echo "$mutant: netlist against the $name RTL, eqcheck exit $status (0 is a proof)"
    return $status
}

status=0
prove mutant || status=$?
if [[ $status -eq 0 ]]; then
    prove original || status=$?
fi
if [[ $status -eq 0 ]]; then
    echo "MUTANT PROOF PASS $mutant: no output differs from the original RTL"
else
    echo "MUTANT PROOF FAIL $mutant"
fi
exit $status
