#!/usr/bin/env python3
# ============================================================================
# lef_move_pin.py : bad input of the views check, one pin moved
# ============================================================================
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a LEF with the first shape of one pin moved up.")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dy", type=float, default=0.192, help="move in um")
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    args = parser.parse_args()

    lines = open(args.lef_in).read().split("\n")
    in_pin, moved = False, False
    rect = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")
    for index, line in enumerate(lines):
        if re.match(rf"^\s*PIN\s+{re.escape(args.pin)}\s*$", line):
            in_pin = True
        elif in_pin and (match := rect.match(line)):
            x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
            lines[index] = (f"{match.group(1)}{x0:g} {y0 + args.dy:g} {x1:g} {y1 + args.dy:g}"
                            f"{match.group(6)}")
            moved = True
            break
    if not moved:
        sys.exit(f"lef_move_pin: no shape of pin {args.pin} in {args.lef_in}")
    open(args.lef_out, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
