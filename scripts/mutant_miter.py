#!/usr/bin/env python3
"""Proves with Yosys and ABC that a mutant of the lane control changes none of its outputs."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCOPE = ["pdcch_pkg.sv", "pdcch_booth_mul.sv", "pdcch_reg_map.sv", "pdcch_lane.sv", "pdcch_lane_ctrl.sv"]
TOP = "pdcch_lane_ctrl"

# file, text replaced, replacement
MUTANTS = {
    # 'advance & phase[8]' stuck at 1 in the load enable of metric_cce
    "metric_cce_enable": (
        "pdcch_lane_ctrl.sv",
        "      metric_cce <= set_data.cce;\n",
        "    end\n    if (set_data.valid & set_data.last) begin\n      metric_cce <= set_data.cce;\n"),
    # the same, on the enable that metric_scaled shares
    "metric_load_enable": (
        "pdcch_lane_ctrl.sv",
        "if (advance & phase[8] & set_data.valid & set_data.last) begin",
        "if (1'b1 & set_data.valid & set_data.last) begin"),
    # '&x_product_valid' stuck at 1 in lane 0's sum_valid
    "sum_valid": (
        "pdcch_lane.sv",
        "sum_valid <= &x_product_valid;",
        "sum_valid <= (INDEX == 0) ? 1'b1 : &x_product_valid;"),
    # a change that the outputs show, to see the proof fail
    "metric_cce_plus_one": (
        "pdcch_lane_ctrl.sv",
        "      metric_cce <= set_data.cce;\n",
        "      metric_cce <= set_data.cce + 5'd1;\n"),
}

GATE = re.compile(r"pdcch_clock_gate\s+(\w+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")


def pins(body):
    """Named connections of an instance, with nested parentheses kept whole."""
    found = {}
    for match in PIN.finditer(body):
        depth = 1
        at = match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(body[at], 0)
            at += 1
        found[match.group(1)] = body[match.end():at - 1].strip()
    return found


def ungate(text, name):
    """Each clock gate becomes the enable of the registers on its clock.

    With test_en low a gate passes exactly the edges at which its enable was high, so a register on
    the gated clock behaves as one on clk with that enable. Both copies of the miter are read this
    way, and test_en then drives nothing.
    """
    enables = {}

    def drop(match):
        connection = pins(match.group(2))
        if connection.get("clk") != "clk" or connection.get("test_en") != "test_en":
            sys.exit("%s: clock gate %s is not on clk and test_en" % (name, match.group(1)))
        enables[connection["gclk"]] = connection["en"]
        return ""

    text = GATE.sub(drop, text)
    for clock, enable in enables.items():
        pattern = "@(posedge %s)" % clock
        count = text.count(pattern)
        if count != 1:
            sys.exit("%s: %d registers blocks on %s" % (name, count, clock))
        text = text.replace(pattern, "@(posedge clk) if (%s)" % enable)
    if "pdcch_clock_gate" in text:
        sys.exit("%s: a clock gate was left" % name)
    return text


def copy_scope(folder, mutant):
    os.makedirs(folder, exist_ok=True)
    for name in SCOPE:
        with open(os.path.join(ROOT, "rtl", name)) as handle:
            text = handle.read()
        if mutant and name == mutant[0]:
            count = text.count(mutant[1])
            if count != 1:
                sys.exit("mutation matched %d times in %s" % (count, name))
            text = text.replace(mutant[1], mutant[2])
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(ungate(text, name))
    return [os.path.join(folder, name) for name in SCOPE]


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--seconds", type=int, default=600)
    arguments = parser.parse_args(argv)

    work = os.path.abspath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    original = copy_scope(os.path.join(work, "original"), None)
    mutated = copy_scope(os.path.join(work, "mutated"), MUTANTS[arguments.mutant])
    changed = SCOPE.index(MUTANTS[arguments.mutant][0])
    subprocess.run(["diff", "-u", original[changed], mutated[changed]])

    def design(files, name):
        return ["read_slang --top %s %s" % (TOP, " ".join(files)),
                "hierarchy -top %s" % TOP, "proc", "flatten", "memory", "opt_clean",
                "rename %s %s" % (TOP, name), "design -stash %s" % name]

    # Both copies start from zeros, as in the sign-off's own mutant proofs, and every input is free.
    script = design(original, "gold") + design(mutated, "gate") + [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter",
        "opt -fast", "memory_map", "opt", "dffunmap", "techmap", "opt -fast",
        "dffunmap", "zinit -all", "setundef -undriven -zero", "aigmap",
        "select -assert-count 1 o:trigger",
        "write_aiger -map %s/miter.map %s/miter.aig" % (work, work),
    ]
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    status = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "yosys.log"), "-s",
                             os.path.join(work, "miter.ys")]).returncode
    if status:
        print("MITER FAIL %s: Yosys exit %d" % (arguments.mutant, status))
        return 1

    # Signal correspondence merges what the two copies share, which leaves about a hundred flops for
    # the property-directed search. trigger is the only output, and the proof is that it never rises.
    commands = "read_aiger %s/miter.aig; strash; print_stats; scorr; print_stats; pdr -T %d" % (
        work, arguments.seconds)
    result = subprocess.run(["yosys-abc", "-c", commands], capture_output=True, text=True,
                            timeout=2 * arguments.seconds + 600)
    with open(os.path.join(work, "abc.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if "i/o =" in line or "Property" in line or "was asserted" in line or "Invariant" in line:
            print(re.sub(r"\x1b\[[0-9;]*m", "", line))
    if "Property proved" in result.stdout:
        print("MITER PROOF PASS %s: no output of %s differs from the original" % (arguments.mutant, TOP))
        return 0
    print("MITER PROOF FAIL %s" % arguments.mutant)
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
