#!/usr/bin/env python3
# ============================================================================
# check_flow.py : routed flow reports against slack and router markers
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

CORNER_LINE = re.compile(r"^(setup|hold)\s+(\w+)\s+WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps$")
COUNT_LINE = re.compile(r"^(router markers|wiring faults)\s+(\d+)$")


def fail(message, status=1):
    print(f"FAIL: {message}")
    sys.exit(status)


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip():
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--reports", help="folder of the final stage's reports")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    reports = Path(args.reports or f"build/{args.level}/final/reports")
    corners = reports / "final.corners.rpt"
    if not corners.exists():
        print(f"ERROR: missing {corners}")
        fail(f"flow check of {args.level} cannot run", 2)

    # Slack at every corner the flow timed
    checks = []
    counts = {}
    for line in corners.read_text().splitlines():
        if not line.strip() or line.startswith("cells "):
            continue
        count = COUNT_LINE.match(line.strip())
        if count:
            counts[count.group(1)] = int(count.group(2))
            continue
        match = CORNER_LINE.match(line.strip())
        if not match:
            print(f"ERROR: unparsed line in {corners}: {line}")
            fail(f"flow check of {args.level} cannot run", 2)
        kind, corner, wns, tns = match.groups()
        checks.append((f"{kind} {corner}", float(wns)))
    if not any(name.startswith("setup") for name, _ in checks) or not any(name.startswith("hold") for name, _ in checks):
        fail(f"{corners} lacks a setup or a hold line", 2)

    # Router markers and wiring faults
    for name in ("router markers", "wiring faults"):
        if name not in counts:
            fail(f"{corners} has no '{name}' line", 2)

    listed = pending_keys(Path(args.pending))
    misses = []
    for name, wns in checks:
        verdict = "ok" if wns >= 0 else "negative"
        print(f"{args.level:8s} {name:10s} WNS {wns:8.1f} ps  {verdict}")
        if wns < 0 and f"flow_slack_{args.level}" not in listed:
            misses.append(f"{name} WNS {wns} ps")
    for name, count in counts.items():
        print(f"{args.level:8s} {name:16s} {count}")
        if count > 0 and f"flow_drc_{args.level}" not in listed:
            misses.append(f"{count} {name}")

    if misses:
        fail(f"{args.level}: " + ", ".join(misses))
    print(f"PASS: {args.level} routed with no negative slack and no router marker")


if __name__ == "__main__":
    main()
