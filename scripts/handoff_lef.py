#!/usr/bin/env python3
# ============================================================================
# handoff_lef.py : hand-off LEF drawn per layer from the layout
# ============================================================================
import argparse
import os
import sys

from layout_shapes import METALS, InputError, gds_layers, gds_regions, nm_region, read_def, read_lef, \
    routing_rules


def parse_arguments():
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    parser = argparse.ArgumentParser(description="Write the hand-off LEF of a level from its final layout.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--abstract", required=True, help="the flow's own LEF abstract, for the pins")
    parser.add_argument("--out", required=True)
    parser.add_argument("--grid", type=float, default=0.5, help="obstruction grid in um")
    parser.add_argument("--tech", default=os.path.join(platform, "KLayout", "asap7.lyt"))
    parser.add_argument("--tech-lef", default=os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--black-box-lef", nargs="*",
                        default=[os.path.join(platform, "lef", name)
                                 for name in ("fakeram_256x64.lef", "fakeram_256x128.lef")])
    return parser.parse_args()


# ============================================================================
# Obstructions
# ============================================================================
def obstruction(shapes, grid, outline, opening, pins, clearance):
    """Obstruction of one layer: its shapes outside the pins, snapped out to the
    grid and closed over gaps narrower than two grid steps, less the openings
    and the pins with their clearance."""
    result = (shapes - pins).sized(grid // 2 + 1).snapped(grid, grid)
    result = result.sized(grid).sized(-grid)
    result = (result & outline) - opening - pins.sized(clearance)
    result.merge()
    return result


def rectangles(region):
    boxes = []
    for polygon in region.decompose_trapezoids_to_region().each():
        box = polygon.bbox()
        if not polygon.is_box():
            raise InputError(f"obstruction piece at {box} is not a rectangle")
        boxes.append(box)
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


def um(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


# ============================================================================
# Main
# ============================================================================

def main():
    args = parse_arguments()
    try:
        numbers = gds_layers(args.tech)
        rules = routing_rules(args.tech_lef)
        macros = read_lef(args.abstract)
        if args.top not in macros:
            raise InputError(f"{args.abstract}: no macro {args.top}")
        abstract = macros[args.top]
        layout = read_def(args.def_file)
        regions = gds_regions(args.gds, args.top, numbers, args.black_box_lef)
    except InputError as error:
        print(f"FAIL input: {error}")
        return 2

    grid = int(round(args.grid * 1000))
    outline = nm_region([layout["die"]])
    keepouts = nm_region([box for name, box in layout["blockages"] if name == "M1"])
    pin_boxes = {}
    for pin in abstract["pins"].values():
        for layer, box in pin["shapes"]:
            pin_boxes.setdefault(layer, []).append(box)

    # Routing layers from the layout
    obstructions = {}
    for layer in METALS:
        opening = nm_region([box for name, box in layout["blockages"] if name == layer])
        pins = nm_region(pin_boxes.get(layer, []))
        clearance = int(round(rules[layer]["pitch"] * 1000))
        region = obstruction(regions[layer], grid, outline, opening, pins, clearance)
        # A layer whose routing blockage reaches beyond the keep-out holds the
        # sensor corridor. It is closed over the whole outline but the
        # openings, because free tracks beside the corridor drew the chip-level
        # trial's sensor wires out of it
        if not keepouts.is_empty() and not (opening - keepouts).is_empty():
            region = outline - opening - pins.sized(clearance)
            region.merge()
        boxes = rectangles(region)
        if boxes:
            obstructions[layer] = boxes

        # The chip joins the keep-out's own supply to the grid over it, which an
        # obstruction there would forbid, so every metal over it must be a pin
        blocked = region & keepouts
        if not blocked.is_empty():
            box = next(blocked.each()).bbox()
            print(f"FAIL {layer}: metal over the keep-out that is no pin of {os.path.basename(args.abstract)}, "
                  f"such as ({um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)})")
            return 1

    # Other layers of the flow's abstract, over the outline less the keep-outs,
    # which are the blockages that reach down to M1
    others = {}
    for layer, box in abstract["obs"]:
        if layer in METALS:
            continue
        region = (nm_region([box]) - keepouts)
        others.setdefault(layer, []).extend(rectangles(region))

    # Header and pins as the flow wrote them
    lines = open(args.abstract).read().splitlines()
    start = abstract["start"] - 1
    header = [line for line in lines[:start] if not line.startswith("#")]
    first_pin = next(index for index in range(start, len(lines)) if lines[index].strip().startswith("PIN "))
    output = [f"# {args.top} hand-off abstract, drawn per layer from {os.path.basename(args.gds)}",
              f"# by scripts/handoff_lef.py on a {args.grid:g} um grid"]
    output += header + lines[start:first_pin]
    for block in abstract["pin_text"]:
        output += block
    output.append("  OBS")
    for layer, boxes in list(others.items()) + list(obstructions.items()):
        output.append(f"    LAYER {layer} ;")
        output += [f"      RECT {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;" for box in boxes]
    output.append("  END")
    output.append(f"END {args.top}")
    output.append("END LIBRARY")
    with open(args.out + ".new", "w") as handle:
        handle.write("\n".join(output) + "\n")
    os.replace(args.out + ".new", args.out)

    counts = ", ".join(f"{layer} {len(boxes)}" for layer, boxes in obstructions.items())
    print(f"{args.out}: {os.path.getsize(args.out)} bytes, obstruction rectangles {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
