#!/usr/bin/env python3
"""Judges the reports that laypnr writes in flow/ci_checks.tcl on the stitched layout.

Exit status 0 only if every report is there, every line of it is understood,
and none tells of a fault.
"""

import argparse
import re
import sys
from pathlib import Path

REPORTS = ["ci_sdc", "ci_setup", "ci_grid_VDD", "ci_grid_VSS", "ci_supply_pins", "ci_macros", "ci_placement"]
MESSAGE = re.compile(r"\[(INFO|WARNING|ERROR) ([A-Z]+-\d+)\] (.*)")


def lines_of(folder, name):
    path = Path(folder) / f"{name}.txt"
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing")
    return [line.rstrip() for line in path.read_text().splitlines() if line.strip()]


def judge_constraints(lines):
    """Messages while the SDC is read: none is allowed."""
    faults = []
    for line in lines:
        message = MESSAGE.fullmatch(line)
        if message and "not found" in message.group(3):
            faults.append(f"matches nothing: {message.group(3)}")
        elif message:
            faults.append(f"{message.group(1).lower()} while reading: {message.group(3)}")
        else:
            faults.append(f"unparsed line: {line}")
    return faults


def judge_setup(lines):
    """Gaps that check_setup counts, each followed by its indented list."""
    faults = []
    names = []
    for line in lines:
        gap = re.fullmatch(r"Warning: There (?:is|are) (\d+) (.+)\.", line)
        if gap:
            names = []
            faults.append([f"{gap.group(1)} {gap.group(2)}", names])
        elif line.startswith("  ") and faults and faults[-1][1] is names:
            names.append(line.strip())
        else:
            faults.append([f"unparsed line: {line}", None])
    return [text + (f" ({', '.join(listed[:3])})" if listed else "") for text, listed in faults]


def judge_grid(lines, net):
    connected = f"All shapes on net {net} are connected."
    faults = []
    passed = False
    for line in lines:
        message = MESSAGE.fullmatch(line)
        if message and message.group(1) == "INFO" and message.group(3) == connected:
            passed = True
        elif message:
            faults.append(f"{net} grid: {message.group(3)}")
        else:
            faults.append(f"{net} grid: {line}")
    if not passed and not faults:
        faults.append(f"{net} grid: no verdict")
    return faults


def judge_counts(lines, total_label, fault_label, fault_prefix, least_total):
    """A report of a count checked, a count of faults, and one line a fault."""
    faults = []
    total = bad = None
    listed = 0
    for line in lines:
        if line.startswith(total_label + " "):
            total = int(line.split()[-1])
        elif line.startswith(fault_label + " "):
            bad = int(line.split()[-1])
        elif line.startswith(fault_prefix + " "):
            listed += 1
            faults.append(line)
        else:
            faults.append(f"unparsed line: {line}")
    if total is None or bad is None:
        faults.append(f"no '{total_label}' or '{fault_label}' line")
    elif total < least_total:
        faults.append(f"{total_label} {total}, expected at least {least_total}")
    elif bad != listed:
        faults.append(f"{fault_label} {bad}, but {listed} listed")
    return faults


def judge_placement(lines):
    return [f"placement: {line.strip()}" for line in lines]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", help="folder of the ci_*.txt reports")
    args = parser.parse_args()

    failures = []
    try:
        done = lines_of(args.reports, "ci_done")
        if done != [" ".join(REPORTS)]:
            failures.append(f"the check run did not finish its reports: {done}")
        results = {
            "constraints": judge_constraints(lines_of(args.reports, "ci_sdc")),
            "constrained endpoints": judge_setup(lines_of(args.reports, "ci_setup")),
            "supply grid": judge_grid(lines_of(args.reports, "ci_grid_VDD"), "VDD")
            + judge_grid(lines_of(args.reports, "ci_grid_VSS"), "VSS"),
            "supply pins": judge_counts(lines_of(args.reports, "ci_supply_pins"),
                                        "supply pins checked", "supply pins open", "open", 1),
            "macros": judge_counts(lines_of(args.reports, "ci_macros"),
                                   "macros checked", "macro faults", "fault", 1),
            "placement of macros, taps and slice registers": judge_placement(lines_of(args.reports, "ci_placement")),
        }
    except (OSError, ValueError) as error:
        print(f"FAIL  could not judge the reports: {error}")
        return 1

    for name, faults in results.items():
        print(f"{'FAIL' if faults else 'PASS'}  {name}" + (": " + "; ".join(faults[:6]) if faults else ""))
        if faults:
            failures.append(name)
    if failures:
        print(f"flow checks FAILED: {', '.join(failures)}")
        return 1
    print("flow checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
