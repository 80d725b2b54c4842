"""Feed points for the IR-drop analysis: assumed bumps on the M9 straps.

Each rail has bump sites on a square lattice 50 um apart, and the two
lattices are offset by half the pitch in x and in y, so that they fill the
die evenly (12 VDD and 10 VSS sites on this die). A bump is a 16 um
pad, modelled as points every 2 um along the straps of its net under the pad.
Prints the [power] sources table for the sign-off configuration, or with
--vsrc writes one file of points a net for the flow's own analysis.
"""

import argparse
import re

PITCH = 50.0
PAD = 16.0
STEP = 2.0
LAYER = "M9"


def straps(def_file):
    """{net: [(x, y_low, y_high), ...]} of the M9 stripes, in um"""
    found = {}
    net = None
    units = 1000.0
    with open(def_file) as text:
        inside = False
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            head = re.match(r"\s*- (\S+)", line)
            if head:
                net = head.group(1)
                continue
            stripe = re.search(r"\b" + LAYER + r" (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if stripe and net:
                _, x0, y0, x1, y1 = (int(value) for value in stripe.groups())
                if x0 == x1:
                    found.setdefault(net, []).append((x0 / units, y0 / units, y1 / units))
    return found


def die(def_file):
    with open(def_file) as text:
        for line in text:
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) / 1000.0 for value in match.groups())
                return x0, y0, x1, y1
    raise SystemExit("no DIEAREA")


def sites(width, height, shift_x, shift_y):
    """bump centres of one rail on the die"""
    centre_x = width / 2 + shift_x
    centre_y = height / 2 + shift_y
    first_x = centre_x - PITCH * int(centre_x // PITCH)
    first_y = centre_y - PITCH * int(centre_y // PITCH)
    found = []
    y = first_y
    while y < height:
        x = first_x
        while x < width:
            found.append((x, y))
            x += PITCH
        y += PITCH
    return found


def points(stripes, centres):
    found = []
    for cx, cy in centres:
        for x, low, high in stripes:
            if abs(x - cx) > PAD / 2:
                continue
            y = cy - PAD / 2 + STEP / 2
            while y < cy + PAD / 2:
                if low <= y <= high:
                    found.append((round(x, 3), round(y, 3)))
                y += STEP
    return sorted(set(found))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--vsrc", help="folder for NET.vsrc files")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    _, _, width, height = die(args.def_file)
    stripes = straps(args.def_file)
    feeds = {
        "VDD": points(stripes.get("VDD", []), sites(width, height, PITCH / 2, 0.0)),
        "VSS": points(stripes.get("VSS", []), sites(width, height, 0.0, PITCH / 2)),
    }
    for net, found in feeds.items():
        if not found:
            raise SystemExit(f"no {LAYER} strap of {net} under any bump")

    if args.vsrc:
        for net, found in feeds.items():
            volts = args.volts if net == "VDD" else 0.0
            with open(f"{args.vsrc}/{net}.vsrc", "w") as out:
                for x, y in found:
                    out.write(f"{x}, {y}, {STEP}, {volts}\n")
        return
    print("[power]")
    per_line = int(PAD / STEP)
    for net, found in feeds.items():
        print(f"sources.{net} = [")
        for start in range(0, len(found), per_line):
            chunk = found[start:start + per_line]
            print("    " + ", ".join(f'["{LAYER}", {x}, {y}]' for x, y in chunk) + ",")
        print("]")


if __name__ == "__main__":
    main()
