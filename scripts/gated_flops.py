#!/usr/bin/env python3
# ============================================================================
# gated_flops.py : share of flops clocked through a clock gate
# ============================================================================
import argparse
import re
import sys
from collections import Counter

from netlist import (Design, NetlistError, fail, is_buffer, is_clock_gate,
                     is_flop)

LIMIT_PCT = 92.0
GROUP = re.compile(r"\[.*|\$.*")
GATED = "gated"
UNGATED = "ungated"
SPARE = "spare"


class Tracer:
    def __init__(self, design):
        self.design = design
        self.nets = {}
        self.summaries = {}

    # Follows a clock net back to a gate, a port of its module, or anything else
    def trace(self, module, net):
        key = (module.name, net)
        if key in self.nets:
            return self.nets[key]
        seen = set()
        result = None
        while result is None:
            if net in seen:
                result = (UNGATED, "loop")
                break
            seen.add(net)
            driver = module.driver(net)
            if driver is None:
                base = net.split("[")[0]
                if module.directions.get(base) == "input":
                    result = ("port", net)
                else:
                    result = (UNGATED, "undriven")
                break
            inst, pin, position = driver
            child = self.design.modules.get(inst.cell)
            if child is not None:
                inner = self.trace(child, child.find(child.port_bits(pin)[position]))
                if inner[0] != "port":
                    result = inner
                    break
                net = self.port_net(child, inst, inner[1])
                if net is None:
                    result = (UNGATED, "open")
            elif is_clock_gate(inst.cell):
                result = (GATED, inst.name)
            elif is_buffer(inst.cell) and "A" in inst.pins:
                net = inst.pins["A"][0]
            else:
                result = (UNGATED, inst.cell)
        self.nets[key] = result
        return result

    @staticmethod
    def port_net(child, inst, port_bit):
        base = port_bit.split("[")[0]
        bits = child.port_bits(base)
        connected = inst.pins.get(base)
        if connected is None or port_bit not in bits:
            return None
        net = connected[bits.index(port_bit)]
        return None if net in ("0", "1", "x", "z") else net

    # Flops of a module by where their clock comes from, ports left open
    def summary(self, module):
        if module.name in self.summaries:
            return self.summaries[module.name]
        counts = Counter()
        for inst in module.instances:
            child = self.design.modules.get(inst.cell)
            group = GROUP.sub("", inst.name.lstrip("\\").replace("/", ".").split(".")[0])
            if child is not None:
                for (kind, where, _), count in self.summary(child).items():
                    if kind == "port":
                        net = self.port_net(child, inst, where)
                        if net is None:
                            counts[(UNGATED, "open", inst.name)] += count
                            continue
                        kind, where = self.trace(module, net)
                    counts[(kind, "" if kind == GATED else where, inst.name)] += count
            elif is_flop(inst.cell) and self.design.is_spare(module, inst):
                counts[(SPARE, "", group)] += 1
            elif is_flop(inst.cell):
                clock = inst.pins.get("CLK")
                if not clock:
                    counts[(UNGATED, "no clock", group)] += 1
                    continue
                kind, where = self.trace(module, clock[0])
                counts[(kind, "" if kind == GATED else where, group)] += 1
        self.summaries[module.name] = counts
        return counts


def main():
    parser = argparse.ArgumentParser(description="Share of flops clocked through a clock gate.")
    parser.add_argument("netlists", nargs="+",
                        help="Verilog netlists: the top level, and the netlist of each hardened block in it")
    parser.add_argument("--top", help="top module (default: the one no other module instantiates)")
    args = parser.parse_args()

    try:
        design = Design(args.netlists)
        top = design.top(args.top)
        counts = Tracer(design).summary(top)
    except (NetlistError, OSError) as error:
        fail(error)

    black_boxes = {cell: n for cell, n in design.black_boxes(top).items() if not cell.startswith("fakeram")}
    for cell, count in sorted(black_boxes.items()):
        print(f"note: {count} instances of {cell} have no netlist here and their flops are not counted")

    spares = sum(n for (kind, _, _), n in counts.items() if kind == SPARE)
    if spares:
        print(f"note: {spares} spare flops are left out")
    total = sum(n for (kind, _, _), n in counts.items() if kind != SPARE)
    if total == 0:
        fail("no flop found below " + top.name)
    gated = sum(n for (kind, _, _), n in counts.items() if kind == GATED)

    ungated = Counter()
    for (kind, where, group), count in counts.items():
        if kind not in (GATED, SPARE):
            ungated[(group, where)] += count
    print(f"top {top.name}: {total} flops, {gated} behind a clock gate")
    for (group, where), count in ungated.most_common(12):
        print(f"  ungated {count:>6}  {group}  (clock from {where})")

    share = 100.0 * gated / total
    verdict = "PASS" if share >= LIMIT_PCT else "FAIL"
    print(f"FIGURE gated_flops_pct {share:.2f}")
    print(f"{verdict}: {share:.2f}% of flops behind a clock gate (target at least {LIMIT_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
