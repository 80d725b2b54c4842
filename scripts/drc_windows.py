#!/usr/bin/env python3
"""Counts the distinct DRC windows that one or more sign-off drc runs checked.

Each run leaves the clip of every window it checked as windowN.gds. The
die is cut into a grid of windows, and a clip is placed in the grid by its
small shapes, which lie in the window and its halo (the die outline aside).
A run is given as its drc folder or as the --out folder above it.
Run it with $PYTHON_EXE, which has the klayout module.
"""

import argparse
import collections
import contextlib
import json
import functools
import math
import multiprocessing
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy

SMALL_UM = 1.0
# The deck's clips reach up to 1.9 um past the window on the cell layers.
HALO_UM = 2.0
STRAY = 0.05
MARGIN = 5
MARGIN_SHAPES = 100


class ClipError(Exception):
    pass


def outside_counts(path, columns, rows):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = top.dbbox()
    width = die.width() / columns
    height = die.height() / rows

    # Long wires reach far past the window, and a window over a macro holds
    # few shapes besides the vias above it, so the window is placed by its
    # small shapes (vias, cuts, short pieces of cells).
    limit = round(SMALL_UM / layout.dbu)
    xs, ys = [], []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = False
        for polygon in region.each():
            box = polygon.bbox()
            if box.width() > limit or box.height() > limit:
                continue
            xs.append((box.center().x * layout.dbu - die.left) / width)
            ys.append((box.center().y * layout.dbu - die.bottom) / height)
    if not xs:
        raise ClipError(f"{path}: no shapes that place the window")
    xs = numpy.array(xs)
    ys = numpy.array(ys)

    halo_x = HALO_UM / width
    halo_y = HALO_UM / height
    outside = {}
    for column in range(max(0, math.floor(xs.min()) - 1), min(columns, math.floor(xs.max()) + 2)):
        inside_x = (xs >= column - halo_x) & (xs < column + 1 + halo_x)
        for row in range(max(0, math.floor(ys.min()) - 1), min(rows, math.floor(ys.max()) + 2)):
            inside = inside_x & (ys >= row - halo_y) & (ys < row + 1 + halo_y)
            outside[(column, row)] = int(len(xs) - inside.sum())
    return outside, len(xs)


def window_of(path, columns, rows):
    # The right window with its halo leaves out next to none of the small
    # shapes, but a few whole cells beyond the halo do turn up in some clips,
    # so its neighbours are held to a margin.
    outside, total = outside_counts(path, columns, rows)
    best, second = sorted(outside, key=outside.get)[:2]
    if outside[best] > STRAY * total or outside[second] < MARGIN * outside[best] or \
            outside[second] - outside[best] < MARGIN_SHAPES:
        raise ClipError(f"{path}: no clear window among {total} small shapes: "
                         f"{outside[best]} outside ({best[0]},{best[1]}), "
                         f"{outside[second]} outside ({second[0]},{second[1]})")
    return best


def drc_folder(run):
    run = Path(run)
    if (run / "drc").is_dir():
        return run / "drc"
    return run


def read_cache(path):
    cache = {}
    if path and path.is_file():
        for line in path.read_text().splitlines():
            clip, size, mtime, column, row = line.split("\t")
            cache[clip] = (int(size), int(mtime), (int(column), int(row)))
    return cache


def write_cache(path, cache):
    scratch = path.with_suffix(".part")
    scratch.write_text("".join(f"{clip}\t{size}\t{mtime}\t{window[0]}\t{window[1]}\n"
                               for clip, (size, mtime, window) in sorted(cache.items())))
    scratch.replace(path)


def place_clips(clips, place, pool, cache):
    stamps = {str(clip): (clip.stat().st_size, clip.stat().st_mtime_ns) for clip in clips}
    todo = [clip for clip in clips if cache.get(str(clip), (None, None))[:2] != stamps[str(clip)]]
    for clip, window in zip(todo, pool.map(place, todo) if pool else map(place, todo)):
        cache[str(clip)] = (*stamps[str(clip)], window)
    return [cache[str(clip)][2] for clip in clips]


def drc_verdict(drc, clips, total):
    """Reads the drc check of the run from its report.json.

    Returns the lines to print, whether the run failed and the digest of the
    GDS it read. Markers of the rules that the kit's stock blocks break too
    are counted by the check but not judged, so they do not fail the run.
    """
    report_path = drc.parent / "report.json"
    if not report_path.is_file():
        return [f"{drc.parent}: no report.json, the run did not finish"], True, None
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("drc")
    if check is None:
        return [f"{report_path}: no drc check in the report"], True, None
    figures = check.get("figures", {})
    missing = [name for name in ("drc_violations", "drc_stock_markers") if name not in figures]
    if missing:
        return [f"{report_path}: no {', '.join(missing)} in the drc check"], True, None
    judged = figures["drc_violations"]["value"]
    stock = figures["drc_stock_markers"]["value"]
    digests = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")]
    digest = digests[0] if len(digests) == 1 else None

    lines = [f"{drc.parent}: drc {check['status']}, {judged} markers judged, {stock} stock markers, "
             f"{check.get('seconds', 0):.0f} s, GDS sha256 {digest[:12] if digest else 'unknown'}"]
    failed = check["status"] != "pass" or judged != 0 or digest is None
    for item in check.get("items", []):
        if item.get("status") != "pass":
            lines.append(f"    {item['status']} {item['name']}: {item.get('text', '')}")

    # The window count of the note must be the clips' and the grid's.
    drawn = None
    for note in check.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            drawn = (int(match.group(1)), int(match.group(2)))
    if drawn != (len(clips), total):
        lines.append(f"    the report's windows {drawn} are not the {len(clips)} clips of {total} windows")
        failed = True

    rules = collections.Counter()
    violations = drc / "violations.txt"
    if violations.is_file():
        for line in violations.read_text().splitlines():
            if line.strip():
                rules[line.split()[0]] += 1
    if rules:
        lines.append("    markers by rule: " + ", ".join(f"{rule} {count}" for rule, count in rules.most_common()))
    if sum(rules.values()) != judged + stock:
        lines.append(f"    violations.txt holds {sum(rules.values())} markers, the report {judged + stock}")
        failed = True
    return lines, failed, digest


def cover(checked, start):
    """Picks runs, largest gain first, until they check every window the given runs do.

    The first start runs are taken as they are, so that a list of seeds can be
    extended without changing it.
    """
    chosen = list(checked)[:start]
    covered = set().union(*(checked[run] for run in chosen))
    remaining = {run: windows for run, windows in checked.items() if run not in chosen}
    target = set().union(*checked.values())
    while covered != target:
        run = max(remaining, key=lambda name: len(remaining[name] - covered))
        chosen.append(run)
        covered |= remaining.pop(run)
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs, or their --out folders")
    parser.add_argument("--columns", type=int, default=21)
    parser.add_argument("--rows", type=int, default=14)
    parser.add_argument("-j", "--jobs", type=int, default=1, help="clips read at once")
    parser.add_argument("--cache", type=Path, help="file that keeps the windows of clips already placed")
    parser.add_argument("--from-cache", action="store_true",
                        help="take the windows of a run whose clips were removed from the cache")
    parser.add_argument("--unchecked", action="store_true", help="list the windows no run checked")
    parser.add_argument("--markers", action="store_true",
                        help="print each run's drc verdict and markers; fail on a judged marker")
    parser.add_argument("--complete", action="store_true", help="fail unless every window was checked")
    parser.add_argument("--cover", action="store_true",
                        help="print a smaller set of the runs that checks the same windows")
    parser.add_argument("--cover-start", type=int, default=0, metavar="N",
                        help="keep the first N runs in that set")
    args = parser.parse_args()

    # The pool is ended on the way out, also after a bad clip.
    with multiprocessing.Pool(args.jobs) if args.jobs > 1 else contextlib.nullcontext() as pool:
        return report(args, pool)


def report(args, pool):
    total = args.columns * args.rows
    place = functools.partial(window_of, columns=args.columns, rows=args.rows)
    cache = read_cache(args.cache)
    seen = set()
    checked = {}
    failed_runs = []
    digests = set()
    for run in args.runs:
        drc = drc_folder(run)
        clips = sorted(drc.glob("window*.gds"))
        if clips:
            windows = set(place_clips(clips, place, pool, cache))
        elif args.from_cache:
            clips = [clip for clip in cache if Path(clip).parent == drc]
            if not clips:
                raise ClipError(f"{run}: no window clips, and none in the cache")
            windows = {cache[clip][2] for clip in clips}
        else:
            raise ClipError(f"{run}: no window clips")
        if len(windows) != len(clips):
            raise ClipError(f"{run}: {len(clips)} clips fall in only {len(windows)} windows")
        new = windows - seen
        seen |= windows
        checked[run] = windows
        print(f"{run}: {len(windows)} windows, {len(new)} not checked before, {len(seen)} in all")
        if args.markers:
            lines, failed, digest = drc_verdict(drc, clips, total)
            print("\n".join(lines))
            digests.add(digest)
            if failed:
                failed_runs.append(run)
    if args.cache:
        write_cache(args.cache, cache)
    print(f"distinct windows checked: {len(seen)} of {total} ({100.0 * len(seen) / total:.1f}%), "
          f"{total - len(seen)} unchecked")

    # Row 0 is at the bottom of the die, so the map is printed top row first.
    unchecked = [(column, row) for row in range(args.rows) for column in range(args.columns)
                 if (column, row) not in seen]
    if args.unchecked and unchecked:
        print("unchecked windows (column, row): " + " ".join(f"({c},{r})" for c, r in unchecked))
        for row in reversed(range(args.rows)):
            cells = "".join("#" if (column, row) in seen else "." for column in range(args.columns))
            print(f"    row {row:2d}  {cells}")

    if args.cover:
        chosen = cover(checked, args.cover_start)
        print(f"cover: {len(chosen)} of {len(checked)} runs check the same {len(seen)} windows: "
              + " ".join(str(run) for run in chosen))

    status = 0
    if args.markers:
        if len(digests) > 1:
            print(f"FAIL: the runs read {len(digests)} different GDS files")
            status = 1
        if failed_runs:
            print(f"FAIL: judged DRC markers or a drc check that did not pass in {len(failed_runs)} runs: "
                  + " ".join(str(run) for run in failed_runs))
            status = 1
        else:
            print(f"no judged DRC marker in {len(args.runs)} runs")
    if args.complete:
        if unchecked:
            print(f"FAIL: {len(unchecked)} of {total} windows unchecked")
            status = 1
        else:
            print(f"every window of the {args.columns} x {args.rows} grid checked")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ClipError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)
