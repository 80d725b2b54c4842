#!/usr/bin/env python3
"""Compares rebuilt layouts with the sums of their release: sha256 of each
DEF and netlist, and the GDS digest of scripts/gds_digest.py."""

import argparse
import hashlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from gds_digest import digest  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sums", required=True)
    parser.add_argument("--release", action="append", help="check only these releases")
    args = parser.parse_args()

    failures = 0
    checked = 0
    for line in Path(args.sums).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        release, path, wanted = line.split()
        if args.release and release not in args.release:
            continue
        if not Path(path).is_file():
            print(f"FAIL  {release} {path}: missing")
            failures += 1
            continue
        found = digest(path)[0] if path.endswith(".gds") else hashlib.sha256(Path(path).read_bytes()).hexdigest()
        same = found == wanted
        print(f"{'PASS' if same else 'FAIL'}  {release} {path}: {found}")
        failures += not same
        checked += 1
    if checked == 0:
        print("FAIL  no layout was checked")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
