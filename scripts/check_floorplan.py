#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets.

Exit status 0 only if every check ran and passed. A missing file, an unread
section or a figure that cannot be computed is a failure.
"""

import argparse
import re
import sys
from pathlib import Path

UTILIZATION_TARGET = 56.0
UTILIZATION_TOLERANCE = 1.0
FROZEN_UTILIZATION_MAX = 60.0
SPARE_PREFIX = "spare_"
MIN_HALO_UM = 1.0
MIN_CHANNEL_UM = 4.0
MAX_SLOT_DISTANCE_UM = 2.0
SCAN_CHAINS = 16
SITE_WIDTH_UM = 0.054
ROW_HEIGHT_UM = 0.27

# port patterns by edge; the first that matches a port names its edge
PIN_EDGES = [
    ("fft_*", "west"),
    ("dec_*", "east"),
    ("s_axi_*", "north"),
    ("coreset_*", "north"),
    ("axi_aresetn", "north"),
    ("axi_clk_en", "north"),
    ("clk", "north"),
    ("rst_n", "north"),
    ("scan_*", "north"),
]
SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
SUPPLY_MESH_LAYERS = ["M8", "M9"]
ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def read_lef_sizes(paths):
    """Cell and macro sizes (um), classes and pin directions from LEF files."""
    sizes, classes, directions = {}, {}, {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if size is None or kind is None:
                raise Failure(f"{path}: macro {name} has no SIZE or CLASS")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            classes[name] = kind.group(1)
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                directions[(name, pin.group(1))] = direction.group(1) if direction else "INPUT"
    if not sizes:
        raise Failure("no LEF macros read")
    return sizes, classes, directions


def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\s*$", text, re.S | re.M)
    if match is None:
        raise Failure(f"DEF has no {name} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if units is None or die is None:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    dbu = float(units.group(1))
    layout = {"dbu": dbu, "die": tuple(int(v) / dbu for v in die.groups())}

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise Failure(f"{path}: no rows")
    layout["rows"] = [(int(x) / dbu, int(y) / dbu, int(n) * int(sx) / dbu) for x, y, n, _, sx, _ in rows]

    components = {}
    for statement in def_section(text, "COMPONENTS"):
        tokens = statement.split()
        name, master = unescape(tokens[1]), tokens[2]
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(v) / dbu for v in halo.groups()) if halo else None,
        }
    layout["components"] = components

    pins = {}
    for statement in def_section(text, "PINS"):
        tokens = statement.split()
        name = unescape(tokens[1])
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        special = "+ SPECIAL" in statement
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        pins[name] = {"special": special, "layers": layers,
                      "direction": direction.group(1) if direction else None,
                      "x": int(place.group(2)) / dbu if place else None,
                      "y": int(place.group(3)) / dbu if place else None}
    layout["pins"] = pins

    special_layers = {}
    for statement in def_section(text, "SPECIALNETS"):
        net = unescape(statement.split()[1])
        special_layers[net] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
    layout["special_layers"] = special_layers

    nets = {}
    for statement in def_section(text, "NETS"):
        net = unescape(statement.split()[1])
        nets[net] = {
            # connections stand before the first '+', routed wires after it
            "pins": [(unescape(inst), pin) for inst, pin in
                     re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])],
            "layers": set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement)),
        }
    layout["nets"] = nets
    return layout


def netlist_cells(path):
    """Instance masters of a flat structural Verilog netlist."""
    cells = []
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            cells.append(match.group(1))
    if not cells:
        raise Failure(f"{path}: no cell instances read")
    return cells


class Report:
    def __init__(self):
        self.failures = []

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures.append(name)


def core_box(layout):
    rows = layout["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def macro_boxes(layout, sizes, classes):
    boxes = {}
    for name, comp in layout["components"].items():
        if classes.get(comp["master"]) == "BLOCK":
            if comp["x"] is None:
                raise Failure(f"macro {name} is not placed")
            width, height = sizes[comp["master"]]
            if comp["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes[name] = (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)
    if not boxes:
        raise Failure("no macros in the layout")
    return boxes


def check_utilization(report, layout, cells, sizes, classes, macros, frozen_base, target, core_aspect):
    missing = sorted({c for c in cells if c not in sizes})
    if missing:
        raise Failure(f"netlist cells without LEF size: {missing[:5]}")
    cell_area = sum(sizes[c][0] * sizes[c][1] for c in cells if classes[c] == "CORE")
    x0, y0, x1, y1 = core_box(layout)
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macros.values())
    free = (x1 - x0) * (y1 - y0) - macro_area
    utilization = 100.0 * cell_area / free
    detail = (f"{utilization:.2f}% ({cell_area:.0f} um2 of synthesized cells over {free:.0f} um2 free of "
              f"{(x1 - x0):.2f} x {(y1 - y0):.2f} um core")
    if frozen_base is None:
        report.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                     f"{detail}; target {target}% +- {UTILIZATION_TOLERANCE})")
    else:
        report.check("utilization", utilization <= FROZEN_UTILIZATION_MAX,
                     f"{detail}; on the frozen outline, base {frozen_base:.2f}%, at most {FROZEN_UTILIZATION_MAX}%)")
    spares = [c["master"] for n, c in layout["components"].items() if n.startswith(SPARE_PREFIX)]
    spare_area = sum(sizes[m][0] * sizes[m][1] for m in spares)
    print(f"INFO  spare and tie cells: {len(spares)}, {spare_area:.1f} um2, "
          f"{100.0 * spare_area / free:.2f}% of the free core, not counted above")
    aspect = (x1 - x0) / (y1 - y0)
    if core_aspect:
        report.check("outline", abs(aspect - 1.6) <= 0.02,
                     f"core aspect {aspect:.3f} (east-west over north-south), target 1.6")
    else:
        print(f"INFO  core aspect {aspect:.3f} (east-west over north-south), set by the margins; the die is held to 1.6")

    # the die is what integration sees: 1.6:1 to within one site or one row
    dx0, dy0, dx1, dy1 = layout["die"]
    width, height = dx1 - dx0, dy1 - dy0
    off_width = abs(width - 1.6 * height)
    off_height = abs(height - width / 1.6)
    report.check("die outline", off_width <= SITE_WIDTH_UM + 1e-6 or off_height <= ROW_HEIGHT_UM + 1e-6,
                 f"die {width:.3f} x {height:.3f} um, aspect {width / height:.4f}; 1.6:1 would need "
                 f"{off_width:.3f} um more or less width or {off_height:.3f} um height (one site {SITE_WIDTH_UM}, "
                 f"one row {ROW_HEIGHT_UM})")


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_keepouts(report, layout, sizes, classes, macros):
    x0, y0, x1, y1 = core_box(layout)
    problems = []
    for name, box in macros.items():
        comp = layout["components"][name]
        if comp["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} is {comp['status']}, not fixed")
        if box[0] < x0 - 1e-6 or box[1] < y0 - 1e-6 or box[2] > x1 + 1e-6 or box[3] > y1 + 1e-6:
            problems.append(f"{name} leaves the core")
        if comp["halo"] is None or min(comp["halo"]) < MIN_HALO_UM:
            problems.append(f"{name} halo {comp['halo']} under {MIN_HALO_UM} um")
    names = sorted(macros)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlaps(macros[a], macros[b]):
                problems.append(f"{a} overlaps {b}")
    keepouts = []
    for name, box in macros.items():
        halo = layout["components"][name]["halo"] or (0, 0, 0, 0)
        keepouts.append((name, (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])))
    intruders = 0
    for name, comp in layout["components"].items():
        if classes.get(comp["master"]) == "BLOCK" or comp["x"] is None:
            continue
        width, height = sizes[comp["master"]]
        cell = (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)
        for macro, keepout in keepouts:
            if overlaps(cell, keepout):
                intruders += 1
                if intruders <= 3:
                    problems.append(f"{name} inside the halo of {macro}")
    report.check("keepouts", not problems,
                 f"{len(macros)} macros fixed in the core with halos of {MIN_HALO_UM} um or more, "
                 f"{intruders} cells in halos" + ("; " + "; ".join(problems) if problems else ""))


def check_macro_row(report, layout, macros):
    x0, y0, x1, y1 = core_box(layout)
    comps = layout["components"]
    raw = sorted((n for n in macros if "u_raw" in n), key=natural_key)
    llr = sorted((n for n in macros if "u_llr" in n), key=natural_key)
    wht = [n for n in macros if "u_wht" in n]
    problems = []
    if len(raw) != 4 or len(llr) != 2 or len(wht) != 1:
        raise Failure(f"expected 4 raw, 2 LLR and 1 whitening macro, found {len(raw)}, {len(llr)}, {len(wht)}")
    row = raw + llr
    for name in row:
        if abs(macros[name][1] - y0) > 1e-3:
            problems.append(f"{name} not on the south edge")
    for west, east in zip(row, row[1:]):
        if macros[west][0] >= macros[east][0]:
            problems.append(f"{west} not west of {east}")
    # pairs stand back to back, pins (west edge in R0) facing out
    for west, east in zip(row[0::2], row[1::2]):
        orients = (ORIENT_NAMES[comps[west]["orient"]], ORIENT_NAMES[comps[east]["orient"]])
        if orients != ("R0", "MY"):
            problems.append(f"{west}, {east} are {orients[0]}, {orients[1]}, not R0, MY")
        if abs(macros[west][2] - macros[east][0]) > 1e-3:
            problems.append(f"{west} and {east} do not abut")
    # every pin edge faces a channel
    for name in row:
        box = macros[name]
        pin_x = box[0] if ORIENT_NAMES[comps[name]["orient"]] == "R0" else box[2]
        others = [b for n, b in macros.items() if n != name and b[1] < box[3] and b[3] > box[1]]
        if pin_x == box[0]:
            gap = pin_x - max([x0] + [b[2] for b in others if b[2] <= pin_x + 1e-6])
        else:
            gap = min([x1] + [b[0] for b in others if b[0] >= pin_x - 1e-6]) - pin_x
        if gap < MIN_CHANNEL_UM:
            problems.append(f"{name} pin edge faces {gap:.2f} um, under {MIN_CHANNEL_UM} um")
    row_top = max(macros[n][3] for n in row)
    if macros[wht[0]][1] < row_top:
        problems.append(f"{wht[0]} not in the north band")
    report.check("macro_row", not problems,
                 "raw and LLR pairs back to back along the south edge in data-flow order, whitening macro north"
                 + ("; " + "; ".join(problems) if problems else ""))


def natural_key(name):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]


def check_pins(report, layout):
    x0, y0, x1, y1 = layout["die"]
    problems = []
    counts = {}
    for name, pin in layout["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            problems.append(f"{name} not placed")
            continue
        distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
        edge = min(distances, key=distances.get)
        wanted = next((side for pattern, side in PIN_EDGES if glob_match(pattern, name)), None)
        if wanted is None:
            problems.append(f"{name} belongs to no interface")
        elif edge != wanted:
            problems.append(f"{name} on the {edge} edge, wanted {wanted}")
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                problems.append(f"{name} on {layer}")
        counts[edge] = counts.get(edge, 0) + 1
    report.check("pin_sides", not problems,
                 ", ".join(f"{n} {e}" for e, n in sorted(counts.items()))
                 + ("; " + "; ".join(problems[:8]) if problems else ""))


BUFFER_CELL = re.compile(r"(BUF|HB\d|INV|CKINVDC)x")
INVERTER_CELL = re.compile(r"(INV|CKINVDC)x")


def net_graph(layout, directions):
    """Driver of each net, the nets on each pin and the output net of each cell."""
    comps = layout["components"]
    pin_net, drivers, outputs = {}, {}, {}
    for net, data in layout["nets"].items():
        for inst, pin in data["pins"]:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = (inst, pin)
            elif directions.get((comps[inst]["master"], pin)) == "OUTPUT":
                drivers[net] = (inst, pin)
                outputs[inst] = net
    return pin_net, drivers, outputs


def check_scan(report, layout, directions, stitched):
    comps = layout["components"]
    plain = [n for n, c in comps.items() if re.match(r"DFF[HL]Q", c["master"])]
    spare_flops = {n for n, c in comps.items() if re.match(r"SDF[HL]x", c["master"]) and n.startswith(SPARE_PREFIX)}
    scan = {n for n, c in comps.items() if re.match(r"SDF[HL]x", c["master"])} - spare_flops
    gates = {n for n, c in comps.items() if re.match(r"ICGx", c["master"])}
    pin_net, drivers, outputs = net_graph(layout, directions)
    problems = []
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if not scan:
        problems.append("no scan flops")

    # scan enable: every SE, of flops and clock gates, reaches the scan_en
    # port through buffers and an even number of inverters
    polarity = {"scan_en": 0} if "scan_en" in layout["nets"] else {}
    grown = True
    while grown:
        grown = False
        for net, (inst, pin) in drivers.items():
            if net in polarity or inst == "PIN":
                continue
            kind = BUFFER_CELL.match(comps[inst]["master"])
            source = pin_net.get((inst, "A"))
            if kind and source in polarity:
                polarity[net] = polarity[source] ^ bool(INVERTER_CELL.match(comps[inst]["master"]))
                grown = True
    off = sorted(n for n in scan | gates if polarity.get(pin_net.get((n, "SE"))) != 0)
    if off:
        problems.append(f"{len(off)} scan flops or clock gates with SE off the scan_en tree, such as {off[0]}")

    linked = [n for n in scan if (n, "SI") in pin_net]
    if stitched:
        loads = {}
        for net, data in layout["nets"].items():
            loads[net] = [(inst, pin) for inst, pin in data["pins"] if (inst, pin) != drivers.get(net)]

        # Scan inputs and outputs behind a net, through buffers and inverters
        # alone. Chains invert at every flop (SDFH has QN only), so polarity
        # is not judged.
        def next_links(net, depth=0):
            found = []
            for inst, pin in loads.get(net, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif inst in scan and pin == "SI":
                    found.append((inst, pin))
                elif BUFFER_CELL.match(comps[inst]["master"]) and pin == "A" and depth < 8:
                    if inst in outputs:
                        found.extend(next_links(outputs[inst], depth + 1))
            return found

        chain_count = 0
        for pin in layout["pins"]:
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if match:
                chain_count = max(chain_count, int(match.group(1)) + 1)
        if chain_count != SCAN_CHAINS:
            problems.append(f"{chain_count} scan inputs, wanted {SCAN_CHAINS}")
        owner = {}
        lengths = []
        for chain in range(chain_count):
            net = pin_net.get(("PIN", f"scan_in[{chain}]"))
            if net is None:
                problems.append(f"scan_in[{chain}] is not connected")
                lengths.append(0)
                continue
            length = 0
            ended = False
            while not ended:
                links = next_links(net)
                if len(links) != 1:
                    problems.append(f"chain {chain}: {len(links)} scan links behind net {net} after {length} flops")
                    break
                inst, pin = links[0]
                if inst == "PIN":
                    if pin != f"scan_out[{chain}]":
                        problems.append(f"chain {chain} ends at {pin}")
                    ended = True
                    break
                if inst in owner:
                    problems.append(f"chain {chain} meets {inst} of chain {owner[inst]} again")
                    break
                owner[inst] = chain
                length += 1
                net = pin_net.get((inst, "QN"))
                if net is None:
                    problems.append(f"chain {chain} breaks at {inst}, whose QN is open")
                    break
            lengths.append(length)
        if len(owner) != len(scan):
            problems.append(f"{len(scan) - len(owner)} scan flops on no chain")
        if lengths and max(lengths) - min(lengths) > 1:
            problems.append(f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")
        detail = (f"{len(scan)} scan flops and {len(gates)} clock gates with SE on scan_en, "
                  f"{chain_count} chains from scan_in to scan_out of "
                  f"{min(lengths, default=0)} to {max(lengths, default=0)} flops")
    else:
        if linked:
            problems.append(f"{len(linked)} SI pins already linked before stitching")
        detail = (f"{len(scan)} scan flops and {len(gates)} clock gates with SE on scan_en; "
                  "chains not judged (before stitching)")
    # spare flops stay off the chains and the tree, every input on a tie net
    for name in sorted(spare_flops):
        for pin in ("CLK", "D", "SE", "SI"):
            net = pin_net.get((name, pin))
            if net is None or not net.startswith(SPARE_PREFIX):
                problems.append(f"spare flop {name} has {pin} on {net}, not on a tie net")
                break
    if spare_flops:
        detail += f"; {len(spare_flops)} spare flops counted apart, tied off the chains and the tree"
    report.check("scan", not problems, detail + ("; " + "; ".join(problems[:6]) if problems else ""))


def check_slots(report, layout, slots_file):
    lines = Path(slots_file).read_text().splitlines()
    if len(lines) < 2 or lines[0].split("\t") != ["instance", "x_um", "y_um"]:
        raise Failure(f"{slots_file}: no slots")
    worst, far = 0.0, []
    for line in lines[1:]:
        name, x, y = line.split("\t")
        comp = layout["components"].get(unescape(name))
        if comp is None or comp["x"] is None:
            far.append(f"{unescape(name)} missing")
            continue
        distance = max(abs(comp["x"] - float(x)), abs(comp["y"] - float(y)))
        worst = max(worst, distance)
        if distance > MAX_SLOT_DISTANCE_UM:
            far.append(f"{unescape(name)} {distance:.2f} um off")
    report.check("slots", not far,
                 f"{len(lines) - 1} slice registers, at most {worst:.2f} um from their slots "
                 f"(limit {MAX_SLOT_DISTANCE_UM})" + ("; " + "; ".join(far[:5]) if far else ""))


def check_layers(report, layout, flow_dir):
    problems = []
    scripts = sorted(Path(flow_dir).glob("*.tcl"))
    if not scripts:
        raise Failure(f"no flow scripts in {flow_dir}")
    found = 0
    for script in scripts:
        text = script.read_text()
        for kind, low, high in re.findall(r"set_routing_layers.*?-(signal|clock)\s+(M\d+)-(M\d+)", text):
            found += 1
            for layer in (low, high):
                if layer not in SIGNAL_LAYERS:
                    problems.append(f"{script.name}: {kind} routing on {layer}")
        for option, layers in re.findall(r"place_pins.*?-(hor_layers|ver_layers)\s+(\{[^}]*\}|\S+)", text, re.S):
            for layer in layers.strip("{}").split():
                if layer not in SIGNAL_LAYERS:
                    problems.append(f"{script.name}: pins on {layer}")
    if found == 0:
        problems.append("no set_routing_layers in the flow")
    for net, data in layout["nets"].items():
        high = data["layers"] - set(SIGNAL_LAYERS)
        if high:
            problems.append(f"signal net {net} on {sorted(high)}")
            break
    for net in ("VDD", "VSS"):
        layers = layout["special_layers"].get(net)
        if layers is None:
            problems.append(f"no supply net {net}")
            continue
        for mesh in SUPPLY_MESH_LAYERS:
            if mesh not in layers:
                problems.append(f"{net} has no {mesh} mesh")
    supply_pins = {layer for p in layout["pins"].values() if p["special"] for layer in p["layers"]}
    if supply_pins - {"M9"}:
        problems.append(f"supply pins on {sorted(supply_pins - {'M9'})}")
    report.check("layers", not problems,
                 f"signals on M1 to M7 in {found} routing settings and the layout, supply mesh on M8 and M9"
                 + ("; " + "; ".join(problems) if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, before scan")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--slots", help="slots of the slice registers, as the slice stage wrote them")
    parser.add_argument("--frozen-outline", type=float, metavar="BASE_PERCENT",
                        help="the layout is an ECO on the frozen outline of a base with this utilization")
    parser.add_argument("--utilization", type=float, default=UTILIZATION_TARGET, metavar="PERCENT",
                        help=f"utilization that the outline was derived for (default {UTILIZATION_TARGET})")
    parser.add_argument("--margins", action="store_true",
                        help="the core is set by unequal margins in a 1.6:1 die: hold the die's aspect alone")
    parser.add_argument("--before-stitch", action="store_true",
                        help="the chains are not stitched yet: check the swap and the enable only")
    args = parser.parse_args()

    report = Report()
    try:
        sizes, classes, directions = read_lef_sizes(args.lef)
        layout = read_def(args.def_file)
        cells = netlist_cells(args.netlist)
        macros = macro_boxes(layout, sizes, classes)
        check_utilization(report, layout, cells, sizes, classes, macros, args.frozen_outline,
                          args.utilization, not args.margins)
        check_keepouts(report, layout, sizes, classes, macros)
        check_macro_row(report, layout, macros)
        check_pins(report, layout)
        check_scan(report, layout, directions, not args.before_stitch)
        check_layers(report, layout, args.flow)
        if args.slots:
            check_slots(report, layout, args.slots)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"FAIL  could not check: {error}")
        return 1
    if report.failures:
        print(f"floorplan check FAILED: {', '.join(report.failures)}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
