#!/usr/bin/env python3
# ============================================================================
# port_margins.py : port-path margins against the release limit
# ============================================================================
import argparse
import os
import re
import sys

MARGIN_PS = 10.0
GROUPS = ("channel in", "channel out", "ring in", "ring out", "mttkrp_tile in", "mttkrp_tile out")

# Setup is judged at the slow corner and hold at the fast one
JUDGED = {"SS": "setup", "FF": "hold"}

ROW = re.compile(r"^(\S.*?\S)\s+(\d+)\s+(setup|hold)\s+(-?\d+(?:\.\d+)?)\s+(\S.*)$")


def stop(message):
    print(f"ERROR: {message}")
    print("FAIL: port-path margins could not be read")
    sys.exit(2)


def read_report(path):
    if not os.path.isfile(path):
        stop(f"no report {path}")
    rows = {}
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report if line.strip()]
    if not lines or not lines[0].startswith("group"):
        stop(f"{path} has no header line")
    for line in lines[1:]:
        match = ROW.match(line)
        if not match:
            stop(f"unparsed line in {path}: {line}")
        group, _, check, slack, path_text = match.groups()
        rows[(group, check)] = (float(slack), path_text)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", help="folder holding port_paths_SS.port_paths.rpt and port_paths_FF.port_paths.rpt")
    args = parser.parse_args()

    short = []
    for corner, check in JUDGED.items():
        rows = read_report(os.path.join(args.reports, f"port_paths_{corner}.port_paths.rpt"))
        for group in GROUPS:
            if (group, check) not in rows:
                stop(f"no {check} row for '{group}' at {corner}")
            slack, path_text = rows[(group, check)]
            state = "ok" if slack >= MARGIN_PS else "short"
            print(f"{group:<16} {check:<5} {corner}  {slack:8.1f} ps  {state:<5}  {path_text}")
            if slack < MARGIN_PS:
                short.append(f"{group} {check} at {corner} {slack:.1f} ps")

    if short:
        print(f"FAIL: {len(short)} port groups under {MARGIN_PS:.0f} ps: " + ", ".join(short))
        sys.exit(1)
    print(f"PASS: every port group keeps {MARGIN_PS:.0f} ps of setup at SS and of hold at FF")


if __name__ == "__main__":
    main()
