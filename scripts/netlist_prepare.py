#!/usr/bin/env python3
"""Copies of flat netlists for comparing one netlist with another.

A copy can take output ports off as wires, rename its clock gates after the
gates of another netlist that clock the same flops, cut the data pins of
registers, clock gates and macros onto new input ports, and drive a pin from
an expression. Wire declarations move ahead of the cells, since the ECO input
netlist declares its added nets after their first use. ``changed`` lists the
pins whose nets an ECO netlist changed against the netlist it was made from,
``data-pins`` lists the data pins of a netlist outside a given set, and
``registers`` the data pins of register bits named by word and bit.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(([^()]*)\)")
NET = re.compile(r"\\\S+|[^\s{},]+")
WIRE = re.compile(r"^[ \t]*wire\b[^;]*;[ \t]*\n", re.M)
OUTPUT = re.compile(r"^[ \t]*output\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;", re.M)
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "endmodule")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
CLOCK_TREE = ("BUF", "HB", "INV", "CKINV")


class Failure(Exception):
    pass


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


def is_gate(cell):
    return cell.startswith("ICG")


def macro_pins(lib_files):
    """Data inputs of each macro (inputs that are not clocks), and its outputs."""
    macros = {}
    for path in lib_files or []:
        text = open(path).read()
        for cell, body in re.findall(r"\bcell\s*\(\s*(\w+)\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)", text, re.S):
            headers = list(re.finditer(r"\b(?:pin|bus)\s*\(\s*(\w+)\s*\)\s*\{", body))
            data, outputs = set(), set()
            for index, header in enumerate(headers):
                end = headers[index + 1].start() if index + 1 < len(headers) else len(body)
                block = body[header.end():end]
                direction = re.search(r"direction\s*:\s*(\w+)", block)
                if not direction:
                    raise Failure(f"{path}: {cell}.{header.group(1)} has no direction")
                if direction.group(1) == "output":
                    outputs.add(header.group(1))
                elif not re.search(r"\bclock\s*:\s*true", block):
                    data.add(header.group(1))
            macros[cell] = {"data": data, "outputs": outputs}
    return macros


class Netlist:
    def __init__(self, path, macros=None):
        self.path = path
        self.text = open(path).read()
        if len(re.findall(r"^\s*module\b", self.text, re.M)) != 1:
            raise Failure(f"{path}: not a flat netlist of one module")
        self.macros = macros or {}
        self.instances = {}
        self.loads = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
            if cell in KEYWORDS:
                continue
            if name in self.instances:
                raise Failure(f"{path}: instance {name} twice")
            pins = {pin: [plain(net) for net in NET.findall(value)] for pin, value in PIN.findall(body)}
            pins = {pin: nets for pin, nets in pins.items() if nets}
            self.instances[name] = {"cell": cell, "pins": pins, "span": match.span(2), "body": match.span(3)}
            for pin, nets in pins.items():
                if not self.is_output(cell, pin):
                    for net in nets:
                        self.loads.setdefault(net, []).append((name, pin))
        if not self.instances:
            raise Failure(f"{path}: no cells read")

    def is_output(self, cell, pin):
        if cell in self.macros:
            return pin in self.macros[cell]["outputs"]
        return pin in OUTPUT_PINS

    def net(self, name, pin):
        nets = self.instances[name]["pins"].get(pin)
        return nets[0] if nets and len(nets) == 1 else None

    def data_pins(self, name):
        cell = self.instances[name]["cell"]
        if is_flop(cell):
            wanted = {"D"}
        elif is_gate(cell):
            wanted = {"ENA"}
        elif cell in self.macros:
            wanted = self.macros[cell]["data"]
        else:
            return []
        return sorted(pin for pin in self.instances[name]["pins"] if pin in wanted)

    def endpoint(self, name):
        cell = self.instances[name]["cell"]
        return is_flop(cell) or is_gate(cell) or cell in self.macros

    def clocked(self, gate):
        """Flops and gates that a clock gate drives, through the buffers of the tree."""
        found = set()
        nets = [self.net(gate, "GCLK")]
        seen = set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                cell = self.instances[name]["cell"]
                if pin == "CLK" and (is_flop(cell) or is_gate(cell)):
                    found.add(name)
                elif cell.startswith(CLOCK_TREE):
                    nets.append(self.net(name, "Y"))
        return found

    def gate_keys(self):
        """Each clock gate by the flops it clocks directly and through other gates."""
        gates = [name for name, inst in self.instances.items() if is_gate(inst["cell"])]
        direct = {gate: self.clocked(gate) for gate in gates}
        below = {}

        def all_flops(gate):
            if gate not in below:
                below[gate] = frozenset()
                flops = {name for name in direct[gate] if name not in direct}
                for name in direct[gate] & direct.keys():
                    flops |= all_flops(name)
                below[gate] = frozenset(flops)
            return below[gate]

        return {gate: (frozenset(name for name in direct[gate] if name not in direct), all_flops(gate))
                for gate in gates}


def gate_names(netlist, reference):
    """New names for the clock gates of a netlist, from the reference's gates.

    A gate takes the name of the reference gate that clocks the same flops.
    Where the reference split a gate into copies, the gate takes the shortest
    name among the copies, whose flops it clocks between them.
    """
    ours = netlist.gate_keys()
    theirs = reference.gate_keys()
    by_key = {}
    for gate, key in theirs.items():
        by_key.setdefault(key, []).append(gate)
    names = {}
    for gate, key in ours.items():
        same = by_key.get(key, [])
        if gate in same:
            continue
        if len(same) == 1:
            names[gate] = same[0]
            continue
        copies = [other for other, (direct, flops) in theirs.items()
                  if flops and flops <= key[1] and direct <= key[0]]
        if copies and frozenset().union(*(theirs[other][1] for other in copies)) == key[1]:
            names[gate] = min(copies, key=lambda name: (len(name), name))
    taken = set(ours) - set(names)
    for gate, name in names.items():
        if name in taken:
            raise Failure(f"{netlist.path}: gate {gate} would take the name {name}, which is in use")
        taken.add(name)
    return names


def port_name(instance, pin):
    return "cut_" + re.sub(r"[^A-Za-z0-9_]", "_", f"{instance}_{pin}")


def read_pins(path):
    pins = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 3 or not fields[2].isdigit():
            raise Failure(f"{path}:{number}: want an instance, a pin and its width")
        pins.append((fields[0], fields[1], int(fields[2])))
    return pins


def write_pins(path, pins):
    open(path, "w").write("".join(f"{name} {pin} {width}\n" for name, pin, width in pins))


def copy(args):
    netlist = Netlist(args.netlist, macro_pins(args.liberty))
    text = netlist.text
    edits = []

    # gate names and pin edits, as replacements of spans of the text
    names = gate_names(netlist, Netlist(args.gate_names, netlist.macros)) if args.gate_names else {}
    for gate, name in names.items():
        edits.append((netlist.instances[gate]["span"], escaped(name)))

    new_ports = []
    new_wires = []
    assigns = []
    pin_nets = {}
    cuts = read_pins(args.cut) if args.cut else []
    absent = 0
    # a listed name is the name after renaming
    original = {name: name for name in netlist.instances if name not in names}
    original.update({name: gate for gate, name in names.items()})
    for instance, pin, width in cuts:
        port = port_name(instance, pin)
        new_ports.append((port, width))
        instance = original.get(instance, "")
        inst = netlist.instances.get(instance)
        if inst is None and args.absent_instances:
            absent += 1
            continue
        if inst is None or pin not in inst["pins"]:
            raise Failure(f"{args.netlist}: no pin {instance}/{pin} to cut")
        if netlist.is_output(inst["cell"], pin):
            raise Failure(f"{args.netlist}: {instance}/{pin} is an output")
        if len(inst["pins"][pin]) != width:
            raise Failure(f"{args.netlist}: {instance}/{pin} has {len(inst['pins'][pin])} bits, the list {width}")
        pin_nets.setdefault(instance, {})[pin] = port
    for number, drive in enumerate(args.drive or []):
        fields = drive.split(None, 2)
        if len(fields) != 3:
            raise Failure(f"--drive '{drive}': want an instance, a pin and an expression")
        instance, pin, expression = fields
        instance = original.get(instance, "")
        inst = netlist.instances.get(instance)
        if inst is None or pin not in inst["pins"]:
            raise Failure(f"{args.netlist}: no pin {instance}/{pin} to drive")
        net = f"driven_{number}"
        pin_nets.setdefault(instance, {})[pin] = net
        new_wires.append(net)
        assigns.append(f" assign {net} = {expression};\n")
    for instance, pins in pin_nets.items():
        start, end = netlist.instances[instance]["body"]
        body = text[start:end]
        for pin, net in pins.items():
            body, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, f".{pin}({net})", body)
            if count != 1:
                raise Failure(f"{args.netlist}: pin {instance}/{pin} found {count} times")
        edits.append(((start, end), body))

    pieces = []
    last = 0
    for (start, end), replacement in sorted(edits):
        pieces.append(text[last:start])
        pieces.append(replacement)
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)

    # output ports taken off as wires
    header_end = text.index(";", text.index("module")) + 1
    outputs = [plain(match.group(3)) for match in OUTPUT.finditer(text)]
    taken_off = outputs if args.all_outputs_off else (args.wire_port or [])
    for port in taken_off:
        if port not in outputs:
            raise Failure(f"{args.netlist}: no output {port}")
    if taken_off:
        names_off = set(taken_off)
        header = text[:header_end]
        open_at = header.index("(")
        listed = [name.strip() for name in header[open_at + 1:header.rindex(")")].split(",")]
        kept = [name for name in listed if plain(name) not in names_off]
        if not kept:
            raise Failure(f"{args.netlist}: no port would be left")
        text = header[:open_at + 1] + ",\n    ".join(kept) + ");" + text[header_end:]
        text = OUTPUT.sub(lambda match: match.group(0).replace("output", "wire", 1)
                          if plain(match.group(3)) in names_off else match.group(0), text)

    # declarations ahead of the first cell, and the new ports
    wires = WIRE.findall(text)
    text = WIRE.sub("", text)
    header_end = text.index(";", text.index("module")) + 1
    first_cell = INSTANCE.search(text, header_end)
    while first_cell and first_cell.group(1) in KEYWORDS:
        first_cell = INSTANCE.search(text, first_cell.end())
    cut_at = text.rfind("\n", 0, first_cell.start()) + 1 if first_cell else text.rindex("endmodule")
    declarations = "".join(f" input {f'[{width - 1}:0] ' if width > 1 else ''}{port};\n" for port, width in new_ports)
    declarations += "".join(wires) + "".join(f" wire {net};\n" for net in new_wires) + "".join(assigns)
    text = text[:cut_at] + declarations + text[cut_at:]
    if new_ports:
        close = text.rindex(")", 0, header_end)
        text = text[:close] + "".join(f",\n    {port}" for port, _ in new_ports) + text[close:]
    open(args.out, "w").write(text)
    print(f"{args.out}: {len(names)} gates renamed, {len(cuts) - absent} pins cut, {absent} cut inputs unread, "
          f"{len(assigns)} pins driven, {len(taken_off)} outputs taken off")


def changed(args):
    """Input pins of registers, gates and macros that the ECO netlist changed.

    A pin is listed where its nets in the ECO netlist differ by name from the
    base netlist's nets on the same pin of the same instance. Every data pin of
    a register, gate or macro that the ECO netlist adds is listed as well.
    Nets keep their names where the ECO left the base alone.
    """
    macros = macro_pins(args.liberty)
    base = Netlist(args.base, macros)
    eco = Netlist(args.eco, macros)
    pins = []
    added = 0
    other = []
    for name, inst in eco.instances.items():
        if not eco.endpoint(name):
            continue
        old = base.instances.get(name)
        if old is None:
            added += 1
            pins += [(name, pin, len(inst["pins"][pin])) for pin in eco.data_pins(name)]
            continue
        if old["cell"][:3] != inst["cell"][:3]:
            raise Failure(f"{name} is a {old['cell']} in the base and a {inst['cell']} in the ECO")
        data = eco.data_pins(name)
        for pin, nets in sorted(inst["pins"].items()):
            if eco.is_output(inst["cell"], pin) or old["pins"].get(pin) == nets:
                continue
            if pin in data:
                pins.append((name, pin, len(nets)))
            else:
                other.append(f"{name}/{pin}")
    if other:
        raise Failure(f"the ECO changes {len(other)} pins that are not data pins, such as {other[0]}")
    write_pins(args.out, pins)
    print(f"{args.out}: {len(pins)} data pins changed, {added} registers, gates or macros added")


def data_pins(args):
    """Data pins of every register, gate and macro except the listed instances."""
    netlist = Netlist(args.netlist, macro_pins(args.liberty))
    listed = {name for name, _, _ in read_pins(args.exclude)}
    pins = [(name, pin, len(netlist.instances[name]["pins"][pin]))
            for name in netlist.instances if name not in listed for pin in netlist.data_pins(name)]
    write_pins(args.out, pins)
    print(f"{args.out}: {len(pins)} data pins outside {len(listed)} instances")


def registers(args):
    """Data pins of register bits named by word and bit, as WORD:BIT,BIT,..."""
    netlist = Netlist(args.netlist)
    by_bit = {}
    for name, inst in netlist.instances.items():
        if is_flop(inst["cell"]):
            by_bit.setdefault(name.split("$", 1)[0], []).append(name)
    pins = []
    for item in args.bits:
        word, _, bits = item.rpartition(":")
        for bit in bits.split(","):
            found = by_bit.get(f"{word}[{bit}]", [])
            if len(found) != 1:
                raise Failure(f"{args.netlist}: {len(found)} registers for {word}[{bit}]")
            pins.append((found[0], "D", 1))
    write_pins(args.out, pins)
    print(f"{args.out}: {len(pins)} register bits")


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make_copy = commands.add_parser("copy")
    make_copy.add_argument("--netlist", required=True)
    make_copy.add_argument("--out", required=True)
    make_copy.add_argument("--wire-port", action="append", help="output port to take off")
    make_copy.add_argument("--all-outputs-off", action="store_true", help="take every output port off")
    make_copy.add_argument("--gate-names", help="netlist whose clock-gate names to take")
    make_copy.add_argument("--cut", help="file of 'instance pin width' lines to cut onto new inputs")
    make_copy.add_argument("--absent-instances", action="store_true",
                           help="a cut pin of an instance that this netlist lacks becomes an unread input")
    make_copy.add_argument("--drive", action="append", help="'instance pin expression'")
    make_copy.add_argument("--liberty", action="append", help="Liberty file of the macros")
    make_changed = commands.add_parser("changed")
    make_changed.add_argument("--base", required=True)
    make_changed.add_argument("--eco", required=True)
    make_changed.add_argument("--out", required=True)
    make_changed.add_argument("--liberty", action="append", help="Liberty file of the macros")
    make_data = commands.add_parser("data-pins")
    make_data.add_argument("--netlist", required=True)
    make_data.add_argument("--exclude", required=True, help="pin list whose instances to leave out")
    make_data.add_argument("--out", required=True)
    make_data.add_argument("--liberty", action="append", help="Liberty file of the macros")
    make_registers = commands.add_parser("registers")
    make_registers.add_argument("--netlist", required=True)
    make_registers.add_argument("--out", required=True)
    make_registers.add_argument("bits", nargs="+", help="WORD:BIT,BIT,...")
    args = parser.parse_args()
    {"copy": copy, "changed": changed, "data-pins": data_pins, "registers": registers}[args.command](args)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"netlist_prepare: {failure}", file=sys.stderr)
        sys.exit(1)
