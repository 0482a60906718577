# ============================================================================
# merge_gds.py : routed DEF streamed with its cell layouts
# ============================================================================
# Run as: klayout -zz -rd top=T -rd def_file=D -rd out_file=G -rd tech_file=L
#   -rd lef_files="..." -rd cell_gds="..." -rd block_gds="..." -rd black_boxes=REGEX
#   -r merge_gds.py

import re
import sys

import pya

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def words(value):
    return [item for item in value.split() if item]


# ============================================================================
# DEF with the platform's layer map
# ============================================================================
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = words(lef_files)

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge_gds: no cell {top} in {def_file}")

# Cells keep only their names, and their layouts come from the libraries
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# ============================================================================
# Cell and block layouts
# ============================================================================
for gds in words(cell_gds):
    layout.read(gds)

# A hardened block replaces its empty cell whole, with the cells below it
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in words(block_gds):
    layout.read(gds, block_options)

# ============================================================================
# Pins
# ============================================================================
# The DEF's pins land on the pin purpose only. They are copied to drawn metal,
# so that a wire of the level above that ends on a pin meets metal.
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == PIN_DATATYPE:
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        top_cell.shapes(drawn).insert(top_cell.shapes(index))

# ============================================================================
# Top cell tree only
# ============================================================================
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

errors = 0
allowed = re.compile(black_boxes) if black_boxes else None
for cell in merged.each_cell():
    if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"merge_gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"merge_gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"merge_gds: ERROR orphan cell {cell.name}")
        errors += 1

merged.write(out_file)
print(f"merge_gds: wrote {out_file} with {merged.cells()} cells")
sys.exit(1 if errors else 0)
