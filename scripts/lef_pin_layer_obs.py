#!/usr/bin/env python3
# ============================================================================
# lef_pin_layer_obs.py : bad input of the LEF check, pin layer obstructed
# ============================================================================
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a LEF with one layer of some pins moved to the obstructions.")
    parser.add_argument("--pin", action="append", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    args = parser.parse_args()

    output = []
    moved = []
    pin = None
    taking = False
    for line in open(args.lef_in).read().split("\n"):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
            pin = None
        if pin in args.pin and words[:1] == ["LAYER"]:
            taking = words[1] == args.layer
            if taking:
                continue
        elif pin in args.pin and words[:1] == ["END"]:
            taking = False
        if taking and words[:1] == ["RECT"]:
            moved.append(line)
            continue
        output.append(line)
        if re.match(r"^\s*OBS\s*$", line):
            output.append(f"    LAYER {args.layer} ;")
            output.append("__MOVED__")

    if not moved or "__MOVED__" not in output:
        sys.exit(f"lef_pin_layer_obs: no {args.layer} shape of {', '.join(args.pin)} or no OBS in {args.lef_in}")
    index = output.index("__MOVED__")
    output[index:index + 1] = moved
    open(args.lef_out, "w").write("\n".join(output))
    print(f"{args.lef_out}: {len(moved)} {args.layer} shapes of {', '.join(args.pin)} moved to OBS")


if __name__ == "__main__":
    main()
