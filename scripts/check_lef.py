#!/usr/bin/env python3
# ============================================================================
# check_lef.py : hand-off LEF read back against the final layout
# ============================================================================
import argparse
import os
import sys

from layout_shapes import METALS, InputError, gds_layers, gds_regions, nm_region, read_def, read_lef, \
    routing_rules

# Rounding of the GDS's quarter-nanometre grid to the LEF's nanometre
SLIVER_NM = 2


def parse_arguments():
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    parser = argparse.ArgumentParser(description="Compare a hand-off LEF with the GDS and DEF of its layout.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--open-layers", nargs="*", default=[],
                        help="layers on which the layout must have a routing blockage to keep open")
    parser.add_argument("--tech", default=os.path.join(platform, "KLayout", "asap7.lyt"))
    parser.add_argument("--tech-lef", default=os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--black-box-lef", nargs="*",
                        default=[os.path.join(platform, "lef", name)
                                 for name in ("fakeram_256x64.lef", "fakeram_256x128.lef")])
    return parser.parse_args()


def first_box(region):
    box = next(region.each()).bbox()
    return f"({box.left / 1000:.3f} {box.bottom / 1000:.3f} {box.right / 1000:.3f} {box.top / 1000:.3f})"


def nm_shapes(shapes):
    return sorted((layer, tuple(int(round(value * 1000)) for value in box)) for layer, box in shapes)


def main():
    args = parse_arguments()
    try:
        numbers = gds_layers(args.tech)
        rules = routing_rules(args.tech_lef)
        macros = read_lef(args.lef)
        if args.top not in macros:
            raise InputError(f"{args.lef}: no macro {args.top}")
        lef = macros[args.top]
        layout = read_def(args.def_file)
        regions = gds_regions(args.gds, args.top, numbers, args.black_box_lef)
    except InputError as error:
        print(f"FAIL input: {error}")
        return 2

    failures = []
    notes = []

    # Outline
    x0, y0, x1, y1 = layout["die"]
    if lef["size"] is None or (x0, y0) != (0.0, 0.0) or \
            abs(lef["size"][0] - x1) > 1e-3 or abs(lef["size"][1] - y1) > 1e-3:
        failures.append(f"FAIL outline: LEF size {lef['size']}, layout die {layout['die']}")
    else:
        notes.append(f"outline: {x1:g} x {y1:g} um as in the layout")

    # Pins against the layout's pins
    lef_pins = set(lef["pins"])
    def_pins = set(layout["pins"])
    for name in sorted(def_pins - lef_pins)[:5]:
        failures.append(f"FAIL pins: {name} is in the layout and not in the LEF")
    for name in sorted(lef_pins - def_pins)[:5]:
        failures.append(f"FAIL pins: {name} is in the LEF and not in the layout")
    moved = [name for name in sorted(lef_pins & def_pins)
             if nm_shapes(lef["pins"][name]["shapes"]) != nm_shapes(layout["pins"][name])]
    for name in moved[:5]:
        failures.append(f"FAIL pins: {name} has other shapes in the LEF than in the layout")
    if lef_pins == def_pins and not moved:
        notes.append(f"pins: {len(lef_pins)} with the layout's shapes")

    # Each metal against the GDS
    outline = nm_region([layout["die"]])
    opened = set()
    for layer in METALS:
        obstruction = nm_region([box for name, box in lef["obs"] if name == layer])
        pins = nm_region([box for pin in lef["pins"].values() for name, box in pin["shapes"] if name == layer])
        shapes = regions[layer]
        pitch = int(round(rules[layer]["pitch"] * 1000))
        spacing = int(round(rules[layer]["spacing"] * 1000))
        problems = 0

        # Metal beside a pin, within its access zone, may stay open
        uncovered = shapes - obstruction - pins - pins.sized(2 * pitch)
        uncovered = uncovered.sized(-SLIVER_NM).sized(SLIVER_NM)
        if not uncovered.is_empty():
            failures.append(f"FAIL {layer}: {uncovered.count()} pieces of GDS metal outside every obstruction "
                            f"and pin, such as {first_box(uncovered)}")
            problems += 1

        over_pins = obstruction & pins.sized(spacing - 1)
        if not over_pins.is_empty():
            failures.append(f"FAIL {layer}: obstruction within {spacing} nm of a pin at {first_box(over_pins)} "
                            f"({over_pins.count()} places)")
            problems += 1

        outside = obstruction - outline
        if not outside.is_empty():
            failures.append(f"FAIL {layer}: obstruction outside the outline at {first_box(outside)}")
            problems += 1

        for name, box in layout["blockages"]:
            if name != layer:
                continue
            opened.add(layer)
            opening = nm_region([box]).sized(-SLIVER_NM)
            metal = shapes & opening
            blocked = obstruction & opening
            if not metal.is_empty():
                failures.append(f"FAIL {layer}: GDS metal in the opening {box} at {first_box(metal)}")
                problems += 1
            if not blocked.is_empty():
                failures.append(f"FAIL {layer}: obstruction in the opening {box} at {first_box(blocked)}")
                problems += 1

        if not problems:
            openings = sum(1 for name, box in layout["blockages"] if name == layer)
            notes.append(f"{layer}: GDS covered by {obstruction.count()} obstruction pieces and "
                         f"{pins.count()} pins, {openings} openings clear")

    for layer in args.open_layers:
        if layer not in opened:
            failures.append(f"FAIL {layer}: the layout has no routing blockage to keep open")

    # Supply pins, and over each keep-out a pin of both rails with no other metal
    supplies = {use: sorted(name for name, pin in lef["pins"].items() if pin["use"] == use)
                for use in ("POWER", "GROUND")}
    for use, names in supplies.items():
        if not names:
            failures.append(f"FAIL supply: no pin with USE {use}")
    keepouts = [box for name, box in layout["blockages"] if name == "M1"]
    for box in keepouts:
        keepout = nm_region([box])
        problems = 0
        for use, names in supplies.items():
            for name in names:
                shapes = nm_region([shape for layer, shape in lef["pins"][name]["shapes"]])
                if (shapes & keepout).is_empty():
                    failures.append(f"FAIL supply: {name} (USE {use}) has no pin shape over the keep-out {box}")
                    problems += 1
        covered = 0
        for layer in METALS:
            pins = nm_region([shape for pin in lef["pins"].values() if pin["use"] in supplies
                              for name, shape in pin["shapes"] if name == layer])
            other = (regions[layer] & keepout) - pins
            other = other.sized(-SLIVER_NM).sized(SLIVER_NM)
            if not other.is_empty():
                failures.append(f"FAIL supply: {layer} metal over the keep-out {box} is not a supply pin, "
                                f"such as {first_box(other)}")
                problems += 1
            blocked = nm_region([shape for name, shape in lef["obs"] if name == layer]) & keepout.sized(-SLIVER_NM)
            if not blocked.is_empty():
                failures.append(f"FAIL supply: {layer} obstruction over the keep-out {box} at {first_box(blocked)}")
                problems += 1
            covered += (pins & keepout).count()
        if not problems:
            names = " and ".join(name for names in supplies.values() for name in names)
            notes.append(f"supply: {names} reach the keep-out {box} as pins, {covered} pin pieces over it")

    for line in notes + failures:
        print(line)
    verdict = "FAIL" if failures else "PASS"
    print(f"hand-off LEF {args.top}: {verdict} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
