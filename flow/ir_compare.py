"""The flow's drop analysis on the sign-off's power and feed points: inputs and summary"""

import argparse
import csv
import math
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")

# a feed point is a square of the M9 strap width, as the sign-off models it
SOURCE_SIZE = 1.6


def fail(message):
    raise SystemExit(f"ir_compare: {message}")


def configuration(path):
    """[power] of the sign-off configuration and of the files it includes"""
    merged = {"sources": {}, "macro_mw": {}}
    pending = [Path(path)]
    while pending:
        current = pending.pop()
        with open(current, "rb") as handle:
            table = tomllib.load(handle)
        if "include" in table:
            pending.append(Path(table["include"]))
        power = table.get("power", {})
        for key in ("sources", "macro_mw"):
            merged[key].update(power.get(key, {}))
    return merged


def write_sources(power, volts, folder):
    for net in NETS:
        points = power["sources"].get(net)
        if not points:
            fail(f"no [power] sources for {net}")
        level = volts if net == "VDD" else 0.0
        with open(folder / f"{net}.vsrc", "w") as out:
            for layer, x, y in points:
                if layer != "M9":
                    fail(f"source of {net} on {layer}; only M9 feed points are written")
                out.write(f"{x}, {y}, {SOURCE_SIZE}, {level}\n")
        print(f"{net}: {len(points)} feed points")


def write_power(power, instances, folder):
    total = 0.0
    macros = 0
    with open(instances) as handle, open(folder / "power.tsv", "w") as out:
        rows = csv.DictReader(handle, delimiter="\t")
        for column in ("instance", "cell", "total_w"):
            if column not in (rows.fieldnames or []):
                fail(f"{instances} has no column {column}")
        for row in rows:
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                fail(f"unparsed power of {row.get('instance')} in {instances}")
            if not math.isfinite(watts) or watts < 0:
                fail(f"power {watts} of {row['instance']}")
            extra = power["macro_mw"].get(row["cell"])
            if extra is not None:
                watts += extra * 1e-3
                macros += 1
            out.write(f"{row['instance']}\t{watts!r}\n")
            total += watts
    if total <= 0:
        fail(f"no power in {instances}")
    print(f"power: {total * 1e3:.2f} mW, {macros} macros with the specification's power added")


def worst(path, net, volts):
    """(drop in V, instance, x, y) of the worst pin in a voltage file"""
    found = None
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[-1].strip() != "Voltage":
            fail(f"{path} is not a voltage file")
        for row in rows:
            try:
                level = float(row[-1])
                x, y = float(row[-3]), float(row[-2])
            except (IndexError, ValueError):
                fail(f"unparsed line in {path}: {row}")
            drop = volts - level if net == "VDD" else level
            if found is None or drop > found[0]:
                found = (drop, row[0], x, y)
    if found is None:
        fail(f"{path} holds no pin")
    return found


def report(flow, signoff, volts, out):
    lines = [f"{'net':4} {'analysis':9} {'worst mV':>9} {'%':>6}  place (um), instance"]
    gaps = []
    for net in NETS:
        pair = []
        for name, folder in (("flow", flow), ("sign-off", signoff)):
            path = Path(folder) / f"{net}.voltage.csv"
            if not path.is_file():
                fail(f"missing {path}")
            drop, instance, x, y = worst(path, net, volts)
            pair.append(drop)
            lines.append(f"{net:4} {name:9} {drop * 1e3:9.2f} {100 * drop / volts:6.2f}  "
                         f"({x:.2f}, {y:.2f}) {instance}")
        gaps.append(f"{net}: flow {100 * (pair[0] / pair[1] - 1):+.1f}% of sign-off")
    text = "\n".join(lines + gaps) + "\n"
    sys.stdout.write(text)
    if out:
        Path(out).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    inputs = steps.add_parser("inputs")
    inputs.add_argument("--config", required=True)
    inputs.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    inputs.add_argument("--volts", type=float, required=True)
    inputs.add_argument("--out", required=True)
    summary = steps.add_parser("report")
    summary.add_argument("--flow", required=True, help="folder of the flow's NET.voltage.csv")
    summary.add_argument("--signoff", required=True, help="sign-off's ir folder")
    summary.add_argument("--volts", type=float, required=True)
    summary.add_argument("--out")
    args = parser.parse_args()

    if args.step == "inputs":
        folder = Path(args.out)
        folder.mkdir(parents=True, exist_ok=True)
        if not Path(args.instances).is_file():
            fail(f"missing {args.instances}; run the sign-off's power check first")
        power = configuration(args.config)
        write_sources(power, args.volts, folder)
        write_power(power, args.instances, folder)
    else:
        report(args.flow, args.signoff, args.volts, args.out)


if __name__ == "__main__":
    main()
