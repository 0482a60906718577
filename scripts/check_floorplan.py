#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ============================================================================
import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
PHYSICAL_CLASSES = {"WELLTAP", "ENDCAP", "SPACER"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_")


# ============================================================================
# Readers
# ============================================================================

def read_settings(path):
    """Returns the plain `set name value` lines of a Tcl settings file."""
    settings = {}
    pattern = re.compile(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{"):
                settings[match.group(1)] = value[1:-1].split()
                continue
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    """Returns macro sizes, classes and pin directions from LEF files."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def def_statements(lines, start, end_marker):
    """Yields the ';'-terminated statements of one DEF section."""
    buffer = []
    index = start
    while index < len(lines):
        line = lines[index]
        if line.startswith(end_marker):
            break
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
        index += 1


def read_def(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    layout = {"components": {}, "pins": {}, "nets": {}, "special": [],
              "blockages": [], "rows": [], "units": 1000.0, "die": None}
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            layout["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            layout["die"] = numbers[:4]
        elif words[0] == "ROW":
            layout["rows"].append(words)
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and len(words) == 3:
            sections[words[0]] = index + 1

    for text in def_statements(lines, sections.get("COMPONENTS", len(lines)), "END COMPONENTS"):
        words = text.split()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        layout["components"][words[1]] = {
            "master": words[2],
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    for text in def_statements(lines, sections.get("PINS", len(lines)), "END PINS"):
        words = text.split()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        layer = re.search(r"\+ LAYER (\w+)", text)
        net = re.search(r"\+ NET (\S+)", text)
        layout["pins"][words[1]] = {
            "net": net.group(1) if net else words[1],
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "layer": layer.group(1) if layer else None,
        }

    for text in def_statements(lines, sections.get("NETS", len(lines)), "END NETS"):
        words = text.split()
        connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)", text))
        layout["nets"][words[1]] = {"connections": connections, "layers": layers}

    for text in def_statements(lines, sections.get("SPECIALNETS", len(lines)), "END SPECIALNETS"):
        for layer, width, points in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+) (\d+) [^(]*((?:\( [-\d* ]+ \)\s*)+)", text):
            coords = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", points)
            layout["special"].append((layer, int(width), coords))
        for layer, x0, y0, x1, y1 in re.findall(r"RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            layout["special"].append((layer, 0, [(x0, y0), (x1, y1)]))

    for text in def_statements(lines, sections.get("BLOCKAGES", len(lines)), "END BLOCKAGES"):
        kind = "PLACEMENT" if "PLACEMENT" in text else re.search(r"LAYER (\w+)", text).group(1)
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            layout["blockages"].append((kind, [int(value) for value in box]))
    return layout


# ============================================================================
# Geometry
# ============================================================================

def component_box(component, macros, units):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x / units, y / units, x / units + width, y / units + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def special_boxes(layout):
    units = layout["units"]
    for layer, width, coords in layout["special"]:
        if width == 0 and len(coords) == 2:
            (x0, y0), (x1, y1) = coords
            yield layer, (int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units)
            continue
        half = width / 2.0 / units
        previous = None
        for x, y in coords:
            x = previous[0] if x == "*" else int(x) / units
            y = previous[1] if y == "*" else int(y) / units
            if previous is not None or len(coords) == 1:
                last = previous or (x, y)
                yield layer, (min(x, last[0]) - half, min(y, last[1]) - half,
                              max(x, last[0]) + half, max(y, last[1]) + half)
            previous = (x, y)


def pin_edge(location, die, units, slack=0.5):
    x, y = location[0] / units, location[1] / units
    x0, y0, x1, y1 = (value / units for value in die)
    if abs(x - x0) <= slack:
        return "left"
    if abs(x - x1) <= slack:
        return "right"
    if abs(y - y0) <= slack:
        return "bottom"
    if abs(y - y1) <= slack:
        return "top"
    return "inside"


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else 0


# ============================================================================
# Checks
# ============================================================================

class Findings:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, check, text):
        self.failures.append(f"FAIL {check}: {text}")

    def note(self, check, text):
        self.notes.append(f"ok   {check}: {text}")


def check_utilization(layout, macros, settings, findings):
    if "target_utilization" not in settings:
        return
    units = layout["units"]
    cells = 0.0
    blocks = 0.0
    for name, component in layout["components"].items():
        # Spare cells are added after the outline is sized and count apart
        if name.startswith("spare_"):
            continue
        macro = macros.get(component["master"])
        if macro is None:
            findings.fail("utilization", f"no LEF for {component['master']}")
            return
        width, height = macro["size"]
        if macro["class"].startswith("BLOCK"):
            blocks += width * height
        elif not any(word in macro["class"] for word in PHYSICAL_CLASSES) \
                and not component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            cells += width * height
    boxes = []
    for row in layout["rows"]:
        x, y = int(row[3]) / units, int(row[4]) / units
        count, step = int(row[7]), int(row[11]) / units
        boxes.append((x, y, x + count * step))
    row_height = macros_row_height(layout, macros)
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[1] for b in boxes) + row_height)
    area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cells + blocks) / area
    target = settings["target_utilization"]
    margin = settings.get("utilization_margin", 0.03)
    text = f"{100 * utilization:.1f}% against {100 * target:.0f}% +- {100 * margin:.0f} " \
           f"(cells {cells:.0f} um2, macros {blocks:.0f} um2, core {area:.0f} um2)"
    if abs(utilization - target) > margin:
        findings.fail("utilization", text)
    else:
        findings.note("utilization", text)


def macros_row_height(layout, macros):
    for component in layout["components"].values():
        macro = macros.get(component["master"])
        if macro and macro["class"] == "CORE":
            return macro["size"][1]
    return 0.27


def check_orientation(layout, macros, settings, findings, level):
    allowed = {name for name in settings.get("allowed_orients", ["R0", "MY"])}
    units = layout["units"]
    die_mid = (layout["die"][0] + layout["die"][2]) / 2.0 / units
    count = 0
    failed = len(findings.failures)
    for name, component in layout["components"].items():
        macro = macros.get(component["master"], {})
        if not macro.get("class", "").startswith("BLOCK"):
            continue
        count += 1
        orient = ORIENT_NAMES.get(component["orient"], component["orient"])
        if orient not in allowed:
            findings.fail("orientation", f"{name} is {orient}, allowed {sorted(allowed)}")
            continue
        if level == "cluster" and component["master"] == settings.get("tile_master"):
            box = component_box(component, macros, units)
            west = (box[0] + box[2]) / 2.0 < die_mid
            if (orient == "R0") != west:
                findings.fail("orientation", f"{name} is {orient} on the {'west' if west else 'east'} side")
    if len(findings.failures) == failed:
        findings.note("orientation", f"{count} macros in {sorted(allowed)}")


def check_tile_pins(layout, settings, findings):
    units = layout["units"]
    edge = settings.get("pin_edge", "right")
    wrong = [name for name, pin in layout["pins"].items()
             if pin["location"] and pin_edge(pin["location"], layout["die"], units) != edge
             and not name.startswith(("VDD", "VSS"))]
    if wrong:
        findings.fail("pins", f"{len(wrong)} pins off the {edge} edge, such as {', '.join(sorted(wrong)[:5])}")
    else:
        findings.note("pins", f"all signal pins on the {edge} edge")
    clock = layout["pins"].get("core_clk")
    if clock is None or clock["location"] is None:
        findings.fail("pins", "core_clk is not placed")
        return
    y0, y1 = layout["die"][1] / units, layout["die"][3] / units
    offset = abs(clock["location"][1] / units - (y0 + y1) / 2.0)
    if offset > 0.05 * (y1 - y0):
        findings.fail("pins", f"core_clk is {offset:.1f} um from the middle of its edge")
    else:
        findings.note("pins", f"core_clk {offset:.2f} um from the middle of the edge")


def check_cluster_pins(layout, macros, settings, findings):
    units = layout["units"]
    tiles = [component_box(c, macros, units) for c in layout["components"].values()
             if c["master"] == settings.get("tile_master")]
    die_mid = (layout["die"][0] + layout["die"][2]) / 2.0 / units
    spine_x0 = max(box[2] for box in tiles if box[2] <= die_mid + 1.0)
    spine_x1 = min(box[0] for box in tiles if box[0] >= die_mid - 1.0)
    wrong = []
    for name, pin in layout["pins"].items():
        if pin["location"] is None or name.startswith(("VDD", "VSS")):
            continue
        edge = pin_edge(pin["location"], layout["die"], units)
        x = pin["location"][0] / units
        if name.startswith(("ch_", "core_clk")):
            if edge != "bottom" or not spine_x0 <= x <= spine_x1:
                wrong.append(f"{name} ({edge}, x {x:.1f})")
        elif name.startswith("ring_in_"):
            if edge != "left":
                wrong.append(f"{name} ({edge})")
        elif name.startswith("ring_out_"):
            if edge != "right":
                wrong.append(f"{name} ({edge})")
    if wrong:
        findings.fail("pins", f"{len(wrong)} pins on a wrong edge, such as {', '.join(wrong[:5])}")
    else:
        findings.note("pins", f"channel ports within the spine foot {spine_x0:.1f}-{spine_x1:.1f} um, ring west and east")


def check_channels(layout, macros, settings, findings):
    units = layout["units"]
    limit = settings.get("channel_max", 12.0)
    tiles = sorted((component_box(c, macros, units) for c in layout["components"].values()
                    if c["master"] == settings.get("tile_master")), key=lambda box: (box[0], box[1]))
    widest = 0.0
    failed = False
    for number, lower in enumerate(tiles):
        for other in tiles[number + 1:]:
            if overlaps(lower, other):
                findings.fail("channels", f"tiles at ({lower[0]:.1f}, {lower[1]:.1f}) and ({other[0]:.1f}, {other[1]:.1f}) overlap")
                failed = True
        above = [box for box in tiles if box[0] == lower[0] and box[1] >= lower[3]]
        if above:
            gap = min(box[1] for box in above) - lower[3]
            widest = max(widest, gap)
            if gap > limit + 1e-6:
                findings.fail("channels", f"{gap:.2f} um between tiles at x {lower[0]:.1f}, limit {limit}")
                failed = True
    if not failed:
        findings.note("channels", f"widest channel {widest:.2f} um, limit {limit}")


def check_keepout(layout, macros, settings, findings):
    if "keepout_size" not in settings:
        return
    units = layout["units"]
    x0, y0, x1, y1 = (value / units for value in layout["die"])
    half = settings["keepout_size"] / 2.0
    cx = (x0 + x1) / 2.0
    cy = y1 - settings["keepout_depth"] * (y1 - y0)
    keepout = (cx - half, cy - half, cx + half, cy + half)
    blocked = {layer for layer in settings["keepout_layers"]}

    intruders = [name for name, component in layout["components"].items()
                 if component["location"] and component["master"] in macros
                 and overlaps(component_box(component, macros, units), keepout)]
    if intruders:
        findings.fail("keep-out", f"{len(intruders)} instances inside, such as {', '.join(intruders[:5])}")

    covered = {kind for kind, box in layout["blockages"]
               if [value / units for value in box] and
               box[0] / units <= keepout[0] + 1e-3 and box[1] / units <= keepout[1] + 1e-3 and
               box[2] / units >= keepout[2] - 1e-3 and box[3] / units >= keepout[3] - 1e-3}
    missing = sorted((blocked | {"PLACEMENT"}) - covered)
    if missing:
        findings.fail("keep-out", f"no blockage over the keep-out on {', '.join(missing)}")

    wires = [layer for layer, box in special_boxes(layout) if layer in blocked and overlaps(box, keepout)]
    if wires:
        findings.fail("keep-out", f"{len(wires)} supply shapes inside on {', '.join(sorted(set(wires)))}")
    if not intruders and not missing and not wires:
        findings.note("keep-out", "(%.1f %.1f %.1f %.1f) clear and blocked on %s" % (*keepout, ", ".join(sorted(blocked))))


def check_layers(layout, limits, findings):
    top = limits.get("routing", {}).get("top_layer")
    if top is None:
        findings.fail("layers", "the limits file names no routing top_layer")
        return
    limit = layer_number(top)
    high_pins = [name for name, pin in layout["pins"].items()
                 if pin["layer"] and layer_number(pin["layer"]) > limit and not name.startswith(("VDD", "VSS"))]
    high_nets = [name for name, net in layout["nets"].items()
                 if any(layer_number(layer) > limit for layer in net["layers"])]
    if high_pins or high_nets:
        findings.fail("layers", f"{len(high_pins)} pins and {len(high_nets)} nets above {top}")
    else:
        findings.note("layers", f"no signal pin or wire above {top}")


# ============================================================================
# Scan chains
# ============================================================================

class ChainTracer:
    """Follows scan chains through SI and QN, and through buffers and inverters."""

    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.sinks = {}
        self.pin_net = {}
        self.driver = {}
        for net_name, net in layout["nets"].items():
            for component, pin in net["connections"]:
                self.sinks.setdefault(net_name, []).append((component, pin))
                self.pin_net[(component, pin)] = net_name
                master = layout["components"].get(component, {}).get("master")
                if master and macros.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                    self.driver[net_name] = (component, pin)

    def clock_port(self, component):
        net = self.pin_net.get((component, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for comp, pin in self.sinks.get(net, []) if comp == "PIN"]
            if ports:
                return ports[0]
            source = self.driver.get(net)
            if source is None:
                return None
            net = self.pin_net.get((source[0], "CLK")) or self.pin_net.get((source[0], "A"))
        return None

    def buffer_output(self, component, pin):
        master = self.layout["components"].get(component, {}).get("master", "")
        signal_pins = {name: kind for name, kind in self.macros.get(master, {}).get("pins", {}).items()
                       if name not in ("VDD", "VSS")}
        if pin == "A" and signal_pins == {"A": "INPUT", "Y": "OUTPUT"}:
            return self.pin_net.get((component, "Y"))
        return None

    def next_link(self, net, stop_net=None, target=None):
        """Next scan flop, the target pin or the stop net."""
        frontier = [net] if net else []
        for _ in range(8):
            following = []
            for current in frontier:
                if current == stop_net:
                    return "end", None
                for component, pin in self.sinks.get(current, []):
                    if (component, pin) == target:
                        return "end", None
                    if pin == "SI":
                        return "flop", component
                    through = self.buffer_output(component, pin)
                    if through:
                        following.append(through)
            frontier = following
        return "broken", None

    def walk(self, net, limit, stop_net=None, target=None):
        """Flops from net up to the stop net or target pin, or None where the chain breaks."""
        flops = []
        while len(flops) <= limit:
            kind, flop = self.next_link(net, stop_net, target)
            if kind == "end":
                return flops
            if kind == "broken":
                return None
            flops.append(flop)
            net = self.pin_net.get((flop, "QN"))
        return flops

    def port_net(self, name):
        return self.layout["pins"].get(name, {}).get("net")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def block_chain_lengths(path, macros, chains, limit):
    block = ChainTracer(read_def(path), macros)
    lengths = []
    for index in range(chains):
        flops = block.walk(block.port_net(f"scan_in[{index}]"), limit,
                           stop_net=block.port_net(f"scan_out[{index}]"))
        lengths.append(len(flops) if flops is not None else None)
    return lengths


def check_chains(layout, macros, settings, findings, level, block_def):
    tracer = ChainTracer(layout, macros)
    max_flops = int(settings.get("scan_max_flops", 2000))
    sync_patterns = settings.get("synchronizer_first", [])
    if level == "tile":
        chains = int(settings["scan_chains"])
        tiles = []
        tile_chains = 0
    else:
        chains = int(settings["top_ring_chain"]) + 1
        tile_chains = int(settings["tile_chains"])
        tiles = sorted((name for name, component in layout["components"].items()
                        if component["master"] == settings.get("tile_master")), key=natural_key)
    block_lengths = block_chain_lengths(block_def, macros, tile_chains, max_flops) if block_def and tiles else None

    problems = []
    lengths = []
    top_flops = 0
    for index in range(chains):
        in_net = tracer.port_net(f"scan_in[{index}]")
        out_net = tracer.port_net(f"scan_out[{index}]")
        if in_net is None or out_net is None:
            problems.append(f"chain {index} has no scan_in or scan_out port")
            continue
        through_tile = index < len(tiles) * tile_chains
        if through_tile:
            tile = tiles[index // tile_chains]
            bit = index % tile_chains
            flops = tracer.walk(in_net, max_flops, target=(tile, f"scan_in[{bit}]"))
            exit_kind, _ = tracer.next_link(tracer.pin_net.get((tile, f"scan_out[{bit}]")), stop_net=out_net)
            if flops is None or exit_kind != "end":
                problems.append(f"chain {index} does not pass through {tile} chain {bit}")
                continue
        else:
            flops = tracer.walk(in_net, max_flops, stop_net=out_net)
            if flops is None:
                problems.append(f"chain {index} breaks before its scan_out port")
                continue
        top_flops += len(flops)
        length = len(flops)
        if through_tile and block_lengths is not None:
            if block_lengths[bit] is None:
                problems.append(f"chain {bit} of the block layout breaks")
                continue
            length += block_lengths[bit]
        if length > max_flops:
            problems.append(f"chain {index} holds {length} flops, over {max_flops}")
        clocks = {tracer.clock_port(flop) for flop in flops}
        if through_tile:
            clocks.add("core_clk")
        if len(clocks) != 1 or None in clocks:
            problems.append(f"chain {index} mixes clocks {sorted(str(c) for c in clocks)}")
        if not through_tile and flops and any(fnmatch.fnmatchcase(flops[-1], pattern) for pattern in sync_patterns):
            problems.append(f"chain {index} ends on synchronizer stage {flops[-1]}")
        lengths.append(length)

    # Spare flops, with the scan output open, stay off the chains
    spares = sum(1 for name, component in layout["components"].items()
                 if SCAN_FLOP.match(component["master"]) and name.startswith("spare_")
                 and tracer.pin_net.get((name, "QN")) is None)
    scan_total = sum(1 for component in layout["components"].values()
                     if SCAN_FLOP.match(component["master"])) - spares
    if top_flops != scan_total:
        problems.append(f"chains hold {top_flops} of {scan_total} scan flops")
    if tiles and block_lengths is None:
        findings.note("chains", "tile chains counted without the tile layout")
    for problem in problems:
        findings.fail("chains", problem)
    if not problems:
        findings.note("chains", f"{chains} chains, {scan_total} flops at this level, longest chain "
                      f"{max(lengths, default=0)}, {spares} spare flops apart")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Placed layout against floorplan and scan targets")
    parser.add_argument("--level", choices=("tile", "cluster"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block-def", help="placed DEF of the tile, for the length of chains through it")
    args = parser.parse_args()

    # A missing or unreadable input ends the check with 2, a violation with 1
    for path in [args.def_file, args.settings, args.limits, args.lef_dir] + args.lef + \
            ([args.block_def] if args.block_def else []):
        if not os.path.exists(path):
            print(f"FAIL input: {path} does not exist")
            return 2
    try:
        settings = read_settings(args.settings)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        macros = read_lefs(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))) + args.lef)
        layout = read_def(args.def_file)
    except (OSError, ValueError, AttributeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL input: {error}")
        return 2
    if not layout["components"] or layout["die"] is None:
        print(f"FAIL input: {args.def_file} holds no placed design")
        return 2

    findings = Findings()
    check_utilization(layout, macros, settings, findings)
    check_orientation(layout, macros, settings, findings, args.level)
    if args.level == "tile":
        check_tile_pins(layout, settings, findings)
    else:
        check_cluster_pins(layout, macros, settings, findings)
        check_channels(layout, macros, settings, findings)
        check_keepout(layout, macros, settings, findings)
    check_layers(layout, limits, findings)
    check_chains(layout, macros, settings, findings, args.level, args.block_def)

    for line in findings.notes + findings.failures:
        print(line)
    verdict = "FAIL" if findings.failures else "PASS"
    print(f"floorplan {args.level}: {verdict} ({len(findings.failures)} failures)")
    return 1 if findings.failures else 0


if __name__ == "__main__":
    sys.exit(main())
