#!/usr/bin/env python3
# ============================================================================
# utilization.py : tile utilization from a DEF
# ============================================================================
import argparse
import glob
import os
import re
import sys
from collections import Counter

TARGET_PCT = 63.0
BAND_POINTS = 2.0

MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.MULTILINE | re.DOTALL)
SITE = re.compile(r"^SITE\s+(\S+)(.*?)^END\s+\1", re.MULTILINE | re.DOTALL)
SIZE = re.compile(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")
CLASS = re.compile(r"\bCLASS\s+(\w+)")
ROW = re.compile(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?", re.MULTILINE)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def fail(message):
    print(f"ERROR: {message}")
    print("FAIL: utilization could not be measured")
    sys.exit(2)


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(flow_home, "platforms", "asap7"))
    return sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in SITE.findall(text):
            size = SIZE.search(body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in MACRO.findall(text):
            size = SIZE.search(body)
            kind = CLASS.search(body)
            if size:
                masters[name] = (float(size.group(1)) * float(size.group(2)),
                                 kind.group(1) if kind else "CORE")
    return masters, sites


def read_def(path):
    units = None
    rows = []
    components = []
    with open(path) as handle:
        section = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                match = ROW.match(line)
                if not match:
                    raise ValueError(f"unread row: {line.strip()}")
                rows.append(match.groups())
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
            elif section == "components" and words[0] == "-":
                match = COMPONENT.match(line)
                if not match:
                    raise ValueError(f"unread component: {line.strip()}")
                if not match.group(1).startswith("spare_"):
                    components.append(match.group(2))
    if units is None:
        raise ValueError("no UNITS line")
    return units, rows, components


def main():
    parser = argparse.ArgumentParser(description="Tile utilization: cells and macros over the core area.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", help="LEF with cell and macro sizes (default: the platform's)")
    args = parser.parse_args()

    lefs = args.lef or default_lefs()
    if not lefs:
        fail("no LEF found; set FLOW_HOME or give --lef")
    try:
        masters, sites = read_lefs(lefs)
        units, rows, components = read_def(args.def_file)
    except (OSError, ValueError) as error:
        fail(error)
    if not rows:
        fail(f"{args.def_file} has no rows, so its core area is unknown")
    if not components:
        fail(f"{args.def_file} has no components")

    # Core area is the bounding box of the rows
    x_low = y_low = float("inf")
    x_high = y_high = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            fail(f"site {site} is in no LEF")
        width, height = sites[site]
        x, y = int(x) / units, int(y) / units
        span_x = int(count_x) * (int(step_x) / units if step_x and int(step_x) else width)
        span_y = int(count_y) * (int(step_y) / units if step_y and int(step_y) else height)
        span_y = max(span_y, height)
        x_low, y_low = min(x_low, x), min(y_low, y)
        x_high, y_high = max(x_high, x + span_x), max(y_high, y + span_y)
    core = (x_high - x_low) * (y_high - y_low)

    # Taps, fill and decap are physical cells only and are left out, as are spares
    areas = Counter()
    counts = Counter()
    missing = Counter()
    for master in components:
        if master not in masters:
            missing[master] += 1
            continue
        area, kind = masters[master]
        if kind == "BLOCK":
            group = "macros"
        elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
            group = "physical (excluded)"
        else:
            group = "standard cells"
        areas[group] += area
        counts[group] += 1
    if missing:
        fail("masters in no LEF: " + ", ".join(f"{m} ({n})" for m, n in missing.most_common(5)))

    used = areas["standard cells"] + areas["macros"]
    share = 100.0 * used / core
    print(f"core {x_high - x_low:.3f} x {y_high - y_low:.3f} um = {core:.1f} um2")
    for group in ("standard cells", "macros", "physical (excluded)"):
        print(f"  {group:<20} {counts[group]:>7}  {areas[group]:>10.1f} um2")
    low, high = TARGET_PCT - BAND_POINTS, TARGET_PCT + BAND_POINTS
    verdict = "PASS" if low <= share <= high else "FAIL"
    print(f"FIGURE utilization_pct {share:.2f}")
    print(f"{verdict}: utilization {share:.2f}% (target {TARGET_PCT:.0f}% +-{BAND_POINTS:.0f} points)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
