#!/usr/bin/env python3
"""Counts the nets whose wiring differs between an ECO's start and final DEFs,
and fails if any of them is not a net that the ECO routed."""

import argparse
import re
import sys


def nets(path):
    text = open(path).read()
    match = re.search(r"^NETS\s+(\d+)\s*;\n(.*?)^END NETS", text, re.S | re.M)
    if match is None:
        sys.exit(f"held_check: {path} has no NETS section")
    found = {}
    for entry in re.split(r";\s*\n", match.group(2)):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"-\s+(\S+)", entry)
        if name is None:
            sys.exit(f"held_check: unread entry in {path}: {entry[:60]}")
        found[name.group(1).replace("\\", "")] = entry
    if len(found) != int(match.group(1)):
        sys.exit(f"held_check: {len(found)} nets read from {path}, {match.group(1)} declared")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--routed", required=True, help="file with the names of the nets that the ECO routed")
    args = parser.parse_args()

    with open(args.routed) as handle:
        routed = {line.strip().replace("\\", "") for line in handle if line.strip()}
    start, final = nets(args.start), nets(args.final)
    removed = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    changed = sorted(n for n in set(start) & set(final) if start[n] != final[n])
    signal = [n for n, e in start.items() if "USE CLOCK" not in e and "ROUTED" in e]
    unlisted = [n for n in changed + added if n not in routed]
    print(f"nets in the start: {len(start)}, {len(signal)} of them routed signal nets")
    print(f"nets added: {len(added)}, removed: {len(removed)}, rewired: {len(changed)} "
          f"({100.0 * len(changed) / len(signal):.3f}% of the routed signal nets)")
    print(f"rewired nets that the ECO did not route: {len(unlisted)}")
    for name in unlisted[:10]:
        print(f"  {name}")
    if unlisted or removed:
        print("held check FAILED")
        return 1
    print("held check passed: every other net keeps its wiring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
