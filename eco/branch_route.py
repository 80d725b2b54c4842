#!/usr/bin/env python3
"""Branch routing of a metal ECO's nets, with the wiring that they keep."""

import argparse
import re
import sys
from collections import defaultdict, deque


def fail(message):
    raise SystemExit(f"branch_route: {message}")


# geometry from eco/branch_dump.tcl

class Dump:
    def __init__(self, path):
        self.widths = {}
        self.vias = defaultdict(list)
        self.pins = defaultdict(list)
        self.pin_net = {}
        self.nets = []
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        with handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                kind = fields[0]
                if kind == "layer" and len(fields) == 3:
                    self.widths[fields[1]] = int(fields[2])
                elif kind == "via" and len(fields) == 7:
                    self.vias[fields[1]].append((fields[2], box(fields[3:7])))
                elif kind == "net" and len(fields) == 2:
                    self.nets.append(fields[1])
                elif kind == "pin" and len(fields) == 9:
                    key = (fields[2].replace("\\", ""), fields[3])
                    self.pins[key].append((fields[4], box(fields[5:9])))
                    self.pin_net[key] = fields[1]
                else:
                    fail(f"{path}:{number}: unread line: {line.strip()[:60]}")
        if not self.widths or not self.vias or not self.nets:
            fail(f"{path} lacks layers, vias or nets")


def box(values):
    x0, y0, x1, y1 = (int(value) for value in values)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def shapes_touch(first, second):
    return any(layer == other and touch(rect, area) for layer, rect in first for other, area in second)


# nets of a DEF

def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line == f"END {name}"), None)
    if start is None or end is None or end < start:
        fail(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """Entries of a DEF section as name: (first line, last line + 1)."""
    found = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            fail(f"line {index + 1} is not a section entry: {lines[index][:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"entry {match.group(1)} has no end")
        found[match.group(1).replace("\\", "")] = (first, index + 1)
        index += 1
    return found


class Net:
    """A net entry: its header lines, its pins and its routing elements."""

    def __init__(self, name, text):
        self.name = name
        self.header = []
        self.elements = []
        for line in text:
            stripped = line.strip()
            if stripped.startswith("+ ROUTED "):
                self.elements.append(stripped[len("+ ROUTED "):])
            elif stripped.startswith("NEW "):
                self.elements.append(stripped[len("NEW "):])
            elif self.elements:
                fail(f"net {name}: unread line after its routing: {stripped[:60]}")
            else:
                self.header.append(line)
        if self.elements:
            self.elements[-1] = self.elements[-1].rstrip().rstrip(";").rstrip()
        elif self.header:
            self.header[-1] = self.header[-1].rstrip().rstrip(";").rstrip()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(self.header))
        self.pins = [(inst.replace("\\", ""), pin) for inst, pin in connections]

    def lines(self, elements):
        out = list(self.header)
        for index, text in enumerate(elements):
            prefix = "      + ROUTED " if index == 0 else "      NEW "
            out.append(prefix + text)
        out[-1] = out[-1].rstrip() + " ;"
        return out


def read_nets(lines, names):
    start, end = section(lines, "NETS")
    spans = entries(lines, start, end)
    nets = {}
    for name in names:
        if name in spans:
            first, last = spans[name]
            nets[name] = Net(name, lines[first:last])
    return nets, spans


# routing elements

class Element:
    def __init__(self, text, dump):
        self.text = text
        self.wires = []
        self.shapes = []
        self.points = []
        self.via = None
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        self.layer = tokens[0]
        if self.layer not in dump.widths:
            fail(f"element on an unknown layer: {text}")
        width = dump.widths[self.layer]
        index = 1
        x = y = None
        extensions = []
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    fail(f"unread point in: {text}")
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                self.points.append((x, y))
                extensions.append(int(values[2]) if len(values) == 3 else width // 2)
                index = close + 1
            elif token == "RECT":
                values = tokens[index + 2:index + 6]
                if tokens[index + 1] != "(" or tokens[index + 6] != ")" or not self.points:
                    fail(f"unread patch in: {text}")
                dx0, dy0, dx1, dy1 = (int(value) for value in values)
                self.wires.append((self.layer, box([x + dx0, y + dy0, x + dx1, y + dy1])))
                index += 7
            elif token in dump.vias and index == len(tokens) - 1 and self.points:
                self.via = token
                for layer, rect in dump.vias[token]:
                    self.shapes.append((layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
                index += 1
            else:
                fail(f"unread token {token} in: {text}")
        half = width // 2
        for (x0, y0), (x1, y1), start, stop in zip(self.points, self.points[1:], extensions, extensions[1:]):
            if y0 == y1:
                low, high = (x0 - start, x1 + stop) if x0 <= x1 else (x1 - stop, x0 + start)
                self.wires.append((self.layer, (low, y0 - half, high, y0 + half)))
            elif x0 == x1:
                low, high = (y0 - start, y1 + stop) if y0 <= y1 else (y1 - stop, y0 + start)
                self.wires.append((self.layer, (x0 - half, low, x0 + half, high)))
            else:
                fail(f"diagonal path in: {text}")
        self.shapes = self.wires + self.shapes
        if not self.shapes:
            fail(f"element without shapes: {text}")

    def segment(self):
        return len(self.points) == 2 and "RECT" not in self.text and self.via is None


def graph(elements):
    neighbours = [set() for _ in elements]
    for first in range(len(elements)):
        for second in range(first + 1, len(elements)):
            if shapes_touch(elements[first].shapes, elements[second].shapes):
                neighbours[first].add(second)
                neighbours[second].add(first)
    return neighbours


def pin_shapes(dump, pin, net):
    if pin not in dump.pins:
        fail(f"net {net}: no shapes for pin {' '.join(pin)} in the dump")
    return dump.pins[pin]


def components(members, neighbours):
    left = set(members)
    found = []
    while left:
        seed = left.pop()
        group = {seed}
        queue = deque([seed])
        while queue:
            for other in neighbours[queue.popleft()]:
                if other in left:
                    left.discard(other)
                    group.add(other)
                    queue.append(other)
        found.append(group)
    return found


def tree_core(elements, neighbours, touching, pins):
    """Elements on the shortest ways from the first pin to every other pin."""
    core = set()
    root = touching[pins[0]]
    if not root:
        return None, pins[0]
    parent = {index: None for index in root}
    queue = deque(root)
    while queue:
        current = queue.popleft()
        for other in neighbours[current]:
            if other not in parent:
                parent[other] = current
                queue.append(other)
    for pin in pins[1:]:
        reached = [index for index in touching[pin] if index in parent]
        if not reached:
            return None, pin
        current = reached[0]
        while current is not None:
            core.add(current)
            current = parent[current]
    return core, None


def trim(element, kept_shapes, dump):
    """A segment cut back to the span of what still touches it, or None."""
    layer = element.layer
    (x0, y0), (x1, y1) = element.points
    rect = element.shapes[0][1]
    horizontal = y0 == y1
    spans = []
    for other_layer, other in kept_shapes:
        if other_layer == layer and touch(rect, other):
            if horizontal:
                spans.append((max(rect[0], other[0]), min(rect[2], other[2])))
            else:
                spans.append((max(rect[1], other[1]), min(rect[3], other[3])))
    if not spans:
        return None
    low = min(span[0] for span in spans)
    high = max(span[1] for span in spans)
    half = dump.widths[layer] // 2
    current = (rect[0], rect[2]) if horizontal else (rect[1], rect[3])
    if (low, high) == current:
        return None
    start, stop = low + half, high - half
    if stop < start:
        start = stop = (low + high) // 2
    if horizontal:
        return f"{layer} ( {start} {y0} ) ( {stop} * )"
    return f"{layer} ( {x0} {start} ) ( * {stop} )"


def distance(first, second):
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    return dx + dy


def layer_range(text, dump):
    order = list(dump.widths)
    low, _, high = text.partition("-")
    if low not in order or high not in order:
        fail(f"unknown layer range {text}")
    return set(order[order.index(low):order.index(high) + 1])


def cut_back(name, elements, neighbours, touching, old, removed):
    """Elements to cut: whatever hangs on a removed pin off the wiring that
    joins the old pins."""
    if not elements:
        return set()
    core, missing = tree_core(elements, neighbours, touching, old) if old else (set(), None)
    if core is None:
        fail(f"net {name}: its wiring does not reach pin {' '.join(missing)}")
    for pin in removed:
        if touching[pin] & core:
            fail(f"net {name}: removed pin {' '.join(pin)} lies on the wiring that joins the others")

    # Patches and other pieces beside the joining wiring stay unless they
    # hang on a removed pin.
    cut = set()
    for group in components(set(range(len(elements))) - core, neighbours):
        if any(touching[pin] & group for pin in removed):
            cut |= group
    for pin in removed:
        if touching[pin] - cut:
            fail(f"net {name}: wiring on removed pin {' '.join(pin)} stays")
    return cut


def anchor(name, elements, kept, touching, old, new, dump, allowed, layers):
    """The point of kept wiring nearest the new pins, as a square of wire width.

    A branch that ends on a patch or runs along a wire joins it by overlap
    alone, which the router's wiring check takes for an open, so the anchor
    sits on a point of a path or via and the branch ends there."""
    targets = [rect for pin in new for _, rect in pin_shapes(dump, pin, name)]
    order = list(dump.widths)
    choices = []
    for index in kept:
        element = elements[index]
        if any(index in touching[pin] for pin in old) or "RECT" in element.text:
            continue
        points = [(element.layer, x, y) for x, y in element.points]
        if element.via:
            x, y = element.points[-1]
            points = [(layer, x, y) for layer, _ in dump.vias[element.via] if layer in dump.widths]
        for layer, x, y in points:
            if layer in allowed:
                half = dump.widths[layer] // 2
                rect = (x - half, y - half, x + half, y + half)
                gap = min(distance(rect, target) for target in targets)
                choices.append((gap, -order.index(layer), layer, x, y, rect))
    if not choices:
        fail(f"net {name}: no kept wire on {layers} to start a branch from")
    gap, _, layer, x, y, rect = min(choices)
    print(f"  branch from {layer} at ({x} {y}), {gap / 1000:.3f} um from the nearest new pin")
    return layer, rect


def plan(args):
    dump = Dump(args.dump)
    names = read_names(args.nets)
    patched, _ = read_nets(read_lines(args.patched), names)
    base, _ = read_nets(read_lines(args.base), names)
    allowed = layer_range(args.layers, dump)
    out = []
    for name in names:
        if name not in patched:
            fail(f"net {name} is not in {args.patched}")
        net = patched[name]

        # pins kept, gained and lost against the base
        before = set(base[name].pins) if name in base else set()
        now = list(net.pins)
        new = [pin for pin in now if pin not in before]
        old = [pin for pin in now if pin in before]
        removed = sorted(before - set(now))
        elements = [Element(text, dump) for text in net.elements]
        neighbours = graph(elements)
        touching = {pin: {index for index, element in enumerate(elements)
                          if shapes_touch(element.shapes, pin_shapes(dump, pin, name))} for pin in now + removed}
        print(f"{name}: {len(now)} pins ({len(new)} new), {len(removed)} removed, {len(elements)} elements")

        # cut back
        cut = cut_back(name, elements, neighbours, touching, old, removed)
        kept = [index for index in range(len(elements)) if index not in cut]
        texts = {index: elements[index].text for index in kept}
        old_shapes = [shape for pin in old for shape in pin_shapes(dump, pin, name)]
        for index in kept:
            element = elements[index]
            if element.segment() and neighbours[index] & cut:
                others = [shape for other in kept if other != index for shape in elements[other].shapes]
                shorter = trim(element, others + old_shapes, dump)
                if shorter:
                    texts[index] = shorter
                    elements[index] = Element(shorter, dump)
                    out.append(f"trim {name} {element.text} -> {shorter}")
        for index in sorted(cut):
            out.append(f"cut {name} {elements[index].text}")
        for pin, shapes in dump.pins.items():
            if dump.pin_net[pin] != name and any(shapes_touch(elements[index].shapes, shapes) for index in kept):
                fail(f"net {name}: kept wiring touches {' '.join(pin)} of net {dump.pin_net[pin]}")

        # what the router routes, holds, leaves aside and starts from
        branch = bool(new) and bool(kept)
        if new:
            out.append(f"route {name}")
        for index in kept:
            element = elements[index]
            out.append(f"keep {name} {texts[index]}")

            # The old pins are off the net in the session, so wire on them
            # would short them there.
            if branch and any(index in touching[pin] for pin in old):
                continue
            if element.via:
                out.append(f"hold {name} via {element.via} {element.points[-1][0]} {element.points[-1][1]}")
            for layer, rect in element.wires:
                out.append(f"hold {name} wire {layer} {rect[0]} {rect[1]} {rect[2]} {rect[3]}")
        if branch:
            for pin in old:
                if pin[0] == "PIN":
                    fail(f"net {name}: a block pin cannot be left aside")
                out.append(f"release {name} {pin[0]} {pin[1]}")
            layer, rect = anchor(name, elements, kept, touching, old, new, dump, allowed, args.layers)
            out.append(f"anchor {name} {layer} {rect[0]} {rect[1]} {rect[2]} {rect[3]}")
        print(f"  kept {len(kept)} elements, cut {len(cut)}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    return 0


def read_names(path):
    try:
        with open(path) as handle:
            names = [line.strip().replace("\\", "") for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not names:
        fail(f"no nets in {path}")
    return names


def read_plan(path):
    plan = defaultdict(lambda: defaultdict(list))
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip():
            continue
        kind, name, *rest = line.split(" ", 2)
        plan[name][kind].append(rest[0] if rest else "")
    return plan


def splice(args):
    names = read_names(args.nets)
    plan = read_plan(args.plan)
    patched = read_lines(args.patched)
    routed = read_lines(args.routed)
    nets, spans = read_nets(patched, names)
    branches, _ = read_nets(routed, names)

    replaced = {}
    for name in names:
        elements = list(plan[name]["keep"])
        if "route" in plan[name]:
            if name not in branches or not branches[name].elements:
                fail(f"net {name} was not routed")
            elements += branches[name].elements
        replaced[spans[name][0]] = (name, nets[name].lines(elements))

    # vias that the branches use and the patched DEF lacks
    new_vias = []
    via_start, via_end = section(routed, "VIAS")
    old_start, old_end = section(patched, "VIAS")
    old_vias = {name: patched[first:last] for name, (first, last) in entries(patched, old_start, old_end).items()}
    for name, (first, last) in entries(routed, via_start, via_end).items():
        if name not in old_vias:
            new_vias.append(routed[first:last])
        elif old_vias[name] != routed[first:last]:
            fail(f"via {name} differs between the two DEFs")

    out = []
    index = 0
    while index < len(patched):
        if index == old_start and new_vias:
            out.append(f"VIAS {len(old_vias) + len(new_vias)} ;")
            index += 1
            continue
        if index == old_end:
            for text in new_vias:
                out.extend(text)
        if index in replaced:
            name, lines = replaced[index]
            out.extend(lines)
            index = spans[name][1]
            continue
        out.append(patched[index])
        index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"spliced {len(names)} nets, {len(new_vias)} new vias")
    return 0


def check(args):
    dump = Dump(args.dump)
    names = read_names(args.nets)
    nets, _ = read_nets(read_lines(args.def_file), names)
    plan = read_plan(args.plan) if args.plan else {}
    total = 0
    for name in names:
        faults = 0
        if name not in nets:
            fail(f"net {name} is not in {args.def_file}")
        net = nets[name]
        elements = [Element(text, dump) for text in net.elements]
        neighbours = graph(elements)
        pins = list(net.pins)
        nodes = len(elements)
        for pin in pins:
            shapes = pin_shapes(dump, pin, name)
            neighbours.append({index for index, element in enumerate(elements)
                               if shapes_touch(element.shapes, shapes)})
            for index in neighbours[-1]:
                neighbours[index].add(len(neighbours) - 1)
        groups = components(range(len(neighbours)), neighbours)
        floating = [group for group in groups if all(member < nodes for member in group)]
        groups = [group for group in groups if group not in floating]
        for group in floating:
            faults += 1
            print(f"FLOAT  {name}: {len(group)} elements joined to no pin, such as {elements[min(group)].text}")
        if len(pins) > 1 and len(groups) > 1:
            faults += 1
            apart = [" ".join(pins[member - nodes]) for group in groups[1:] for member in group if member >= nodes]
            print(f"OPEN   {name}: {len(groups)} parts, apart from the first: {', '.join(apart)}")
        for pin, shapes in dump.pins.items():
            if dump.pin_net[pin] != name and any(shapes_touch(element.shapes, shapes) for element in elements):
                faults += 1
                print(f"SHORT  {name}: wiring on {' '.join(pin)} of net {dump.pin_net[pin]}")
        if name in plan:
            final = {shape for element in elements for shape in element.shapes}
            for text in plan[name]["keep"]:
                if not set(Element(text, dump).shapes) <= final:
                    faults += 1
                    print(f"LOST   {name}: kept wire {text}")
        print(f"{'FAIL' if faults else 'PASS'}   {name}: {len(pins)} pins, {len(elements)} elements")
        total += faults
    print(f"{len(names)} nets, {total} faults")
    return 1 if total else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("plan", help="cut each net back and name the router's work")
    step.add_argument("--dump", required=True, help="geometry of the patched design")
    step.add_argument("--patched", required=True, help="DEF with the new connections and the old wiring")
    step.add_argument("--base", required=True, help="DEF before the edit, for the pins each net had")
    step.add_argument("--nets", required=True)
    step.add_argument("--layers", required=True, help="layers of the new branches, such as M2-M4")
    step.add_argument("--out", required=True)
    step = steps.add_parser("splice", help="kept wiring and new branches into the patched DEF")
    step.add_argument("--patched", required=True)
    step.add_argument("--routed", required=True, help="DEF of the branch session")
    step.add_argument("--plan", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("check", help="opens, shorts on pins and lost kept wiring")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--dump", required=True, help="geometry of the same design")
    step.add_argument("--nets", required=True)
    step.add_argument("--plan", help="also check that the kept wiring is there")
    args = parser.parse_args()
    return {"plan": plan, "splice": splice, "check": check}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
