#!/usr/bin/env python3
# ============================================================================
# drop_port.py : take an output port off a netlist for equivalence
# ============================================================================
"""Turn an output port of a module into an inner wire.

The equivalence checker compares every output of the candidate, so the scan
outputs, which the RTL ties low and the layout stitches, come off the
reference and off a copy of the netlist.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    args = parser.parse_args()

    text = open(args.netlist_in).read()
    header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_port: no module {args.top} in {args.netlist_in}")
    names = [name.strip() for name in header.group(1).split(",")]
    if args.port not in names:
        sys.exit(f"drop_port: {args.top} has no port {args.port}")
    ports = ", ".join(name for name in names if name != args.port)
    text = text[:header.start(1)] + ports + text[header.end(1):]

    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(args.port)}\s*;", re.M)
    body_start = header.end()
    match = declaration.search(text, body_start)
    if not match:
        sys.exit(f"drop_port: no output declaration of {args.port}")
    wire = re.search(rf"^\s*wire(\s+\[[^\]]+\])?\s+{re.escape(args.port)}\s*;", text[body_start:], re.M)
    replacement = "" if wire else f"{match.group(1)}wire{match.group(2) or ''} {args.port};"
    text = text[:match.start()] + replacement + text[match.end():]

    with open(args.netlist_out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
