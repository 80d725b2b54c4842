#!/usr/bin/env python3
"""Endpoint slacks of the flow's extraction against sign-off's, near the limit."""
import argparse
import csv
import math
import sys
from pathlib import Path


def flow_slacks(path, column):
    slacks = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            value = row[column]
            if value in ("", "INF", "-INF") or abs(float(value)) > 1e20:
                continue
            slacks[row["endpoint"].replace("\\", "")] = float(value)
    if not slacks:
        sys.exit(f"{path}: no {column} slacks")
    return slacks


def signoff_slacks(path, kind):
    slacks = {}
    with open(path) as table:
        for fields in csv.reader(table, delimiter="\t"):
            if fields[0] != "slack" or fields[1] != kind:
                continue
            pin = fields[5].replace("\\", "")
            slack = float(fields[4]) * 1000.0
            slacks[pin] = min(slack, slacks.get(pin, math.inf))
    if not slacks:
        sys.exit(f"{path}: no {kind} slack lines")
    return slacks


def compare(name, flow, signoff, window):
    common = [pin for pin in signoff if pin in flow]
    if len(common) < 0.9 * len(signoff):
        sys.exit(f"{name}: only {len(common)} of {len(signoff)} sign-off endpoints found in the flow's table")
    near = sorted((flow[pin] - signoff[pin], pin) for pin in common if signoff[pin] < window)
    if not near:
        sys.exit(f"{name}: no endpoint within {window} ps")
    differences = [difference for difference, _ in near]
    p99 = differences[min(len(differences) - 1, int(0.99 * len(differences)))]
    worst_flow = min(flow[pin] for pin in common)
    worst_signoff = min(signoff[pin] for pin in common)
    print(f"{name}: {len(common)} endpoints matched, {len(near)} within {window} ps at sign-off")
    print(f"{name}: worst slack flow {worst_flow:.1f} ps, sign-off {worst_signoff:.1f} ps")
    print(f"{name}: flow minus sign-off near the limit: mean {sum(differences) / len(differences):+.2f} ps, "
          f"least {differences[0]:+.2f}, 99th percentile {p99:+.2f}, most {differences[-1]:+.2f} ps "
          f"({near[-1][1]})")
    return differences[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-slow", required=True, help="flow's endpoint table at the slow corner")
    parser.add_argument("--flow-fast", required=True, help="flow's endpoint table at the fast corner")
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup-window", type=float, default=100.0)
    parser.add_argument("--hold-window", type=float, default=30.0)
    args = parser.parse_args()

    timing = Path(args.signoff) / "timing" / args.mode
    setup = compare("setup SS", flow_slacks(args.flow_slow, "setup_ps"),
                    signoff_slacks(timing / "SS" / "sta.tsv", "max"), args.setup_window)
    hold = compare("hold FF", flow_slacks(args.flow_fast, "hold_ps"),
                   signoff_slacks(timing / "FF" / "sta.tsv", "min"), args.hold_window)
    print(f"flow optimism near the limit: setup {max(setup, 0):.1f} ps, hold {max(hold, 0):.1f} ps")


if __name__ == "__main__":
    main()
