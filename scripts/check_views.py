#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views read back against layout and timing
# ============================================================================
"""Reads the hand-off views of one level back against each other.

Needs a Python with the klayout module, and sta. Exits 1 on a mismatch and 2
when a view, tool or section is missing or cannot be read.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

TOP = {"tile": "mttkrp_tile", "cluster": "mttkrp_cluster"}
CORNERS = ("SS", "TT", "FF")
LEF_GRID_UM = 0.001
TIMING_TOLERANCE_PS = 10.0

# Ports under exceptions are left out of the timing comparison, which works
# from the clock period: the raw resets have a set_max_delay and no hold, and
# the scan ports are multicycle paths.
SKIPPED_PORTS = re.compile(r"^(core_rst_n|ring_rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")


class Unchecked(Exception):
    """A view, tool or section that the check needs is missing."""


# ============================================================================
# LEF
# ============================================================================
def read_lef(path, macro):
    text = Path(path).read_text()
    found = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$",
                      text, re.M | re.S)
    if not found:
        raise Unchecked(f"{path}: no MACRO {macro}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Unchecked(f"{path}: MACRO {macro} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    foreign = re.search(r"^\s*FOREIGN\s+(\S+)", body, re.M)
    macro_view = {
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "foreign": foreign.group(1) if foreign else None,
        "pins": {},
    }
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        if pin.group(3) != name:
            raise Unchecked(f"{path}: PIN {name} ends as {pin.group(3)}")
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise Unchecked(f"{path}: PIN {name} has an unread line: {line.strip()}")
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] in ("POLYGON", "PATH", "VIA"):
                raise Unchecked(f"{path}: PIN {name} has a {words[0]}, which this check does not read")
        macro_view["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    if not macro_view["pins"]:
        raise Unchecked(f"{path}: MACRO {macro} has no pins")
    return macro_view


# ============================================================================
# GDS
# ============================================================================
def layer_map(tech_file):
    text = Path(tech_file).read_text()
    found = re.search(r"<layer-map>layer_map\(([^<]*'M1 : [^<]*)\)</layer-map>", text)
    if not found:
        raise Unchecked(f"{tech_file}: no layer map with M1")
    names = {}
    for entry in re.findall(r"'([^']+)'", found.group(1)):
        name, _, number = entry.partition(" : ")
        layer, _, datatype = number.partition("/")
        names[name.strip()] = (int(layer), int(datatype))
    return names


def read_gds(path, top, layers):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    if cell is None:
        raise Unchecked(f"{path}: no cell {top}")
    if "DIEAREA" not in layers:
        raise Unchecked("the layer map has no DIEAREA")
    metals = sorted({name.split(".")[0] for name in layers if name.endswith(".PIN")})
    view = {"dbu": layout.dbu, "bbox": cell.dbbox(), "outline": [], "pins": {}, "labels": []}

    die = layout.find_layer(*layers["DIEAREA"])
    if die is not None:
        view["outline"] = [shape.dbbox() for shape in cell.shapes(die).each() if not shape.is_text()]
    for metal in metals:
        pin_layer = layout.find_layer(*layers[f"{metal}.PIN"])
        if pin_layer is not None:
            shapes = []
            for shape in cell.shapes(pin_layer).each():
                if shape.is_text():
                    continue
                if not (shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())):
                    raise Unchecked(f"{path}: a {metal} pin shape is no rectangle: {shape}")
                shapes.append(shape.dbbox())
            view["pins"][metal] = shapes
        label_layer = layout.find_layer(*layers[f"{metal}.LABEL"]) if f"{metal}.LABEL" in layers else None
        if label_layer is not None:
            for shape in cell.shapes(label_layer).each():
                if shape.is_text():
                    position = shape.dtext.trans.disp
                    view["labels"].append((shape.dtext.string, metal, position.x, position.y))
    return view


def box_text(box):
    return "(" + ", ".join(f"{value:.4f}" for value in box) + ")"


def boxes_equal(first, second, tolerance):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def check_lef(level, lef, gds, ports, failures):
    figures = []
    width, height = lef["size"]
    x0, y0 = (-lef["origin"][0] + 0.0, -lef["origin"][1] + 0.0)
    outline = (x0, y0, x0 + width, y0 + height)
    tolerance = LEF_GRID_UM / 2 + gds["dbu"]

    # Outline
    if lef["foreign"] not in (None, TOP[level]):
        failures.append(f"LEF FOREIGN {lef['foreign']} is not {TOP[level]}")
    box = gds["bbox"]
    bbox = (box.left, box.bottom, box.right, box.top)
    if not boxes_equal(outline, bbox, tolerance):
        failures.append(f"LEF outline {box_text(outline)} against the GDS bounding box {box_text(bbox)}")
    if len(gds["outline"]) != 1:
        failures.append(f"GDS has {len(gds['outline'])} die-area shapes, not one")
    else:
        die = gds["outline"][0]
        die_box = (die.left, die.bottom, die.right, die.top)
        if not boxes_equal(outline, die_box, tolerance):
            failures.append(f"LEF outline {box_text(outline)} against the GDS die area {box_text(die_box)}")
    figures.append(f"outline {width:.3f} x {height:.3f} um, GDS bounding box "
                   f"{bbox[2] - bbox[0]:.3f} x {bbox[3] - bbox[1]:.3f} um")

    # Signal pins by label
    labels = {}
    for name, metal, x, y in gds["labels"]:
        labels.setdefault(name, []).append((metal, x, y))
    used = {metal: set() for metal in gds["pins"]}
    worst = 0.0
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    power = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for name, pin in sorted(signal.items()):
        found = labels.get(name, [])
        if len(pin["shapes"]) != 1:
            failures.append(f"pin {name}: {len(pin['shapes'])} LEF shapes, not one")
            continue
        layer, rect = pin["shapes"][0]
        if len(found) != 1:
            failures.append(f"pin {name}: {len(found)} GDS labels, not one")
            continue
        metal, x, y = found[0]
        if metal != layer:
            failures.append(f"pin {name}: LEF layer {layer}, GDS label on {metal}")
            continue
        holding = [index for index, shape in enumerate(gds["pins"].get(metal, []))
                   if shape.left <= x <= shape.right and shape.bottom <= y <= shape.top]
        if len(holding) != 1:
            failures.append(f"pin {name}: label at ({x:.3f}, {y:.3f}) on {len(holding)} {metal} pin shapes")
            continue
        shape = gds["pins"][metal][holding[0]]
        gds_rect = (shape.left, shape.bottom, shape.right, shape.top)
        offset = max(abs(a - b) for a, b in zip(rect, gds_rect))
        worst = max(worst, offset)
        if offset > tolerance:
            failures.append(f"pin {name}: LEF {layer} {box_text(rect)} against GDS {box_text(gds_rect)}")
        used[metal].add(holding[0])
    for name in sorted(set(labels) - set(lef["pins"])):
        failures.append(f"GDS label {name} has no LEF pin")
    figures.append(f"{len(signal)} signal pins against {sum(len(v) for v in labels.values())} GDS labels, "
                   f"worst shape offset {worst:.4f} um")

    # Supply pins by area
    import klayout.db as db

    grid = round(1 / gds["dbu"])
    sliver = max(1, round(LEF_GRID_UM / 2 * grid))

    def region(rects):
        merged = db.Region()
        for left, bottom, right, top in rects:
            merged.insert(db.Box(round(left * grid), round(bottom * grid), round(right * grid), round(top * grid)))
        return merged.merged()

    claimed = {metal: db.Region() for metal in gds["pins"]}
    supply_area = 0.0
    for name, pin in sorted(power.items()):
        if name not in labels:
            failures.append(f"supply pin {name} has no GDS label")
        for metal in sorted({layer for layer, _ in pin["shapes"]}):
            lef_region = region(rect for layer, rect in pin["shapes"] if layer == metal)
            free = [(s.left, s.bottom, s.right, s.top) for index, s in enumerate(gds["pins"].get(metal, []))
                    if index not in used.get(metal, set())]
            gds_region = region(free).interacting(lef_region)
            difference = (lef_region ^ gds_region).sized(-sliver)
            if not difference.is_empty():
                failures.append(f"supply pin {name} on {metal}: LEF and GDS differ over "
                                f"{difference.area() / grid ** 2:.3f} um2")
            claimed.setdefault(metal, db.Region())
            claimed[metal] += gds_region
            supply_area += lef_region.area() / grid ** 2
    for metal, shapes in gds["pins"].items():
        free = [(s.left, s.bottom, s.right, s.top) for index, s in enumerate(shapes) if index not in used[metal]]
        left_over = (region(free) - claimed[metal]).sized(-sliver)
        if not left_over.is_empty():
            failures.append(f"{metal}: GDS pin shapes over {left_over.area() / grid ** 2:.3f} um2 belong to no LEF pin")
    figures.append(f"{len(power)} supply pins ({', '.join(sorted(power))}) compared by area, {supply_area:.1f} um2")

    # LEF pins against the netlist
    bits = port_bits(ports)
    lef_directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    for name in sorted(set(bits) - set(signal)):
        failures.append(f"netlist port {name} has no LEF pin")
    for name in sorted(set(signal) - set(bits)):
        failures.append(f"LEF pin {name} is no netlist port")
    for name in sorted(set(signal) & set(bits)):
        if lef_directions.get(signal[name]["direction"]) != bits[name]:
            failures.append(f"LEF pin {name} is {signal[name]['direction']}, the netlist says {bits[name]}")
    figures.append(f"{len(bits)} netlist port bits against LEF pins")
    return figures


# ============================================================================
# Netlist
# ============================================================================
def read_ports(path, top):
    ports = {}
    inside = False
    statement = ""
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                    inside = True
                    statement = line
                    if ";" not in line:
                        continue
                    statement = ""
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split(";")[0].split()
            statement = ""
            if not words or words[0] not in ("input", "output", "inout"):
                if words and words[0] not in ("wire",) and ports:
                    break
                continue
            direction = words[0]
            rest = " ".join(words[1:])
            bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            msb, lsb, names = (int(bus.group(1)), int(bus.group(2)), bus.group(3)) if bus else (None, None, rest)
            for name in names.replace(",", " ").split():
                ports[name] = (direction, msb, lsb)
    if not ports:
        raise Unchecked(f"{path}: no ports of module {top}")
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


# ============================================================================
# Liberty
# ============================================================================
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s:;(){},"]+|[:;(){},]')


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = [token[1:-1] if token.startswith('"') else token for token in LIBERTY_TOKEN.findall(text)]
    position = 0

    def parse_group(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            key = token
            position += 1
            if tokens[position] == ":":
                group.attrs[key] = tokens[position + 1]
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position])
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(Group(key, args)))
                else:
                    group.attrs.setdefault(key, args)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise Unchecked(f"{path}: unread Liberty text near '{key} {tokens[position]}'")
        return group

    root = parse_group(Group("root", []))
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Unchecked(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_cell(library, top, path):
    cells = [cell for cell in library.find("cell") if cell.name() == top]
    if len(cells) != 1:
        raise Unchecked(f"{path}: {len(cells)} cells named {top}")
    return cells[0]


def liberty_ports(library, cell):
    types = {group.name(): group for group in library.find("type")}
    ports = {}
    pins = {}
    for pin in cell.find("pin"):
        ports[pin.name()] = (pin.attrs.get("direction"), None, None)
        pins[pin.name()] = pin
    for bus in cell.find("bus"):
        kind = types.get(bus.attrs.get("bus_type"))
        if kind is None:
            raise Unchecked(f"bus {bus.name()} has no type {bus.attrs.get('bus_type')}")
        msb, lsb = int(kind.attrs["bit_from"]), int(kind.attrs["bit_to"])
        if int(kind.attrs["bit_width"]) != abs(msb - lsb) + 1:
            raise Unchecked(f"type {kind.name()}: width and bit range disagree")
        ports[bus.name()] = (bus.attrs.get("direction"), msb, lsb)
        for pin in bus.find("pin"):
            pins[pin.name()] = pin
    return ports, pins


def check_liberty(level, corner, library, cell, netlist_ports, failures):
    ports, pins = liberty_ports(library, cell)
    for name in sorted(set(netlist_ports) - set(ports)):
        failures.append(f"{corner}: netlist port {name} is missing from the Liberty")
    for name in sorted(set(ports) - set(netlist_ports)):
        failures.append(f"{corner}: Liberty port {name} is no netlist port")
    for name in sorted(set(ports) & set(netlist_ports)):
        if ports[name] != netlist_ports[name]:
            failures.append(f"{corner}: port {name} is {ports[name]} in the Liberty, {netlist_ports[name]} in the netlist")
    bits = port_bits(netlist_ports)
    for name, pin in pins.items():
        if "[" in name and bits.get(name) != pin.attrs.get("direction"):
            failures.append(f"{corner}: Liberty bit {name} is {pin.attrs.get('direction')}, netlist {bits.get(name)}")
    for name, pin in sorted(pins.items()):
        if not SKIPPED_PORTS.match(name) and pin.attrs.get("clock") != "true" and not pin.find("timing"):
            failures.append(f"{corner}: Liberty pin {name} has no timing arc")
    members = sum(len(bus.find("pin")) for bus in cell.find("bus"))
    widths = sum(abs(msb - lsb) + 1 for _, msb, lsb in ports.values() if msb is not None)
    if members != widths:
        failures.append(f"{corner}: the Liberty buses hold {members} bit pins for {widths} bits")
    buses = sum(1 for _, msb, _ in ports.values() if msb is not None)
    return f"{corner}: {len(ports)} ports ({buses} buses, {len(bits)} bits) against the netlist"


# ============================================================================
# Timing
# ============================================================================
def numbers(text):
    return [float(value) for value in str(text).replace(",", " ").split()]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            share = (point - axis[index]) / (axis[index + 1] - axis[index])
            return index, index + 1, share
    raise ValueError(point)


def table_value(library, table, inputs):
    template = {group.name(): group for group in library.find("lu_table_template")}.get(table.name())
    rows = [numbers(row) for row in (table.attrs["values"] if isinstance(table.attrs["values"], list)
                                     else [table.attrs["values"]])]
    if table.name() == "scalar":
        return rows[0][0]
    if template is None:
        raise Unchecked(f"table template {table.name()} is missing")
    variables = [template.attrs.get(f"variable_{n}") for n in (1, 2) if f"variable_{n}" in template.attrs]
    axes = []
    for n, variable in enumerate(variables, 1):
        axis = table.attrs.get(f"index_{n}", template.attrs.get(f"index_{n}"))
        axes.append(numbers(axis[0] if isinstance(axis, list) else axis))
        if variable not in inputs:
            raise Unchecked(f"table variable {variable} is not read by this check")
    if len(variables) == 1:
        row = rows[0] if len(rows) == 1 else [r[0] for r in rows]
        low, high, share = interpolate(axes[0], inputs[variables[0]])
        return row[low] + share * (row[high] - row[low])
    low1, high1, share1 = interpolate(axes[0], inputs[variables[0]])
    low2, high2, share2 = interpolate(axes[1], inputs[variables[1]])
    near = rows[low1][low2] + share2 * (rows[low1][high2] - rows[low1][low2])
    far = rows[high1][low2] + share2 * (rows[high1][high2] - rows[high1][low2])
    return near + share1 * (far - near)


def view_arcs(library, pins):
    """{(kind, port, clock, edge): value} of the view; outputs need their load."""
    arcs = {}
    for name, pin in pins.items():
        if SKIPPED_PORTS.match(name):
            continue
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type")
            clock = timing.attrs.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                for edge in ("rise", "fall"):
                    for table in timing.find(f"{edge}_constraint"):
                        value = table_value(library, table, {"related_pin_transition": 0.0,
                                                             "constrained_pin_transition": 0.0})
                        arcs[(kind.split("_")[0], name, clock, edge)] = value
            elif kind == "rising_edge":
                which = "early" if "sdf_cond" in timing.attrs else "late"
                for edge in ("rise", "fall"):
                    for table in timing.find(f"cell_{edge}"):
                        arcs[(which, name, clock, edge)] = table
            elif pin.attrs.get("clock") != "true":
                raise Unchecked(f"pin {name}: timing type {kind} is not read by this check")
    return arcs


def run_sta(level, corner, handoff, out, arcs, block_libs):
    arc_file = out / f"arcs_{corner}.txt"
    ports = sorted({("in" if kind in ("setup", "hold") else "out", name, clock)
                    for kind, name, clock, _ in arcs})
    arc_file.write_text("".join(f"{kind} {{{name}}} {clock}\n" for kind, name, clock in ports))
    results = out / f"sta_{corner}.txt"
    results.unlink(missing_ok=True)
    env = dict(os.environ,
               VIEWS_TOP=TOP[level], VIEWS_CORNER=corner,
               VIEWS_NETLIST=str(handoff / f"{TOP[level]}.v"),
               VIEWS_SPEF=str(handoff / f"{corner}.spef"),
               VIEWS_SDC=str(handoff / f"{level}_func_{corner}.sdc"),
               VIEWS_BLOCK_LIBS=" ".join(str(lib) for lib in block_libs),
               VIEWS_ARCS=str(arc_file), VIEWS_OUT=str(results))
    env.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    log = out / f"sta_{corner}.log"
    with open(log, "w") as stream:
        status = subprocess.run(["sta", "-no_init", "-exit", str(Path(__file__).with_name("check_views.tcl"))],
                                env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=1800).returncode
    text = log.read_text()
    if status != 0 or "check_views:" not in text or not results.exists():
        raise Unchecked(f"sta at {corner} stopped (exit {status}), see {log}")
    if re.search(r"^Error", text, re.M):
        raise Unchecked(f"sta at {corner} reported an error, see {log}")
    measured = {}
    for line in results.read_text().splitlines():
        words = line.split()
        if len(words) != 5:
            raise Unchecked(f"{results}: unread line {line}")
        kind, name, clock, edge, value = words
        name = name.strip("{}")
        measured[(kind, name, clock, edge)] = None if value == "none" else float(value)
    return measured


def cell_derates(sdc_file):
    """Design-wide cell delay derates of an SDC, which a top applies to the view's delay arcs."""
    text = Path(sdc_file).read_text()
    derates = {"early": 1.0, "late": 1.0}
    found = re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$", text, re.M)
    if len({kind for kind, _ in found}) != len(found):
        raise Unchecked(f"{sdc_file}: more than one design-wide cell derate of a kind")
    for kind, value in found:
        derates[kind] = float(value)
    return derates


def sample(arcs, count):
    """Up to count ports of each direction and clock, spread over the ports in name order."""
    groups = {}
    for kind, name, clock, _ in arcs:
        direction = "in" if kind in ("setup", "hold") else "out"
        groups.setdefault((direction, clock), set()).add(name)
    chosen = set()
    for names in groups.values():
        ordered = sorted(names, key=lambda name: [int(part) if part.isdigit() else part
                                                  for part in re.split(r"(\d+)", name)])
        if len(ordered) <= count:
            chosen.update(ordered)
        else:
            step = (len(ordered) - 1) / (count - 1)
            chosen.update(ordered[round(index * step)] for index in range(count))
    return {key: value for key, value in arcs.items() if key[1] in chosen}


def check_timing(level, corner, library, cell, handoff, out, block_libs, count, failures):
    _, pins = liberty_ports(library, cell)
    view = view_arcs(library, pins)
    if not view:
        raise Unchecked(f"{corner}: the Liberty has no port arcs")
    view = sample(view, count)
    derates = cell_derates(handoff / f"{level}_func_{corner}.sdc")
    measured = run_sta(level, corner, handoff, out, view, block_libs)
    rows = []
    worst = {}
    for key, table in sorted(view.items()):
        kind, name, clock, edge = key
        if kind in ("late", "early"):
            load = measured.get(("load", name, clock, "-"))
            if load is None:
                failures.append(f"{corner}: no load for {name}")
                continue
            pin_cap = float(pins[name].attrs.get("capacitance", 0.0))
            # The view's delays carry no derate, since the top derates them as cell arcs
            expected = derates[kind] * table_value(library, table, {"input_net_transition": 0.0,
                                                                    "total_output_net_capacitance": load + pin_cap})
        else:
            expected = table
        found = measured.get(key)
        if found is None:
            failures.append(f"{corner}: {kind} {name} {edge} against {clock}: the view has {expected:.1f} ps, "
                            f"the routed design no path")
            continue
        difference = expected - found
        rows.append((kind, name, clock, edge, expected, found, difference))
        if abs(difference) > TIMING_TOLERANCE_PS:
            failures.append(f"{corner}: {kind} {name} {edge} against {clock}: view {expected:.1f} ps, "
                            f"routed {found:.1f} ps, {difference:+.1f} ps")
        if kind not in worst or abs(difference) > abs(worst[kind][6]):
            worst[kind] = (kind, name, clock, edge, expected, found, difference)
    with open(out / f"timing_{corner}.txt", "w") as table_file:
        table_file.write(f"{'kind':6} {'port':24} {'clock':9} {'edge':5} {'view ps':>9} {'routed ps':>10} {'diff ps':>8}\n")
        for row in rows:
            table_file.write(f"{row[0]:6} {row[1]:24} {row[2]:9} {row[3]:5} {row[4]:9.2f} {row[5]:10.2f} {row[6]:+8.2f}\n")
    lines = []
    for kind in ("setup", "hold", "late", "early"):
        count = sum(1 for row in rows if row[0] == kind)
        if kind in worst:
            _, name, clock, edge, expected, found, difference = worst[kind]
            lines.append(f"{corner} {kind:5} {count:4} arcs, worst {difference:+6.2f} ps at {name} {edge} "
                         f"({clock}: view {expected:.1f}, routed {found:.1f})")
        else:
            failures.append(f"{corner}: no {kind} arcs compared")
    return lines


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=sorted(TOP))
    parser.add_argument("--handoff", default="build/handoff", help="hand-off folder holding LEVEL/")
    parser.add_argument("--out", default="build/views", help="folder for the check's own files")
    parser.add_argument("--lef", help="LEF to check in place of the hand-off's")
    parser.add_argument("--parts", default="lef,liberty,timing",
                        help="lef: against the GDS and netlist; liberty: against the netlist; "
                             "timing: against the routed netlist and SPEF")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--ports", type=int, default=8, help="ports timed of each direction and clock")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                                                       "KLayout", "asap7.lyt"))
    args = parser.parse_args()

    level, top = args.level, TOP[args.level]
    handoff = Path(args.handoff) / level
    out = Path(args.out) / level
    out.mkdir(parents=True, exist_ok=True)
    parts = args.parts.split(",")
    corners = args.corners.split(",")
    failures = []
    report = []
    try:
        views = [handoff / f"{top}.gds", handoff / f"{top}.lef", handoff / f"{top}.v"]
        views += [handoff / f"{level}_{mode}_{corner}.sdc" for mode in ("func", "scan_shift") for corner in CORNERS]
        views += [handoff / f"{top}_{corner}.lib" for corner in CORNERS]
        views += [handoff / f"{corner}.spef" for corner in CORNERS]
        missing = [str(view) for view in views if not view.is_file() or view.stat().st_size == 0]
        if missing:
            raise Unchecked("missing views: " + " ".join(missing))
        block_libs = {corner: [] for corner in CORNERS}
        if level == "cluster":
            for corner in CORNERS:
                block = Path(args.handoff) / "tile" / f"mttkrp_tile_{corner}.lib"
                if not block.is_file():
                    raise Unchecked(f"missing tile view {block}, which the cluster's timing needs")
                block_libs[corner] = [block]

        netlist_ports = read_ports(handoff / f"{top}.v", top)

        if "lef" in parts:
            lef_file = Path(args.lef) if args.lef else handoff / f"{top}.lef"
            if not lef_file.is_file():
                raise Unchecked(f"missing LEF {lef_file}")
            lef = read_lef(lef_file, top)
            gds = read_gds(handoff / f"{top}.gds", top, layer_map(args.tech))
            for line in check_lef(level, lef, gds, netlist_ports, failures):
                report.append(f"{level} lef      {line}")

        for corner in corners:
            if "liberty" not in parts and "timing" not in parts:
                break
            lib_file = handoff / f"{top}_{corner}.lib"
            library = read_liberty(lib_file)
            cell = liberty_cell(library, top, lib_file)
            if "liberty" in parts:
                report.append(f"{level} liberty  " + check_liberty(level, corner, library, cell, netlist_ports, failures))
            if "timing" in parts:
                for line in check_timing(level, corner, library, cell, handoff, out, block_libs[corner],
                                         args.ports, failures):
                    report.append(f"{level} timing   {line}")
    except Unchecked as error:
        for line in report:
            print(line)
        print(f"FAIL {level} views: {error}")
        return 2
    except Exception as error:  # a crash is no pass
        for line in report:
            print(line)
        print(f"FAIL {level} views: the check stopped: {type(error).__name__}: {error}")
        return 2

    for line in report:
        print(line)
    for failure in failures:
        print(f"  mismatch: {failure}")
    if failures:
        print(f"FAIL {level} views: {len(failures)} mismatches, the first: {failures[0]}")
        return 1
    within = f"; timing within {TIMING_TOLERANCE_PS:.0f} ps" if "timing" in parts else ""
    print(f"PASS {level} views: {', '.join(parts)} at {', '.join(corners)}{within}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
