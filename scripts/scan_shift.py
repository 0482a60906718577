#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation through every chain
# ============================================================================
import argparse
import os
import random
import shutil
import subprocess
import sys

from cell_models import ModelError, used_cells, write_models
from netlist import Design, NetlistError, fail, is_buffer, is_flop, is_inverter

MAX_CHAIN = 2000
MARGIN_CYCLES = 64
TIME_LIMIT_S = 1800
BUILD_THREADS = 4

LEVELS = {
    "tile": {"top": "mttkrp_tile",
             "netlists": ["build/signoff/tile/layout/final.v"]},
    "cluster": {"top": "mttkrp_cluster",
                "netlists": ["build/signoff/cluster/layout/final.v",
                             "build/signoff/tile/layout/final.v"]},
}

CLOCK_PORTS = ("core_clk", "ring_clk")
RESET_PORTS = ("core_rst_n", "ring_rst_n")


class ChainError(Exception):
    pass


# ============================================================================
# Structural trace
# ============================================================================
class Walker:
    def __init__(self, design, top):
        self.design = design
        self.top = top

    # Endpoints that a net reaches through buffers, inverters and hierarchy
    def endpoints(self, stack, net, inverted, depth=0):
        if depth > 64:
            raise ChainError(f"buffer path too deep at {net}")
        module = stack[-1][0]
        found = []
        for inst, pin, position in module.loads(net):
            child = self.design.modules.get(inst.cell)
            if child is not None:
                inner = child.find(child.port_bits(pin)[position])
                found += self.endpoints(stack + [(child, inst)], inner, inverted, depth + 1)
            elif is_flop(inst.cell) and pin == "SI":
                found.append(("flop", stack, inst, inverted))
            elif is_buffer(inst.cell) and pin == "A":
                output = inst.pins.get("Y")
                if output:
                    found += self.endpoints(stack, output[0], inverted ^ is_inverter(inst.cell), depth + 1)
        base = net.split("[")[0]
        if module.directions.get(base) == "output":
            if len(stack) == 1:
                if base == "scan_out":
                    found.append(("port", stack, net, inverted))
            else:
                inst = stack[-1][1]
                bits = module.port_bits(base)
                outer = inst.pins.get(base)
                if outer and net in bits:
                    outer_net = outer[bits.index(net)]
                    if outer_net not in ("0", "1", "x", "z"):
                        found += self.endpoints(stack[:-1], outer_net, inverted, depth + 1)
        return found

    def chain(self, port_bit):
        stack = [(self.top, None)]
        net = self.top.find(port_bit)
        inverted = False
        flops = []
        seen = set()
        while True:
            ends = self.endpoints(stack, net, inverted)
            if not ends:
                raise ChainError(f"open after {len(flops)} flops at net {net}")
            if len(ends) > 1:
                raise ChainError(f"branches after {len(flops)} flops at net {net}")
            kind, stack, where, inverted = ends[0]
            if kind == "port":
                return flops, where, inverted
            path = "/".join(frame[1].name for frame in stack[1:] if frame[1] is not None)
            name = (path + "/" if path else "") + where.name
            if name in seen:
                raise ChainError(f"loops back to {name}")
            seen.add(name)
            flops.append(name)
            output = where.pins.get("QN") or where.pins.get("Q")
            if not output:
                raise ChainError(f"{name} has no output net")
            inverted ^= "QN" in where.pins
            net = output[0]


def scan_flop_count(design, top, spares):
    return sum(1 for path, inst in design.leaves(top)
               if is_flop(inst.cell) and "SI" in inst.pins and path not in spares)


# ============================================================================
# Simulation
# ============================================================================
def cell_models(design, top, out_dir):
    try:
        return write_models(used_cells(design, top), out_dir)
    except ModelError as error:
        raise ChainError(error)


def write_bench(top, chains, cycles, out_dir, seed):
    width = len(top.port_bits("scan_in"))
    generator = random.Random(seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(os.path.join(out_dir, "scan_in.hex"), "w") as handle:
        for row in pattern:
            handle.write(format(int("".join(str(b) for b in reversed(row)), 2), "x") + "\n")

    inputs = [p for p in top.port_order if top.directions.get(p) == "input"]
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    for port in top.port_order:
        bits = top.port_bits(port)
        declared = f"[{len(bits) - 1}:0] " if len(bits) > 1 or "[" in bits[0] else ""
        kind = "reg" if port in inputs else "wire"
        lines.append(f"  {kind} {declared}{port};")
    lines += [
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "",
        f"  {top.name} dut (" + ", ".join(f".{p}({p})" for p in top.port_order) + ");",
        "",
        "  initial begin",
        '    $readmemh("scan_in.hex", pattern);',
    ]
    for port in inputs:
        if port in CLOCK_PORTS:
            lines.append(f"    {port} = 1'b0;")
        elif port in RESET_PORTS:
            lines.append(f"    {port} = 1'b1;")
        elif port == "scan_en":
            lines.append("    scan_en = 1'b1;")
        else:
            lines.append(f"    {port} = '0;")
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      #1;",
        '      $display("SHIFT %0d %h", cycle, scan_out);',
        "      #4;",
    ]
    lines += [f"      {c} = 1'b1;" for c in CLOCK_PORTS if c in inputs]
    lines += ["      #5;"]
    lines += [f"      {c} = 1'b0;" for c in CLOCK_PORTS if c in inputs]
    lines += ["    end", "    $finish;", "  end", "endmodule", ""]
    with open(os.path.join(out_dir, "scan_tb.sv"), "w") as handle:
        handle.write("\n".join(lines))
    return pattern


def simulate(sources, out_dir):
    if shutil.which("verilator") is None:
        raise ChainError("verilator not found")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_tb", "--build-jobs", str(BUILD_THREADS), "-CFLAGS", "-O0",
               "-Mdir", "obj", "-o", "scan_sim"] + [os.path.abspath(s) for s in sources] + ["scan_tb.sv"]
    with open(os.path.join(out_dir, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=out_dir, stdout=log, stderr=subprocess.STDOUT,
                                timeout=TIME_LIMIT_S)
    if result.returncode != 0:
        raise ChainError(f"simulation build failed, see {out_dir}/build.log")
    with open(os.path.join(out_dir, "sim.log"), "w") as log:
        result = subprocess.run(["obj/scan_sim", "+verilator+rand+reset+2", "+verilator+seed+7"],
                                cwd=out_dir, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
    if result.returncode != 0:
        raise ChainError(f"simulation failed, see {out_dir}/sim.log")
    samples = {}
    with open(os.path.join(out_dir, "sim.log")) as log:
        for line in log:
            if line.startswith("SHIFT "):
                _, cycle, value = line.split()
                samples[int(cycle)] = value
    return samples


def bit_of(value, index):
    digit = value[-1 - index // 4]
    if digit in "xXzZ":
        return None
    return (int(digit, 16) >> (index % 4)) & 1


# Delay and polarity at which a scan output repeats its input
def observed_delay(pattern, samples, chain, limit):
    cycles = len(pattern)
    for delay in range(0, limit + 1):
        for polarity in (0, 1):
            window = range(delay, cycles)
            if all(bit_of(samples[t], chain) == pattern[t - delay][chain] ^ polarity for t in window):
                return delay, polarity
    return None


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain.")
    parser.add_argument("level", choices=sorted(LEVELS), help="design level")
    parser.add_argument("--netlist", action="append", help="netlist, top level first (default: the final netlists)")
    parser.add_argument("--top", help="top module (default: the level's)")
    parser.add_argument("--out", help="work folder (default: build/checks/scan_shift/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    level = LEVELS[args.level]
    netlists = args.netlist or level["netlists"]
    out_dir = args.out or os.path.join("build", "checks", "scan_shift", args.level)
    for path in netlists:
        if not os.path.exists(path):
            fail(f"missing netlist {path}")

    try:
        design = Design(netlists)
        top = design.top(args.top or level["top"])
    except (NetlistError, OSError) as error:
        fail(error)
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in top.directions:
            fail(f"{top.name} has no port {port}")
    black_boxes = {c for c in design.black_boxes(top) if not c.startswith("fakeram")}
    if black_boxes:
        fail("no netlist for " + ", ".join(sorted(black_boxes)))

    # Chains as stitched
    walker = Walker(design, top)
    chains = {}
    broken = []
    for index, port_bit in enumerate(reversed(top.port_bits("scan_in"))):
        try:
            flops, end, inverted = walker.chain(port_bit)
        except ChainError as error:
            broken.append(f"chain {index}: {error}")
            continue
        expected_end = f"scan_out[{index}]"
        if end != expected_end:
            broken.append(f"chain {index}: ends at {end}, not {expected_end}")
            continue
        if len(flops) > MAX_CHAIN:
            broken.append(f"chain {index}: {len(flops)} flops, over {MAX_CHAIN}")
        chains[index] = (len(flops), int(inverted))

    # Spare flops have their scan pins tied and stay off the chains
    spares = design.spares(top)
    spare_flops = sum(1 for path, inst in design.leaves(top) if path in spares and is_flop(inst.cell))
    if spare_flops:
        print(f"note: {spare_flops} spare flops are on no chain")
    total = scan_flop_count(design, top, spares)
    plain = sum(1 for path, inst in design.leaves(top)
                if is_flop(inst.cell) and "SI" not in inst.pins and path not in spares)
    if plain:
        print(f"note: {plain} flops without a scan input, such as reset synchronizer stages, are on no chain")
    stitched = sum(length for length, _ in chains.values())
    print(f"top {top.name}: {len(top.port_bits('scan_in'))} chains, {total} scan flops, {stitched} on chains")
    if not broken and stitched != total:
        broken.append(f"{total - stitched} scan flops are on no chain")
    for line in broken:
        print(f"  broken {line}")

    # Shift a random pattern through every chain that traced
    if chains:
        os.makedirs(out_dir, exist_ok=True)
        longest = max(length for length, _ in chains.values())
        cycles = longest + MARGIN_CYCLES
        try:
            sources = cell_models(design, top, out_dir)
            sources += [p for p in netlists[::-1]]
            sources += [os.path.join("tb", "models", f"{m}.sv") for m in ("fakeram_256x64", "fakeram_256x128")]
            pattern = write_bench(top, chains, cycles, out_dir, args.seed)
            samples = simulate(sources, out_dir)
        except (ChainError, subprocess.TimeoutExpired, OSError) as error:
            fail(error)
        if len(samples) != cycles:
            fail(f"simulation printed {len(samples)} of {cycles} cycles")
        for index, (length, inverted) in sorted(chains.items()):
            found = observed_delay(pattern, samples, index, min(cycles - MARGIN_CYCLES // 2, MAX_CHAIN + 1))
            status = "ok"
            if found is None:
                status = "no shift seen"
            elif found != (length, inverted):
                status = f"shifts over {found[0]} cycles, polarity {found[1]}"
            print(f"  chain {index:>2}  {length:>5} flops  {'inverting' if inverted else 'true':<9}  {status}")
            if status != "ok":
                broken.append(f"chain {index}: {length} flops stitched, {status}")
                print(f"  broken {broken[-1]}")

    verdict = "PASS" if not broken else "FAIL"
    working = sum(1 for index in chains if not any(b.startswith(f"chain {index}:") for b in broken))
    print(f"FIGURE scan_chains_ok {working}")
    print(f"{verdict}: scan shift through {len(top.port_bits('scan_in'))} chains")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
