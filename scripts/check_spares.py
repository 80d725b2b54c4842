#!/usr/bin/env python3
"""Holds a routed layout to the spare-cell rules of the specification.

Every cluster has the specified mix and its two tie cells, every spare is
FIXED with its inputs on its cluster's tie nets (or, once used by an ECO, on
logic nets), every logic cell lies within 20 um of a cluster's centre, and no
spare stands in a macro's pin channel or halo. A layout without spares fails.
Exit status 0 only if every item ran and passed.
"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PREFIX = "spare_"
REACH_UM = 20.0
CHANNEL_UM = 4.32
HALO_UM = 1.08
CENTRE_CLEARANCE_UM = 2.16
EPS = 0.001
MIX = {"SDFHx1": 1, "XOR2x1": 1, "AOI21x1": 1, "OAI21x1": 1, "NAND2x1": 2, "NOR2x1": 2,
       "AND2x2": 1, "OR2x2": 1, "BUFx4": 1, "BUFx2": 1, "INVx4": 1, "INVx1": 2}
TIES = {"TIEHIx1": "one", "TIELOx1": "zero"}
TIED_HIGH = ("AOI21x1", "NOR2x1", "OR2x2")
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
                       re.S)


class Failure(Exception):
    pass


def lef_cells(paths):
    sizes, pins = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", match.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[(match.group(1), pin.group(1))] = (direction.group(1) if direction else "INPUT",
                                                        use.group(1) if use else "SIGNAL")
    if not sizes:
        raise Failure("no LEF cells read")
    return sizes, pins


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\s*$", text, re.S | re.M)
    if match is None:
        raise Failure(f"DEF has no {name} section")
    entries = [e.strip() for e in re.split(r";\s*\n", match.group(2)) if e.strip().startswith("-")]
    if len(entries) != int(match.group(1)):
        raise Failure(f"{name}: {len(entries)} entries read, {match.group(1)} declared")
    return entries


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    comps = {}
    for entry in section(text, "COMPONENTS"):
        match = COMPONENT.match(entry)
        if match is None:
            raise Failure(f"unread component: {entry[:60]}")
        name, master, status, x, y, orient = match.groups()
        comps[name.replace("\\", "")] = {
            "master": master, "status": status,
            "x": int(x) / units if x else None, "y": int(y) / units if y else None, "orient": orient}
    pin_net = {}
    for entry in section(text, "NETS"):
        head = re.match(r"-\s+(\S+)(.*?)(?:\n\s*\+|$)", entry, re.S)
        net = head.group(1).replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2)):
            pin_net[(inst.replace("\\", ""), pin)] = net
    return comps, pin_net


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    problems = []
    try:
        sizes, pins = lef_cells(args.lef)
        comps, pin_net = read_def(args.def_file)
        spares = {n: c for n, c in comps.items() if n.startswith(PREFIX)}
        if not spares:
            raise Failure("no spare cells in the layout")

        # clusters, their mix and ties
        clusters = defaultdict(list)
        for name, comp in spares.items():
            match = re.match(rf"{PREFIX}(c\d+)_", name)
            if match is None:
                raise Failure(f"spare {name} is named outside the scheme")
            clusters[match.group(1)].append(name)
        used = []
        for cluster, names in sorted(clusters.items()):
            kinds = Counter(re.sub(r"_ASAP7_75t_\w+$", "", spares[n]["master"]) for n in names)
            wanted = Counter(MIX) + Counter({tie: 1 for tie in TIES})
            if kinds != wanted:
                problems.append(f"{cluster} holds {dict(kinds - wanted)} more and {dict(wanted - kinds)} fewer than the mix")
            for name in names:
                comp = spares[name]
                base = re.sub(r"_ASAP7_75t_\w+$", "", comp["master"])
                if comp["status"] != "FIXED":
                    problems.append(f"{name} is {comp['status']}, not FIXED")
                if base in TIES:
                    continue
                tie = "one" if base in TIED_HIGH else "zero"
                for (master, pin), (direction, use) in pins.items():
                    if master != comp["master"] or use in ("POWER", "GROUND"):
                        continue
                    net = pin_net.get((name, pin))
                    if direction == "INPUT" and net != f"{PREFIX}{cluster}_{tie}":
                        used.append((name, pin, net))
                    if direction == "OUTPUT" and net is not None:
                        used.append((name, pin, net))
        in_use = sorted({name for name, _, _ in used})
        for name, pin, net in used:
            if net is None:
                problems.append(f"{name} {pin} is open")
        if any(spares[n]["master"].startswith("SDFH") for n in in_use):
            print("NOTE  a spare flop is in use: its clock and scan link are the ECO's to check")

        # reach: every logic cell within 20 um of a cluster's centre
        centres = {}
        for cluster, names in clusters.items():
            xs = [spares[n]["x"] + sizes[spares[n]["master"]][0] / 2 for n in names]
            ys = [spares[n]["y"] + sizes[spares[n]["master"]][1] / 2 for n in names]
            centres[cluster] = (sum(xs) / len(xs), sum(ys) / len(ys))
        worst, worst_cell = 0.0, None
        logic = 0
        for name, comp in comps.items():
            if name in spares or comp["master"].startswith(NOT_LOGIC) or comp["master"].startswith("fakeram"):
                continue
            if comp["x"] is None:
                raise Failure(f"{name} is not placed")
            w, h = sizes[comp["master"]]
            x, y = comp["x"] + w / 2, comp["y"] + h / 2
            distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
            logic += 1
            if distance > worst:
                worst, worst_cell = distance, (name, x, y)
        # the farthest logic cell from a free spare of each kind, and each
        # cluster's spread about its centre
        kind_worst = {}
        free_spares = [n for n in spares if n not in {u for u, _, _ in used}]
        for kind in MIX:
            places = [(spares[n]["x"] + sizes[spares[n]["master"]][0] / 2,
                       spares[n]["y"] + sizes[spares[n]["master"]][1] / 2)
                      for n in free_spares if spares[n]["master"].startswith(kind + "_")]
            far = 0.0
            for name, comp in comps.items():
                if name in spares or comp["master"].startswith(NOT_LOGIC) or comp["master"].startswith("fakeram"):
                    continue
                w, h = sizes[comp["master"]]
                x, y = comp["x"] + w / 2, comp["y"] + h / 2
                far = max(far, min(math.hypot(x - px, y - py) for px, py in places))
            kind_worst[kind] = far
        spread = max((max(math.hypot(spares[n]["x"] + sizes[spares[n]["master"]][0] / 2 - centres[c][0],
                                     spares[n]["y"] + sizes[spares[n]["master"]][1] / 2 - centres[c][1])
                          for n in names), c) for c, names in clusters.items())
        if worst > REACH_UM:
            problems.append(f"{worst_cell[0]} at ({worst_cell[1]:.1f}, {worst_cell[2]:.1f}) lies {worst:.1f} um "
                            f"from the nearest cluster")

        # keep-outs: macros with their halos, and pin channels but for the
        # centre line of two facing channels
        macros = []
        for name, comp in comps.items():
            if comp["master"].startswith("fakeram"):
                w, h = sizes[comp["master"]]
                pin_x = comp["x"] if comp["orient"] in ("N", "FS") else comp["x"] + w
                macros.append((comp["x"], comp["y"], comp["x"] + w, comp["y"] + h, pin_x))
        for name, comp in spares.items():
            w, h = sizes[comp["master"]]
            x0, y0, x1, y1 = comp["x"], comp["y"], comp["x"] + w, comp["y"] + h
            for mx0, my0, mx1, my1, pin_x in macros:
                # a cell that abuts a keep-out is clear of it; EPS keeps the
                # sums of DEF coordinates from making it overlap
                if (x0 < mx1 + HALO_UM - EPS and x1 > mx0 - HALO_UM + EPS and y0 < my1 + HALO_UM - EPS
                        and y1 > my0 - HALO_UM + EPS):
                    problems.append(f"{name} is in the halo of a macro")
                if y0 < my1 - EPS and y1 > my0 + EPS and x0 < pin_x + CHANNEL_UM - EPS and x1 > pin_x - CHANNEL_UM + EPS:
                    facing = [p for _, fy0, _, _, p in macros
                              if abs(fy0 - my0) < 0.01 and 0 < abs(p - pin_x) <= 2 * CHANNEL_UM + 0.01]
                    if not facing:
                        problems.append(f"{name} is in the pin channel at x {pin_x:.2f}")
                    else:
                        centre = (pin_x + facing[0]) / 2
                        half = abs(facing[0] - pin_x) / 2 - CENTRE_CLEARANCE_UM
                        if x0 < centre - half - 0.001 or x1 > centre + half + 0.001:
                            problems.append(f"{name} is off the centre line of the channel at x {centre:.2f}")
    except (Failure, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"FAIL  could not check: {error}")
        return 1

    count = sum(1 for n, c in spares.items() if not c["master"].startswith("TIE"))
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in spares.values())
    tie_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in spares.values()
                   if c["master"].startswith("TIE"))
    print(f"INFO  {len(clusters)} clusters, {count} spare cells and {len(spares) - count} tie cells, "
          f"{area - tie_area:.1f} um2 of spares and {tie_area:.1f} um2 of ties")
    print(f"INFO  spares in use by an ECO: {len(in_use)} ({', '.join(in_use) if in_use else 'none'})")
    print(f"INFO  {logic} logic cells, the farthest {worst:.1f} um from a cluster's centre ({worst_cell[0]})")
    print("INFO  farthest logic cell from a free spare of each kind (um): "
          + ", ".join(f"{kind} {far:.1f}" for kind, far in kind_worst.items()))
    print(f"INFO  largest spread of a cluster: {spread[0]:.1f} um from its centre ({spread[1]})")
    for problem in problems[:20]:
        print(f"FAIL  {problem}")
    if problems:
        print(f"spare check FAILED: {len(problems)} problems")
        return 1
    print("spare check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
