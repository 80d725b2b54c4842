"""Global-route congestion map: per gcell, the demand of the route guides over the adjusted track capacity"""

import argparse
import math
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
THRESHOLDS = (0.8, 0.9, 1.0)

# demand over capacity in steps of 0.1 up to 1.0, then overflow
RAMP = [0xF2F2F2, 0xDCE9F2, 0xBFD8EA, 0x9CC3DF, 0x74AAD2,
        0x4D8FC2, 0xFFE08A, 0xFDB44B, 0xF47A2E, 0xD7301F]
OVERFLOW_COLOR = 0x7A0177
MACRO_COLOR = 0x000000
REPORTED_COLOR = 0x00A000
TEXT_COLOR = 0x000000


class InputError(Exception):
    pass


def open_input(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    return path.open()


class Axis:
    """Gcell boundaries along x or y. The last gcell reaches the die edge."""

    def __init__(self, start, step, count, end):
        if step <= 0 or count <= 0 or start + (count - 1) * step >= end:
            raise InputError(f"gcell grid {start} + {count} x {step} does not fit a die edge at {end}")
        self.start, self.step, self.count, self.end = start, step, count, end
        self.index = {start + number * step: number for number in range(count)}
        self.index[end] = count

    def low(self, number):
        return self.start + number * self.step

    def high(self, number):
        return self.end if number == self.count - 1 else self.start + (number + 1) * self.step

    def span(self, low, high):
        first, last = self.index.get(low), self.index.get(high)
        if first is None or last is None or first >= last:
            raise InputError(f"{low} to {high} is not a run of gcells")
        return range(first, last)

    def cell(self, coordinate):
        return min(max((coordinate - self.start) // self.step, 0), self.count - 1)


def read_lef(paths, units):
    """routing directions, and {macro: (width, height, class, {layer: [obstruction boxes]})} in DEF units"""
    directions = {}
    macros = {}
    for path in paths:
        with open_input(path) as text:
            layer = macro = None
            in_obs = False
            obs_layer = None
            for number, line in enumerate(text, 1):
                words = line.split()
                if not words:
                    continue
                if macro is None and layer is None:
                    if words[0] == "LAYER" and len(words) == 2:
                        layer = words[1]
                    elif words[0] == "MACRO" and len(words) == 2:
                        macro = words[1]
                        macros[macro] = [0, 0, None, {}]
                    continue
                if layer is not None:
                    if words[0] == "DIRECTION" and layer not in directions:
                        directions[layer] = words[1]
                    elif words == ["END", layer]:
                        layer = None
                    continue
                if words[0] == "SIZE" and not in_obs:
                    macros[macro][0] = round(float(words[1]) * units)
                    macros[macro][1] = round(float(words[3]) * units)
                elif words[0] == "CLASS" and macros[macro][2] is None:
                    macros[macro][2] = words[1]
                elif words[0] == "OBS":
                    in_obs = True
                elif in_obs and words[0] == "END":
                    in_obs = False
                elif in_obs and words[0] == "LAYER":
                    obs_layer = words[1]
                elif in_obs and words[0] == "RECT":
                    values = [word for word in words[1:] if word != ";"]
                    if values[0] == "MASK":
                        values = values[2:]
                    x0, y0, x1, y1 = (round(float(value) * units) for value in values[:4])
                    macros[macro][3].setdefault(obs_layer, []).append((min(x0, x1), min(y0, y1),
                                                                       max(x0, x1), max(y0, y1)))
                elif in_obs:
                    raise InputError(f"{path}:{number}: obstruction not understood: {line.strip()}")
                elif words == ["END", macro]:
                    macro = None
    for layer in LAYERS:
        if directions.get(layer) not in ("HORIZONTAL", "VERTICAL"):
            raise InputError(f"no routing direction for {layer} in {' '.join(map(str, paths))}")
    return directions, macros


def read_def(path):
    """units, die, gcell grid lines, tracks by layer and axis, placed components with their masters"""
    units = None
    die = None
    gcell_lines = {}
    tracks = {}
    components = []
    section = None
    statement = ""
    with open_input(path) as text:
        for line in text:
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if words[0] != "-":
                    raise InputError(f"{path}: component not understood: {' '.join(words)}")
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                components.append((words[1], words[2],
                                   placed and (int(placed.group(1)), int(placed.group(2)), placed.group(3))))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("GCELLGRID"):
                words = line.split()
                if words[1] in gcell_lines:
                    raise InputError(f"{path}: more than one GCELLGRID {words[1]}, a grid of uneven gcells")
                gcell_lines[words[1]] = (int(words[2]), int(words[4]), int(words[6]))
            elif line.startswith("TRACKS"):
                match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)"
                                 r"(?: MASK \d+(?: SAMEMASK)?)? LAYER ([^;]+);", line)
                if not match:
                    raise InputError(f"{path}: TRACKS not understood: {line.strip()}")
                axis, start, count, step, names = match.groups()
                for name in names.split():
                    tracks.setdefault((name, axis), set()).update(
                        int(start) + number * int(step) for number in range(int(count)))
            elif line.startswith("COMPONENTS"):
                section = "COMPONENTS"
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if not components:
        raise InputError(f"{path}: no COMPONENTS")
    return units, die, gcell_lines, tracks, components


def guide_step(path):
    """gcell size as the smallest side of the first guide rectangles"""
    step = None
    with open_input(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) == 5:
                try:
                    x0, y0, x1, y1 = map(int, words[:4])
                except ValueError:
                    raise InputError(f"{path}:{number}: not understood: {line.strip()}") from None
                side = min(x1 - x0, y1 - y0)
                step = side if step is None else min(step, side)
            if number > 20000:
                break
    if not step or step <= 0:
        raise InputError(f"{path}: no guide rectangles to take the gcell size from")
    return step


def make_grid(die, gcell_lines, guide):
    """x and y axes of the gcell grid, from GCELLGRID or else from the guide"""
    if "X" in gcell_lines and "Y" in gcell_lines:
        axes = []
        for name, low, high in (("X", die[0], die[2]), ("Y", die[1], die[3])):
            start, lines, step = gcell_lines[name]
            if start != low:
                raise InputError(f"GCELLGRID {name} starts at {start}, not at the die edge {low}")
            count = lines - 1 if start + (lines - 1) * step >= high else lines
            axes.append(Axis(start, step, count, high))
        return axes[0], axes[1], "GCELLGRID"
    step = guide_step(guide)
    return (Axis(die[0], step, (die[2] - die[0]) // step, die[2]),
            Axis(die[1], step, (die[3] - die[1]) // step, die[3]), "guide")


def read_guide(path, columns, rows, routing_layers, runs_only):
    """{layer: flat list of the nets per gcell}, and the number of nets"""
    layer_number = {layer: number for number, layer in enumerate(LAYERS)}
    size = columns.count * rows.count
    counts = [0] * (len(LAYERS) * size)
    nets = 0
    state = "name"
    covered = set()
    with open_input(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            try:
                if state == "name":
                    if len(words) != 1 or words[0] in ("(", ")"):
                        raise InputError("expected a net name")
                    state = "open"
                elif state == "open":
                    if words != ["("]:
                        raise InputError("expected (")
                    state = "rectangles"
                    covered = set()
                elif words == [")"]:
                    for key in covered:
                        counts[key] += 1
                    nets += 1
                    state = "name"
                else:
                    if len(words) != 5:
                        raise InputError("expected x0 y0 x1 y1 layer")
                    x0, y0, x1, y1 = map(int, words[:4])
                    layer = words[4]
                    if layer not in routing_layers:
                        raise InputError(f"unknown routing layer {layer}")
                    span, rows_spanned = columns.span(x0, x1), rows.span(y0, y1)
                    if layer not in layer_number:
                        continue
                    base = layer_number[layer] * size
                    if runs_only and len(span) == 1 and len(rows_spanned) == 1:
                        continue
                    for row in rows_spanned:
                        offset = base + row * columns.count
                        covered.update(offset + column for column in span)
            except (InputError, ValueError) as error:
                raise InputError(f"{path}:{number}: {error}: {line.strip()}") from None
    if state != "name":
        raise InputError(f"{path}: ends inside a net")
    if nets == 0:
        raise InputError(f"{path}: no nets")
    return {layer: counts[number * size:(number + 1) * size] for layer, number in layer_number.items()}, nets


def place_box(box, master_size, origin, orient):
    """obstruction box of a master, placed with a DEF orientation"""
    width, height = master_size
    x0, y0, x1, y1 = box
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
            "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
            "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    outline = [turn(x, y) for x, y in ((0, 0), (width, height))]
    shift = (origin[0] - min(x for x, _ in outline), origin[1] - min(y for _, y in outline))
    corners = [turn(x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = [x + shift[0] for x, _ in corners]
    ys = [y + shift[1] for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def capacities(layer, direction, tracks, columns, rows, keep, obstructions):
    """adjusted track capacity per gcell, with the tracks over obstructions taken out pro rata"""
    horizontal = direction == "HORIZONTAL"
    across, along = (rows, columns) if horizontal else (columns, rows)
    positions = sorted(tracks.get((layer, "Y" if horizontal else "X"), ()))
    if not positions:
        raise InputError(f"no {'Y' if horizontal else 'X'} TRACKS for {layer}")
    capacity = [0.0] * (columns.count * rows.count)

    def key(track_cell, along_cell):
        return track_cell * columns.count + along_cell if horizontal else along_cell * columns.count + track_cell

    per_cell = [0] * across.count
    for position in positions:
        if across.low(0) <= position < across.end:
            per_cell[across.cell(position)] += 1
    for track_cell, count in enumerate(per_cell):
        for along_cell in range(along.count):
            capacity[key(track_cell, along_cell)] = count * keep

    for position in positions:
        if not across.low(0) <= position < across.end:
            continue
        blocked = sorted((x0, x1) if horizontal else (y0, y1) for x0, y0, x1, y1 in obstructions
                         if (y0 if horizontal else x0) <= position <= (y1 if horizontal else x1))
        merged = []
        for low, high in blocked:
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        track_cell = across.cell(position)
        for low, high in merged:
            for along_cell in range(along.cell(low), along.cell(high - 1) + 1):
                cell_low, cell_high = along.low(along_cell), along.high(along_cell)
                overlap = min(high, cell_high) - max(low, cell_low)
                if overlap > 0:
                    capacity[key(track_cell, along_cell)] -= keep * overlap / (cell_high - cell_low)
    return [max(value, 0.0) for value in capacity]


def read_report(path, units):
    """gcells over capacity as (direction, x, y, excess tracks) in DEF units"""
    entries = []
    with open_input(path) as text:
        lines = [line.rstrip("\n") for line in text]
    number = 0
    while number < len(lines):
        block = lines[number:number + 4]
        kind = re.fullmatch(r"violation type: (Horizontal|Vertical) congestion", block[0])
        if len(block) < 4 or not kind:
            raise InputError(f"{path}:{number + 1}: not understood: {block[0]}")
        comment = re.fullmatch(r"\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", block[2])
        box = re.fullmatch(r"\s+bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer \S+", block[3])
        if not re.match(r"\s+srcs:", block[1]) or not comment or not box:
            raise InputError(f"{path}:{number + 1}: entry not understood")
        x0, y0, x1, y1 = (float(value) * units for value in box.groups())
        entries.append((kind.group(1).upper(), (x0 + x1) / 2, (y0 + y1) / 2, int(comment.group(3))))
        number += 4
    return entries


def read_log(path, pattern):
    """edges and tracks over the adjusted capacity, from the last overflow line of the router's log"""
    found = None
    with open_input(path) as text:
        for line in text:
            match = re.search(pattern, line)
            if match:
                found = match
    if found is None:
        raise InputError(f"{path}: no line matches {pattern}")
    if len(found.groups()) != 2:
        raise InputError(f"{pattern}: needs two groups, edges and tracks")
    return int(found.group(1)), int(found.group(2))


def text(string, dbu, size):
    return db.TextGenerator.default_generator().text(string, dbu, size)


def draw(args, die, columns, rows, ratios, macro_boxes, reported, title):
    um = 1000
    dbu = 1.0 / um
    width, height = die[2] - die[0], die[3] - die[1]
    gap = 8 * um
    panels = [("HORIZONTAL", "horizontal layers M2 M4 M6", 0),
              ("VERTICAL", "vertical layers M3 M5 M7", width + gap)]

    bins = [db.Region() for _ in range(len(RAMP) + 1)]
    frames = db.Region()
    marks = db.Region()
    labels = db.Region()
    for direction, name, offset in panels:
        shift = db.Vector(offset - die[0], -die[1])
        for row in range(rows.count):
            for column in range(columns.count):
                ratio = ratios[direction][row * columns.count + column]
                index = len(RAMP) if ratio > 1.0 else min(int(ratio * 10), len(RAMP) - 1)
                bins[index].insert(db.Box(columns.low(column), rows.low(row),
                                          columns.high(column), rows.high(row)).moved(shift))
        frames.insert(db.Box(*die).moved(shift))
        for box in macro_boxes:
            frames.insert(db.Box(*box).moved(shift))
        for kind, x, y, _ in reported:
            if kind == direction:
                column, row = columns.cell(int(x)), rows.cell(int(y))
                marks.insert(db.Box(columns.low(column), rows.low(row),
                                    columns.high(column), rows.high(row)).moved(shift))
        labels += text(name, dbu, 3.4).moved(db.Vector(offset, height + round(1.5 * um)))
    labels += text(title, dbu, 3.8).moved(db.Vector(0, height + round(7.5 * um)))

    # colour bar from 0 to 1.2, scale bar, marks
    legend = []
    segment = 6 * um
    bar_left = 3 * um
    bar_top = -5 * um
    bar_bottom = bar_top - 3 * um
    for step in range(12):
        color = RAMP[step] if step < len(RAMP) else OVERFLOW_COLOR
        legend.append((color, db.Region(db.Box(bar_left + step * segment, bar_bottom,
                                               bar_left + (step + 1) * segment, bar_top))))
    ticks = db.Region()
    for step in range(0, 13, 2):
        label = text(f"{step / 10:.1f}", dbu, 3.2)
        ticks += label.moved(db.Vector(bar_left + step * segment - label.bbox().width() // 2, bar_bottom - 4 * um))
    ticks += text("nets over adjusted tracks, worst layer, above 1.0 in purple", dbu, 3.2).moved(
        db.Vector(bar_left + 13 * segment, bar_bottom))
    key_left = bar_left + 13 * segment
    key_y = bar_bottom - 9 * um
    key_macro = db.Region(db.Box(key_left, key_y, key_left + 3 * um, key_y + 3 * um))
    key_mark = db.Region(db.Box(key_left + 45 * um, key_y, key_left + 48 * um, key_y + 3 * um))
    ticks += text("SRAM macro", dbu, 3.2).moved(db.Vector(key_left + 4.5 * um, key_y))
    ticks += text("gcell over capacity in the router's report", dbu, 3.2).moved(
        db.Vector(key_left + 49.5 * um, key_y))
    scale_right = 2 * width + gap
    ticks += db.Region(db.Box(scale_right - 20 * um, key_y, scale_right, key_y + round(0.8 * um)))
    ticks += text("20 um", dbu, 3.2).moved(db.Vector(scale_right - 20 * um, key_y + 2 * um))

    shapes = [(region.merged(), RAMP[index] if index < len(RAMP) else OVERFLOW_COLOR, 0, 0)
              for index, region in enumerate(bins)]
    shapes += [(region, color, 0, 0) for color, region in legend]
    shapes += [(marks, REPORTED_COLOR, 1, 1), (key_mark, REPORTED_COLOR, 1, 1),
               (frames, MACRO_COLOR, 1, 1), (key_macro, MACRO_COLOR, 1, 1),
               (labels, TEXT_COLOR, 0, 0), (ticks, TEXT_COLOR, 0, 0)]

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("bitmap-oversampling", "1")
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    layout.dbu = dbu
    top = layout.create_cell("congestion")
    for number, (region, color, dither, line_width) in enumerate(shapes):
        layer = layout.layer(number + 1, 0)
        top.shapes(layer).insert(region)
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = dither
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    view.cellview(index).cell = top
    view.max_hier()

    margin = 2 * um
    target = db.Box(-margin, key_y - margin, scale_right + margin, height + 13 * um)
    picture_height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.out, args.width, picture_height, 0, 1, 0, db.DBox(target) * dbu, False)
    return picture_height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder with the guide, reports/ and logs/")
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF (default: detail_place.def of the build)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF and the macro LEFs")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--log-pattern", required=True,
                        help="regular expression for the router's overflow line, groups: edges, tracks")
    parser.add_argument("--adjust-m2", type=float, default=0.4)
    parser.add_argument("--adjust-m3", type=float, default=0.3)
    parser.add_argument("--adjust-m4", type=float, default=0.2)
    parser.add_argument("--adjust-upper", type=float, default=0.1)
    parser.add_argument("--runs-only", action="store_true",
                        help="leave out guides of one gcell, where a net only changes layer or reaches a pin")
    parser.add_argument("--title", help="picture title (default: the build folder's name)")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--by-layer", action="store_true", help="also print a table by layer")
    args = parser.parse_args()

    build = Path(args.build)
    if not build.is_dir():
        raise InputError(f"{build}: no such build folder")
    def_path = Path(args.def_file) if args.def_file else build / "detail_place.def"
    guide = build / "global_route.guide"

    units, die, gcell_lines, tracks, components = read_def(def_path)
    directions, masters = read_lef(args.lef, units)
    columns, rows, grid_source = make_grid(die, gcell_lines, guide)

    # macros and their obstructions
    obstructions = {layer: [] for layer in LAYERS}
    macro_boxes = []
    for name, master, placement in components:
        block = master in masters and masters[master][2] == "BLOCK"
        if not block and master.startswith("fakeram"):
            raise InputError(f"no LEF for {master} of {name}")
        if not block:
            continue
        if placement is None:
            raise InputError(f"{def_path}: macro {name} is not placed")
        width, height, _, obs = masters[master]
        macro_boxes.append(place_box((0, 0, width, height), (width, height), placement[:2], placement[2]))
        for layer in LAYERS:
            for box in obs.get(layer, ()):
                obstructions[layer].append(place_box(box, (width, height), placement[:2], placement[2]))

    adjust = {"M2": args.adjust_m2, "M3": args.adjust_m3, "M4": args.adjust_m4}
    capacity = {layer: capacities(layer, directions[layer], tracks, columns, rows,
                                  1.0 - adjust.get(layer, args.adjust_upper), obstructions[layer])
                for layer in LAYERS}
    routing_layers = set(directions) | set(LAYERS)
    demand, nets = read_guide(guide, columns, rows, routing_layers, args.runs_only)
    reported = read_report(build / "reports" / "global_route_congestion.rpt", units)
    log_edges, log_tracks = read_log(build / "logs" / "global_route.log", args.log_pattern)
    report_tracks = sum(excess for _, _, _, excess in reported)
    if report_tracks != log_tracks:
        raise InputError(f"the report adds up to {report_tracks} tracks over, the log to {log_tracks}: "
                         "they are not from the same route")

    # worst layer per gcell and direction
    size = columns.count * rows.count
    ratios = {"HORIZONTAL": [0.0] * size, "VERTICAL": [0.0] * size}
    layer_ratio = {}
    for layer in LAYERS:
        worst = ratios[directions[layer]]
        values = []
        for key in range(size):
            need, have = demand[layer][key], capacity[layer][key]
            ratio = need / have if have > 1e-9 else (math.inf if need else 0.0)
            values.append(ratio)
            if ratio > worst[key]:
                worst[key] = ratio
        layer_ratio[layer] = values

    def share(values, limit):
        return 100.0 * sum(1 for value in values if value > limit) / len(values)

    title = args.title or build.name
    caption = f"{title}: {guide.name} over the tracks of {def_path.name}"
    if args.runs_only:
        caption += ", guides of one gcell left out"
    picture_height = draw(args, die, columns, rows, ratios, macro_boxes, reported, caption)

    horizontal = sum(1 for kind, _, _, _ in reported if kind == "HORIZONTAL")
    header = ["build", "guides", "gcells"]
    header += [f"{side} >{round(limit * 100)}%" for side in "HV" for limit in THRESHOLDS]
    header += ["report gcells over (H/V)", "tracks over", "log edges over"]
    row = [title, "runs" if args.runs_only else "all", str(size)] + [f"{share(ratios[side], limit):.1f}%"
                                for side in ("HORIZONTAL", "VERTICAL") for limit in THRESHOLDS] + \
          [f"{len(reported)} ({horizontal}/{len(reported) - horizontal})", str(report_tracks), str(log_edges)]
    widths = [max(len(a), len(b)) for a, b in zip(header, row)]
    print("  ".join(item.rjust(width) for item, width in zip(header, widths)))
    print("  ".join(item.rjust(width) for item, width in zip(row, widths)))

    if args.by_layer:
        print(f"{columns.count} x {rows.count} gcells of {columns.step} (from the {grid_source}), {nets} nets, "
              f"{len(macro_boxes)} macros")
        print("layer  direction   mean nets  mean tracks  >80%    >90%    >100%")
        for layer in LAYERS:
            values = layer_ratio[layer]
            print(f"{layer:5}  {directions[layer]:10}  {sum(demand[layer]) / size:9.2f}  "
                  f"{sum(capacity[layer]) / size:11.2f}  {share(values, 0.8):5.1f}%  {share(values, 0.9):5.1f}%  "
                  f"{share(values, 1.0):5.1f}%")
        for limit in THRESHOLDS:
            hits = sum(1 for kind, x, y, _ in reported
                       if ratios[kind][rows.cell(int(y)) * columns.count + columns.cell(int(x))] > limit)
            print(f"report gcells above {limit:.1f} on this map: {hits} of {len(reported)}")
    print(f"wrote {args.out}: {args.width} x {picture_height}")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        raise SystemExit(f"congestion_map: {error}")
