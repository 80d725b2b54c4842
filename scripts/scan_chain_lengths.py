#!/usr/bin/env python3
"""Length and inversion parity of every scan chain of a DEF, as plusargs for the scan shift testbench."""

import argparse
import re
import sys

from check_floorplan import (BUFFER_CELL, INVERTER_CELL, SCAN_CHAINS, Failure, def_section,
                             net_graph, read_def, read_lef_sizes, unescape)

SCAN_FLOP = re.compile(r"SDF[HL]x")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_connections(path):
    """Pins of each net. A routed DEF follows them with wire points, which
    look alike, so only the text before the first option is read."""
    nets = {}
    for statement in def_section(open(path).read(), "NETS"):
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        name = unescape(head.split()[1])
        nets[name] = {"pins": [(unescape(inst), pin) for inst, pin in CONNECTION.findall(head)]}
    return nets


def trace(layout, directions):
    """Flops and inverters from each scan_in to its scan_out, through
    buffers and inverters alone. Every SDFH inverts (QN only)."""
    comps = layout["components"]
    pin_net, drivers, outputs = net_graph(layout, directions)
    loads = {}
    for net, data in layout["nets"].items():
        loads[net] = [pin for pin in data["pins"] if pin != drivers.get(net)]

    def links(net, inversions, depth=0):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin, inversions))
                continue
            master = comps[inst]["master"]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((inst, pin, inversions))
            elif BUFFER_CELL.match(master) and pin == "A" and inst in outputs and depth < 8:
                found.extend(links(outputs[inst], inversions + bool(INVERTER_CELL.match(master)), depth + 1))
        return found

    chains = []
    seen = set()
    for chain in range(SCAN_CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        if net is None:
            raise Failure(f"scan_in[{chain}] is not connected")
        flops = 0
        inversions = 0
        while True:
            found = links(net, inversions)
            if len(found) != 1:
                raise Failure(f"chain {chain}: {len(found)} scan links behind net {net} after {flops} flops")
            inst, pin, inversions = found[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    raise Failure(f"chain {chain} ends at {pin}")
                break
            if inst in seen:
                raise Failure(f"chain {chain} meets {inst} a second time")
            seen.add(inst)
            flops += 1
            inversions += 1
            net = pin_net.get((inst, "QN"))
            if net is None:
                raise Failure(f"chain {chain} breaks at {inst}, whose QN is open")
        chains.append((flops, inversions % 2))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="stitched or routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--out", required=True, help="plusargs file to write")
    args = parser.parse_args()

    try:
        _, _, directions = read_lef_sizes(args.lef)
        layout = read_def(args.def_file)
        layout["nets"] = read_connections(args.def_file)
        chains = trace(layout, directions)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"FAIL  could not trace the scan chains: {error}", file=sys.stderr)
        return 1

    lines = []
    for chain, (length, parity) in enumerate(chains):
        lines.append(f"+scan_length{chain}={length}")
        lines.append(f"+scan_parity{chain}={parity}")
        print(f"chain {chain:2d}: {length} flops, {'inverting' if parity else 'not inverting'}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
