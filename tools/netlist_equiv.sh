#!/usr/bin/env bash
# eqcheck of one netlist against another, register by register, with scan_en
# held at 0 and scan_out taken off both copies
#
# usage: tools/netlist_equiv.sh [--cut FILE] [--outputs-off] [--gate-names REF] [--drive SPEC]
#            [--key 'KEY: VALUE']... WORK_DIR GOLDEN.v CANDIDATE.v
#        tools/netlist_equiv.sh --summary WORK_DIR
# LIB_FILES, MACRO_LIBS, DESIGN_NAME, NUM_CORES, NETLIST_EQUIV_BUDGET_S and
# NETLIST_EQUIV_RSS_GB come from the make include.
set -euo pipefail

python=${PYTHON:-python3}
here=$(dirname "$(realpath "$0")")
prepare="$python $here/../scripts/netlist_prepare.py"

# one line from a work folder's report: the outcome, the points and the time
summary() {
    "$python" - "$1" <<'EOF'
import json, re, sys
work = sys.argv[1]
step = work.rstrip("/").rsplit("/", 1)[-1]
try:
    report = json.load(open(f"{work}/report.json"))
    verdict, code = report["verdict"], report["exit_code"]
    compared = report["comparison"]["compare_points_compared"]
    counted = report["counted"]
    seconds = report["resources"]["wall_s"]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"{step}: no readable report ({error})")
    sys.exit(5)
registers = report.get("registers") or {}
try:
    cut = sum(1 for line in open(f"{work}/in/candidate.v") if re.match(r" input (\[\d+:0\] )?cut_", line))
except OSError:
    cut = 0
parts = [f"{compared:,} points compared"]
if registers:
    parts.append(f"{registers['paired']:,} registers paired, unpaired {registers['unpaired'][0]} and "
                 f"{registers['unpaired'][1]}, {registers['clones']} gate copies")
parts.append(f"{counted['outputs_compared']} outputs, {counted['box_pins_compared']} macro pins")
if cut:
    parts.append(f"{cut:,} pins cut")
if code == 0 and verdict == "EQUIVALENT":
    outcome = "proved"
elif code == 1:
    differences = report["comparison"].get("differences", [])
    first = differences[0]["candidate"] if differences else "no point named"
    more = "+" if report["comparison"].get("differences_truncated") else ""
    found = report["comparison"].get("differences_found", 0)
    outcome = f"different at {found}{more} point{'' if found == 1 and not more else 's'} (first {first})"
else:
    outcome = f"undecided, exit {code} ({report.get('why') or verdict})"
print(f"{step}: {outcome}; {'; '.join(parts)}; {seconds:.1f} s")
EOF
}

if [[ ${1:-} == --summary ]]; then
    summary "$2"
    exit $?
fi

golden_args=()
candidate_args=()
keys=()
while [[ $# -gt 0 && $1 == --* ]]; do
    case $1 in
        # a listed pin of an instance that the golden lacks becomes an unread input there
        --cut)
            golden_args+=(--cut "$2" --absent-instances)
            candidate_args+=(--cut "$2") ;;
        --outputs-off)
            golden_args+=(--all-outputs-off)
            candidate_args+=(--all-outputs-off)
            shift
            continue ;;
        --gate-names) golden_args+=(--gate-names "$2") ;;
        --drive) golden_args+=(--drive "$2") ;;
        --key) keys+=("$2") ;;
        *) echo "unknown option $1" >&2; exit 2 ;;
    esac
    shift 2
done
if [[ $# -ne 3 ]]; then
    echo "usage: $0 [options] WORK_DIR GOLDEN.v CANDIDATE.v" >&2
    exit 2
fi
work=$1
golden=$2
candidate=$3

# eqcheck refuses paths through a link and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml"
mkdir -p "$work/in"

liberty=()
for lib in $MACRO_LIBS; do
    liberty+=(--liberty "$lib")
done
$prepare copy "${liberty[@]}" --wire-port scan_out --netlist "$golden" --out "$work/in/golden.v" "${golden_args[@]}"
$prepare copy "${liberty[@]}" --wire-port scan_out --netlist "$candidate" --out "$work/in/candidate.v" "${candidate_args[@]}"

# A netlist holds no x, so the job claims the strict relation: registers
# paired by name and every pin of a pair equal, with scan_en at 0.
lib_list=$(printf "'%s', " $LIB_FILES)
cat > "$work/job.yaml" <<EOF
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${lib_list%, }]
registers: paired
clock: ['clk']
constants: {scan_en: 0}
max_reported_differences: 1000
threads: $NUM_CORES
budget_wall_s: $NETLIST_EQUIV_BUDGET_S
budget_rss_gb: $NETLIST_EQUIV_RSS_GB
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
for key in "${keys[@]}"; do
    echo "$key" >> "$work/job.yaml"
done

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
summary "$work" || true
exit $status
