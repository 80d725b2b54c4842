#!/usr/bin/env python3
"""Standard-cell power of a routed layout on the workload, by part of the design.

We take every instance's power from the sign-off's power table and split the
registers' internal power with a second run in which only their clock pins
toggle. The clock tree traced from the clock port gives each register its
gate and leaf buffer, the annotation gives the enable and data activities,
and the slow-corner run gives clock arrivals and the hold paths. Any instance
that fits no part, or a sum that misses the table's total, stops the report.
"""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

STD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
HOLD = re.compile(r"^hold[0-9]+$")
SPARE = re.compile(r"^spare_c[0-9]+_")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

PARTS = [
    ("clock tree buffers", "clock"),
    ("SRAM clock hooks", "clock"),
    ("clock gates", "clock"),
    ("register clock pins", "clock"),
    ("registers, rest", "registers"),
    ("combinational logic", "combinational"),
    ("hold buffers", "hold"),
    ("spare and tie cells", "spare"),
]


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def read_table(path):
    if not path.is_file():
        fail(f"missing {path}")
    with open(path, newline="") as file:
        return list(csv.DictReader(file, delimiter="\t"))


def read_power(path):
    power = {}
    for row in read_table(path):
        try:
            power[row["instance"]] = (
                row["cell"],
                float(row["internal_w"]),
                float(row["switching_w"]),
                float(row["leakage_w"]),
                float(row["total_w"]),
            )
        except (KeyError, ValueError) as error:
            fail(f"{path}: unreadable row {row} ({error})")
    if not power:
        fail(f"{path}: no instances")
    return power


def read_activity(path):
    activity = {}
    with open(path) as file:
        for line in file:
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}: unparsed line {line.strip()}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activities")
    return activity


def netlist_instances(path):
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                names.add(match.group(2).lstrip("\\"))
    if not names:
        fail(f"{path}: no instances")
    return names


def unit_of(name):
    if "." not in name:
        return "top level"
    first = re.sub(r"\[\d+\]", "[*]", name.split(".")[0])
    if first.endswith("_rst"):
        return "reset synchronizers"
    if first.startswith("g_"):
        return first + "." + name.split(".")[1]
    return first


def kind_of(name):
    return re.sub(r"\$_\w+$", "", re.sub(r"\[\d+\]", "[*]", name))


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "n/a"


def table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    line = "  ".join(f"{{:{'<' if index == 0 else '>'}{width}}}" for index, width in enumerate(widths))
    print(line.format(*header))
    for row in rows:
        print(line.format(*[str(cell) for cell in row]))


class Design:
    def __init__(self, args):
        folder = Path(args.dir)
        signoff = Path(args.signoff)
        layout = Path(args.layout)
        self.clock = args.clock
        self.power = read_power(signoff / "power" / "instances.tsv")
        self.held = read_power(folder / "held_power.tsv")
        self.activity = read_activity(signoff / "activity" / "activity.tcl")
        self.tree = {}
        for row in read_table(folder / "clock_tree.tsv"):
            if row["instance"] in self.tree:
                fail(f"clock tree: {row['instance']} reached twice")
            self.tree[row["instance"]] = row
        if not self.tree:
            fail("clock tree: empty")
        self.check_layout(layout)
        self.hold_report = layout / "reports" / "cts_hold_buffers.txt"
        self.arrivals = {row["instance"]: row for row in read_table(folder / "clock_arrival.tsv")}
        self.hold_buffers = read_table(folder / "hold_buffers.tsv")
        self.hold_paths = read_table(folder / "hold_paths.tsv")
        period = self.rate(self.clock, self.clock)
        self.cycles = period / 2.0

    def check_layout(self, layout):
        netlist = layout / "final.v"
        names = netlist_instances(netlist)
        logic = {name for name, row in self.power.items() if not PHYSICAL.match(row[0])}
        missing = logic - names
        extra = {name for name in names if not name.startswith(("FILLER", "TAP", "DECAP"))} - set(self.power)
        if missing or extra:
            sample = sorted(missing)[:3] + sorted(extra)[:3]
            fail(f"{netlist} and the sign-off's power table differ: {len(missing)} instances missing "
                 f"from the netlist, {len(extra)} not in the table ({', '.join(sample)})")

    def rate(self, name, pin):
        key = f"{name}.{pin}" if name != pin else name
        if key not in self.activity:
            fail(f"no activity for {key}")
        return self.activity[key][0]

    def gate_of(self, name):
        parent = self.tree[name]["parent"]
        while parent != self.clock:
            if self.tree[parent]["role"] == "gate":
                return parent
            parent = self.tree[parent]["parent"]
        return None

    def gates_above(self, name):
        gates = []
        parent = self.tree[name]["parent"]
        while parent != self.clock:
            if self.tree[parent]["role"] == "gate":
                gates.append(parent)
            parent = self.tree[parent]["parent"]
        return gates

    def output_rate(self, name):
        for pin in ("QN", "Q"):
            if f"{name}.{pin}" in self.activity:
                return self.activity[f"{name}.{pin}"][0]
        fail(f"no output activity for register {name}")


def classify(design):
    parts = {}
    for name, (cell, internal, switching, leakage, total) in design.power.items():
        role = design.tree.get(name, {}).get("role")
        if not STD_CELL.search(cell):
            if role != "macro":
                fail(f"instance {name} of {cell} is neither a standard cell nor an SRAM on the clock")
            parts[name] = "SRAM"
        elif PHYSICAL.match(cell):
            if internal or switching:
                fail(f"physical cell {name} draws {internal + switching} W beyond leakage")
            parts[name] = "physical"
        elif role == "buffer":
            parts[name] = "SRAM clock hooks" if name.endswith("clock_hook") else "clock tree buffers"
        elif role == "gate":
            parts[name] = "clock gates"
        elif role == "register":
            parts[name] = "register"
        elif SPARE.match(name) and role in (None, "other"):
            parts[name] = "spare and tie cells"
        elif SEQUENTIAL.match(cell):
            fail(f"sequential cell {name} of {cell} is not on the clock tree")
        elif HOLD.match(name):
            parts[name] = "hold buffers"
        elif role in (None, "other"):
            parts[name] = "combinational logic"
        else:
            fail(f"instance {name} of {cell} has the clock role {role}")
    return parts


def check_held(design, parts):
    worst = 0.0
    for name, part in parts.items():
        if part == "register":
            continue
        reference = design.power[name]
        held = design.held.get(name)
        if held is None:
            fail(f"held run has no instance {name}")
        worst = max(worst, max(abs(a - b) for a, b in zip(reference[1:], held[1:])))
    if worst > 1e-12:
        fail(f"held run differs from the sign-off's table by {worst:.3e} W on an instance off the registers")
    original = sum(design.power[name][2] for name, part in parts.items() if part == "register")
    held = sum(design.held[name][2] for name, part in parts.items() if part == "register")
    if original <= 0 or held > 0.01 * original:
        fail(f"held run left the registers' outputs switching ({held:.3e} of {original:.3e} W)")
    for name, part in parts.items():
        if part == "register" and design.held[name][1] > design.power[name][1] * 1.0001 + 1e-15:
            fail(f"register {name}: clock-pin power above its whole internal power")
    return worst


def split_power(design, parts):
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0])
    leakage = collections.defaultdict(float)
    macro = [0, 0.0]
    registers = {}
    for name, part in parts.items():
        cell, internal, switching, leak, total = design.power[name]
        if part == "SRAM":
            macro[0] += 1
            macro[1] += total
            continue
        leakage[STD_CELL.search(cell).group(1)] += leak
        if part == "physical":
            continue
        if part == "register":
            clock = design.held[name][1]
            rest = internal - clock + switching
            registers[name] = (clock, rest, leak)
            sums["register clock pins"][0] += 1
            sums["register clock pins"][1] += clock
            sums["registers, rest"][0] += 1
            sums["registers, rest"][1] += internal - clock
            sums["registers, rest"][2] += switching
            continue
        sums[part][0] += 1
        sums[part][1] += internal
        sums[part][2] += switching
    return sums, leakage, macro, registers


def report_power(design, parts, worst):
    sums, leakage, macro, registers = split_power(design, parts)
    reference = sum(row[4] for name, row in design.power.items() if parts[name] != "SRAM")
    whole = sum(row[4] for row in design.power.values())
    total = sum(values[1] + values[2] for values in sums.values()) + sum(leakage.values())
    if abs(total - reference) > 1e-9:
        fail(f"split sums to {total:.6e} W, the table's standard cells to {reference:.6e} W")
    rows = []
    for part, group in PARTS:
        count, internal, switching = sums[part]
        rows.append([part, count, mw(internal), mw(switching), mw(internal + switching), share(internal + switching, reference)])
    for tag in ("L", "R", "SL"):
        rows.append([f"leakage {VT_NAMES[tag]}", "", "", "", mw(leakage[tag]), share(leakage[tag], reference)])
    rows.append(["standard cells", sum(1 for part in parts.values() if part not in ("SRAM",)), "", "", mw(total), "100.0%"])
    table("Standard-cell power on the workload at TT (mW)",
          ["part", "instances", "internal", "switching", "total", "share"], rows)
    clock = sum(sums[part][1] + sums[part][2] for part, group in PARTS if group == "clock")
    print(f"clock network {mw(clock)} mW, registers without clock pins {mw(sum(sums['registers, rest'][1:]))} mW")
    print(f"SRAMs {macro[0]} at {mw(macro[1])} mW, whole block {mw(whole)} mW")
    print(f"split against the table: {total * 1e3:.6f} of {reference * 1e3:.6f} mW; "
          f"off the registers the held run matches within {worst:.1e} W an instance")
    return registers


def report_tree(design):
    buffers = [name for name, row in design.tree.items() if row["role"] == "buffer"]
    loads = collections.defaultdict(collections.Counter)
    for name, row in design.tree.items():
        loads[row["parent"]][row["role"]] += 1
    kinds = collections.defaultdict(lambda: [0, 0.0])
    for name in buffers:
        if name.endswith("clock_hook"):
            where = "SRAM hook"
        elif design.gate_of(name):
            where = "behind a gate"
        elif loads[name]["buffer"]:
            where = "ahead of the gates, driving buffers"
        else:
            where = "ahead of the gates, leaf: " + " and ".join(sorted(role + "s" for role in loads[name]))
        kinds[where][0] += 1
        kinds[where][1] += design.power[name][1] + design.power[name][2]
    rows = [[where, count, mw(power)] for where, (count, power) in sorted(kinds.items())]
    table("Clock tree buffers by place (internal and switching, mW)", ["place", "buffers", "power"], rows)
    cells = collections.Counter(design.tree[name]["cell"] for name in buffers)
    print("cells: " + ", ".join(f"{cell} {count}" for cell, count in sorted(cells.items())))


def report_gating(design, registers):
    behind = collections.defaultdict(list)
    ungated = []
    for name in registers:
        gate = design.gate_of(name)
        (behind[gate] if gate else ungated).append(name)
    gated_count = sum(len(names) for names in behind.values())
    clock_power = sum(value[0] for value in registers.values())
    gated_power = sum(registers[name][0] for names in behind.values() for name in names)
    print()
    print(f"registers behind a gate: {gated_count} of {len(registers)} ({share(gated_count, len(registers))}), "
          f"{share(gated_power, clock_power)} of the register clock-pin power")

    gates = {}
    for name, row in design.tree.items():
        if row["role"] != "gate":
            continue
        clock_rate = design.rate(name, "CLK")
        enabled = design.rate(name, "GCLK") / clock_rate if clock_rate else 0.0
        effective = design.rate(name, "GCLK") / (2 * design.cycles)
        enable_duty = design.activity.get(f"{name}.ENA", (0.0, 0.0))[1]
        names = behind.get(name, [])
        nested = [other for other, other_row in design.tree.items()
                  if other_row["role"] == "gate" and design.gate_of(other) == name]
        units = collections.Counter(unit_of(register) for register in names)
        unit = units.most_common(1)[0][0] if units else "(gates only)"
        power = design.power[name][1] + design.power[name][2]
        gates[name] = dict(enabled=enabled, effective=effective, duty=enable_duty, registers=names, nested=nested, unit=unit,
                           gate_power=power,
                           clock_pins=sum(registers[register][0] for register in names),
                           rest=sum(registers[register][1] for register in names))

    by_unit = collections.defaultdict(list)
    for name, gate in gates.items():
        by_unit[gate["unit"]].append(gate)
    rows = []
    for unit, group in sorted(by_unit.items(), key=lambda item: -sum(g["clock_pins"] + g["rest"] for g in item[1])):
        count = sum(len(g["registers"]) for g in group)
        weighted = sum(g["effective"] * len(g["registers"]) for g in group) / count if count else 0.0
        rows.append([unit, len(group), count, f"{100 * weighted:.1f}%",
                     f"{100 * min(g['effective'] for g in group):.1f}-{100 * max(g['effective'] for g in group):.1f}%",
                     mw(sum(g["gate_power"] for g in group)), mw(sum(g["clock_pins"] for g in group)),
                     mw(sum(g["rest"] for g in group))])
    table("Clock gates by unit of their registers (share of clock cycles that reach the registers, from GCLK "
          "against the clock port, weighted by registers; power in mW)",
          ["unit", "gates", "registers", "enabled", "range", "gates", "clock pins", "registers rest"], rows)

    rows = []
    for name, gate in sorted(gates.items(), key=lambda item: -(item[1]["clock_pins"] + item[1]["rest"])):
        rows.append([name, gate["unit"], len(gate["registers"]), len(gate["nested"]), f"{100 * gate['enabled']:.1f}%",
                     f"{100 * gate['effective']:.1f}%", f"{100 * gate['duty']:.1f}%", mw(gate["gate_power"]), mw(gate["clock_pins"]), mw(gate["rest"])])
    table("Every clock gate (enabled: GCLK against its own CLK; of clock: GCLK against the clock port; "
          "power in mW)",
          ["gate", "unit", "registers", "gates behind", "enabled", "of clock", "ENA duty", "gate", "clock pins",
           "registers rest"], rows)

    bands = [(0.0, 0.01, "under 1%"), (0.01, 0.10, "1-10%"), (0.10, 0.50, "10-50%"), (0.50, 1.01, "50-100%")]
    rows = []
    for low, high, label in bands:
        chosen = [gate for gate in gates.values() if low <= gate["effective"] < high]
        rows.append([label, len(chosen), sum(len(g["registers"]) for g in chosen), mw(sum(g["gate_power"] for g in chosen)),
                     mw(sum(g["clock_pins"] for g in chosen)), mw(sum(g["rest"] for g in chosen))])
    table("Clock gates by the share of clock cycles that they pass (power in mW)",
          ["enabled", "gates", "registers", "gates", "clock pins", "registers rest"], rows)

    def change(name):
        return design.output_rate(name) / design.cycles

    rows = []
    by_unit = collections.defaultdict(list)
    for name in ungated:
        by_unit[unit_of(name)].append(name)
    for unit, names in sorted(by_unit.items(), key=lambda item: -sum(sum(registers[n][:2]) for n in item[1])):
        holding = [name for name in names if change(name) < 0.5]
        rows.append([unit, len(names), mw(sum(registers[n][0] for n in names)), mw(sum(registers[n][1] for n in names)),
                     len(holding), mw(sum(registers[n][0] for n in holding))])
    table("Ungated registers by unit (holding: the output changes in under half the cycles; power in mW)",
          ["unit", "registers", "clock pins", "rest", "holding", "their clock pins"], rows)

    rows = []
    by_kind = collections.defaultdict(list)
    for name in ungated:
        by_kind[kind_of(name)].append(name)
    for kind, names in sorted(by_kind.items(), key=lambda item: -sum(registers[n][0] for n in item[1])):
        rates = [change(name) for name in names]
        data = [design.rate(name, "D") / design.cycles for name in names]
        rows.append([kind, len(names), mw(sum(registers[n][0] for n in names)), mw(sum(registers[n][1] for n in names)),
                     f"{100 * sum(rates) / len(rates):.2f}%", f"{100 * max(rates):.2f}%",
                     f"{100 * sum(data) / len(data):.2f}%"])
    table("Ungated registers by name (output and D change per cycle; power in mW)",
          ["registers", "count", "clock pins", "rest", "Q mean", "Q worst", "D mean"], rows)

    bands = [(0.0, 0.001, "under 0.1%"), (0.001, 0.01, "0.1-1%"), (0.01, 0.1, "1-10%"), (0.1, 0.5, "10-50%"),
             (0.5, 1.01, "50-100%")]
    rows = []
    for low, high, label in bands:
        chosen = [name for name in ungated if low <= change(name) < high]
        rows.append([label, len(chosen), mw(sum(registers[n][0] for n in chosen)),
                     mw(sum(registers[n][1] for n in chosen))])
    table("Ungated registers by the share of cycles in which their output changes (power in mW)",
          ["changes", "registers", "clock pins", "rest"], rows)
    return gates, behind, ungated


def leaf_of(design, name):
    return design.tree[name]["parent"]


def relation(design, launch, capture):
    if launch.startswith("port") or capture.startswith("port"):
        return "port"
    if launch not in design.tree or capture not in design.tree:
        return "not a register"
    roles = {design.tree[launch]["role"], design.tree[capture]["role"]}
    if "macro" in roles:
        return "SRAM"
    if roles != {"register"}:
        return "not a register"
    if leaf_of(design, launch) == leaf_of(design, capture):
        return "same leaf buffer"
    if design.gate_of(launch) and design.gate_of(launch) == design.gate_of(capture):
        return "same gate group"
    if design.gate_of(launch) is None and design.gate_of(capture) is None:
        return "both ungated"
    return "different branches"


def hold_pairs(design, buffers):
    # A functional buffer protects the endpoints whose worst hold path runs
    # through it; a scan link or SRAM buffer the pins at the end of its chain.
    paths = collections.defaultdict(set)
    for row in design.hold_paths:
        start = row["startpoint"].rsplit("/", 1)[0] if "/" in row["startpoint"] else "port " + row["startpoint"]
        paths[row["buffer"]].add((start, row["endpoint"]))
    pairs = collections.defaultdict(set)
    for row in design.hold_buffers:
        name = row["buffer"]
        if row["class"] == "functional":
            pairs[name] |= paths.get(name, {("none", "none")})
            continue
        source = "port " + row["source_pin"] if row["source"] == "port" else row["source"]
        capture = "port " + row["endpoint_pin"] if row["endpoint"] == "port" else row["endpoint"]
        pairs[name].add((source, capture))
    return pairs


def report_hold(design, parts):
    print()
    print(f"Hold buffers of the clock-tree stage ({design.hold_report.name}):")
    if not design.hold_report.is_file():
        fail(f"missing {design.hold_report}")
    print(design.hold_report.read_text().rstrip())

    buffers = {}
    for row in design.hold_buffers:
        buffers.setdefault(row["buffer"], row)
    named = {name for name, part in parts.items() if part == "hold buffers"}
    if set(buffers) != named:
        fail(f"hold buffers: {len(buffers)} in the chains, {len(named)} named hold in the power table")

    def power(names):
        return sum(design.power[n][1] + design.power[n][2] + design.power[n][3] for n in names)

    rows = []
    for label in ("scan link", "SRAM input", "functional"):
        chosen = [name for name, row in buffers.items() if row["class"] == label]
        cells = collections.Counter(re.sub(r"_ASAP7_75t_", " ", buffers[n]["cell"]) for n in chosen)
        rows.append([label, len(chosen), mw(power(chosen)), ", ".join(f"{c} {k}" for c, k in cells.most_common(3))])
    rows.append(["total", len(buffers), mw(power(buffers)), ""])
    table("Hold buffers in the final netlist, classed by the clock-tree stage's rule (power with leakage, mW)",
          ["class", "buffers", "power", "main cells"], rows)

    pairs = hold_pairs(design, buffers)
    by_tree = collections.defaultdict(lambda: [set(), set()])
    by_unit = collections.defaultdict(lambda: [set(), set()])
    for name, chain in pairs.items():
        label = buffers[name]["class"]
        for launch, capture in chain:
            where = "not on a worst path" if capture == "none" else relation(design, launch, capture)
            by_tree[(label, where)][0].add(name)
            by_tree[(label, where)][1].add(capture)
            if capture == "none":
                continue
            end_unit = "ports" if capture.startswith("port") else unit_of(capture)
            start_unit = "ports" if launch.startswith("port") else unit_of(launch)
            by_unit[(label, end_unit, start_unit)][0].add(name)
            by_unit[(label, end_unit, start_unit)][1].add(capture)
    table("Hold buffers by class and by the places of their launch and capture registers on the clock tree "
          "(a buffer on several paths counts in each of their rows; power in mW)",
          ["class", "tree", "buffers", "endpoints", "power"],
          [[*key, len(names), len(ends), mw(power(names))] for key, (names, ends) in sorted(by_tree.items())])
    table("Hold buffers by class, endpoint unit and start unit (power in mW)",
          ["class", "endpoint unit", "start unit", "buffers", "endpoints", "power"],
          [[*key, len(names), len(ends), mw(power(names))]
           for key, (names, ends) in sorted(by_unit.items(), key=lambda item: -len(item[1][0]))])
    return pairs


def report_skew(design, gates, behind, ungated):
    arrivals = design.arrivals

    def late(name):
        if name not in arrivals or not arrivals[name]["late_ps"]:
            fail(f"no clock arrival at {name}")
        return float(arrivals[name]["late_ps"])

    rows = []
    groups = {"ungated registers": ungated}
    for name in gates:
        groups[name] = behind.get(name, [])
    hooks = [name for name, row in design.tree.items() if row["role"] == "macro"]
    summary = []
    for label, names in groups.items():
        if not names:
            continue
        times = [late(name) for name in names]
        summary.append((label, len(names), min(times), max(times)))
    times = [late(name) for name in hooks]
    summary.append(("SRAM clock pins", len(hooks), min(times), max(times)))
    everything = [late(name) for names in groups.values() for name in names] + times

    by_unit = collections.defaultdict(list)
    for label, count, early, latest in summary:
        unit = gates[label]["unit"] if label in gates else label
        by_unit[unit].append((label, count, early, latest))
    for unit, group in sorted(by_unit.items()):
        spreads = [latest - early for _, _, early, latest in group]
        rows.append([unit, len(group), sum(count for _, count, _, _ in group),
                     f"{min(early for _, _, early, _ in group):.1f}", f"{max(latest for _, _, _, latest in group):.1f}",
                     f"{max(spreads):.1f}", f"{max(latest for _, _, _, latest in group) - min(early for _, _, early, _ in group):.1f}"])
    table("Clock arrival at the slow corner by branch (ps; spread is latest minus earliest within one branch, "
          "range across the branches of the unit)",
          ["branch", "branches", "pins", "earliest", "latest", "worst spread", "range"], rows)
    print(f"all register, gate-group and SRAM clock pins: {min(everything):.1f} to {max(everything):.1f} ps, "
          f"{max(everything) - min(everything):.1f} ps apart")
    worst = sorted(summary, key=lambda item: -(item[3] - item[2]))[:8]
    table("Widest branches (ps)", ["branch", "pins", "earliest", "latest", "spread"],
          [[label, count, f"{early:.1f}", f"{latest:.1f}", f"{latest - early:.1f}"] for label, count, early, latest in worst])
    table("SRAM clock pins (ps)", ["SRAM", "arrival"], [[name, f"{late(name):.1f}"] for name in sorted(hooks)])

    ends = {}
    for row in design.hold_paths:
        key = (row["endpoint"], row["pin"])
        start = row["startpoint"].rsplit("/", 1)[0]
        if key in ends or start not in arrivals or row["endpoint"] not in arrivals:
            continue
        ends[key] = (late(row["endpoint"]) - late(start), row, relation(design, start, row["endpoint"]))
    rows = sorted(ends.values(), key=lambda item: -item[0])
    table("Worst hold-critical pairs at the slow corner: capture minus launch clock arrival on the worst hold "
          "path through a functional hold buffer (ps)",
          ["capture - launch", "slack", "tree", "launch", "capture"],
          [[f"{skew:.1f}", f"{float(row['slack_ps']):.1f}", where, row["startpoint"], f"{row['endpoint']}/{row['pin']}"]
           for skew, row, where in rows[:15]])
    bands = collections.defaultdict(list)
    for skew, row, where in rows:
        bands[where].append(skew)
    table("Endpoints behind functional hold buffers by tree relation, capture minus launch (ps)",
          ["tree", "endpoints", "mean", "worst", "over 20 ps"],
          [[where, len(skews), f"{sum(skews) / len(skews):.1f}", f"{max(skews):.1f}", sum(1 for x in skews if x > 20)]
           for where, skews in sorted(bands.items())])
    unpaired = len({(row["endpoint"], row["pin"]) for row in design.hold_paths}) - len(ends)
    print(f"endpoints on a worst hold path through a hold buffer: {len(ends) + unpaired}, "
          f"{unpaired} without a register clock at one end")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--layout", required=True, help="layout folder with final.v and reports/")
    parser.add_argument("--dir", required=True, help="folder of the OpenROAD runs' tables")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()
    try:
        design = Design(args)
        parts = classify(design)
        worst = check_held(design, parts)
        registers = report_power(design, parts, worst)
        report_tree(design)
        gates, behind, ungated = report_gating(design, registers)
        report_hold(design, parts)
        report_skew(design, gates, behind, ungated)
    except BreakdownError as error:
        print(f"power-breakdown: FAIL: {error}", file=sys.stderr)
        return 1
    print()
    print("power-breakdown: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
