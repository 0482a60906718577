#!/usr/bin/env python3
# ============================================================================
# drop_spares.py : take the unused spare cells off a netlist for equivalence
# ============================================================================
"""Remove the spare cells that no design logic reads.

Unused spare cells have their inputs tied and their outputs open, so they
add registers to the routed netlist that the synthesized one lacks. A spare
that a metal fix wired in drives design logic, directly or through other
spares, and stays, since it is part of the function.
"""

import argparse
import re
import sys

PREFIX = "spare_"
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")


def read_instances(lines):
    """Each instance as (first line, last line, name, {pin: net})."""
    instances = []
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            index += 1
            continue
        first = index
        text = lines[index]
        while not text.rstrip().endswith(";"):
            index += 1
            if index == len(lines):
                sys.exit(f"drop_spares: the netlist ends inside instance {match.group(2)}")
            text += lines[index]
        pins = {pin: net for pin, net in PIN.findall(text)}
        instances.append((first, index, match.group(2).lstrip("\\"), pins))
        index += 1
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    args = parser.parse_args()

    with open(args.netlist_in) as source:
        lines = source.readlines()
    instances = read_instances(lines)

    # Nets read by design cells, ports and assigns
    read_by_design = set()
    for _, _, name, pins in instances:
        if name.startswith(PREFIX):
            continue
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                read_by_design.add(net)
    for line in lines:
        if line.lstrip().startswith(("assign", "output")):
            read_by_design.update(re.findall(r"[A-Za-z_\\][^\s,;=()]*", line))

    # A spare is used when design logic, or a used spare, reads its output
    spares = {name: pins for _, _, name, pins in instances if name.startswith(PREFIX)}
    used = set()
    changed = True
    while changed:
        changed = False
        for name, pins in spares.items():
            if name in used:
                continue
            outputs = {net for pin, net in pins.items() if pin in OUTPUT_PINS and net}
            if outputs & read_by_design:
                used.add(name)
                read_by_design.update(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
                changed = True

    dropped = set()
    for first, last, name, _ in instances:
        if name in spares and name not in used:
            dropped.update(range(first, last + 1))
    with open(args.netlist_out, "w") as target:
        for number, line in enumerate(lines):
            if number not in dropped:
                target.write(line)
    print(f"drop_spares: {len(spares) - len(used)} spare cells taken off, "
          f"{len(used)} kept because the design reads them", file=sys.stderr)


if __name__ == "__main__":
    main()
