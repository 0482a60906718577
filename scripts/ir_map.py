#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static IR drop maps from a sign-off run
# ============================================================================
import argparse
import csv
import glob
import json
import math
import os
import re
import sys
import tomllib

NETS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
LAYER_BLOCKAGE = re.compile(r"^\s*-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_NET = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
PIN_LAYER = re.compile(r"\+\s+LAYER\s+(\S+)")
MACRO_SIZE = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.MULTILINE | re.DOTALL)
SIZE = re.compile(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")


class InputError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================
def read_voltages(path):
    names, xs, ys, volts = [], [], [], []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != HEADER:
                raise InputError(f"{path}: header {header} is not {HEADER}")
            for line, row in enumerate(reader, start=2):
                if len(row) != len(HEADER):
                    raise InputError(f"{path}:{line}: {len(row)} fields")
                try:
                    x, y, volt = float(row[3]), float(row[4]), float(row[5])
                except ValueError:
                    raise InputError(f"{path}:{line}: unparsed values {row[3:]}")
                if not all(math.isfinite(value) for value in (x, y, volt)):
                    raise InputError(f"{path}:{line}: values {row[3:]}")
                names.append(row[0].replace("\\", ""))
                xs.append(x)
                ys.append(y)
                volts.append(volt)
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if not volts:
        raise InputError(f"{path}: no rows")
    return names, xs, ys, volts


def read_config(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        limit = None
        include = config.get("include")
        if include:
            with open(include, "rb") as handle:
                limit = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: {error}")
    macros = {entry["name"]: entry.get("lef") for entry in config.get("macro", [])}
    sources = config.get("power", {}).get("sources", {})
    return macros, sources, limit


def macro_sizes(macros):
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    sizes = {}
    for name, lef in macros.items():
        paths = [lef] if lef else glob.glob(os.path.join(platform, "lef", f"{name}.lef"))
        for path in paths:
            try:
                with open(path) as handle:
                    text = handle.read()
            except OSError as error:
                raise InputError(f"{path}: {error}")
            for macro, body in MACRO_SIZE.findall(text):
                size = SIZE.search(body)
                if macro == name and size:
                    sizes[name] = (float(size.group(1)), float(size.group(2)))
        if name not in sizes:
            raise InputError(f"no LEF size for macro {name}")
    return sizes


# Die, routing obstructions, macro instances and supply pin layers
def read_def(path, masters):
    die = None
    scale = None
    keepouts = set()
    instances = []
    pin_layers = {}
    section = None
    pin_net = None
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("END "):
                    section = None
                    continue
                head = line.split(" ", 1)[0]
                if head in ("COMPONENTS", "BLOCKAGES", "PINS"):
                    section = head
                    continue
                if head in ("NETS", "SPECIALNETS"):
                    section = head
                    if head == "NETS":
                        break
                    continue
                if section is None:
                    if head == "DIEAREA":
                        match = DIEAREA.match(line)
                        if not match:
                            raise InputError(f"{path}: unparsed DIEAREA line")
                        die = [int(value) for value in match.groups()]
                    elif head == "UNITS":
                        match = UNITS.match(line)
                        scale = int(match.group(1)) if match else None
                elif section == "COMPONENTS":
                    match = COMPONENT.match(line)
                    if match and match.group(2) in masters:
                        name, master, x, y, orient = match.groups()
                        instances.append((name, master, int(x), int(y), orient))
                elif section == "BLOCKAGES":
                    # The sensor corridor is blocked on M4 and M6 only, the keep-out down to M1
                    match = LAYER_BLOCKAGE.match(line)
                    if match and match.group(1) == "M1":
                        keepouts.add(tuple(int(value) for value in match.groups()[1:]))
                elif section == "PINS":
                    match = PIN_NET.match(line)
                    if match:
                        pin_net = match.group(2)
                    match = PIN_LAYER.search(line)
                    if match and pin_net in NETS:
                        pin_layers.setdefault(pin_net, set()).add(match.group(1))
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if die is None or not scale:
        raise InputError(f"{path}: no DIEAREA or UNITS")
    micron = 1.0 / scale
    die = [value * micron for value in die]
    keepouts = [[value * micron for value in box] for box in sorted(keepouts)]
    boxes = []
    for name, master, x, y, orient in instances:
        width, height = masters[master]
        if orient.lstrip("F") in ("E", "W"):
            width, height = height, width
        boxes.append((name.replace("\\", ""), x * micron, y * micron, width, height))
    return die, keepouts, sorted(boxes), pin_layers


# The solver's own report names the supply it solved for
def check_supply(path, supply):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", text, re.MULTILINE)
    if not match:
        raise InputError(f"{path}: no supply voltage line")
    if abs(float(match.group(1)) - supply) > 1e-6:
        raise InputError(f"{path}: supply {match.group(1)} V, not {supply:g} V")


# ============================================================================
# Drop
# ============================================================================
def drops(net, volts, supply):
    return [(supply - volt) if net == "VDD" else volt for volt in volts]


def place_of(x, y, boxes, keepouts):
    for name, x0, y0, width, height in boxes:
        if x0 <= x <= x0 + width and y0 <= y <= y0 + height:
            return f"in {name}"
    for x0, y0, x1, y1 in keepouts:
        if x0 - 2 <= x <= x1 + 2 and y0 - 2 <= y <= y1 + 2:
            return "at the keep-out"
    return "outside the macros"


def draw(path, title, net, die, grid, extent, blocks, keepouts, sources, top, vmax, budget, supply, note):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.patches import Rectangle

    figure, axes = plt.subplots(figsize=(7.0, 6.0) if die[2] - die[0] > 300 else (7.0, 5.0), dpi=100)
    cmap = matplotlib.colormaps["viridis"].copy()
    cmap.set_bad("#f2f2f2")
    image = axes.imshow(grid, origin="lower", extent=extent, cmap=cmap, vmin=0.0, vmax=vmax,
                        interpolation="nearest")
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, lw=1.0, ec="black"))

    for name, x0, y0, width, height in blocks:
        axes.add_patch(Rectangle((x0, y0), width, height, fill=False, lw=0.8, ec="#404040"))
        if width > 60:
            axes.text(x0 + 1.5, y0 + height - 1.5, name, fontsize=6, va="top", ha="left", color="#202020")
    for name, x, y, drop, labelled in top:
        axes.scatter([x], [y], s=60 if labelled else 25, marker="*", c=[drop], cmap=cmap, vmin=0.0, vmax=vmax,
                     edgecolors="red", linewidths=0.8, zorder=4)
        if labelled:
            axes.text(x, y - 6, f"{name} {drop:.2f} mV", fontsize=6, ha="center", va="top", color="red",
                      bbox={"boxstyle": "square,pad=0.15", "fc": "white", "ec": "none", "alpha": 0.85}, zorder=5)
    for x0, y0, x1, y1 in keepouts:
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, hatch="////", lw=0.8, ec="#b00000"))
        axes.text((x0 + x1) / 2, y1 + 1.5, "keep-out", fontsize=6, ha="center", va="bottom", color="#b00000")
    if sources:
        axes.scatter([point[1] for point in sources], [point[2] for point in sources], s=1.2, c="black",
                     edgecolors="none", zorder=3, label="bump feed points (M9)")
        axes.legend(loc="upper right", fontsize=6, markerscale=4, framealpha=0.8)

    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)", fontsize=8)
    axes.set_ylabel("y (um)", fontsize=8)
    axes.tick_params(labelsize=7)
    axes.set_title(title, fontsize=9)
    if note:
        axes.annotate(note, (0.0, -0.11), xycoords="axes fraction", fontsize=6.5, va="top")

    bar = figure.colorbar(image, ax=axes, fraction=0.046, pad=0.10)
    bar.set_label(f"{net} static drop (mV)", fontsize=8)
    bar.ax.tick_params(labelsize=7)
    share = bar.ax.secondary_yaxis("left", functions=(lambda mv: 100 * mv / 1000 / supply,
                                                       lambda pct: pct * supply * 1000 / 100))
    share.set_ylabel(f"% of {supply:g} V", fontsize=8)
    share.tick_params(labelsize=7)
    if budget is not None and budget <= vmax:
        bar.ax.axhline(budget, color="red", lw=1.2)
    figure.savefig(path, bbox_inches="tight", dpi=100, pil_kwargs={"optimize": True})
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser(description="Static IR drop maps from a sign-off run's voltages.")
    parser.add_argument("run", help="sign-off run name under build/signoff, or its folder")
    parser.add_argument("--level", choices=("tile", "cluster"), help="default: from the run's name")
    parser.add_argument("--config", help="sign-off configuration, default signoff/LEVEL.toml")
    parser.add_argument("--def", dest="def_path", help="layout DEF, default the run's own copy")
    parser.add_argument("--out", default="build/irmap")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.25, help="load factor of the scaled maps")
    parser.add_argument("--bin", type=float, default=1.0, help="map cell in um")
    args = parser.parse_args()

    folder = args.run if os.sep in args.run else os.path.join("build", "signoff", args.run)
    name = os.path.basename(os.path.normpath(folder))
    configured = None
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            configured = json.load(handle).get("name")
    except (OSError, ValueError):
        pass
    level = args.level or name.split("-")[0].split("_")[0]
    if level not in ("tile", "cluster"):
        print(f"ERROR: level of run {name} unknown, give --level")
        print("FAIL: IR maps not drawn")
        return 2

    try:
        data = {net: read_voltages(os.path.join(folder, "ir", f"{net}.voltage.csv")) for net in NETS}
        config = args.config or os.path.join("signoff", f"{level}.toml")
        if not args.config and configured and os.path.exists(os.path.join("signoff", f"{configured}.toml")):
            config = os.path.join("signoff", f"{configured}.toml")
        macros, sources, limit = read_config(config)
        def_path = args.def_path or os.path.join(folder, "layout", "final.def")
        if not args.def_path and not os.path.exists(def_path):
            def_path = os.path.join("build", level, "final", "final.def")
        die, keepouts, boxes, pin_layers = read_def(def_path, macro_sizes(macros))
        check_supply(os.path.join(folder, "ir", "VDD.log"), args.supply)
    except InputError as error:
        print(f"ERROR: {error}")
        print("FAIL: IR maps not drawn")
        return 2

    print(f"run {folder}, configuration {config}, layout {def_path}")
    try:
        import numpy
        import matplotlib
    except ImportError as error:
        print(f"ERROR: {error}")
        print("FAIL: IR maps not drawn")
        return 2

    os.makedirs(args.out, exist_ok=True)
    columns = max(1, math.ceil((die[2] - die[0]) / args.bin))
    rows = max(1, math.ceil((die[3] - die[1]) / args.bin))
    extent = (die[0], die[0] + columns * args.bin, die[1], die[1] + rows * args.bin)
    block_names = {box[0] for box in boxes}
    summary = []

    for net in NETS:
        names, xs, ys, volts = data[net]
        drop = numpy.array(drops(net, volts, args.supply)) * 1000.0
        x = numpy.array(xs)
        y = numpy.array(ys)
        is_block = numpy.array([instance in block_names for instance in names])

        # Cell drop map, worst cell in each bin
        cells = ~is_block
        grid = numpy.full(rows * columns, -numpy.inf)
        index_x = numpy.clip(((x[cells] - die[0]) / args.bin).astype(int), 0, columns - 1)
        index_y = numpy.clip(((y[cells] - die[1]) / args.bin).astype(int), 0, rows - 1)
        numpy.maximum.at(grid, index_y * columns + index_x, drop[cells])
        grid = numpy.where(numpy.isfinite(grid), grid, numpy.nan).reshape(rows, columns)

        worst = int(numpy.argmax(drop))
        where = place_of(x[worst], y[worst], boxes, keepouts)
        worst_mv = float(drop[worst])
        worst_pct = 100 * worst_mv / 1000 / args.supply
        cell_worst = int(numpy.flatnonzero(cells)[numpy.argmax(drop[cells])]) if cells.any() else worst

        block_points = [(names[i], x[i], y[i], float(drop[i])) for i in numpy.flatnonzero(is_block)]
        feeds = sources.get(net, [])
        if feeds:
            fed = f"fed at {len({tuple(point) for point in feeds})} bump points on M9"
        else:
            fed = "fed over its block pins on " + "/".join(sorted(pin_layers.get(net, {"?"})))
        budget = limit * args.supply * 10 if limit is not None else None

        for factor, tag in ((1.0, "full_load"), (args.scale, f"x{args.scale:g}".replace(".", "p"))):
            load = "full-load power" if factor == 1.0 else f"{factor:g} x full-load power"
            title = f"{level} {net}: static drop at {load}\nworst {worst_mv * factor:.2f} mV " \
                    f"({worst_pct * factor:.2f}%) at {names[worst]} ({x[worst]:.1f}, {y[worst]:.1f})"
            note = f"run {name}, {fed}; map cell {args.bin:g} um, worst cell in each"
            if budget is not None:
                note += f"; red line on the scale: {limit * factor:g}% ({budget * factor:.2f} mV)"
            if factor != 1.0:
                note += f"\nscaled by {factor:g} from the full-load run, since drop is linear in current"
            if block_points:
                note += "\nstars: macros, drawn at the one point where each reports its voltage"
            wide = {box[0] for box in boxes if box[3] > 60}
            top = [(block, bx, by, value * factor, block in wide) for block, bx, by, value in block_points]
            vmax = max(worst_mv * factor, (budget or 0) * factor) * 1.02
            path = os.path.join(args.out, f"{name}_{net}_{tag}.png")
            draw(path, title, net, die, grid * factor, extent, boxes, keepouts, feeds, top, vmax,
                 budget * factor if budget is not None else None, args.supply, note)
            size_kb = os.path.getsize(path) / 1024
            print(f"wrote {path} ({size_kb:.0f} KB)")

        line = (f"{name} {net}: worst {worst_mv:.3f} mV ({worst_pct:.3f}%) at {names[worst]} "
                f"({x[worst]:.3f}, {y[worst]:.3f}) {where}; {args.scale:g} x load {worst_mv * args.scale:.3f} mV "
                f"({worst_pct * args.scale:.3f}%)")
        if cell_worst != worst:
            line += (f"; worst cell {drop[cell_worst]:.3f} mV at {names[cell_worst]} "
                     f"({x[cell_worst]:.3f}, {y[cell_worst]:.3f}) {place_of(x[cell_worst], y[cell_worst], boxes, keepouts)}")
        print(line)
        summary.append(line)
        print(f"FIGURE {name}_{net}_drop_mv {worst_mv:.3f}")

    with open(os.path.join(args.out, f"{name}_worst.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
