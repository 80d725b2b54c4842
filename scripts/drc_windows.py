#!/usr/bin/env python3
"""Counts the distinct DRC windows that one or more sign-off drc runs checked.

Each run leaves the clip of every window it checked as windowN.gds. The
die is cut into a grid of windows, and a clip is placed in the grid by the
centre of its shapes (the clips carry a small halo, the die outline aside).
Run it with $PYTHON_EXE, which has the klayout module.
"""

import argparse
import math
import statistics
import sys
from pathlib import Path

import klayout.db as db


def window_of(path, columns, rows):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = top.dbbox()
    centres_x, centres_y = [], []
    for index in layout.layer_indexes():
        box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        if box.empty() or box.width() > die.width() / 3 or box.height() > die.height() / 3:
            continue
        centres_x.append(box.center().x)
        centres_y.append(box.center().y)
    if not centres_x:
        raise SystemExit(f"{path}: no shapes that place the window")
    x = statistics.median(centres_x) - die.left
    y = statistics.median(centres_y) - die.bottom
    column = math.floor(x / (die.width() / columns))
    row = math.floor(y / (die.height() / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        raise SystemExit(f"{path}: centre ({x:.2f}, {y:.2f}) lies outside the die")
    return column, row


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--columns", type=int, default=21)
    parser.add_argument("--rows", type=int, default=14)
    args = parser.parse_args()

    seen = set()
    for run in args.runs:
        clips = sorted(Path(run).glob("window*.gds"))
        if not clips:
            raise SystemExit(f"{run}: no window clips")
        windows = {window_of(clip, args.columns, args.rows) for clip in clips}
        if len(windows) != len(clips):
            raise SystemExit(f"{run}: {len(clips)} clips fall in only {len(windows)} windows")
        new = windows - seen
        seen |= windows
        print(f"{run}: {len(windows)} windows, {len(new)} not checked before, {len(seen)} in all")
    total = args.columns * args.rows
    print(f"distinct windows checked: {len(seen)} of {total} ({100.0 * len(seen) / total:.1f}%), "
          f"{total - len(seen)} unchecked")


if __name__ == "__main__":
    sys.exit(main())
