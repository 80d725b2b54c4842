#!/usr/bin/env python3
"""Hand-off timing models against flat timing of the same test top: worst figures and differences by corner."""

import argparse
import os
import sys

# (kind, side, label, whether the larger value is the worse)
FIGURES = [
    ("input", "max", "input setup needed", True),
    ("input", "min", "input hold needed", True),
    ("output", "max", "clock-to-output, late", True),
    ("output", "min", "clock-to-output, early", False),
]


def load(path):
    if not os.path.exists(path):
        sys.exit(f"handoff models: {path} is missing")
    times = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"handoff models: {path} line {number} unparsed: {line!r}")
            kind, port, side, value = fields
            times[(kind, port, side)] = None if value == "none" else value if value.startswith("tied-") else float(value)
    if not times:
        sys.exit(f"handoff models: {path} is empty")
    return times


def compare(model, flat, corner, limit):
    """Rows of (figure, model, flat, difference, largest difference of one port) and the faults."""
    rows = []
    faults = []
    tied = set()
    if set(model) != set(flat):
        faults.append(f"{corner}: the model and flat timing list other ports")
    for kind, side, label, larger_worse in FIGURES:
        pick = max if larger_worse else min
        pairs = []
        for key in sorted(model):
            if key[0] != kind or key[2] != side or key not in flat:
                continue
            if model[key] is None and kind == "output":
                faults.append(f"{corner}: {key[1]} {side} is unconstrained at the top with the model")
            if isinstance(model[key], str) or isinstance(flat[key], str):
                if model[key] != flat[key]:
                    faults.append(f"{corner}: {key[1]} {side} is {model[key]} with the model, {flat[key]} flat")
                else:
                    tied.add(key[1])
                continue
            if (model[key] is None) != (flat[key] is None):
                faults.append(f"{corner}: {key[1]} {side} has a path in only one of the two")
                continue
            if model[key] is not None:
                pairs.append((key[1], model[key], flat[key]))
        if not pairs:
            faults.append(f"{corner}: no {label} figure")
            continue
        worst_model = pick(value for _, value, _ in pairs)
        worst_flat = pick(value for _, _, value in pairs)
        port, gap = max(((port, value - other) for port, value, other in pairs), key=lambda item: abs(item[1]))
        rows.append((label, worst_model, worst_flat, worst_model - worst_flat, f"{gap:+.1f} ({port})"))
        if abs(gap) > limit:
            faults.append(f"{corner}: {label} of {port} differs by {gap:+.1f} ps, over {limit} ps")
    for side, label in (("max", "clock latency, late"), ("min", "clock latency, early")):
        key = ("latency", "clk", side)
        if model.get(key) is None or flat.get(key) is None:
            faults.append(f"{corner}: no {label}")
            continue
        rows.append((label + " (model underated)", model[key], flat[key], model[key] - flat[key], ""))
    return rows, faults, tied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of model_CORNER.tsv and flat_CORNER.tsv")
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference of one port (ps)")
    args = parser.parse_args()

    faults = []
    lines = []
    for corner in ("slow", "fast"):
        rows, found, tied = compare(load(f"{args.dir}/model_{corner}.tsv"), load(f"{args.dir}/flat_{corner}.tsv"),
                              corner, args.limit)
        faults += found
        lines.append(f"{corner} corner (ps)")
        lines.append(f"  {'figure':44} {'model':>8} {'flat':>8} {'diff':>7}  largest port difference")
        for label, model, flat, gap, port in rows:
            lines.append(f"  {label:44} {model:8.1f} {flat:8.1f} {gap:+7.1f}  {port}")
        lines.append(f"  constant at the top in both: {', '.join(sorted(tied)) or 'none'}")
    text = "\n".join(lines) + "\n"
    with open(f"{args.dir}/summary.txt", "w") as handle:
        handle.write(text)
    print(text, end="")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS  models within {args.limit} ps of flat timing at every port, at both corners")


if __name__ == "__main__":
    main()
