#!/usr/bin/env python3
"""Threshold-voltage mix of a placed or routed DEF: SLVT cells as a share of the logic cells (fill, decap and taps aside)."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def count(path):
    flavours = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                continue
            if not in_components:
                continue
            match = CELL.match(line)
            if not match:
                continue
            master = match.group(2)
            if PHYSICAL.match(master):
                continue
            flavour = FLAVOUR.search(master)
            if flavour:
                flavours[flavour.group(1)] = flavours.get(flavour.group(1), 0) + 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    args = parser.parse_args()

    flavours = count(args.def_file)
    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL  vt_mix: no logic cells found in {args.def_file}")
        return 1
    share = 100.0 * flavours.get("SL", 0) / total
    mix = ", ".join(f"{name} {flavours.get(name, 0)}" for name in ("L", "R", "SL", "SRAM"))
    verdict = "PASS" if share <= args.max_slvt_pct else "FAIL"
    print(f"{verdict}  vt_mix: SLVT {share:.2f}% of {total} logic cells ({mix}); limit {args.max_slvt_pct}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
