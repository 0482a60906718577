#!/usr/bin/env python3
# ============================================================================
# power_ratios.py : idle and partial-load power against full load
# ============================================================================
import argparse
import json
import os
import sys

LIMITS_PCT = {"partial": 45.0, "idle": 15.0}


def report_path(name):
    if name.endswith(".json") or os.sep in name:
        return name
    return os.path.join("build", "signoff", name, "report.json")


# Standard-cell power of one sign-off run, or the reason it cannot be had
def read_power(name):
    path = report_path(name)
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{path}: {error}"
    check = report.get("checks", {}).get("power")
    if check is None:
        return None, f"{path}: the power check did not run"
    if check.get("status") != "pass":
        return None, f"{path}: the power check says {check.get('status')}"
    for figures in (check.get("figures", {}), report.get("figures", {})):
        if "power_mw" in figures:
            value = float(figures["power_mw"])
            if value <= 0.0:
                return None, f"{path}: power_mw is {value}"
            return value, path
    return None, f"{path}: no power_mw figure"


def main():
    parser = argparse.ArgumentParser(description="Idle and partial-load power as shares of full load.")
    parser.add_argument("--full", default="cluster-full_load", help="sign-off run name or report.json")
    parser.add_argument("--partial", default="cluster-partial_load", help="sign-off run name or report.json")
    parser.add_argument("--idle", default="cluster-idle", help="sign-off run name or report.json")
    args = parser.parse_args()

    power = {}
    errors = []
    for workload in ("full", "partial", "idle"):
        value, where = read_power(getattr(args, workload))
        if value is None:
            errors.append(where)
        else:
            power[workload] = value
            print(f"{workload:<8} {value:10.3f} mW  ({where})")
    if errors:
        for error in errors:
            print(f"ERROR: {error}")
        print("FAIL: power ratios could not be measured")
        return 2

    verdict = "PASS"
    for workload, limit in LIMITS_PCT.items():
        share = 100.0 * power[workload] / power["full"]
        result = "PASS" if share <= limit else "FAIL"
        if result == "FAIL":
            verdict = "FAIL"
        print(f"FIGURE {workload}_power_pct {share:.2f}")
        label = "partial load" if workload == "partial" else "idle"
        print(f"{result}: {label} at {share:.2f}% of full load (limit {limit:.0f}%)")
    print(f"{verdict}: power ratios")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
