#!/usr/bin/env python3
"""sha256 of a GDS stream with the write times of its library and structures
set to zero, so that two streams of the same layout compare equal."""

import argparse
import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"gds_digest: {path} ends inside a record header")
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4:
            if length == 0 and not any(data[position:]):
                break
            raise SystemExit(f"gds_digest: bad record length {length} at byte {position} of {path}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise SystemExit(f"gds_digest: date record of length {length} at byte {position}")
            data[position + 4:position + 28] = bytes(24)
        position += length
        records += 1
    if records == 0:
        raise SystemExit(f"gds_digest: no records in {path}")
    return hashlib.sha256(bytes(data)).hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    for path in args.gds:
        value, records = digest(path)
        print(f"{value}  {path}  ({records} records)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
