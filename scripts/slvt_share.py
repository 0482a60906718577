#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT standard cells in a netlist
# ============================================================================
import argparse
import sys
from collections import Counter

from netlist import Design, NetlistError, cell_vt, fail, is_physical_only

LIMIT_PCT = 25.0


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among all standard cells.")
    parser.add_argument("netlists", nargs="+", help="Verilog netlists, the top level first or alone")
    parser.add_argument("--top", help="top module (default: the one no other module instantiates)")
    args = parser.parse_args()

    try:
        design = Design(args.netlists)
        top = design.top(args.top)
    except (NetlistError, OSError) as error:
        fail(error)

    # Macros, hardened blocks left as black boxes, taps, fill, decap and spares are left out
    spares = design.spares(top)
    flavours = Counter()
    excluded = Counter()
    for path, inst in design.leaves(top):
        vt = cell_vt(inst.cell)
        if path in spares:
            excluded["spare cells"] += 1
        elif vt is None:
            excluded[inst.cell] += 1
        elif is_physical_only(inst.cell):
            excluded[inst.cell.split("_")[0]] += 1
        else:
            flavours[vt] += 1

    total = sum(flavours.values())
    if total == 0:
        fail("no standard cell found below " + top.name)

    print(f"top {top.name}: {total} standard cells")
    for vt in ("R", "L", "SL", "SRAM"):
        if flavours[vt]:
            print(f"  {vt:<5} {flavours[vt]:>8}  {100.0 * flavours[vt] / total:6.2f}%")
    for cell, count in sorted(excluded.items()):
        print(f"  excluded {cell}: {count}")

    share = 100.0 * flavours["SL"] / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"FIGURE slvt_share_pct {share:.2f}")
    print(f"{verdict}: SLVT share {share:.2f}% (limit {LIMIT_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
