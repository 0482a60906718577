#!/usr/bin/env python3
# ============================================================================
# metal_nets.py : nets of a netlist that carry a wanted function
# ============================================================================
import argparse
import gzip
import glob
import itertools
import os
import random
import re
import sys

from netlist import Design, NetlistError, fail

SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG|ASYNC)")
FUNCTION = re.compile(r'\n    pin \((\w+)\) \{\n      direction : output;\n      function : "([^"]+)"')


# ============================================================================
# Cell functions
# ============================================================================
def cell_functions():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(flow_home, "platforms", "asap7"))
    files = glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_TT_*.lib*"))
    if not files:
        fail(f"no Liberty under {platform}/lib/NLDM")
    functions = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n  cell \((\w+)\) \{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin, function in FUNCTION.findall(body):
                expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
                functions.setdefault(cell.group(1), {})[pin] = compile(expression.strip(), pin, "eval")
    return functions


# ============================================================================
# Cones
# ============================================================================
# Nets computed from the given register outputs alone, with their gates
def pure_nets(module, leaves, functions):
    known = set(leaves)
    gates = {}
    frontier = list(leaves)
    while frontier:
        net = frontier.pop()
        for inst, _, _ in module.loads(net):
            if SEQUENTIAL.match(inst.cell) or inst.cell not in functions:
                continue
            inputs = [bits[0] for pin, bits in inst.pins.items() if pin not in functions[inst.cell]]
            if not all(bit in known or bit in ("0", "1") for bit in inputs):
                continue
            for pin in functions[inst.cell]:
                output = inst.pins[pin][0]
                if output not in known:
                    known.add(output)
                    gates[output] = (inst, pin)
                    frontier.append(output)
    return gates


def evaluate(net, values, gates, functions):
    if net in values:
        return values[net]
    if net in ("0", "1"):
        return net == "1"
    inst, pin = gates[net]
    inputs = {name: evaluate(bits[0], values, gates, functions)
              for name, bits in inst.pins.items() if name not in functions[inst.cell]}
    values[net] = bool(eval(functions[inst.cell][pin], {}, inputs))
    return values[net]


# ============================================================================
# Wanted functions of revision 2
# ============================================================================
# Each group names its registers, whose QN outputs hold the inverse value,
# and the functions wanted of their true values.
def pointer_bits(values):
    return sum(values[k] << k for k in range(8)), sum(values[8 + k] << k for k in range(8))


GROUPS = {
    "tag queue pointers": {
        "registers": [f"u_ch_if.tag_wr_ptr[{k}]$_DFFE_PP_" for k in range(8)]
                     + [f"u_ch_if.tag_rd_ptr[{k}]$_DFFE_PP_" for k in range(8)],
        "functions": {
            "queue empty": lambda v: pointer_bits(v)[0] == pointer_bits(v)[1],
            **{f"pointer bit {k} unequal": (lambda k: lambda v: v[k] != v[8 + k])(k) for k in range(8)},
            **{f"pointer bits {i}, {j} unequal": (lambda i, j: lambda v: v[i] != v[8 + i] or v[j] != v[8 + j])(i, j)
               for i, j in itertools.combinations(range(8), 2)},
        },
    },
    "register access": {
        "registers": [f"u_ring_node.pend_addr[{k}]$_DFFE_PP_" for k in range(8)]
                     + ["u_ring_node.pend_write$_DFFE_PP_"],
        "functions": {
            "address 0x00": lambda v: sum(v[k] << k for k in range(8)) == 0x00,
            "address 0x02": lambda v: sum(v[k] << k for k in range(8)) == 0x02,
            "write": lambda v: v[8],
        },
    },
}


def samples(count, width):
    if width <= 12:
        return [list(bits) for bits in itertools.product([False, True], repeat=width)]
    generator = random.Random(1)
    result = []
    for index in range(count):
        first = [generator.random() < 0.5 for _ in range(width // 2)]
        second = list(first)
        if index % 3:
            second[generator.randrange(width // 2)] ^= True
        result.append(first + second)
    return result


def main():
    parser = argparse.ArgumentParser(description="List the nets of a netlist that carry revision 2's functions.")
    parser.add_argument("netlist", help="flat netlist, such as the filled base layout's")
    args = parser.parse_args()

    try:
        module = Design([args.netlist]).top()
    except (NetlistError, OSError) as error:
        fail(error)
    functions = cell_functions()
    by_name = {inst.name.lstrip("\\").rstrip(): inst for inst in module.instances}

    for group, spec in GROUPS.items():
        missing = [name for name in spec["registers"] if name not in by_name]
        if missing:
            fail(f"{args.netlist} has no register {missing[0]}")
        leaves = [by_name[name].pins["QN"][0] for name in spec["registers"]]
        gates = pure_nets(module, leaves, functions)
        vectors = samples(3000, len(leaves))
        tables = {}
        for vector in vectors:
            values = {leaf: not bit for leaf, bit in zip(leaves, vector)}
            for net in gates:
                tables.setdefault(net, []).append(evaluate(net, values, gates, functions))
        for leaf, name in zip(leaves, spec["registers"]):
            tables.setdefault(leaf, [not bit for bit in
                                     (vector[spec["registers"].index(name)] for vector in vectors)])
        print(f"{group}: {len(gates)} nets computed from {len(leaves)} registers, {len(vectors)} input values")
        for label, function in spec["functions"].items():
            wanted = [function(vector) for vector in vectors]
            inverse = [not bit for bit in wanted]
            found = [f"{net}" for net, table in sorted(tables.items()) if table == wanted]
            found += [f"{net} (inverse)" for net, table in sorted(tables.items()) if table == inverse]
            if found or not label.startswith("pointer bits"):
                print(f"  {label:<24} {', '.join(found) if found else 'no net'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
