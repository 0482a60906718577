#!/usr/bin/env python3
# ============================================================================
# tie_box_pin.py : tie one input pin of every box instance low
# ============================================================================
"""Tie an input pin of each instance of a box module to zero.

The equivalence checker compares the pins of a box as outputs of the design.
The layout stitches the cluster's scan chains through its own flops and into
the tiles, so a tile's scan_in is driven by a top flop in the routed netlist
and by a port in the synthesized one. With scan_en held at 0 the tile never
reads scan_in, so both copies have it tied low before the proof.
"""

import argparse
import re
import sys


def split_top_level(expression):
    """Items of a concatenation, or the expression itself."""
    body = expression.strip()
    if not (body.startswith("{") and body.endswith("}")):
        return [body]
    items, depth, current = [], 0, ""
    for char in body[1:-1]:
        if char == "," and depth == 0:
            items.append(current.strip())
            current = ""
            continue
        depth += char in "{(["
        depth -= char in "})]"
        current += char
    items.append(current.strip())
    return [item for item in items if item]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--module", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--expect", type=int, required=True, help="number of instances that must be found")
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    args = parser.parse_args()

    text = open(args.netlist_in).read()
    instance = re.compile(rf"^\s*{re.escape(args.module)}\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(rf"\.{re.escape(args.pin)}\s*\(")
    pieces, last, tied = [], 0, 0
    for match in instance.finditer(text):
        body_start = match.start(2)
        found = pin.search(text, body_start, match.end(2))
        if not found:
            sys.exit(f"tie_box_pin: instance {match.group(1)} has no pin {args.pin}")
        depth, position = 1, found.end()
        while depth:
            if position >= match.end(2) + 1:
                sys.exit(f"tie_box_pin: unbalanced connection of {args.pin} in {match.group(1)}")
            depth += text[position] == "("
            depth -= text[position] == ")"
            position += 1
        width = len(split_top_level(text[found.end():position - 1]))
        pieces.append(text[last:found.end()])
        pieces.append(f"{width}'b0")
        last = position - 1
        tied += 1
    pieces.append(text[last:])
    if tied != args.expect:
        sys.exit(f"tie_box_pin: {tied} instances of {args.module} in {args.netlist_in}, expected {args.expect}")
    with open(args.netlist_out, "w") as handle:
        handle.write("".join(pieces))
    print(f"tie_box_pin: {args.pin} of {tied} {args.module} instances tied low")


if __name__ == "__main__":
    main()
