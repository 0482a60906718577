#!/usr/bin/env python3
# ============================================================================
# cell_models.py : simulation models of the ASAP7 cells in a netlist
# ============================================================================
import argparse
import os
import subprocess
import sys

from netlist import Design, NetlistError, cell_vt, fail, is_clock_gate, is_physical_only, is_std_cell

LIBRARY_FAMILIES = [("SEQ", "220123", ".lib"), ("SIMPLE", "211120", ".lib.gz"),
                    ("INVBUF", "220122", ".lib.gz"), ("AO", "211120", ".lib.gz"),
                    ("OA", "211120", ".lib.gz")]
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class ModelError(Exception):
    pass


def library_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(flow_home, "platforms", "asap7"))
    return os.path.join(platform, "lib", "NLDM")


# Writes models of the given cells into out_dir and returns their files
def write_models(cells, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    flavours = sorted({cell_vt(c) for c in cells} - {None})
    libraries = []
    for vt in flavours:
        if vt not in VT_NAMES:
            raise ModelError(f"no Liberty flavour for suffix _{vt}")
        for family, stamp, suffix in LIBRARY_FAMILIES:
            path = os.path.join(library_dir(), f"asap7sc7p5t_{family}_{VT_NAMES[vt]}_TT_nldm_{stamp}{suffix}")
            if not os.path.exists(path):
                raise ModelError(f"missing Liberty {path}")
            libraries.append(path)

    # Cell functions come from the Liberty at run time
    models = os.path.join(out_dir, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    try:
        result = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ModelError(f"cell models: {error}")
    if result.returncode != 0:
        raise ModelError("cell models: " + (result.stderr or result.stdout)[-400:])

    # The Liberty gives clock gates as a state table, so they get a model here
    gates = os.path.join(out_dir, "clock_gates.sv")
    with open(gates, "w") as handle:
        for cell in sorted(c for c in cells if is_clock_gate(c)):
            handle.write(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg enable_latched;\n"
                         "  always_latch if (!CLK) enable_latched = ENA | SE;\n"
                         "  assign GCLK = CLK & enable_latched;\n"
                         "endmodule\n\n")

    # Taps, fill and decap have no function
    physical = os.path.join(out_dir, "physical.v")
    with open(physical, "w") as handle:
        for cell in sorted(c for c in cells if is_physical_only(c)):
            handle.write(f"module {cell};\nendmodule\n")
    return [models, gates, physical]


def used_cells(design, top):
    return {inst.cell for _, inst in design.leaves(top) if is_std_cell(inst.cell)}


def main():
    parser = argparse.ArgumentParser(description="Simulation models of the cells that netlists use.")
    parser.add_argument("out_dir")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top")
    args = parser.parse_args()
    try:
        design = Design(args.netlists)
        files = write_models(used_cells(design, design.top(args.top)), args.out_dir)
    except (NetlistError, ModelError, OSError) as error:
        fail(error)
    print("\n".join(files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
