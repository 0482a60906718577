#!/usr/bin/env python3
# ============================================================================
# power_ratios.py : idle and partial-load power against full load
# ============================================================================
import argparse
import json
import os
import re
import subprocess
import sys
import time

from netlist import Design, NetlistError, is_flop, is_physical_only

WORKLOADS = ("full_load", "partial_load", "idle")
LIMITS_PCT = {"partial_load": 45.0, "idle": 15.0}
MIN_ANNOTATED_PCT = 95.0
TILE_COUNT = 6

CLUSTER_NETLIST = "build/cluster/final/final.v"
TILE_NETLIST = "build/tile/final/final.v"
STA_TIMEOUT_S = 3600

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
GROUP_LINE = re.compile(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})(?:\s+{NUMBER}%)?\s*$")
INSTANCE_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)\s*$")
RULE_LINE = re.compile(r"^-+$")
UNIT_PREFIX = re.compile(r"^(u_[A-Za-z0-9_]+)[.\[]")
OWN_REGISTER = re.compile(r"\$_(DFF|SDFF|DFFE|SDFFE|SDFFCE|ALDFF|DLATCH)")


class MeasureError(Exception):
    pass


def mw(watts):
    return 1000.0 * watts


# ============================================================================
# Report readers
# ============================================================================
# Design totals by group, in watts: internal, switching, leakage, total
def read_groups(path):
    groups = {}
    in_table = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text.startswith("Group"):
                in_table = True
                continue
            if not in_table or not text.strip() or RULE_LINE.match(text.strip()):
                continue
            match = GROUP_LINE.match(text)
            if match:
                groups[match.group(1)] = tuple(float(match.group(i)) for i in range(2, 6))
            elif text.strip().startswith("Power") or re.fullmatch(r"\s*(\d+(\.\d+)?%\s*)+", text):
                continue
            else:
                raise MeasureError(f"{path}:{number}: unparsed line: {text.strip()}")
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        if group not in groups:
            raise MeasureError(f"{path}: no {group} line")
    return groups


# Instances one a line: name to (internal, switching, leakage, total)
def read_instances(path):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or RULE_LINE.match(text) or text.startswith(("Internal", "Power")):
                continue
            match = INSTANCE_LINE.match(text)
            if not match:
                raise MeasureError(f"{path}:{number}: unparsed line: {text}")
            cells[match.group(5).replace("\\", "")] = tuple(float(match.group(i)) for i in range(1, 5))
    if not cells:
        raise MeasureError(f"{path}: no instance lines")
    return cells


# Annotated and total pin counts of the activity annotation report
def read_annotation(path):
    counts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) >= 2 and re.fullmatch(r"\d+", words[-1]):
                counts[" ".join(words[:-1])] = int(words[-1])
            else:
                raise MeasureError(f"{path}:{number}: unparsed line: {line.strip()}")
    if "unannotated" not in counts:
        raise MeasureError(f"{path}: no unannotated count")
    annotated = sum(v for k, v in counts.items() if k not in ("unannotated", "total"))
    source = sum(v for k, v in counts.items() if k.startswith(("vcd", "saif")))
    total = annotated + counts["unannotated"]
    if total == 0:
        raise MeasureError(f"{path}: no pins counted")
    return {"activity_pins": source, "annotated_pins": annotated, "total_pins": total, "counts": counts}


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise MeasureError(f"{path}: {error}")


# ============================================================================
# Units
# ============================================================================
# Each cell goes to the unit whose name it carries. Cells that synthesis or
# the layout named without one go to the unit that most of their loads
# belong to, else to that of their drivers.
def module_units(module, design):
    units = {}
    loads_of = {}
    drivers_of = {}
    for inst in module.instances:
        if inst.cell == "<const>":
            continue
        name = inst.name.lstrip("\\")
        child = design.modules.get(inst.cell)
        if child is not None:
            units[name] = None
            continue
        if is_physical_only(inst.cell):
            units[name] = "physical cells"
            continue
        match = UNIT_PREFIX.match(name)
        if match:
            units[name] = match.group(1)
        elif OWN_REGISTER.search(name) and (is_flop(inst.cell) or inst.cell.startswith("DHL")):
            units[name] = "own registers"
        else:
            units[name] = ""

    for inst in module.instances:
        name = inst.name.lstrip("\\")
        if units.get(name) != "":
            continue
        sinks = []
        sources = []
        for bits in inst.pins.values():
            for net in bits:
                driver = module.driver(net)
                if driver and driver[0] is inst:
                    sinks += [load.name.lstrip("\\") for load, _, _ in module.loads(net)]
                elif driver:
                    sources.append(driver[0].name.lstrip("\\"))
        loads_of[name] = sinks
        drivers_of[name] = sources

    # Cells are decided after the unnamed cells they lean on; a loop is cut
    # where it is met, with the votes known by then
    def resolve(edges, pending):
        waiting = set(pending)
        count = {name: sum(1 for other in edges.get(name, ()) if other in waiting) for name in pending}
        dependents = {}
        for name in pending:
            for other in edges.get(name, ()):
                if other in waiting:
                    dependents.setdefault(other, []).append(name)
        resolved = {}
        ready = [name for name in pending if count[name] == 0]
        order = iter(pending)
        while True:
            while ready:
                name = ready.pop()
                if name in resolved:
                    continue
                votes = {}
                for other in edges.get(name, ()):
                    unit = units.get(other)
                    if unit == "":
                        unit = resolved.get(other)
                    if unit and unit != "physical cells":
                        votes[unit] = votes.get(unit, 0) + 1
                resolved[name] = max(sorted(votes), key=votes.get) if votes else None
                for dependent in dependents.get(name, ()):
                    count[dependent] -= 1
                    if count[dependent] == 0:
                        ready.append(dependent)
            for name in order:
                if name not in resolved:
                    ready.append(name)
                    break
            if not ready:
                return resolved

    pending = [name for name, unit in units.items() if unit == ""]
    forward = resolve(loads_of, pending)
    for name, unit in forward.items():
        if unit:
            units[name] = unit
    pending = [name for name, unit in units.items() if unit == ""]
    backward = resolve(drivers_of, pending)
    for name in pending:
        units[name] = backward.get(name) or "unattributed"
    return units


def unit_map(cluster_netlist, tile_netlist):
    try:
        design = Design([tile_netlist, cluster_netlist])
        cluster = design.top("mttkrp_cluster")
        tile = design.modules["mttkrp_tile"]
    except (NetlistError, OSError, KeyError) as error:
        raise MeasureError(f"cannot read the netlists: {error}")
    tile_units = module_units(tile, design)
    top_units = module_units(cluster, design)
    tiles = sorted(inst.name.lstrip("\\") for inst in cluster.instances if inst.cell == "mttkrp_tile")
    if len(tiles) != TILE_COUNT:
        raise MeasureError(f"{len(tiles)} tile instances in {cluster_netlist}")
    mapping = {}
    for name, unit in top_units.items():
        if unit is not None:
            mapping[name] = f"top/{unit}"
    for copy in tiles:
        for name, unit in tile_units.items():
            mapping[f"{copy}/{name}"] = f"{copy}/{unit}"
    macros = {inst.name.lstrip("\\") for inst in tile.instances if inst.cell.startswith("fakeram")}
    return mapping, tiles, macros


def unit_sums(cells, mapping, tiles, macros):
    sums = {}
    missing = []
    for name, power in cells.items():
        if name in tiles:
            continue
        unit = mapping.get(name)
        if unit is None:
            missing.append(name)
            continue
        key = unit
        if name.split("/", 1)[-1] in macros:
            key = unit.split("/")[0] + "/SRAM macros"
        sums[key] = sums.get(key, 0.0) + power[3]
    if missing:
        raise MeasureError(f"{len(missing)} reported cells are not in the netlists, such as {missing[0]}")
    return sums


# ============================================================================
# Measurement
# ============================================================================
def measure(out, cluster_netlist, tile_netlist, threads, jobs, optimisation, bench_root):
    started = time.time()
    status = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "gate_sim.py"),
                             *WORKLOADS, "--cluster", cluster_netlist, "--tile", tile_netlist,
                             "--out", out, "--threads", str(threads), "--jobs", str(jobs), "--reuse",
                             *(f"--opt-{part}={value}" for part, value in optimisation.items() if value),
                             "--bench-root", bench_root]).returncode
    simulated = time.time() - started
    if status == 2:
        raise MeasureError("the gate-level simulation could not run")

    # One timer session a workload, up to three side by side
    sessions = {}
    for workload in WORKLOADS:
        record = os.path.join(out, workload, "result.json")
        if not os.path.exists(record) or read_json(record).get("problems"):
            continue
        report_dir = os.path.join(out, workload)
        for name in ("groups.rpt", "tiles.rpt", "cells.rpt", "annotation.rpt", "units.json"):
            if os.path.exists(os.path.join(report_dir, name)):
                os.remove(os.path.join(report_dir, name))
        env = dict(os.environ, ACTIVITY=os.path.join(report_dir, "activity.saif"), REPORT_DIR=report_dir,
                   CLUSTER_NETLIST=cluster_netlist, TILE_NETLIST=tile_netlist)
        log = open(os.path.join(report_dir, "power.log"), "w")
        command = ["sta", "-no_init", "-exit", os.path.join(os.path.dirname(__file__), "flat_power.tcl")]
        sessions[workload] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=env), log)
    for workload, (process, log) in sessions.items():
        try:
            process.wait(timeout=STA_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            process.kill()
        log.close()
    analysed = time.time() - started - simulated

    mapping, tiles, macros = unit_map(cluster_netlist, tile_netlist)
    for workload in sessions:
        report_dir = os.path.join(out, workload)
        cells_report = os.path.join(report_dir, "cells.rpt")
        if os.path.exists(cells_report):
            sums = unit_sums(read_instances(cells_report), mapping, tiles, macros)
            with open(os.path.join(report_dir, "units.json"), "w") as handle:
                json.dump(sums, handle, indent=1, sort_keys=True)
    print(f"run times: simulation {simulated:.0f} s, power {analysed:.0f} s, units {time.time() - started - simulated - analysed:.0f} s")


# ============================================================================
# Figures of one workload
# ============================================================================
def workload_figures(folder, workload):
    base = os.path.join(folder, workload)
    record = read_json(os.path.join(base, "result.json"))
    if record.get("bench") != "pass" or record.get("problems"):
        problems = "; ".join(record.get("problems", [])) or f"bench {record.get('bench')}"
        raise MeasureError(f"{workload}: the gate-level bench did not pass ({problems})")
    log_path = os.path.join(base, "power.log")
    if os.path.exists(log_path):
        with open(log_path) as handle:
            log = handle.read()
        if "PASS: flat power" not in log:
            raise MeasureError(f"{workload}: the power run failed, see {log_path}")
    groups = read_groups(os.path.join(base, "groups.rpt"))
    tiles = read_instances(os.path.join(base, "tiles.rpt"))
    if len(tiles) != TILE_COUNT:
        raise MeasureError(f"{workload}: {len(tiles)} tile lines in tiles.rpt")
    annotation = read_annotation(os.path.join(base, "annotation.rpt"))
    units = read_json(os.path.join(base, "units.json"))
    for name, value in units.items():
        if "/" not in name or not isinstance(value, (int, float)):
            raise MeasureError(f"{workload}: unit entry {name} in units.json is not a level and a figure")

    # Macro power stays outside the standard-cell figures
    total = groups["Total"][3]
    macro = groups["Macro"][3]
    cells = total - macro - groups.get("Pad", (0, 0, 0, 0))[3]
    tile_macro = sum(v for k, v in units.items() if k.endswith("/SRAM macros") and not k.startswith("top/"))
    tile_cells = sum(v[3] for v in tiles.values()) - tile_macro
    leakage = sum(groups[g][2] for g in ("Sequential", "Combinational", "Clock"))
    figures = {
        "cells_mw": mw(cells),
        "tile_mw": mw(tile_cells),
        "top_mw": mw(cells - tile_cells),
        "clock_mw": mw(groups["Clock"][3]),
        "sequential_mw": mw(groups["Sequential"][3]),
        "combinational_mw": mw(groups["Combinational"][3]),
        "leakage_mw": mw(leakage),
        "macro_mw": mw(macro),
        "annotated_pct": 100.0 * annotation["activity_pins"] / annotation["total_pins"],
        "window_ns": [record["figures"]["window_start_ns"], record["figures"]["window_end_ns"]],
        "tiles_mw": {name: mw(v[3]) for name, v in tiles.items()},
        "units_mw": {name: mw(v) for name, v in units.items()},
    }
    if cells <= 0.0:
        raise MeasureError(f"{workload}: standard-cell power is {cells}")
    if abs(sum(units.values()) - total) > 0.01 * total:
        raise MeasureError(f"{workload}: the cells sum to {mw(sum(units.values())):.3f} mW against "
                           f"{mw(total):.3f} mW in total")
    return figures


# ============================================================================
# Tables
# ============================================================================
def print_summary(figures):
    print("Standard-cell power at TT by workload (mW), macros outside the ratio:")
    header = f"{'workload':<13} {'cells':>8} {'tiles':>8} {'top':>8} {'clock':>8} {'seq':>8} {'comb':>8} {'leak':>7} {'macro':>8} {'pins':>7} {'ratio':>7} {'limit':>6}"
    print(header)
    print("-" * len(header))
    full = figures["full_load"]["cells_mw"]
    for workload in WORKLOADS:
        values = figures[workload]
        ratio = 100.0 * values["cells_mw"] / full
        limit = LIMITS_PCT.get(workload)
        print(f"{workload:<13} {values['cells_mw']:8.3f} {values['tile_mw']:8.3f} {values['top_mw']:8.3f} "
              f"{values['clock_mw']:8.3f} {values['sequential_mw']:8.3f} {values['combinational_mw']:8.3f} "
              f"{values['leakage_mw']:7.3f} {values['macro_mw']:8.3f} {values['annotated_pct']:6.1f}% "
              f"{ratio:6.1f}% {(f'{limit:.0f}%' if limit else '-'):>6}")


def print_units(figures):
    full = figures["full_load"]["units_mw"]
    names = sorted(set().union(*(figures[w]["units_mw"] for w in WORKLOADS)))
    top = [n for n in names if n.startswith("top/")]
    copies = sorted({n.split("/")[0] for n in names if not n.startswith("top/")})
    tile_units = sorted({n.split("/", 1)[1] for n in names if not n.startswith("top/")})

    print()
    print("Power by unit (mW); tile units summed over the six copies:")
    print(f"{'unit':<32} {'full':>9} {'partial':>9} {'idle':>9}")

    def row(label, values):
        print(f"{label:<32} " + " ".join(f"{v:9.3f}" for v in values))

    for name in top:
        row(name, [figures[w]["units_mw"].get(name, 0.0) for w in WORKLOADS])
    for copy in copies:
        row(copy, [sum(v for k, v in figures[w]["units_mw"].items() if k.startswith(copy + "/")) for w in WORKLOADS])
    for unit in tile_units:
        row(f"tile/{unit}", [sum(figures[w]["units_mw"].get(f"{c}/{unit}", 0.0) for c in copies) for w in WORKLOADS])

    for workload in ("partial_load", "idle"):
        units = figures[workload]["units_mw"]
        ranked = sorted((k for k in units if not k.endswith("SRAM macros")), key=units.get, reverse=True)[:10]
        print()
        print(f"Top ten standard-cell consumers at {workload} against full load (mW):")
        print(f"{'unit':<32} {workload:>12} {'full_load':>10} {'share':>7}")
        for name in ranked:
            base = full.get(name, 0.0)
            share = f"{100.0 * units[name] / base:6.1f}%" if base > 0 else "      -"
            print(f"{name:<32} {units[name]:12.3f} {base:10.3f} {share}")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Idle and partial-load power as shares of full load.")
    parser.add_argument("--measure", action="store_true", help="simulate and analyse the three workloads first")
    parser.add_argument("--reports", default="build/power", help="folder of the workload results")
    parser.add_argument("--cluster", default=CLUSTER_NETLIST, help="cluster netlist")
    parser.add_argument("--tile", default=TILE_NETLIST, help="tile netlist")
    parser.add_argument("--threads", type=int, default=1, help="simulation threads")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs of the simulation model")
    parser.add_argument("--opt-fast", help="compiler optimisation of the model's per-cycle code")
    parser.add_argument("--opt-slow", help="compiler optimisation of the model's set-up code")
    parser.add_argument("--opt-runtime", help="compiler optimisation of the runtime library")
    parser.add_argument("--bench-root", default=".", help="folder holding tb/ and tests/cases of the netlists' revision")
    args = parser.parse_args()

    try:
        if args.measure:
            measure(args.reports, args.cluster, args.tile, args.threads, args.jobs,
                    {"fast": args.opt_fast, "slow": args.opt_slow, "runtime": args.opt_runtime}, args.bench_root)
    except (MeasureError, OSError) as error:
        print(f"ERROR: {error}")
        print("FAIL: power ratios could not be measured")
        return 2

    figures = {}
    errors = []
    for workload in WORKLOADS:
        try:
            figures[workload] = workload_figures(args.reports, workload)
        except (MeasureError, OSError, KeyError, ValueError) as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print(f"ERROR: {error}")
        print("FAIL: power ratios could not be measured")
        return 2

    print_summary(figures)
    print_units(figures)
    print()

    verdict = "PASS"
    for workload in WORKLOADS:
        share = figures[workload]["annotated_pct"]
        print(f"FIGURE {workload}_annotated_pct {share:.2f}")
        if share < MIN_ANNOTATED_PCT:
            verdict = "FAIL"
            print(f"FAIL: {workload} has activity on {share:.1f}% of pins, below {MIN_ANNOTATED_PCT:.0f}%")
    full = figures["full_load"]["cells_mw"]
    print(f"FIGURE full_load_power_mw {full:.3f}")
    for workload, limit in LIMITS_PCT.items():
        share = 100.0 * figures[workload]["cells_mw"] / full
        result = "PASS" if share <= limit else "FAIL"
        if result == "FAIL":
            verdict = "FAIL"
        label = workload.replace("_", " ")
        print(f"FIGURE {workload}_power_pct {share:.2f}")
        print(f"{result}: {label} at {share:.2f}% of full load (limit {limit:.0f}%)")
    print(f"{verdict}: power ratios")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
