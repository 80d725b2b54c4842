"""Picture of the routed block: cells coloured by unit, macros, M9 supply straps and assumed bumps"""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

from bump_sources import PAD, PITCH, sites

# unit groups by top-level instance, in legend order
UNITS = [
    ("demodulator lane and lane control", r"u_lanes", 0xE6194B),
    ("ranker and decoder port", r"u_ranker", 0x3CB44B),
    ("channel estimator", r"u_chest", 0x4363D8),
    ("interference estimator", r"u_intf", 0xF58231),
    ("solver", r"u_solver", 0x911EB4),
    ("register file", r"u_regs", 0x42D4F4),
    ("control", r"u_ctrl", 0xBFA600),
    ("SRAM wrappers and arbiters", r"g_raw\[\d\]|u_llr|u_wht|u_raw_arb|u_wht_arb", 0x9A6324),
    ("clock gate, pin and reset registers",
     r"u_axi_clk_gate|u_\w+_rst|rst_pin_n|axi_rst_pin_n|port_rst_pin_n|axi_clk_en_q", 0x469990),
    ("clock tree", r"clkbuf_\w+", 0x808080),
]
MACRO_FILL = 0x5A5A5A
VDD_COLOR = 0xC00000
VSS_COLOR = 0x0030C0
TEXT_COLOR = 0x000000
ADDED_COLOR = 0xFF00FF
NET_COLOR = 0x000000

MACRO_NAMES = {
    "g_raw[0].u_raw.u_mem": "raw 0",
    "g_raw[1].u_raw.u_mem": "raw 1",
    "g_raw[2].u_raw.u_mem": "raw 2",
    "g_raw[3].u_raw.u_mem": "raw 3",
    "u_llr.g_bank[0].u_llr.u_mem": "LLR 0",
    "u_llr.g_bank[1].u_llr.u_mem": "LLR 1",
    "u_wht.u_mem": "wht",
}

PHYSICAL = re.compile(r"^(FILLER|PHY_EDGE|TAP_|DECAP)")
SPARE = re.compile(r"^spare_c\d+_")
SPARE_COLOR = 0xFF00FF


def read_lef(files):
    """{master: (width, height, is_block, {pin: direction})} in um"""
    masters = {}
    for name in files:
        with open(name) as text:
            master = None
            pin = None
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = words[1]
                    masters[master] = [0.0, 0.0, False, {}]
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    masters[master][0] = float(words[1])
                    masters[master][1] = float(words[3])
                elif words[0] == "CLASS":
                    masters[master][2] = pin is None and words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    masters[master][3][pin] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return masters


def read_def(name):
    """die box, components, M9 supply stripes and net connections, in DEF units"""
    die = None
    units = 1000
    components = {}
    stripes = collections.defaultdict(list)
    nets = []
    names = []
    section = None
    with open(name) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.Box(*numbers[:4])
            elif line.startswith(("COMPONENTS", "SPECIALNETS", "NETS")):
                section = line.split()[0]
                net = None
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and line.startswith("    - "):
                match = re.match(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    instance, master, x, y, orient = match.groups()
                    components[instance.replace("\\", "")] = (master, int(x), int(y), orient)
            elif section == "SPECIALNETS":
                head = re.match(r"\s+- (\S+)", line)
                if head:
                    net = head.group(1)
                stripe = re.search(r"\bM9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if stripe and net:
                    width, x0, y0, x1, y1 = stripe.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    stripes[net].append((int(width), int(x0), int(y0), int(x1), int(y1)))
            elif section == "NETS":
                if line.startswith("    - "):
                    net = []
                    nets.append(net)
                    names.append(line.split()[1].replace("\\", ""))
                    body = line.split("+", 1)[0]
                    net.extend(re.findall(r"\( (\S+) (\S+) \)", body))
                    if "+" in line or line.rstrip().endswith(";"):
                        net = None
                elif net is not None and line.lstrip().startswith("("):
                    body = line.split("+", 1)[0]
                    net.extend(re.findall(r"\( (\S+) (\S+) \)", body))
                    if "+" in line or line.rstrip().endswith(";"):
                        net = None
    if die is None:
        sys.exit("no DIEAREA in " + name)
    if not components or not nets:
        sys.exit("no components or nets in " + name)
    read_def.names = names
    return die, units, components, stripes, nets


def unit_of(instance):
    """unit of a cell whose name keeps its top-level instance"""
    top = instance.split(".")[0] if "." in instance else instance.split("$")[0]
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.fullmatch(pattern, top):
            return index
    return None


def seed_units(components, masters):
    """units of the named cells and of the macros"""
    wrappers = [index for index, unit in enumerate(UNITS) if unit[0].startswith("SRAM")][0]
    units = {}
    for instance, (master, _, _, _) in components.items():
        if PHYSICAL.match(instance):
            continue
        unit = wrappers if masters[master][2] else unit_of(instance)
        if unit is not None:
            units[instance] = unit
    return units


def spread_units(components, masters, nets, units):
    """Cells named by the synthesis or the repair take the unit of the nearest
    register they feed, or failing that of the register that feeds them."""
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for net in nets:
        driver = None
        sinks = []
        for instance, pin in net:
            instance = instance.replace("\\", "")
            if instance == "PIN" or instance not in components:
                continue
            direction = masters[components[instance][0]][3].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver = instance
            else:
                sinks.append(instance)
        for sink in sinks:
            if driver:
                inputs[sink].append(driver)
                loads[driver].append(sink)

    clock_tree = [index for index, unit in enumerate(UNITS) if unit[0] == "clock tree"][0]
    queue = collections.deque(instance for instance, unit in units.items() if unit != clock_tree)
    while queue:
        instance = queue.popleft()
        for driver in inputs[instance]:
            if driver not in units:
                units[driver] = units[instance]
                queue.append(driver)

    queue = collections.deque(units)
    while queue:
        instance = queue.popleft()
        for load in loads[instance]:
            if load not in units and not PHYSICAL.match(load):
                units[load] = units[instance]
                queue.append(load)


def cell_box(master, x, y, orient, masters, scale):
    width, height = masters[master][0] * scale, masters[master][1] * scale
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width), y + round(height))


def text(string, dbu, size):
    return db.TextGenerator.default_generator().text(string, dbu, size)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--added-since", help="earlier DEF of the same block: cells it lacks are marked")
    parser.add_argument("--added-label", default="cell added by the ECO")
    parser.add_argument("--nets", nargs="*", default=[], help="nets drawn as lines from their first cell to the others")
    parser.add_argument("--nets-label", default="net of the ECO")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    die, def_units, components, stripes, nets = read_def(args.def_file)
    missing = sorted({master for master, _, _, _ in components.values() if master not in masters})
    if missing:
        sys.exit("no LEF for " + ", ".join(missing))

    units = seed_units(components, masters)
    seeded = len(units)
    spread_units(components, masters, nets, units)
    net_pins = dict(zip(read_def.names, nets))
    earlier = set(read_def(args.added_since)[2]) if args.added_since else None

    um = def_units
    dbu = 1.0 / um

    # cells by unit
    regions = [db.Region() for _ in UNITS]
    macros = db.Region()
    labels = db.Region()
    added = db.Region()
    spares = db.Region()
    counts = collections.Counter()
    unplaced = 0
    for instance, (master, x, y, orient) in components.items():
        if PHYSICAL.match(instance):
            continue
        box = cell_box(master, x, y, orient, masters, um)
        if masters[master][2]:
            macros.insert(box)
            name = MACRO_NAMES.get(instance, master)
            size = min(3.2, 0.8 * box.width() / um / (0.75 * len(name)))
            label = text(name, dbu, size)
            center = box.center()
            labels += label.moved(db.Vector(center.x - label.bbox().width() // 2,
                                            center.y - label.bbox().height() // 2))
            continue
        # spare and tie cells are drawn a little larger, to be seen at this scale
        if SPARE.match(instance):
            spares.insert(box.enlarged(round(0.4 * um), round(0.4 * um)))
            continue
        unit = units.get(instance)
        if unit is None:
            unplaced += 1
            continue
        regions[unit].insert(box)
        counts[unit] += 1
        # added cells are drawn a little larger, to be seen at this scale
        if earlier is not None and instance not in earlier:
            added.insert(box.enlarged(round(0.4 * um), round(0.4 * um)))
    if unplaced > 0.01 * sum(counts.values()):
        sys.exit(f"{unplaced} cells belong to no unit")

    # the named nets, as lines from their first cell to each other cell
    marked = db.Region()
    for name in args.nets:
        if name not in net_pins:
            sys.exit(f"no net {name}")
        centres = []
        for instance, _ in net_pins[name]:
            instance = instance.replace("\\", "")
            if instance == "PIN" or instance not in components:
                continue
            master, x, y, orient = components[instance]
            centres.append(cell_box(master, x, y, orient, masters, um).center())
        for centre in centres[1:]:
            marked.insert(db.Path([centres[0], centre], round(0.6 * um)).polygon())

    # supply straps on M9 and the assumed bumps
    straps = {"VDD": db.Region(), "VSS": db.Region()}
    for net, shapes in stripes.items():
        if net not in straps:
            continue
        for width, x0, y0, x1, y1 in shapes:
            straps[net].insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], width).polygon())
    for net, region in straps.items():
        if region.is_empty():
            sys.exit(f"no M9 strap of {net}")
    die_width, die_height = die.width() / um, die.height() / um
    bumps = {"VDD": db.Region(), "VSS": db.Region()}
    for net, shift in (("VDD", (PITCH / 2, 0.0)), ("VSS", (0.0, PITCH / 2))):
        for x, y in sites(die_width, die_height, *shift):
            half = PAD / 2
            pad = db.Box(round((x - half) * um), round((y - half) * um),
                         round((x + half) * um), round((y + half) * um))
            bumps[net].insert(pad & die)

    # legend below the die, two columns, with a scale bar
    legend = []
    row_height = 5.5 * um
    swatch = 3.6 * um
    column_width = die.width() // 2
    legend_top = die.bottom - 4 * um
    entries = [(name, color) for name, _, color in UNITS]
    entries += [("SRAM macro", MACRO_FILL), ("M9 VDD strap, assumed VDD bump", VDD_COLOR),
                ("M9 VSS strap, assumed VSS bump", VSS_COLOR)]
    if earlier is not None:
        entries.append((args.added_label, ADDED_COLOR))
    if not spares.is_empty():
        entries.append(("spare or tie cell", SPARE_COLOR))
    if args.nets:
        entries.append((args.nets_label, NET_COLOR))
    for index, (name, color) in enumerate(entries):
        column, row = index % 2, index // 2
        x = die.left + column * column_width
        y = legend_top - (row + 1) * row_height
        box = db.Box(x, y, round(x + swatch), round(y + swatch))
        label = text(name, dbu, 3.2)
        legend.append((color, db.Region(box), label.moved(db.Vector(round(x + swatch + 1.5 * um), y + 2))))
    legend_bottom = legend_top - ((len(entries) + 1) // 2 + 1) * row_height
    bar = db.Region(db.Box(die.right - 20 * um, legend_bottom + row_height,
                           die.right, round(legend_bottom + row_height + 0.8 * um)))
    bar_label = text("20 um", dbu, 3.2)
    bar += bar_label.moved(db.Vector(die.right - 20 * um, round(legend_bottom + row_height + 1.8 * um)))

    # layers: cells, macros, straps, bumps, outline, legend
    shapes = []
    for index, region in enumerate(regions):
        shapes.append((region.merged(), UNITS[index][2], UNITS[index][2], 0, 0))
    shapes.append((macros, MACRO_FILL, 0xFFFFFF, 0, 1))
    if earlier is not None:
        shapes.append((added.merged(), ADDED_COLOR, 0x000000, 0, 1))
    if not spares.is_empty():
        shapes.append((spares.merged(), SPARE_COLOR, 0x000000, 0, 1))
    if args.nets:
        shapes.append((marked.merged(), NET_COLOR, NET_COLOR, 0, 1))
    for net, color in (("VDD", VDD_COLOR), ("VSS", VSS_COLOR)):
        shapes.append((straps[net], color, color, 1, 1))
        shapes.append((bumps[net], color, color, 1, 2))
    shapes.append((db.Region(die), 0x000000, 0x000000, 1, 1))
    shapes.append((labels, 0xFFFFFF, 0xFFFFFF, 0, 0))
    for color, box, label in legend:
        shapes.append((box, color, color, 0, 0))
        shapes.append((label, TEXT_COLOR, TEXT_COLOR, 0, 0))
    shapes.append((bar, TEXT_COLOR, TEXT_COLOR, 0, 0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("bitmap-oversampling", "1")
    index = view.create_layout(False)
    view_layout = view.cellview(index).layout()
    view_layout.dbu = dbu
    view_top = view_layout.create_cell("picture")
    for number, (region, fill, frame, dither, width) in enumerate(shapes):
        layer = view_layout.layer(number + 1, 0)
        view_top.shapes(layer).insert(region)
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.cellview(index).cell = view_top
    view.max_hier()

    margin = 2 * um
    target = db.Box(die.left - margin, legend_bottom - margin, die.right + margin, die.top + margin)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, db.DBox(target) * dbu, False)

    total = sum(counts.values())
    print(f"{total} cells drawn: {seeded} named by their unit or macros, {len(units) - seeded} placed "
          f"in a unit by their nets, {unplaced} in none")
    for index, (name, _, _) in enumerate(UNITS):
        print(f"  {name}: {counts[index]}")
    if earlier is not None:
        print(f"  added since {args.added_since}: {sum(1 for name in components if name not in earlier and not PHYSICAL.match(name))}")
    print(f"{args.out}: {args.width} x {height}")


if __name__ == "__main__":
    main()
