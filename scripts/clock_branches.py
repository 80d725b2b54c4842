#!/usr/bin/env python3
"""Summarizes the clock arrival at the registers by branch of the tree, from
the table of grade/clock_branches.tcl: the spread over all registers, the
plain tree against the gated branches, and the earliest and latest branches.
Exit status 0 only if the table was read whole and holds both kinds."""

import argparse
import statistics
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--show", type=int, default=5, help="earliest and latest branches to list")
    args = parser.parse_args()

    branches = defaultdict(list)
    try:
        with open(args.table) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != ["register", "branch", "arrival_ps"]:
                raise ValueError(f"unexpected header {header}")
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    raise ValueError(f"line {number}: {line.strip()!r}")
                branches[fields[1]].append(float(fields[2]))
    except (OSError, ValueError) as error:
        print(f"FAIL  could not read the table: {error}")
        return 1
    if "none" in branches:
        print(f"FAIL  {len(branches['none'])} registers with no traced clock")
        return 1
    gated = {name: values for name, values in branches.items() if name != "plain"}
    if "plain" not in branches or not gated:
        print("FAIL  the table needs registers on the plain tree and behind clock gates")
        return 1

    arrivals = [value for values in branches.values() for value in values]
    plain = branches["plain"]
    gated_all = [value for values in gated.values() for value in values]
    means = sorted((statistics.mean(values), name, len(values)) for name, values in gated.items())
    print(f"registers {len(arrivals)}, earliest {min(arrivals):.1f} ps, latest {max(arrivals):.1f} ps, "
          f"spread {max(arrivals) - min(arrivals):.1f} ps")
    print(f"plain tree: {len(plain)} registers, mean {statistics.mean(plain):.1f} ps, "
          f"{min(plain):.1f} to {max(plain):.1f} ps")
    print(f"gated: {len(gated)} branches, {len(gated_all)} registers, mean {statistics.mean(gated_all):.1f} ps, "
          f"branch means {means[0][0]:.1f} to {means[-1][0]:.1f} ps")
    for mean, name, count in means[:args.show]:
        print(f"  early  {name}  {count} registers, mean {mean:.1f} ps")
    for mean, name, count in means[-args.show:]:
        print(f"  late   {name}  {count} registers, mean {mean:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
