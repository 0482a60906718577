#!/usr/bin/env python3
# ============================================================================
# finish_netlist.py : scan enable on inferred clock gates
# ============================================================================
"""Prepare a gatesyn netlist for scan insertion.

Synthesis ties SE of the clock gates that it infers to a tie-low cell. Scan
shift needs every gate open, so SE moves to the scan enable port, and a tie
cell left without loads is removed. The scan outputs, which the RTL ties low,
lose their tie cells and stay open until the chains are stitched.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) \($")
PIN = re.compile(r"^    \.(\w+)\((.*?)\),?$")


def read_instances(lines):
    """Yield (first line, last line, cell, {pin: net}) of each instance."""
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match:
            index += 1
            continue
        first = index
        pins = {}
        index += 1
        while lines[index].strip() != ");":
            pin = PIN.match(lines[index])
            if pin:
                pins[pin.group(1)] = pin.group(2)
            index += 1
        yield first, index, match.group(1), pins
        index += 1


def connect_test_enable(lines, port, gate_prefix):
    instances = list(read_instances(lines))
    tie_low = {}
    for first, last, cell, pins in instances:
        if cell.startswith("TIELO") and "L" in pins:
            tie_low[pins["L"]] = (first, last)

    moved = 0
    for first, last, cell, pins in instances:
        if not cell.startswith(gate_prefix):
            continue
        if pins.get("SE") in tie_low or pins.get("SE") == "1'b0":
            for row in range(first, last):
                if lines[row].strip().startswith(".SE("):
                    ending = "," if lines[row].rstrip().endswith(",") else ""
                    lines[row] = f"    .SE({port}){ending}"
            moved += 1

    # Tie cells whose internal net now reaches nothing else go, with the net.
    # A tie that drives a port directly stays.
    text = "\n".join(lines)
    dropped = set()
    for net, (first, last) in tie_low.items():
        uses = len(re.findall(rf"(?<![\w$\\]){re.escape(net)}(?![\w$\[])", text))
        declaration = [i for i, line in enumerate(lines) if line.strip() == f"wire {net};"]
        if declaration and uses == 2:
            dropped.update(range(first, last + 1))
            dropped.update(declaration)
    return [line for i, line in enumerate(lines) if i not in dropped], moved


def free_outputs(lines, port):
    """Drop the tie cells that drive bits of an output port directly."""
    bit = re.compile(rf"^{re.escape(port)}(\[\d+\])?$")
    dropped = set()
    opened = 0
    for first, last, cell, pins in read_instances(lines):
        if cell.startswith("TIE") and any(bit.match(net) for net in pins.values()):
            dropped.update(range(first, last + 1))
            opened += 1
    return [line for i, line in enumerate(lines) if i not in dropped], opened


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--scan-enable", required=True, help="scan enable port of the top")
    parser.add_argument("--gate", default="ICG", help="prefix of the clock gate cells")
    parser.add_argument("--scan-out", required=True, help="scan output port of the top")
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    args = parser.parse_args()

    lines = open(args.netlist_in).read().split("\n")
    if not any(re.search(rf"\binput\b.*\b{args.scan_enable}\b", line) for line in lines):
        sys.exit(f"finish_netlist: no input port {args.scan_enable} in {args.netlist_in}")

    lines, moved = connect_test_enable(lines, args.scan_enable, args.gate)
    lines, opened = free_outputs(lines, args.scan_out)

    with open(args.netlist_out, "w") as out:
        out.write("\n".join(lines))
    print(f"finish_netlist: {moved} clock gates moved to {args.scan_enable}, "
          f"{opened} bits of {args.scan_out} left open")


if __name__ == "__main__":
    main()
