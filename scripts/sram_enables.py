#!/usr/bin/env python3
# ============================================================================
# sram_enables.py : SRAM enables against accesses on the final netlists
# ============================================================================
import argparse
import os
import re
import subprocess
import sys

TILE_COUNT = 6
MACROS_PER_TILE = 12
BUSY_WORKLOADS = ("full_load", "partial_load")
IDLE_WORKLOAD = "idle"

# A read is used when the read-valid register of its macro, kept under its
# RTL name, carries it the given number of edges after the read edge. The
# gather and A-partial reads then load their read data registers, and a CSF
# read reaches the stage that pushes it into the word queue.
READ_STAGES = [
    (re.compile(r"^u_gather\.g_set\[(\d)\]\.g_bank\[(\d)\]\.u_mem\.u_mem$"), "u_gather.mem_read_q[{0}][{1}]", 1),
    (re.compile(r"^u_apart\.g_macro\[(\d)\]\.u_mem\.u_mem$"), "u_apart.mem_read_q[{0}]", 1),
    (re.compile(r"^u_csf\.g_half\[(\d)\]\.u_mem\.u_mem$"), "u_csf.tag_valid_q[{0}][2]", 2),
]

MACRO_LINE = re.compile(r"^\s*(fakeram_\w+)\s+\\(\S+)\s")
FLOP_LINE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\\(\S+)\$_[A-Z0-9_]+\s")
TILE_LINE = re.compile(r"^\s*mttkrp_tile\s+(\S+)\s*\(")
SRAM_LINE = re.compile(r"^SRAM (\S+) cycles (\d+) enabled (\d+) writes (\d+) reads (\d+) used (\d+) unused (\d+)$")


class MonitorError(Exception):
    pass


def escaped(name):
    return "\\" + name + " "


# ============================================================================
# Monitor
# ============================================================================
# Written into the gate-level simulation of the cluster bench. Each counter
# sees the bench's core clock inside the activity window only.
def write_monitor(cluster_netlist, tile_netlist, path, window_function):
    with open(tile_netlist) as handle:
        text = handle.read()
    macros = sorted(match.group(2) for match in map(MACRO_LINE.match, text.splitlines()) if match)
    flops = {}
    for line in text.splitlines():
        match = FLOP_LINE.match(line)
        if match:
            flops[match.group(2)] = line.split()[1].lstrip("\\")
    with open(cluster_netlist) as handle:
        tiles = sorted(match.group(1) for match in map(TILE_LINE.match, handle) if match)
    if len(macros) != MACROS_PER_TILE:
        raise MonitorError(f"{tile_netlist} holds {len(macros)} SRAMs, expected {MACROS_PER_TILE}")
    if len(tiles) != TILE_COUNT:
        raise MonitorError(f"{cluster_netlist} holds {len(tiles)} tiles, expected {TILE_COUNT}")

    entries = []
    for macro in macros:
        for pattern, register, stage in READ_STAGES:
            match = pattern.match(macro)
            if match:
                name = register.format(*match.groups())
                if name not in flops:
                    raise MonitorError(f"no register {name} in {tile_netlist} for {macro}")
                entries.append((macro, flops[name], stage))
                break
        else:
            raise MonitorError(f"no read-valid rule for the SRAM {macro}")

    count = len(tiles) * len(entries)
    lines = [
        "// generated from the final netlists",
        "module sram_monitor;",
        f'  import "DPI-C" function bit {window_function}();',
        f"  localparam int N = {count};",
        "  logic [N-1:0] ce;",
        "  logic [N-1:0] we;",
        "  logic [N-1:0] carried;",
        "  string name [N];",
        "  longint cycles;",
        "  longint enabled [N];",
        "  longint writes [N];",
        "  longint reads [N];",
        "  longint used [N];",
        "  longint unused [N];",
        "  logic [1:0] pending [N];",
        "  int stage [N];",
        "",
    ]
    index = 0
    for tile in tiles:
        for macro, flop, stage in entries:
            base = f"dut.{tile}.{escaped(macro)}"
            # The read-valid flops keep only QN, which holds the register inverted
            lines += [
                f"  assign ce[{index}] = {base}.ce_in;",
                f"  assign we[{index}] = {base}.we_in;",
                f"  assign carried[{index}] = !dut.{tile}.{escaped(flop)}.QN;",
                f'  initial name[{index}] = "{tile}/{macro}";',
                f"  initial stage[{index}] = {stage};",
            ]
            index += 1
    lines += [
        "",
        "  initial begin",
        "    cycles = 0;",
        "    for (int i = 0; i < N; i++) begin",
        "      enabled[i] = 0;",
        "      writes[i] = 0;",
        "      reads[i] = 0;",
        "      used[i] = 0;",
        "      unused[i] = 0;",
        "      pending[i] = '0;",
        "    end",
        "  end",
        "",
        "  always @(posedge cluster_tb.core_clk) begin",
        f"    if ({window_function}()) begin",
        "      cycles++;",
        "      for (int i = 0; i < N; i++) begin",
        "        if (pending[i][stage[i] - 1]) begin",
        "          if (carried[i]) used[i]++;",
        "          else unused[i]++;",
        "        end",
        "        pending[i] = {pending[i][0], ce[i] && !we[i]};",
        "        if (ce[i]) enabled[i]++;",
        "        if (ce[i] && we[i]) writes[i]++;",
        "        if (ce[i] && !we[i]) reads[i]++;",
        "      end",
        "    end else begin",
        "      for (int i = 0; i < N; i++) pending[i] = '0;",
        "    end",
        "  end",
        "",
        "  final begin",
        "    for (int i = 0; i < N; i++) begin",
        '      $display("SRAM %s cycles %0d enabled %0d writes %0d reads %0d used %0d unused %0d",',
        "               name[i], cycles, enabled[i], writes[i], reads[i], used[i], unused[i]);",
        "    end",
        "  end",
        "",
        "endmodule",
        "",
        "bind cluster_tb sram_monitor u_sram_monitor ();",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return count


# ============================================================================
# Check
# ============================================================================
def read_counts(log_path):
    counts = {}
    with open(log_path) as handle:
        for line in handle:
            if line.startswith("SRAM "):
                match = SRAM_LINE.match(line.strip())
                if not match:
                    raise MonitorError(f"{log_path}: unparsed line: {line.strip()}")
                values = [int(v) for v in match.groups()[1:]]
                counts[match.group(1)] = dict(zip(("cycles", "enabled", "writes", "reads", "used", "unused"), values))
    if len(counts) != TILE_COUNT * MACROS_PER_TILE:
        raise MonitorError(f"{log_path}: {len(counts)} SRAM lines, expected {TILE_COUNT * MACROS_PER_TILE}")
    return counts


def bench_passed(log_path):
    with open(log_path) as handle:
        return any(line.startswith("BENCH PASS") for line in handle)


def main():
    parser = argparse.ArgumentParser(description="SRAM enables against accesses on the final netlists.")
    parser.add_argument("--logs", default="build/power/sram", help="folder of the gate-level runs")
    parser.add_argument("--simulate", action="store_true", help="run the gate-level bench first, keeping passed runs")
    parser.add_argument("--bench-root", default=".", help="folder holding tb/ and tests/cases of the netlists' revision")
    args = parser.parse_args()

    if args.simulate:
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gate_sim.py")
        status = subprocess.run([sys.executable, script, *BUSY_WORKLOADS, IDLE_WORKLOAD,
                                 "--out", args.logs, "--reuse", "--no-activity",
                                 "--bench-root", args.bench_root]).returncode
        if status == 2:
            print("FAIL: SRAM enables could not be checked")
            return 2

    results = {}
    errors = []
    for workload in BUSY_WORKLOADS + (IDLE_WORKLOAD,):
        log_path = os.path.join(args.logs, workload, "sim.log")
        try:
            if not bench_passed(log_path):
                raise MonitorError(f"{log_path}: the bench did not pass")
            results[workload] = read_counts(log_path)
        except (MonitorError, OSError) as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print(f"ERROR: {error}")
        print("FAIL: SRAM enables could not be checked")
        return 2

    faults = []
    for workload, counts in results.items():
        for macro, value in counts.items():
            if value["cycles"] == 0:
                faults.append(f"{workload} {macro}: no cycle counted")
            if value["enabled"] != value["writes"] + value["reads"]:
                faults.append(f"{workload} {macro}: {value['enabled']} enabled cycles, "
                              f"{value['writes']} writes and {value['reads']} reads")
            if value["unused"]:
                faults.append(f"{workload} {macro}: {value['unused']} of {value['reads']} reads not carried on")
            if workload == IDLE_WORKLOAD and value["enabled"]:
                faults.append(f"{workload} {macro}: enabled in {value['enabled']} cycles")

    print("Enabled share of cycles in the window, each SRAM (%), full load / partial load:")
    macros = sorted(results["full_load"])
    tiles = sorted({m.split("/")[0] for m in macros})
    units = sorted({m.split("/", 1)[1] for m in macros})
    print(f"{'SRAM':<40} " + " ".join(f"{t:>13}" for t in tiles))
    for unit in units:
        cells = []
        for tile in tiles:
            shares = []
            for workload in BUSY_WORKLOADS:
                value = results[workload][f"{tile}/{unit}"]
                shares.append(100.0 * value["enabled"] / value["cycles"] if value["cycles"] else 0.0)
            cells.append(f"{shares[0]:5.1f} / {shares[1]:5.1f}")
        print(f"{unit:<40} " + " ".join(f"{c:>13}" for c in cells))
    idle_enabled = sum(v["enabled"] for v in results[IDLE_WORKLOAD].values())
    reads = sum(v["reads"] for w in BUSY_WORKLOADS for v in results[w].values())
    used = sum(v["used"] for w in BUSY_WORKLOADS for v in results[w].values())
    print(f"FIGURE sram_idle_enabled_cycles {idle_enabled}")
    print(f"FIGURE sram_reads_carried {used} of {reads}")

    for fault in faults[:40]:
        print(f"  {fault}")
    if faults:
        print(f"FAIL: {len(faults)} SRAM enable faults")
        return 1
    print(f"PASS: SRAM enables of {len(macros)} macros follow their accesses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
