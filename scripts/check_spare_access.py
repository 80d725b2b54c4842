#!/usr/bin/env python3
"""Checks that every pin of every free spare cell in a routed layout can still be reached on M2.

A pin is reachable where one of the row's six M2 tracks crosses its M1 and no wire on that
track, nor any via down to M1, comes within 0.1 um of the landing. A cell with M2 of its own
also keeps that distance from the wires on the tracks its M2 meets and on those beside them.
The pin's own net (a tie net) does not count against it. Exit status 0 if every open output
and every tie output is reachable, 1 if one is not, 2 if the layout or a LEF was not read.
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

TRACKS_UM = (0.045, 0.081, 0.117, 0.153, 0.189, 0.225)
# reach of a wire, half landing, half track band, and the band of the tracks beside
REACH_UM, LANDING_UM, BAND_UM, BESIDE_UM = 0.1, 0.009, 0.018, 0.054
SPARE = re.compile(r"spare_(c\d+)_")
TIE_NET = re.compile(r"spare_c\d+_(one|zero)$")
VALUE_KEYS = ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "FREQUENCY", "XTALK", "SHAPE", "STYLE",
              "MASK")
BLOCK = r"^{}\s+(\S+).*?$(.*?)^\s*END\s+\1\s*$"


class Failure(Exception):
    pass


def read_lef(paths, units):
    def rects(body, layer):
        found = []
        for chunk in re.findall(rf"LAYER\s+{layer}\s*;(.*?)(?=LAYER|END|$)", body, re.S):
            if "POLYGON" in chunk:
                raise Failure(f"a polygon on {layer} is not read")
            found += [[round(float(v) * units) for v in box.split()[-4:]]
                      for box in re.findall(r"RECT\s+([^;]*);", chunk)]
        return found

    macros, vias, widths = {}, {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(BLOCK.format("LAYER"), text, re.S | re.M):
            width = re.search(r"^\s*WIDTH\s+(\S+)", body, re.M)
            if re.search(r"TYPE\s+ROUTING", body) and width:
                widths[name] = round(float(width.group(1)) * units)
        for name, body in re.findall(BLOCK.format("VIA"), text, re.S | re.M):
            vias[name] = {m: rects(body, m)[0] for m in re.findall(r"LAYER\s+(\S+)\s*;", body)}
        for name, body in re.findall(BLOCK.format("MACRO"), text, re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            pins = {pin: {"dir": (re.findall(r"DIRECTION\s+(\w+)", text_of_pin) or ["INPUT"])[0],
                          "use": (re.findall(r"USE\s+(\w+)", text_of_pin) or ["SIGNAL"])[0],
                          "m1": rects(text_of_pin, "M1")}
                    for pin, text_of_pin in re.findall(BLOCK.format(r"\s*PIN"), body, re.S | re.M)}
            macros[name] = {"size": [round(float(v) * units) for v in size.groups()], "pins": pins,
                            "m2": rects(body, "M2")}
    if not macros or "M2" not in widths:
        raise Failure("no cells or no M2 layer in the LEFs")
    return macros, vias, widths


def def_via(entry):
    layers = {m: [int(v) for v in box] for m, *box in
              re.findall(r"RECT\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry)}
    rule = re.search(r"CUTSIZE\s+(\d+)\s+(\d+).*LAYERS\s+(\S+)\s+(\S+)\s+(\S+).*CUTSPACING\s+(\d+)\s+(\d+)"
                     r".*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
    if rule and not re.search(r"\+\s*(ORIGIN|OFFSET|PATTERN)", entry):
        cx, cy, bottom, cut, top, sx, sy, bx, by, tx, ty = (int(v) if v.isdigit() else v for v in rule.groups())
        rows, cols = (int(v) for v in (re.findall(r"ROWCOL\s+(\d+)\s+(\d+)", entry) or [(1, 1)])[0])
        w, h = (cols * cx + (cols - 1) * sx) // 2, (rows * cy + (rows - 1) * sy) // 2
        layers.update({cut: [-w, -h, w, h], bottom: [-w - bx, -h - by, w + bx, h + by],
                       top: [-w - tx, -h - ty, w + tx, h + ty]})
    elif rule or not layers:
        raise Failure(f"via not read: {entry.strip()[:60]}")
    return layers


def place(box, orient, width, height):
    x0, y0, x1, y1 = box
    x0, x1 = (width - x1, width - x0) if orient in ("FN", "S") else (x0, x1)
    y0, y1 = (height - y1, height - y0) if orient in ("FS", "S") else (y0, y1)
    return x0, y0, x1, y1


class Layout:
    def __init__(self, lefs, via_pads):
        self.lefs, self.via_pads, self.line = lefs, via_pads, 0
        self.rows, self.m2_tracks, self.ndrs, self.spares, self.pin_net = set(), [], {}, {}, {}
        self.cells, self.blocked, self.stats = defaultdict(list), defaultdict(list), Counter()
        self.net = self.ndr = self.layer = self.last = self.units = None

    def block(self, x0, y0, x1, y1):
        # only rows and stretches that hold a spare are kept
        for index in range((y0 - self.base) // self.height, (y1 - self.base) // self.height + 1):
            row = self.base + index * self.height
            if any(x0 - self.reach < b and x1 + self.reach > a for a, b in self.cells.get(row, ())):
                for offset in self.offsets:
                    if y0 <= row + offset + self.band and y1 >= row + offset - self.band:
                        self.blocked[(row, offset)].append((x0 - self.reach, x1 + self.reach, self.net))

    def read(self, path):
        section, entry = None, []
        for self.line, line in enumerate(open(path), 1):
            t = line.split()
            if not t:
                continue
            if section is None:
                if t[0] == "UNITS":
                    units = self.units = int(t[3])
                    self.macros, self.vias, self.widths = read_lef(self.lefs, units)
                    self.offsets = [round(v * units) for v in TRACKS_UM]
                    self.reach, self.band = round(REACH_UM * units), round(BAND_UM * units)
                elif t[0] == "ROW":
                    self.rows.add(int(t[4]))
                elif t[0] == "TRACKS" and t[1] == "Y" and t[-2] == "M2":
                    self.m2_tracks.append((int(t[2]), int(t[6])))
                elif t[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS"):
                    if self.units is None or len(self.rows) < 2 or (t[0].endswith("NETS") and not self.cells):
                        raise Failure(f"UNITS, ROW lines or placed spares missing ahead of {t[0]}")
                    self.base, rows = min(self.rows), sorted(self.rows)
                    self.height = min(b - a for a, b in zip(rows, rows[1:]))
                    section, read, declared, self.special = t[0], 0, int(t[1]), t[0] == "SPECIALNETS"
            elif t == ["END", section]:
                if read != declared:
                    raise Failure(f"{section}: {read} read, {declared} declared")
                section = None
            elif section.endswith("NETS"):
                read += self.wiring(t)
            elif line.rstrip().endswith(";"):
                text, entry, read = " ".join(entry + [line]), [], read + 1
                name = text.split()[1]
                if section == "VIAS":
                    self.vias[name] = def_via(text)
                elif section == "NONDEFAULTRULES":
                    self.ndrs[name] = {m: int(w) for m, w in re.findall(r"LAYER\s+(\S+)\s+WIDTH\s+(\d+)", text)}
                elif SPARE.match(name):
                    self.spare(name, text)
            else:
                entry.append(line)
        if section is not None or self.units is None:
            raise Failure(f"the DEF ends inside {section or 'its header'}")

    def spare(self, name, text):
        at = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|FS|FN|S)\s", text)
        master, (x, y) = text.split()[2], (int(v) for v in at.groups()[:2]) if at else (None, None)
        if master not in self.macros or y not in self.rows:
            raise Failure(f"spare not placed on a row, or of an unknown master: {text.strip()[:80]}")
        self.spares[name] = (master, x, y, at.group(3))
        self.cells[y].append((x, x + self.macros[master]["size"][0]))

    def wiring(self, t):
        nets, i = 0, 0
        while i < len(t):
            k = t[i]
            if k == ";":
                self.net, self.layer, i = None, None, i + 1
            elif k == "-":
                self.net, self.ndr, self.layer, i, nets = t[i + 1], None, None, i + 2, nets + 1
            elif k == "+" and t[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or k == "NEW":
                i += 1 if k == "NEW" else 2
                self.layer, self.last = t[i], None
                self.width = int(t[i + 1]) if self.special else (self.ndr or {}).get(t[i], self.widths.get(t[i]))
                i += 2 if self.special else 1
            elif k == "+" and t[i + 1] == "NONDEFAULTRULE":
                self.ndr, i = self.ndrs[t[i + 2]], i + 3
            elif k == "+" and t[i + 1] in VALUE_KEYS:
                i += 3
            elif k == "+":
                raise Failure(f"net {self.net}: '+ {t[i + 1]}' is not read")
            elif k == "(":
                j = t.index(")", i)
                if self.layer is not None:
                    self.point(t[i + 1:j])
                elif SPARE.match(t[i + 1]):
                    self.pin_net[(t[i + 1], t[i + 2])] = self.net
                i = j + 1
            elif self.layer is None:
                raise Failure(f"net {self.net}: '{k}' outside the wiring")
            elif k == "RECT":
                if self.layer == "M2":
                    (dx0, dy0, dx1, dy1), (x, y) = (int(v) for v in t[i + 2:i + 6]), self.last[:2]
                    self.block(x + dx0, y + dy0, x + dx1, y + dy1)
                    self.stats["M2 patches"] += 1
                i += 7
            elif k in ("MASK", "TAPER"):
                self.width = self.widths[self.layer] if k == "TAPER" else self.width
                i += 2 if k == "MASK" else 1
            else:
                self.via(k)
                i += 1
        return nets

    def point(self, values):
        last, half = self.last, self.width // 2
        x, y = (last[n] if values[n] == "*" else int(values[n]) for n in (0, 1))
        point = (x, y, int(values[2]) if len(values) > 2 else half)
        if last is not None and self.layer == "M2":
            (x0, y0, e0), (x1, y1, e1) = sorted((last, point))
            if x0 != x1 and y0 != y1:
                raise Failure(f"net {self.net}: a diagonal wire")
            self.block(x0 - (e0 if y0 == y1 else half), y0 - (e0 if x0 == x1 else half),
                       x1 + (e1 if y0 == y1 else half), y1 + (e1 if x0 == x1 else half))
            self.stats["M2 wires"] += 1
        self.last = point

    def via(self, name):
        # Vias up from M2 count only with --via-pads, since the placement rule took M2 wires and via1 alone.
        shapes = self.vias.get(name)
        if shapes is None or self.last is None:
            raise Failure(f"net {self.net}: '{name}' is not a via that this check reads")
        boxes = list(shapes.values()) if "M1" in shapes else [shapes["M2"]] if "M2" in shapes and self.via_pads else []
        if boxes:
            (x, y), low, high = self.last[:2], [min(v) for v in zip(*boxes)], [max(v) for v in zip(*boxes)]
            self.block(x + low[0], y + low[1], x + high[2], y + high[3])
            self.stats["via1" if "M1" in shapes else "via pads on M2"] += 1
        others = [m for m in shapes if m in self.widths and m != self.layer]
        self.layer = others[0] if len(others) == 1 else self.layer


def check(layout):
    for offset in layout.offsets:
        if not any(step == layout.height and (start - layout.base) % step == offset
                   for start, step in layout.m2_tracks):
            raise Failure(f"no M2 track at {offset} in the {layout.height} row")
    landing, beside = round(LANDING_UM * layout.units), round(BESIDE_UM * layout.units)

    def hits(row, offset, x0, x1, own):
        return {net for a, b, net in layout.blocked.get((row, offset), ()) if a < x1 and b > x0 and net not in own}

    counts, kinds, in_use, misses = Counter(), defaultdict(Counter), [], []
    for name, (master, x, y, orient) in sorted(layout.spares.items()):
        kind, cell = re.sub(r"_ASAP7_75t_\w+$", "", master), layout.macros[master]
        pins = {p: d for p, d in cell["pins"].items() if d["use"] in ("SIGNAL", "CLOCK")}
        nets = {p: layout.pin_net.get((name, p)) for p in pins}
        tie, ties = kind.startswith("TIE"), [f"spare_{SPARE.match(name).group(1)}_{v}" for v in ("one", "zero")]
        if not tie and any(nets[p] not in ties if d["dir"] == "INPUT" else nets[p] for p, d in pins.items()):
            in_use.append(name)
            continue
        counts["tie cells" if tie else "free spares"] += 1

        # the cell's own M2 against the tracks it meets and those beside them
        near = set()
        for x0, y0, x1, y1 in (place(box, orient, *cell["size"]) for box in cell["m2"]):
            near = near.union(*(hits(y, offset, x + x0, x + x1, set(nets.values()))
                                for offset in layout.offsets if y0 <= offset + beside and y1 >= offset - beside))

        # landings of each pin
        for pin, data in sorted(pins.items()):
            role = "tie output" if tie else "input" if data["dir"] == "INPUT" else "output"
            counts[role] += 1
            found = []
            for x0, y0, x1, y1 in (place(box, orient, *cell["size"]) for box in data["m1"]):
                centre = x + (x0 + x1) // 2
                found += [hits(y, offset, centre - landing, centre + landing, {nets[pin]})
                          for offset in layout.offsets if offset - landing >= y0 and offset + landing <= y1]
            reachable = any(not covered for covered in found)
            if reachable and not near:
                continue
            logic = [{n for n in covered if not TIE_NET.match(n)} for covered in found + [near]]
            ties_only = any(not covered for covered in logic[:-1]) and not logic[-1]
            kinds[kind][role] += 1
            counts[role + " by ties only"] += ties_only
            if role != "input":
                why = ("no M2 track crosses its M1" if not found else
                       f"every track covered ({', '.join(sorted(set().union(*found)))})" if not reachable else
                       f"own M2 within {REACH_UM} um of {', '.join(sorted(near))}")
                misses.append(f"{name}/{pin} ({kind}, {orient} at {x / layout.units:.3f} {y / layout.units:.3f}): "
                              f"{why}{' [tie wiring only]' if ties_only else ''}")

    if not counts["free spares"] + counts["tie cells"] or not layout.stats["M2 wires"]:
        raise Failure("no free spare, tie cell or M2 wire in the layout")
    print("INFO  M2 wiring read: " + ", ".join(f"{v} {k}" for k, v in sorted(layout.stats.items())))
    print(f"INFO  spares checked: {counts['free spares']} free spares, {counts['tie cells']} tie cells; "
          f"in use and skipped: {len(in_use)} ({', '.join(in_use) or 'none'})")
    print(f"INFO  pins checked: {counts['input']} tied inputs, {counts['output']} open outputs, "
          f"{counts['tie output']} tie outputs")
    print("INFO  unreachable inputs/outputs by cell: " + ", ".join(
        f"{kind} {miss['input']}/{miss['output'] + miss['tie output']}" for kind, miss in sorted(kinds.items())))
    total = sum(kinds.values(), Counter())
    print(f"INFO  unreachable: {total['input']} tied inputs, {total['output']} open outputs, {total['tie output']} "
          f"tie outputs; covered only by the clusters' tie wiring: {counts['input by ties only']}, "
          f"{counts['output by ties only']}, {counts['tie output by ties only']}")
    print("".join(f"FAIL  {miss}\n" for miss in misses), end="")
    print(f"spare access check FAILED: {len(misses)} output pins unreachable" if misses
          else "spare access check passed")
    return 1 if misses else 0


def main():
    lef = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7") + "/lef/"
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", nargs="+", help="technology LEF, then cell LEFs", default=[
        lef + "asap7_tech_1x_201209.lef"] + [f"{lef}asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")])
    parser.add_argument("--via-pads", action="store_true", help="count the M2 pads of vias up from M2 as well")
    args = parser.parse_args()
    layout = Layout(args.lef, args.via_pads)
    try:
        layout.read(args.def_file)
        return check(layout)
    except (Failure, OSError, UnicodeError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"FAIL  could not check {args.def_file} (line {layout.line}): {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
