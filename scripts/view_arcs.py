#!/usr/bin/env python3
# ============================================================================
# view_arcs.py : worst port arcs of a level's Liberty timing view
# ============================================================================
"""Print the worst arcs of the ports that match each pattern in a Liberty
timing view written by the layout's abstract stage.

Tables are read at a transition of 20 ps at the clock and data pins, and
output delays at the load given by --load (fF), with the Liberty reader of
the views check. For every pattern, arc and edge the largest and smallest
value and their pins are printed; an output's late arcs give its latest
change and its early arcs its earliest. The integration notes' figures of
the chip clock tree and of the ring link are read this way from the views
of the release layouts.

    view_arcs.py --load 4 build/cluster/abstract/mttkrp_cluster_SS.lib '^ch_'

A pattern that matches no arc, or a view that can't be read, stops the
script with an error.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import Unchecked, liberty_cell, liberty_ports, read_liberty, table_value  # noqa: E402

TRANSITION_PS = 20.0
TOP = re.compile(r"mttkrp_(tile|cluster)")


def arcs(library, pins, load):
    """(pin, arc, edge, value) for each timing table of the view's pins."""
    inputs = {"related_pin_transition": TRANSITION_PS, "constrained_pin_transition": TRANSITION_PS,
              "input_net_transition": TRANSITION_PS, "total_output_net_capacitance": load}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type")
            if kind in ("setup_rising", "hold_rising"):
                for edge in ("rise", "fall"):
                    for table in timing.find(f"{edge}_constraint"):
                        yield name, kind, edge, table_value(library, table, inputs)
            elif kind == "rising_edge":
                which = "early" if "sdf_cond" in timing.attrs else "late"
                for edge in ("rise", "fall"):
                    for table in timing.find(f"cell_{edge}"):
                        yield name, f"output_{which}", edge, table_value(library, table, inputs)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--load", type=float, required=True, help="output load in fF")
    parser.add_argument("view")
    parser.add_argument("patterns", nargs="+")
    args = parser.parse_args()
    try:
        library = read_liberty(args.view)
        cells = [cell.name() for cell in library.find("cell") if TOP.fullmatch(cell.name())]
        if len(cells) != 1:
            raise Unchecked(f"{args.view}: {len(cells)} level cells")
        _, pins = liberty_ports(library, liberty_cell(library, cells[0], args.view))
        found = list(arcs(library, pins, args.load))
    except (Unchecked, KeyError, ValueError, IndexError) as error:
        sys.exit(f"view_arcs: {error}")
    for pattern in args.patterns:
        chosen = [arc for arc in found if re.match(pattern, arc[0])]
        if not chosen:
            sys.exit(f"view_arcs: no arc on a pin matching {pattern}")
        for kind in sorted({arc[1] for arc in chosen}):
            for edge in ("rise", "fall"):
                group = [arc for arc in chosen if arc[1] == kind and arc[2] == edge]
                if group:
                    high = max(group, key=lambda arc: arc[3])
                    low = min(group, key=lambda arc: arc[3])
                    print(f"{pattern} {kind} {edge} max {high[3]:.1f} {high[0]} min {low[3]:.1f} {low[0]}")


if __name__ == "__main__":
    main()
