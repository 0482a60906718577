#!/usr/bin/env python3
# ============================================================================
# metal_fix_list.py : the metal fix's cells against the frozen check's except
# ============================================================================
# The connection list of a level's metal-only fix and the except list of its
# sign-off frozen check both name the cells that the fix touches. This check
# fails unless the two name the same cells, so that a change to one is not
# left out of the other. Exit 0 on a match, 1 on a mismatch, 2 when either
# list can't be read. The connection list is parsed as the spare-island
# check parses it.
import argparse
import sys
import tomllib

from spare_islands import InputError, metal_fix_cells


def except_cells(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    frozen = config.get("frozen")
    if frozen is None:
        raise ValueError(f"{path} has no [frozen] section")
    names = frozen.get("except")
    if not isinstance(names, list) or not names:
        raise ValueError(f"{path}: [frozen] has no except list")
    if any(any(c in name for c in "*?[") for name in names):
        raise ValueError(f"{path}: [frozen] except holds a pattern, which this check does not expand")
    return set(names)


def main():
    parser = argparse.ArgumentParser(description="Compare the metal fix's cells with the frozen check's except list.")
    parser.add_argument("level")
    parser.add_argument("--metal-fix", help="connection list (default: flow/LEVEL/metal_fix.tcl)")
    parser.add_argument("--config", help="sign-off configuration (default: signoff/LEVEL.toml)")
    args = parser.parse_args()
    fix_file = args.metal_fix or f"flow/{args.level}/metal_fix.tcl"
    config_file = args.config or f"signoff/{args.level}.toml"
    try:
        fixed = metal_fix_cells(fix_file)
        excepted = except_cells(config_file)
    except (OSError, ValueError, InputError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: metal fix list could not be compared: {error}")
        return 2
    faults = [f"{name} is connected in {fix_file} but not excepted in {config_file}"
              for name in sorted(fixed - excepted)]
    faults += [f"{name} is excepted in {config_file} but not connected in {fix_file}"
               for name in sorted(excepted - fixed)]
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"FAIL: the metal fix and the frozen except list differ in {len(faults)} "
              f"cell{'s' if len(faults) > 1 else ''}")
        return 1
    print(f"PASS: the metal fix and the frozen except list name the same {len(fixed)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
