#!/usr/bin/env python3
# ============================================================================
# gate_sim.py : cluster bench on the final netlists, with activity
# ============================================================================
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

from cell_models import ModelError, write_models
from netlist import is_std_cell
from sram_enables import MonitorError, write_monitor

CLUSTER_NETLIST = "build/cluster/final/final.v"
TILE_NETLIST = "build/tile/final/final.v"
BENCH_FILES = ["tb/bench_pkg.sv", "tb/ch_ctrl_model.sv", "tb/ring_master.sv", "tb/cluster_tb.sv"]
BENCH_TOP = "cluster_tb"
DUT_SCOPE = "TOP/cluster_tb/dut"
WORKLOADS = ("full_load", "partial_load", "idle")

BUILD_TIMEOUT_S = 5400
RUN_TIMEOUT_S = 5400

# Compiler optimisation of the model's per-cycle code, its set-up code and the
# runtime library, as measured on this 15-core machine. With one thread, -O1
# ran full_load at 21 simulated ns a second, against 4.9 for -O0 throughout
# on two threads, and its compile took about as many job-minutes. -O2 took a
# quarter more compile time and ran at 17 ns a second. Most of a run is the
# activity writer of the runtime library, which gets -O2.
OPT_FAST = "-O1"
OPT_SLOW = "-O0"
OPT_RUNTIME = "-O2"

PHYSICAL_INSTANCE = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
CELL_NAME = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s", re.MULTILINE)
MODULE_NAME = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", re.MULTILINE)


class SimulationError(Exception):
    pass


# ============================================================================
# Harness
# ============================================================================
# The bench's own figure lines open and close the activity file. Every line
# that the model prints passes through activity_printf, which the runtime
# library takes in place of printf (VL_PRINTF). The file is dumped with times
# counted from the opening, because the writer counts its duration from zero.
HOOK_HEADER = """\
#include <cstdio>
int activity_printf(const char* format, ...);
"""

HARNESS = """\
#include "V{top}.h"
#include "V{top}__Dpi.h"
#include "verilated.h"
#if VM_TRACE_SAIF
#include "verilated_saif_c.h"
#endif

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>

namespace {{
int window_requests = 0;
bool open_request = false;
bool close_request = false;
bool window_open = false;
}}

svBit activity_window_open() {{ return window_open ? 1 : 0; }}

int activity_printf(const char* format, ...) {{
  va_list args;
  va_start(args, format);
  va_list sizing;
  va_copy(sizing, args);
  const int length = std::vsnprintf(nullptr, 0, format, sizing);
  va_end(sizing);
  std::string text(length > 0 ? length : 0, '\\0');
  if (length > 0) std::vsnprintf(text.data(), length + 1, format, args);
  va_end(args);
  std::fputs(text.c_str(), stdout);
  if (text.find("FIGURE window_start_ns") != std::string::npos) {{
    open_request = true;
    window_open = window_requests++ == 0;
  }}
  if (text.find("FIGURE window_end_ns") != std::string::npos) {{
    close_request = true;
    window_open = false;
  }}
  return length;
}}

int main(int argc, char** argv) {{
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::string saif_arg = context->commandArgsPlusMatch("saif=");
  const std::string saif_path = saif_arg.empty() ? "" : saif_arg.substr(6);
  auto top = std::make_unique<V{top}>(context.get());

#if VM_TRACE_SAIF
  VerilatedSaifC* saif = nullptr;
#else
  void* saif = nullptr;
#endif
  uint64_t opened = 0;
  uint64_t closed = 0;
  int windows = 0;
  while (!context->gotFinish()) {{
    top->eval();
    if (open_request) {{
      open_request = false;
      if (windows++ == 0) {{
        opened = context->time();
#if VM_TRACE_SAIF
        if (!saif_path.empty()) {{
          saif = new VerilatedSaifC;
          saif->dumpvars(0, "{scope}");
          top->trace(saif, 99);
          saif->open(saif_path.c_str());
        }}
#endif
      }}
    }}
#if VM_TRACE_SAIF
    if (saif) saif->dump(context->time() - opened);
#endif
    if (close_request) {{
      close_request = false;
      if (closed == 0) closed = context->time();
#if VM_TRACE_SAIF
      if (saif) {{
        saif->close();
        delete saif;
        saif = nullptr;
      }}
#endif
    }}
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }}
#if VM_TRACE_SAIF
  if (saif) saif->close();
#endif
  top->final();
  std::fflush(stdout);
  std::printf("ACTIVITY windows %d opened_ps %llu closed_ps %llu\\n", window_requests,
              static_cast<unsigned long long>(opened), static_cast<unsigned long long>(closed));
  return context->gotFinish() ? 0 : 3;
}}
"""


def digest(paths):
    hasher = hashlib.md5()
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


# ============================================================================
# Build
# ============================================================================
def netlist_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as handle:
            cells.update(CELL_NAME.findall(handle.read()))
    return {cell for cell in cells if is_std_cell(cell)}


# Fill, tap and decap instances have no function and make up most of the
# instances, so the simulated copies of the netlists leave them out
def simulation_netlists(netlists, work):
    folder = os.path.join(work, "netlists")
    os.makedirs(folder, exist_ok=True)
    copies = []
    for index, path in enumerate(netlists):
        copy = os.path.join(folder, f"{index}_{os.path.basename(path)}")
        with open(path) as source, open(copy + ".new", "w") as target:
            for line in source:
                if not PHYSICAL_INSTANCE.match(line):
                    target.write(line)
        if os.path.exists(copy) and open(copy).read() == open(copy + ".new").read():
            os.remove(copy + ".new")
        else:
            os.replace(copy + ".new", copy)
        copies.append(copy)
    return copies


# Modules that tb/models provides are left out of the generated models
def model_files():
    folder = os.path.join("tb", "models")
    files = sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith((".sv", ".v")))
    provided = set()
    for path in files:
        with open(path) as handle:
            provided.update(MODULE_NAME.findall(handle.read()))
    return files, provided


def build(netlists, work, threads, jobs, verilator, activity, bench_root, optimisation=(OPT_FAST, OPT_SLOW, OPT_RUNTIME)):
    models, provided = model_files()
    netlists = simulation_netlists(netlists, work)
    cells = netlist_cells(netlists) - provided
    try:
        cell_files = write_models(cells, os.path.join(work, "cells"))
    except ModelError as error:
        raise SimulationError(error)
    monitor = os.path.join(work, "sram_monitor.sv")
    try:
        write_monitor(netlists[0], netlists[1], monitor, "activity_window_open")
    except (MonitorError, OSError) as error:
        raise SimulationError(error)
    with open(os.path.join(work, "hook.h"), "w") as handle:
        handle.write(HOOK_HEADER)
    harness = os.path.join(work, "harness.cpp")
    with open(harness, "w") as handle:
        handle.write(HARNESS.format(top=BENCH_TOP, scope=DUT_SCOPE.replace("/", ".").replace("TOP.", "")))

    bench = [os.path.join(bench_root, path) for path in BENCH_FILES]
    sources = cell_files + models + netlists[::-1] + bench + [monitor]
    stamp_path = os.path.join(work, "build.md5")
    stamp = "".join(f"{digest([path])} {path}\n" for path in sources + [harness, os.path.join(work, "hook.h")])
    stamp += f"threads {threads} activity {int(activity)}\n"
    stamp += "optimisation " + " / ".join(optimisation) + "\n"
    binary = os.path.join(work, "obj", "gate_sim")
    if os.path.exists(binary) and os.path.exists(stamp_path) and open(stamp_path).read() == stamp:
        print(f"simulation model up to date: {binary}")
        return binary, 0.0, stamp

    if os.path.exists(stamp_path):
        changed = set(stamp.splitlines()) - set(open(stamp_path).read().splitlines())
        print("simulation model rebuilt for: " + ", ".join(sorted(line.split()[-1] for line in changed)))
        os.remove(stamp_path)
    shutil.rmtree(os.path.join(work, "obj"), ignore_errors=True)

    # The front end and the compile run apart, so that the printf hook is
    # forced into the runtime library alone and the model keeps its
    # precompiled header. VM_USER_CFLAGS comes after the OPT_ variables on
    # every compile line, so it carries no optimisation flag of its own.
    hook = os.path.abspath(os.path.join(work, "hook.h"))
    obj = os.path.join(work, "obj")
    trace = ["--trace-saif", "--trace-underscore"] if activity else []
    front = [verilator, "--cc", "--exe", "--timing", *trace,
             "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", BENCH_TOP,
             "--threads", str(threads), "--output-split-cfuncs", "1000",
             "-Mdir", obj, "-o", "gate_sim", harness] + sources
    fast, slow, runtime = optimisation
    make = ["make", "-C", obj, "-f", f"V{BENCH_TOP}.mk", "-j", str(jobs),
            f"OPT_FAST={fast}", f"OPT_SLOW={slow}", f"OPT_GLOBAL={runtime} -include {hook}",
            "VM_USER_CFLAGS=-DVL_PRINTF=activity_printf", "gate_sim"]
    started = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        for command in (front, make):
            log.write(" ".join(command) + "\n")
            log.flush()
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT_S)
            except subprocess.TimeoutExpired:
                raise SimulationError(f"simulation build timed out after {BUILD_TIMEOUT_S} s")
            if result.returncode != 0:
                raise SimulationError(f"simulation build failed, see {work}/build.log")
    if not os.path.exists(binary):
        raise SimulationError(f"simulation build wrote no {binary}")
    with open(stamp_path, "w") as handle:
        handle.write(stamp)
    return binary, time.time() - started, stamp


# ============================================================================
# Runs
# ============================================================================
def run_workload(binary, stamp, workload, out_dir, seed, reuse, activity=True, bench_root="."):
    os.makedirs(out_dir, exist_ok=True)
    binary = os.path.abspath(binary)
    previous = os.path.join(out_dir, "result.json")
    if reuse and os.path.exists(previous):
        with open(previous) as handle:
            record = json.load(handle)
        if record.get("model") == stamp and record.get("seed") == seed and not record.get("problems"):
            record["reused"] = True
            return record
    saif = os.path.abspath(os.path.join(out_dir, "activity.saif"))
    log_path = os.path.join(out_dir, "sim.log")
    for stale in (saif, os.path.join(out_dir, "result.json")):
        if os.path.exists(stale):
            os.remove(stale)
    command = [binary, f"+test={workload}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    if activity:
        command.append(f"+saif={saif}")
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S,
                                    cwd=bench_root)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    elapsed = time.time() - started

    figures = {}
    verdict = None
    dumped = {}
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if line.startswith("FIGURE ") and len(words) == 3:
                figures[words[1]] = words[2]
            elif line.startswith("BENCH PASS"):
                verdict = "pass"
            elif line.startswith("BENCH FAIL") and verdict is None:
                verdict = "fail"
            elif line.startswith("ACTIVITY ") and len(words) == 7:
                dumped = {"windows": int(words[2]), "opened_ps": int(words[4]), "closed_ps": int(words[6])}

    problems = []
    if status != 0:
        problems.append(f"simulation ended with status {status}")
    if verdict != "pass":
        problems.append("the bench did not print BENCH PASS")
    for name in ("window_start_ns", "window_end_ns"):
        if name not in figures:
            problems.append(f"the bench printed no {name}")
    if dumped.get("windows") != 1:
        problems.append(f"the bench opened {dumped.get('windows', 0)} activity windows, not one")
    if activity and (not os.path.exists(saif) or os.path.getsize(saif) == 0):
        problems.append("no activity file was written")
    if not problems:
        printed_ps = (int(figures["window_end_ns"]) - int(figures["window_start_ns"])) * 1000
        dumped_ps = dumped["closed_ps"] - dumped["opened_ps"]
        if dumped_ps <= 0 or abs(dumped_ps - printed_ps) > 1000:
            problems.append(f"activity window of {dumped_ps} ps against {printed_ps} ps printed")

    record = {
        "workload": workload,
        "model": stamp,
        "seed": seed,
        "bench": verdict or "none",
        "status": status,
        "figures": figures,
        "window_ps": [dumped.get("opened_ps"), dumped.get("closed_ps")],
        "saif": saif if activity else None,
        "scope": DUT_SCOPE,
        "runtime_s": round(elapsed, 1),
        "problems": problems,
    }
    with open(os.path.join(out_dir, "result.json"), "w") as handle:
        json.dump(record, handle, indent=2)
    return record


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Cluster bench on the final netlists, with activity.")
    parser.add_argument("workloads", nargs="*", default=list(WORKLOADS), help="bench tests to run")
    parser.add_argument("--cluster", default=CLUSTER_NETLIST, help="cluster netlist")
    parser.add_argument("--tile", default=TILE_NETLIST, help="tile netlist")
    parser.add_argument("--out", default="build/power", help="output folder")
    parser.add_argument("--threads", type=int, default=1, help="simulation threads")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    parser.add_argument("--parallel", type=int, default=2, help="runs side by side")
    parser.add_argument("--opt-fast", default=OPT_FAST, help="compiler optimisation of the model's per-cycle code")
    parser.add_argument("--opt-slow", default=OPT_SLOW, help="compiler optimisation of the model's set-up code")
    parser.add_argument("--opt-runtime", default=OPT_RUNTIME, help="compiler optimisation of the runtime library")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--reuse", action="store_true", help="keep passed runs of the same model")
    parser.add_argument("--build-only", action="store_true", help="build the simulation model and run nothing")
    parser.add_argument("--bench-root", default=".", help="folder holding tb/ and tests/cases of the netlists' revision")
    parser.add_argument("--no-activity", action="store_true", help="leave out the activity file, for the SRAM counts")
    args = parser.parse_args()

    verilator = os.environ.get("VERILATOR", "verilator")
    bench = [os.path.join(args.bench_root, path) for path in BENCH_FILES]
    missing = [path for path in [args.cluster, args.tile] + bench if not os.path.exists(path)]
    if shutil.which(verilator) is None:
        missing.append(verilator)
    if missing:
        print("ERROR: missing " + ", ".join(missing))
        print("FAIL: gate-level simulation could not run")
        return 2

    work = os.path.join(args.out, "sim")
    activity = not args.no_activity
    os.makedirs(work, exist_ok=True)
    try:
        binary, build_s, stamp = build([args.cluster, args.tile], work, args.threads, args.jobs, verilator, activity,
                                       args.bench_root, (args.opt_fast, args.opt_slow, args.opt_runtime))
    except (SimulationError, OSError) as error:
        print(f"ERROR: {error}")
        print("FAIL: gate-level simulation could not run")
        return 2
    if build_s:
        print(f"simulation build: {build_s:.0f} s")

    # Runs go side by side up to --parallel, each on its own threads
    workloads = [] if args.build_only else args.workloads
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.parallel)) as pool:
        records = list(pool.map(lambda workload: run_workload(binary, stamp, workload,
                                                              os.path.join(args.out, workload), args.seed,
                                                              args.reuse, activity, args.bench_root), workloads))
    failed = 0
    for workload, record in zip(workloads, records):
        figures = record["figures"]
        window = f"{figures.get('window_start_ns', '?')} to {figures.get('window_end_ns', '?')} ns"
        if record["problems"]:
            failed += 1
            for problem in record["problems"]:
                print(f"ERROR: {workload}: {problem}")
            print(f"FAIL: {workload} on the final netlists ({record['runtime_s']:.0f} s)")
        else:
            note = ", kept from an earlier run" if record.get("reused") else ""
            print(f"PASS: {workload} on the final netlists, window {window} ({record['runtime_s']:.0f} s{note})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
