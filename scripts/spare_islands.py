#!/usr/bin/env python3
# ============================================================================
# spare_islands.py : spare-cell islands listed and checked from a DEF
# ============================================================================
import argparse
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

REACH_UM = 50.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLOPS = ("DFF", "SDF", "ASYNC_DFF")
FOLLOWED_PINS = {"ICG": "CLK", "BUF": "A", "INV": "A", "CKINV": "A", "HB": "A"}

LEVELS = {
    "tile": {"lefs": []},
    "cluster": {"lefs": ["build/tile/abstract/mttkrp_tile.lef"]},
}

MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", re.MULTILINE | re.DOTALL)
SIZE = re.compile(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")
CLASS = re.compile(r"^\s*CLASS\s+(\w+)", re.MULTILINE)
DIRECTION = re.compile(r"\bDIRECTION\s+(\w+)")
USE = re.compile(r"\bUSE\s+(\w+)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SPARE_NAME = re.compile(r"^(?P<island>.+?_\d+)_(?P<cell>[A-Za-z0-9]+)_(?P<index>\d+)$")


class InputError(Exception):
    pass


def fail(message):
    print(f"ERROR: {message}")
    print("FAIL: spare islands could not be checked")
    sys.exit(2)


# ============================================================================
# Readers
# ============================================================================
def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in MACRO.findall(text):
            size = SIZE.search(body)
            kind = CLASS.search(body)
            pins = {}
            for pin, pin_body in PIN.findall(body):
                direction = DIRECTION.search(pin_body)
                use = USE.search(pin_body)
                pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                             "class": kind.group(1) if kind else "CORE", "pins": pins}
    return masters


def statements(lines, start, end_marker):
    text = []
    for line in lines[start:]:
        stripped = line.strip()
        if stripped.startswith(end_marker):
            break
        if stripped.startswith("-") and text:
            raise InputError(f"statement without ';' before: {stripped[:60]}")
        if not stripped:
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    units = None
    sections = {}
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) >= 4:
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
            sections[words[0]] = number + 1
    if units is None:
        raise InputError(f"{path} has no UNITS line")
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            raise InputError(f"{path} has no {section} section")

    components = {}
    for text in statements(lines, sections["COMPONENTS"], "END COMPONENTS"):
        match = COMPONENT.match(text)
        if not match:
            raise InputError(f"unread component: {text[:80]}")
        placement = PLACEMENT.search(text)
        location = (int(placement.group(2)) / units, int(placement.group(3)) / units) if placement else None
        components[match.group(1)] = {"master": match.group(2), "location": location,
                                      "orient": placement.group(4) if placement else None}

    nets = {}
    for text in statements(lines, sections["NETS"], "END NETS"):
        match = re.match(r"^-\s+(\S+)\s*(.*)$", text)
        if not match:
            raise InputError(f"unread net: {text[:80]}")
        name, rest = match.groups()
        head = rest.split(" + ", 1)
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        nets[name] = {"pins": CONNECTION.findall(head[0]), "use": use.group(1) if use else "SIGNAL"}
    return components, nets


def read_settings(path):
    with open(path) as handle:
        text = handle.read()
    values = {}
    for key in ("spare_prefix", "spare_tie_cell"):
        match = re.search(rf"^set\s+{key}\s+(\S+)", text, re.MULTILINE)
        if not match:
            raise InputError(f"{path} sets no {key}")
        values[key] = match.group(1)
    match = re.search(r"^set\s+spare_mix\s+\{(.*?)\}", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise InputError(f"{path} sets no spare_mix")
    words = match.group(1).split()
    if len(words) % 2:
        raise InputError("spare_mix is not a list of cell and count pairs")
    mix = Counter()
    for cell, count in zip(words[::2], words[1::2]):
        mix[cell] += int(count)
    mix[values["spare_tie_cell"]] += 1
    values["mix"] = mix
    return values


# Every cell that the level's metal-only fix connects, from its connection list
def metal_fix_cells(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set\s+metal_connections\s+\{(.*?)^\}", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise InputError(f"{path} sets no metal_connections")
    words = re.findall(r"\{[^}]*\}|\S+", match.group(1))
    if not words or len(words) % 3:
        raise InputError(f"{path}: metal_connections is not a list of instance, pin and net")
    return set(words[::3])


# Spare cells that the level's metal-only fix connects
def read_metal_fix(path, prefix):
    if path is None or not os.path.exists(path):
        return set()
    return {name for name in metal_fix_cells(path) if name.startswith(prefix)}


# ============================================================================
# Layout model
# ============================================================================
class Layout:
    def __init__(self, components, nets, masters):
        self.components = components
        self.nets = nets
        self.masters = masters
        self.pin_net = {}
        self.drivers = {}
        for name, net in nets.items():
            for inst, pin in net["pins"]:
                self.pin_net[(inst, pin)] = name
                if inst == "PIN" or self.direction(inst, pin) == "OUTPUT":
                    self.drivers[name] = (inst, pin)

    def master(self, inst):
        name = self.components[inst]["master"]
        if name not in self.masters:
            raise InputError(f"master {name} of {inst} is in no LEF")
        return self.masters[name]

    def direction(self, inst, pin):
        if inst not in self.components:
            raise InputError(f"net pin on unknown component {inst}")
        pins = self.master(inst)["pins"]
        if pin not in pins:
            raise InputError(f"{inst} has no pin {pin}")
        return pins[pin][0]

    def centre(self, inst):
        component = self.components[inst]
        width, height = self.master(inst)["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        return x + width / 2, y + height / 2

    def is_logic(self, inst):
        component = self.components[inst]
        master = self.master(inst)
        return (component["location"] is not None and master["class"] == "CORE"
                and not component["master"].startswith(PHYSICAL))

    # Clock port and first clock gate behind a net, through buffers and gates
    def clock_root(self, net):
        gate = None
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return "undriven", gate
            inst, pin = driver
            if inst == "PIN":
                return pin, gate
            master = self.components[inst]["master"]
            follow = next((p for prefix, p in FOLLOWED_PINS.items() if master.startswith(prefix)), None)
            if follow is None:
                return master, gate
            if master.startswith("ICG") and gate is None:
                gate = inst
            net = self.pin_net.get((inst, follow))
            if net is None:
                return "open", gate
        return "too deep", gate


# ============================================================================
# Checks
# ============================================================================
def spare_islands(layout, prefix):
    islands = defaultdict(list)
    for name in layout.components:
        if name.startswith(prefix):
            match = SPARE_NAME.match(name)
            if not match:
                raise InputError(f"spare {name} does not follow the island naming")
            islands[match.group("island")].append(name)
    return islands


def island_faults(layout, island, members, settings, used):
    faults = []
    tie_cell = settings["spare_tie_cell"]
    members = set(members)

    found = Counter(layout.components[m]["master"] for m in members)
    if found != settings["mix"]:
        missing = settings["mix"] - found
        extra = found - settings["mix"]
        parts = [f"missing {c} x{n}" for c, n in sorted(missing.items())]
        parts += [f"unexpected {c} x{n}" for c, n in sorted(extra.items())]
        faults.append(f"{island}: mix differs: " + ", ".join(parts))

    for inst in sorted(members):
        if layout.components[inst]["location"] is None:
            faults.append(f"{inst} is not placed")
        if inst in used:
            faults += used_spare_faults(layout, inst)
            continue
        for pin, (direction, use) in layout.master(inst)["pins"].items():
            if use in ("POWER", "GROUND"):
                continue
            net = layout.pin_net.get((inst, pin))
            others = [] if net is None else [p for p in layout.nets[net]["pins"] if p != (inst, pin)]
            if direction == "INPUT":
                driver = layout.drivers.get(net) if net else None
                if driver is None:
                    faults.append(f"{inst}/{pin} is not tied")
                elif driver[0] not in members or layout.components[driver[0]]["master"] != tie_cell:
                    faults.append(f"{inst}/{pin} is driven by {driver[0]}/{driver[1]}, not by its island's tie")
                continue
            tie_output = layout.components[inst]["master"] == tie_cell and others
            if not others:
                continue
            if tie_output:
                strangers = [p for p in others if p[0] not in members or layout.direction(*p) != "INPUT"]
                for stranger in strangers[:3]:
                    faults.append(f"tie {inst}/{pin} reaches {stranger[0]}/{stranger[1]} outside its island's inputs")
            else:
                faults.append(f"{inst}/{pin} is not open: net {net} reaches {others[0][0]}/{others[0][1]}")
    return faults


# A spare that the metal fix lists must be driven on every input and read
def used_spare_faults(layout, inst):
    faults = []
    read = False
    for pin, (direction, use) in layout.master(inst)["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        net = layout.pin_net.get((inst, pin))
        if direction == "INPUT":
            if net is None or layout.drivers.get(net) is None:
                faults.append(f"{inst}/{pin} is used by the metal fix but not driven")
        elif net is not None and any(p != (inst, pin) for p in layout.nets[net]["pins"]):
            read = True
    if not read:
        faults.append(f"{inst} is listed by the metal fix but its output is open")
    return faults


# Island table for the integration notes, generated from the final layout
def write_rst(path, level, def_file, site_list, islands, reach, clocks, leaves, roots):
    lines = [f".. Generated by scripts/spare_islands.py {level} --rst from {def_file}; do not edit.", ""]
    lines.append(f".. list-table:: Spare islands of the {level}")
    lines.append("   :header-rows: 1")
    lines.append("")
    lines.append("   * - Island")
    lines.append("     - Centre (um)")
    lines.append("     - Reach (um)")
    for clock in clocks:
        lines.append(f"     - Nearest ``{clock}`` leaf (gate)")
    for island, (sx, sy) in site_list:
        lines.append(f"   * - ``{island}``")
        lines.append(f"     - {sx:.2f}, {sy:.2f}")
        lines.append(f"     - {reach[island]:.1f}")
        for clock in clocks:
            distance, net = min((math.hypot(px - sx, py - sy), n) for (px, py), n in leaves[clock])
            gate = roots[net][1] or "free-running"
            lines.append(f"     - ``{net}`` ({gate}, {distance:.1f} um)")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="List the spare-cell islands of a layout and check them.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", help="layout (default: the level's final DEF)")
    parser.add_argument("--settings", help="layout settings (default: the level's)")
    parser.add_argument("--lef", action="append", help="LEF besides the platform's cell and macro LEFs")
    parser.add_argument("--out", help="island list (default: beside the DEF, reports/spare_islands.rpt)")
    parser.add_argument("--rst", help="also write the island table as reStructuredText to this file")
    parser.add_argument("--metal-fix", help="connection list of the metal-only fix (default: the level's, if any)")
    args = parser.parse_args()

    def_file = args.def_file or f"build/{args.level}/final/final.def"
    settings_file = args.settings or f"flow/{args.level}/settings.tcl"
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    lefs += args.lef if args.lef is not None else LEVELS[args.level]["lefs"]
    out_file = args.out or os.path.join(os.path.dirname(def_file), "reports", "spare_islands.rpt")
    metal_fix = args.metal_fix or f"flow/{args.level}/metal_fix.tcl"

    try:
        for path in [def_file, settings_file] + lefs:
            if not os.path.exists(path):
                raise InputError(f"missing {path}")
        settings = read_settings(settings_file)
        masters = read_lefs(lefs)
        components, nets = read_def(def_file)
        layout = Layout(components, nets, masters)
        islands = spare_islands(layout, settings["spare_prefix"])
        used = read_metal_fix(metal_fix if args.metal_fix or os.path.exists(metal_fix) else None,
                              settings["spare_prefix"])
        logic = [n for n in components if not n.startswith(settings["spare_prefix"]) and layout.is_logic(n)]
        faults = [f"{name} is listed by the metal fix but is no spare of this layout"
                  for name in sorted(used) if name not in components]
        sites = {}
        for island, members in sorted(islands.items()):
            faults += island_faults(layout, island, members, settings, used)
            points = [layout.centre(m) for m in members if components[m]["location"] is not None]
            if points:
                sites[island] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    except (InputError, OSError) as error:
        fail(error)
    if not logic:
        fail(f"{def_file} has no placed logic cell")
    if not islands:
        print(f"FAIL: {def_file} has no spare cell named {settings['spare_prefix']}*")
        return 1

    # Reach from every placed cell to its nearest island
    site_list = list(sites.items())
    worst = (0.0, None, None)
    beyond = []
    for inst in logic:
        x, y = layout.centre(inst)
        distance, island = min((math.hypot(x - sx, y - sy), name) for name, (sx, sy) in site_list)
        if distance > worst[0]:
            worst = (distance, inst, island)
        if distance > REACH_UM:
            beyond.append((distance, inst, island))
    for distance, inst, island in sorted(beyond, reverse=True)[:5]:
        faults.append(f"{inst} lies {distance:.1f} um from the nearest island {island}")
    if len(beyond) > 5:
        faults.append(f"{len(beyond)} cells in all lie beyond {REACH_UM:.0f} um of an island")

    # Nearest leaf clock net of each clock, for the spare flops
    leaves = defaultdict(list)
    roots = {}
    for inst in logic:
        if not components[inst]["master"].startswith(FLOPS):
            continue
        net = layout.pin_net.get((inst, "CLK"))
        if net is None:
            continue
        if net not in roots:
            roots[net] = layout.clock_root(net)
        leaves[roots[net][0]].append((layout.centre(inst), net))
    clocks = sorted(c for c in leaves if c in ("core_clk", "ring_clk")) or sorted(leaves)

    spare_count = sum(len(m) for m in islands.values())
    lines = [f"Spare islands of {def_file}, checked against {settings_file}.", ""]
    lines.append("Mix of each island: " + ", ".join(f"{c} {n}" for c, n in sorted(settings["mix"].items())) + ".")
    lines.append(f"Inputs tie to the island's {settings['spare_tie_cell']} net, outputs stay open.")
    lines.append("")
    header = f"{'island':<10} {'x_um':>8} {'y_um':>8} {'cells':>5} {'used':>4}  {'reach_um':>8}"
    for clock in clocks:
        header += f"  {'nearest ' + clock + ' leaf (gate, distance um)':<60}"
    lines.append(header)
    reach = defaultdict(float)
    for inst in logic:
        x, y = layout.centre(inst)
        distance, island = min((math.hypot(x - sx, y - sy), name) for name, (sx, sy) in site_list)
        reach[island] = max(reach[island], distance)
    for island, (sx, sy) in site_list:
        taken = sum(1 for m in islands[island] if m in used)
        line = f"{island:<10} {sx:8.2f} {sy:8.2f} {len(islands[island]):5d} {taken:4d}  {reach[island]:8.1f}"
        for clock in clocks:
            distance, net = min((math.hypot(px - sx, py - sy), n) for (px, py), n in leaves[clock])
            gate = roots[net][1] or "free-running"
            line += f"  {net + ' (' + gate + ', ' + format(distance, '.1f') + ')':<60}"
        lines.append(line)
    lines.append("")
    types = Counter(components[m]["master"] for members in islands.values() for m in members)
    lines.append("Spare cells by type: " + ", ".join(f"{c} {n}" for c, n in sorted(types.items())) + ".")
    lines.append("")
    if used:
        lines.append(f"Cells used by the metal fix in {metal_fix}, and what their islands have left:")
        for island in sorted(islands):
            taken = sorted(m for m in islands[island] if m in used)
            if not taken:
                continue
            left = Counter(components[m]["master"] for m in islands[island] if m not in used)
            lines.append(f"  {island}: used " + ", ".join(taken))
            lines.append(f"  {' ' * len(island)}  left " + ", ".join(f"{c} {n}" for c, n in sorted(left.items())))
    else:
        lines.append("No spare cell is used.")

    os.makedirs(os.path.dirname(out_file) or ".", exist_ok=True)
    with open(out_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.rst:
        write_rst(args.rst, args.level, def_file, site_list, islands, reach, clocks, leaves, roots)
    print("\n".join(lines))
    print(f"island list written to {out_file}")

    for fault in faults[:40]:
        print(f"  fault {fault}")
    share = 100.0 * spare_count / len(logic)
    print(f"FIGURE spare_islands {len(islands)}")
    print(f"FIGURE spare_cells {spare_count}")
    print(f"FIGURE spare_used {len(used)}")
    print(f"FIGURE spare_share_pct {share:.2f}")
    print(f"FIGURE spare_reach_um {worst[0]:.1f}")
    verdict = "PASS" if not faults else "FAIL"
    print(f"{verdict}: {len(islands)} islands, {spare_count} spares ({share:.2f}% of {len(logic)} placed cells), "
          f"{len(used)} used by the metal fix, "
          f"farthest cell {worst[0]:.1f} um from an island (limit {REACH_UM:.0f} um), {len(faults)} faults")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
