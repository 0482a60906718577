#!/usr/bin/env python3
# ============================================================================
# pin_map.py : cluster pin groups by edge from the LEF
# ============================================================================
import argparse
import fnmatch
import re
import sys

# First match wins, so the credit pulses leave the request and write groups
GROUPS = (
    ("ch_rd_credit", "ch_rd_credit"),
    ("ch_*_credit", "ch_req_credit, ch_wr_credit"),
    ("ch_link_up", "ch_link_up"),
    ("ch_req_*", "ch_req_valid, ch_req_write, ch_req_addr"),
    ("ch_rd_*", "ch_rd_valid, ch_rd_data"),
    ("ch_wr_*", "ch_wr_valid, ch_wr_data"),
    ("core_clk", "core_clk"),
    ("core_rst_n", "core_rst_n"),
    ("scan_en", "scan_en"),
    ("scan_in*", "scan_in"),
    ("scan_out*", "scan_out"),
    ("ring_clk", "ring_clk"),
    ("ring_rst_n", "ring_rst_n"),
    ("ring_in_*", "ring_in_valid, ring_in_data, ring_in_ready"),
    ("ring_out_*", "ring_out_valid, ring_out_data, ring_out_ready"),
)
EDGES = ("south", "west", "east", "north")

SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")
PIN = re.compile(r"^\s*PIN\s+(\S+)")
END_PIN = re.compile(r"^\s*END\s+(\S+)\s*$")
USE = re.compile(r"^\s*USE\s+(\w+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


class InputError(Exception):
    pass


def read_lef(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")

    size = None
    pins = {}
    name = None
    for number, line in enumerate(lines, 1):
        if name is None:
            match = SIZE.match(line)
            if match:
                size = (float(match.group(1)), float(match.group(2)))
                continue
            match = PIN.match(line)
            if match:
                name = match.group(1)
                pins[name] = {"use": None, "shapes": []}
                layer = None
            continue
        match = END_PIN.match(line)
        if match and match.group(1) == name:
            name = None
            continue
        match = USE.match(line)
        if match:
            pins[name]["use"] = match.group(1)
            continue
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if match:
            if layer is None:
                raise InputError(f"{path}:{number}: shape of {name} before any layer")
            pins[name]["shapes"].append((layer, tuple(float(value) for value in match.groups())))

    if size is None:
        raise InputError(f"{path}: no SIZE line")
    if name is not None:
        raise InputError(f"{path}: pin {name} is not closed")
    if not pins:
        raise InputError(f"{path}: no pins")
    return size, pins


# Edge of one pin and its centre along that edge
def place(name, shapes, size):
    width, height = size
    layer, (left, bottom, right, top) = shapes[0]
    if bottom == 0.0:
        return "south", (left + right) / 2, layer
    if top == height:
        return "north", (left + right) / 2, layer
    if left == 0.0:
        return "west", (bottom + top) / 2, layer
    if right == width:
        return "east", (bottom + top) / 2, layer
    raise InputError(f"pin {name} does not touch the outline")


def group_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for pattern, label in GROUPS:
        if fnmatch.fnmatchcase(base, pattern):
            return label
    raise InputError(f"pin {name} is in no group")


def pin_map(size, pins):
    rows = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise InputError(f"pin {name} has no shape")
        edge, position, layer = place(name, pin["shapes"], size)
        row = rows.setdefault((edge, group_of(name)), {"count": 0, "layers": set(), "positions": []})
        row["count"] += 1
        row["layers"].add(layer)
        row["positions"].append(position)
    return sorted(rows.items(), key=lambda item: (EDGES.index(item[0][0]), min(item[1]["positions"])))


def print_table(rows):
    print(".. list-table:: Signal pins by edge")
    print("   :header-rows: 1")
    print("   :widths: 10 42 8 12 14 14")
    print("")
    header = ("Edge", "Ports", "Pins", "Layers", "From (um)", "To (um)")
    for index, cell in enumerate(header):
        print(f"   {'*' if index == 0 else ' '} - {cell}")
    for (edge, label), row in rows:
        ports = ", ".join(f"``{port}``" for port in label.split(", "))
        cells = (edge, ports, str(row["count"]), ", ".join(sorted(row["layers"])),
                 f"{min(row['positions']):.2f}", f"{max(row['positions']):.2f}")
        for index, cell in enumerate(cells):
            print(f"   {'*' if index == 0 else ' '} - {cell}")


def main():
    parser = argparse.ArgumentParser(description="Cluster pin groups by edge, as an RST table")
    parser.add_argument("lef", nargs="?", default="build/cluster/abstract/mttkrp_cluster.lef")
    arguments = parser.parse_args()
    try:
        size, pins = read_lef(arguments.lef)
        rows = pin_map(size, pins)
    except InputError as error:
        print(f"pin_map: {error}", file=sys.stderr)
        return 1
    print_table(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
