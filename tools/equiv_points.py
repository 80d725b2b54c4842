#!/usr/bin/env python3
"""Points of an eqcheck run of equiv.sh, proved or undecided, counted by unit."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

FLOP = re.compile(r"^(DFF|SDF)")
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PORT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;", re.M)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(([^()]*)\)")
NET = re.compile(r"\\\S+|[^\s{},]+")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
GOLDEN_REGISTER = re.compile(r"\)\s+(\S+)\s*\((?:(?!\);).)*?\.Q\(\s*(\\\S+|[^\s()]+)\s*\)", re.S)


class Failure(Exception):
    pass


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def register_name(instance):
    """u_intf.high_half[42]$_DFF_P_ is the register bit u_intf.high_half[42]."""
    return instance.split("$", 1)[0]


def unit_of(name):
    head = re.split(r"\.", name, maxsplit=1)
    return head[0] if len(head) > 1 else "top level"


def macro_inputs(lib_files):
    """Input pins of each macro, with their widths."""
    macros = {}
    for path in lib_files:
        text = open(path).read()
        widths = {name: int(width) for name, width in
                  re.findall(r"type\s*\(\s*(\w+)\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text)}
        for cell, body in re.findall(r"\bcell\s*\(\s*(\w+)\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)", text, re.S):
            headers = list(re.finditer(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{", body))
            pins = {}
            for index, header in enumerate(headers):
                end = headers[index + 1].start() if index + 1 < len(headers) else len(body)
                block = body[header.end():end]
                direction = re.search(r"direction\s*:\s*(\w+)", block)
                if not direction:
                    raise Failure(f"{path}: {cell}.{header.group(2)} has no direction")
                if direction.group(1) != "input":
                    continue
                width = 1
                if header.group(1) == "bus":
                    bus_type = re.search(r"bus_type\s*:\s*(\w+)", block)
                    if not bus_type or bus_type.group(1) not in widths:
                        raise Failure(f"{path}: bus {cell}.{header.group(2)} has no width")
                    width = widths[bus_type.group(1)]
                pins[header.group(2)] = width
            if pins:
                macros[cell] = pins
    return macros


def candidate_points(netlist, macros):
    """Every compare point of the netlist: output bits, register bits and macro input bits.

    A register whose outputs nothing reads (a spare flop, say) is listed as
    unread, since no output can show its state.
    """
    text = open(netlist).read()
    points = []
    read = set()
    for high, low, name in PORT.findall(text):
        name = plain(name)
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                points.append(("output", "ports", f"{name}[{bit}]"))
                read.add(f"{name}[{bit}]")
        else:
            points.append(("output", "ports", name))
            read.add(name)
    flops = []
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), plain(match.group(2))
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: [plain(net) for net in NET.findall(nets)] for pin, nets in PIN.findall(match.group(3))}
        outputs = OUTPUT_PINS if cell not in macros else set(pins) - set(macros[cell])
        for pin, nets in pins.items():
            if pin not in outputs:
                read.update(nets)
        if FLOP.match(cell):
            flops.append((register_name(name), [net for pin in OUTPUT_PINS & set(pins) for net in pins[pin]]))
        elif cell in macros:
            for pin, width in macros[cell].items():
                for bit in range(width):
                    pin_name = f"{name}.{pin}[{bit}]" if width > 1 else f"{name}.{pin}"
                    points.append(("macro input", unit_of(name), pin_name))
    if not flops:
        raise Failure(f"{netlist}: no registers read")
    for register, nets in flops:
        kind = "register" if any(net in read for net in nets) else "unread register"
        points.append((kind, unit_of(register), register))
    return points


def golden_registers(reference):
    """RTL names of the reference's word registers, by cell name."""
    text = open(reference).read()
    return {name: plain(net) for name, net in GOLDEN_REGISTER.findall(text)}


def golden_name(register, words):
    match = re.fullmatch(r"(\S+?)(\[\d+\])?", register)
    word = words.get(match.group(1))
    return (word + (match.group(2) or "")) if word else register


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="work folder of equiv.sh")
    parser.add_argument("--exit", type=int, required=True, help="exit code of equiv.sh")
    parser.add_argument("--macro-libs", nargs="+", required=True, help="Liberty files of the macros")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    work = args.work
    try:
        report = json.load(open(f"{work}/report.json"))
    except (OSError, ValueError) as error:
        raise Failure(f"no readable report: {error}")
    for key in ("verdict", "exit_code", "why", "comparison", "counted"):
        if key not in report:
            raise Failure(f"report.json has no {key}")
    verdict = report["verdict"]
    proved = args.exit == 0 and report["exit_code"] == 0 and verdict == "EQUIVALENT"
    if (args.exit == 0) != proved:
        raise Failure(f"exit {args.exit} with verdict {verdict} (report exit {report['exit_code']})")

    points = candidate_points(f"{work}/in/netlist.v", macro_inputs(args.macro_libs))
    counted = report["counted"]
    registers = sum(1 for kind, _, _ in points if kind.endswith("register"))
    if proved:
        expected = counted["outputs_compared"] + counted["box_pins_compared"]
        found = sum(1 for kind, _, _ in points if not kind.endswith("register"))
        if found != expected:
            raise Failure(f"{found} outputs and macro inputs read, eqcheck compared {expected}")

    # A difference that eqcheck shows with a run is a failed point. The rest of
    # an unproved design is undecided, with the cause that the report names.
    diagnosis = report.get("diagnosis", {})
    refuted = report["exit_code"] == 1
    differs = set()
    cause = {}
    if not proved:
        for item in diagnosis.get("unmatched", []):
            if item.get("design") == "candidate":
                cause[register_name(item["register"])] = "register without partner in the RTL"
        for item in diagnosis.get("failing", []):
            cause.setdefault(register_name(item["candidate"]), "differs under the register relation tried")
        if refuted:
            for item in report["comparison"].get("differences", []):
                differs.add(register_name(item["candidate"]))
    default = "proved" if proved else report["why"] or verdict

    table = defaultdict(Counter)
    lines = []
    for kind, unit, name in points:
        if kind == "unread register":
            status, reason = "unread", "no output or register reads it"
        elif proved:
            status, reason = "proved", "proved"
        elif name in differs:
            status, reason = "differs", "differs in a run of both designs"
        else:
            status, reason = "undecided", cause.get(name, default)
        table[unit][status] += 1
        if status == "undecided" and reason != default:
            table[unit]["named"] += 1
        lines.append(f"{status}\t{kind}\t{unit}\t{name}\t{reason}")
    open(f"{work}/points.txt", "w").write("\n".join(lines) + "\n")

    # summary by unit
    out = []
    out.append(f"{args.title or work}: {verdict}, eqcheck exit {args.exit}")
    if not proved:
        out.append(f"why: {report['why']}")
    if report.get("hints"):
        out.append(f"hints: {report['hints']}")
    out.append(f"candidate registers {registers}, stores {counted['stores'][1]} (clock gates included); "
               f"outputs {counted['outputs_compared']}, macro inputs {counted['box_pins_compared']}")
    out.append("")
    columns = ("proved", "differs", "undecided", "named", "unread")
    out.append(f"{'unit':24} {'points':>7}" + "".join(f" {column:>9}" for column in columns))
    total = Counter()
    for unit in sorted(table):
        row = table[unit]
        total.update(row)
        count = row["proved"] + row["differs"] + row["undecided"] + row["unread"]
        out.append(f"{unit:24} {count:7}" + "".join(f" {row[column]:9}" for column in columns))
    count = total["proved"] + total["differs"] + total["undecided"] + total["unread"]
    out.append(f"{'total':24} {count:7}" + "".join(f" {total[column]:9}" for column in columns))
    if not proved:
        out.append("")
        out.append(f"undecided without a named cause: {default}")
        named = Counter(line.rsplit("\t", 1)[1] for line in lines if line.startswith("undecided"))
        for reason, number in sorted(named.items()):
            if reason != default:
                out.append(f"undecided, named in the report: {number} {reason}")
        for note in diagnosis.get("notes", []):
            out.append(f"note: {note}")
        for suspect in diagnosis.get("suspects", []):
            out.append(f"suspect: {suspect['cell']} ({suspect['type']}) net {suspect['net']}"
                       + (f", may have to be {suspect['should_be']}" if suspect.get("should_be") else ""))
        words = golden_registers(f"{work}/in/ref.v")
        golden = Counter()
        for item in diagnosis.get("unmatched", []):
            if item.get("design") == "golden":
                golden[re.sub(r"\[\d+\]$", "", golden_name(item["register"], words))] += 1
        for name, number in sorted(golden.items()):
            out.append(f"RTL register without partner: {name} ({number} bits named)")
        listed = len(diagnosis.get("unmatched", []))
        if listed:
            out.append(f"the report names {listed} registers without partner, of both designs")
    text = "\n".join(out) + "\n"
    open(f"{work}/summary.txt", "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"equiv_points: {failure}", file=sys.stderr)
        sys.exit(1)
