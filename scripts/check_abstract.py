#!/usr/bin/env python3
"""Abstract LEF of the routed block against its DEF: outline, signal pins, supply pins and obstructions."""

import argparse
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"


class Unparsed(Exception):
    pass


def read_lef(path, macro):
    """SIZE, pins {name: (use, [(layer, rect)])} and obstructions [(layer, rect)] of one macro, in nm."""
    size = None
    pins = {}
    obstructions = []
    inside = False
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not inside:
                if line == f"MACRO {macro}":
                    inside = True
                continue
            if line == f"END {macro}":
                break
            words = line.rstrip(" ;").split()
            if not words:
                continue
            if section is None:
                if words[0] == "SIZE":
                    size = (nm(words[1]), nm(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    pins[pin] = ["SIGNAL", []]
                    section = "pin"
                elif words[0] == "OBS":
                    section = "obs"
                elif words[0] not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                    raise Unparsed(f"{path} line {number}: {line}")
                continue
            if section == "pin":
                if words[0] == "END" and words[1:] == [pin]:
                    section = None
                elif words[0] == "USE":
                    pins[pin][0] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    pins[pin][1].append((layer, rect(words[1:5])))
                elif words[0] not in ("DIRECTION", "PORT", "END", "SHAPE"):
                    raise Unparsed(f"{path} line {number}: {line}")
                continue
            if words[0] == "END":
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                obstructions.append((layer, rect(words[1:5])))
            else:
                raise Unparsed(f"{path} line {number}: {line}")
    if size is None:
        raise Unparsed(f"{path}: no macro {macro} with a SIZE")
    return size, pins, obstructions


def nm(text):
    return round(float(text) * 1000)


def rect(words):
    x1, y1, x2, y2 = (nm(word) for word in words)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_def(path):
    """Die area and pins {name: (use, [(layer, rect)])} of a DEF, in nm (1000 units a micron)."""
    die = None
    pins = {}
    with open(path) as handle:
        text = []
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS") and int(line.split()[3]) != 1000:
                raise Unparsed(f"{path}: {line.strip()}")
            if line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(NUMBER, line)]
                if len(values) != 4:
                    raise Unparsed(f"{path}: {line.strip()}")
                die = tuple(values)
            if line.startswith("PINS"):
                text = []
                for pin_line in handle:
                    if pin_line.startswith("END PINS"):
                        break
                    text.append(pin_line)
                break
    if die is None:
        raise Unparsed(f"{path}: no DIEAREA")
    for entry in " ".join(text).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        head = re.match(r"- (\S+) \+ NET \S+ .*?\+ USE (\w+)", entry)
        place = re.search(rf"\+ (?:PLACED|FIXED) \( ({NUMBER}) ({NUMBER}) \) (\w+)$", entry)
        if not head or not place:
            raise Unparsed(f"{path}: pin entry '{entry[:80]}'")
        if place.group(3) != "N":
            raise Unparsed(f"{path}: pin {head.group(1)} is placed {place.group(3)}, only N is read")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(
                rf"\+ LAYER (\S+) \( ({NUMBER}) ({NUMBER}) \) \( ({NUMBER}) ({NUMBER}) \)", entry):
            shapes.append((layer, (x + int(x1), y + int(y1), x + int(x2), y + int(y2))))
        if not shapes:
            raise Unparsed(f"{path}: pin {head.group(1)} has no shape")
        pins[head.group(1)] = (head.group(2), shapes)
    return die, pins


def routing_layers(path):
    names = []
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
                layer = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and layer and layer not in names:
                names.append(layer)
    if not names:
        raise Unparsed(f"{path}: no routing layer")
    return names


def spacing_rules(path, layer):
    """Plain SPACING values and the PARALLELRUNLENGTH table of one layer, in nm
    and unrounded, since the table's steps sit just below round widths:
    (spacings, lengths, [(width, [spacing by length])])."""
    with open(path) as handle:
        text = handle.read()
    block = re.search(rf"^LAYER {re.escape(layer)}\s*$(.*?)^END {re.escape(layer)}\s*$", text, re.M | re.S)
    if not block:
        raise Unparsed(f"{path}: no layer {layer}")
    body = re.sub(r"#[^\n]*", "", re.sub(r'"[^"]*"', "", block.group(1)))
    spacings = [float(value) * 1000 for value in re.findall(rf"^\s*SPACING ({NUMBER}) ;", body, re.M)]
    lengths, rows = [], []
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body)
    if table:
        words = table.group(1).split()
        if "WIDTH" not in words:
            raise Unparsed(f"{path}: spacing table of {layer} has no WIDTH row")
        lengths = [float(word) * 1000 for word in words[:words.index("WIDTH")]]
        for row in " ".join(words[words.index("WIDTH"):]).split("WIDTH")[1:]:
            values = [float(word) * 1000 for word in row.split()]
            if len(values) != len(lengths) + 1:
                raise Unparsed(f"{path}: spacing table row of {layer}: WIDTH {row.strip()}")
            rows.append((values[0], values[1:]))
    if not spacings and not rows:
        raise Unparsed(f"{path}: layer {layer} has no SPACING and no spacing table")
    return spacings, lengths, rows


def required_spacing(rules, width, length):
    """Spacing that the layer asks for between shapes of the given larger width
    and parallel run length, in nm. A table entry applies above its width and length."""
    spacings, lengths, rows = rules
    needed = max(spacings, default=0)
    for row_width, values in rows:
        if width > row_width or row_width == 0:
            for row_length, value in zip(lengths, values):
                if length > row_length or row_length == 0:
                    needed = max(needed, value)
    return needed


def clearance(pin, other):
    """Overlap area, gap and parallel run length of two rectangles, in nm."""
    along_x = min(pin[2], other[2]) - max(pin[0], other[0])
    along_y = min(pin[3], other[3]) - max(pin[1], other[1])
    if along_x > 0 and along_y > 0:
        return along_x * along_y, 0, 0
    if along_x <= 0 and along_y <= 0:
        return 0, (along_x * along_x + along_y * along_y) ** 0.5, 0
    if along_x <= 0:
        return 0, -along_x, along_y
    return 0, -along_y, along_x


def uncovered_area(rects, width, height):
    """Area of the outline (0, 0, width, height) that no rectangle covers, in nm2."""
    edges = sorted({0, width} | {min(max(x, 0), width) for r in rects for x in (r[0], r[2])})
    open_area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        reached = 0
        free = 0
        for bottom, top in spans:
            if bottom > reached:
                free += min(bottom, height) - reached
            reached = max(reached, top)
            if reached >= height:
                break
        free += max(0, height - reached)
        open_area += free * (right - left)
    return open_area


def um_rect(shape):
    return " ".join(f"{value / 1000:g}" for value in shape)


def side(shape, width, height):
    x1, y1, x2, y2 = shape
    sides = [name for name, touch in (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0),
                                       ("north", y2 >= height)) if touch]
    return sides[0] if len(sides) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract")
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF it was written from")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro", default="kokopo_pdcch")
    parser.add_argument("--open-from", default="M8", help="lowest routing layer that may be open to a top")
    parser.add_argument("--supply-layer", default="M9")
    args = parser.parse_args()

    faults = []
    try:
        (width, height), lef_pins, obstructions = read_lef(args.lef, args.macro)
        die, def_pins = read_def(args.layout)
        layers = routing_layers(args.tech_lef)
    except (Unparsed, OSError) as error:
        sys.exit(f"FAIL  abstract: cannot read {error}")

    # outline
    if die[:2] != (0, 0) or (die[2], die[3]) != (width, height):
        faults.append(f"outline {width / 1000} x {height / 1000} um, the die is {die}")
    print(f"outline: {width / 1000} x {height / 1000} um")

    # signal pins: the DEF's layer and shape, on an edge
    lef_signals = {name for name, (use, _) in lef_pins.items() if use == "SIGNAL"}
    def_signals = {name for name, (use, _) in def_pins.items() if use == "SIGNAL"}
    for name in sorted(def_signals - lef_signals):
        faults.append(f"signal pin {name} is missing")
    for name in sorted(lef_signals - def_signals):
        faults.append(f"signal pin {name} is not a port of the layout")
    by_side = {}
    for name in sorted(lef_signals & def_signals):
        shapes = sorted(lef_pins[name][1])
        if shapes != sorted(def_pins[name][1]):
            faults.append(f"signal pin {name}: {shapes} in the abstract, {sorted(def_pins[name][1])} in the layout")
            continue
        for layer, shape in shapes:
            edge = side(shape, width, height)
            if edge is None:
                faults.append(f"signal pin {name} on {layer} is not on one edge of the outline")
                continue
            by_side[(edge, layer)] = by_side.get((edge, layer), 0) + 1
    print("signal pins: " + ", ".join(f"{count} {edge} on {layer}" for (edge, layer), count in sorted(by_side.items())))

    # supply pins on the top layer, as in the layout
    for use in ("POWER", "GROUND"):
        names = [name for name, (pin_use, _) in lef_pins.items() if pin_use == use]
        if len(names) != 1:
            faults.append(f"{len(names)} {use.lower()} pins, one expected")
            continue
        name = names[0]
        shapes = lef_pins[name][1]
        wrong = sorted({layer for layer, _ in shapes if layer != args.supply_layer})
        if wrong:
            faults.append(f"supply pin {name} has shapes on {', '.join(wrong)}")
        if name not in def_pins or sorted(shapes) != sorted(def_pins[name][1]):
            faults.append(f"supply pin {name}: its shapes differ from the layout's")
        print(f"supply pin {name}: {len(shapes)} shapes on {args.supply_layer}")

    # supply pins clear of the obstructions of their layer by its spacing
    supply_shapes = [(name, layer, shape) for name, (use, shapes) in lef_pins.items()
                     if use in ("POWER", "GROUND") for layer, shape in shapes]
    rules = {}
    try:
        for layer in sorted({layer for _, layer, _ in supply_shapes}):
            rules[layer] = spacing_rules(args.tech_lef, layer)
    except (Unparsed, OSError) as error:
        sys.exit(f"FAIL  abstract: cannot read {error}")
    nearest = {}
    for name, layer, pin in supply_shapes:
        for obstruction_layer, obstruction in obstructions:
            if obstruction_layer != layer:
                continue
            area, gap, length = clearance(pin, obstruction)
            wider = max(min(pin[2] - pin[0], pin[3] - pin[1]),
                        min(obstruction[2] - obstruction[0], obstruction[3] - obstruction[1]))
            needed = required_spacing(rules[layer], wider, length)
            where = f"{name} shape {um_rect(pin)} and obstruction {um_rect(obstruction)} on {layer}"
            if area > 0:
                faults.append(f"{where} overlap")
            elif gap < needed:
                faults.append(f"{where} are {gap / 1000:.3f} um apart, {needed / 1000:.3f} um needed")
            else:
                nearest[layer] = min(nearest.get(layer, gap), gap)
    for layer in sorted({layer for _, layer, _ in supply_shapes}):
        count = sum(1 for _, shape_layer, _ in supply_shapes if shape_layer == layer)
        distance = f"{nearest[layer] / 1000:.3f} um" if layer in nearest else "none clear of them"
        print(f"supply pins on {layer}: {count} shapes, nearest obstruction of the layer: {distance}")

    # obstructions: every layer below the open ones covered over the outline
    if args.open_from not in layers:
        sys.exit(f"FAIL  abstract: {args.open_from} is no routing layer of {args.tech_lef}")
    for layer in layers[:layers.index(args.open_from)]:
        rects = [shape for obstruction_layer, shape in obstructions if obstruction_layer == layer]
        free = uncovered_area(rects, width, height)
        if free:
            faults.append(f"{layer}: {free / 1e6:.3f} um2 of the outline without obstruction")
    for layer in layers[layers.index(args.open_from):]:
        rects = [shape for obstruction_layer, shape in obstructions if obstruction_layer == layer]
        if rects:
            free = uncovered_area(rects, width, height)
            print(f"{layer}: obstructed over {100 * (1 - free / (width * height)):.1f}% of the outline")
    print(f"obstructions: {', '.join(layers[:layers.index(args.open_from)])} checked over the whole outline")

    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS  abstract: outline, {len(lef_signals)} signal pins, supply pins clear of obstruction, obstructions")


if __name__ == "__main__":
    main()
