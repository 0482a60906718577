#!/usr/bin/env python3
# ============================================================================
# drop_spares.py : take the spare cells off a netlist for equivalence
# ============================================================================
"""Remove every cell instance named with the spare prefix.

Spare cells have their inputs tied and their outputs open, so they add
registers to the routed netlist that the synthesized one lacks. A spare
wired into the design leaves its net undriven here, and the proof fails.
"""

import argparse
import re
import sys

PREFIX = "spare_"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    args = parser.parse_args()

    start = re.compile(rf"^\s*[A-Za-z_][A-Za-z0-9_]*\s+{PREFIX}[A-Za-z0-9_]*\s*\(")
    dropped = 0
    skipping = False
    with open(args.netlist_in) as source, open(args.netlist_out, "w") as target:
        for line in source:
            if not skipping and start.match(line):
                skipping = True
                dropped += 1
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            target.write(line)
    if skipping:
        sys.exit(f"drop_spares: {args.netlist_in} ends inside a spare instance")
    print(f"drop_spares: {dropped} spare cells taken off", file=sys.stderr)


if __name__ == "__main__":
    main()
