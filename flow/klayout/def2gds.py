import os
import re
import sys

import pya

# INPUTS
# Set by klayout -rd: tech (the platform's .lyt), def_file, lef_files and gds_files (space-separated),
# top, out, allow_empty (space-separated patterns for cells that have no layout), and optionally
# block_gds (space-separated layouts of hardened blocks).
lef_list = [os.path.abspath(name) for name in lef_files.split()]
gds_list = [os.path.abspath(name) for name in gds_files.split()]
block_list = [os.path.abspath(name) for name in globals().get("block_gds", "").split()]

# DEF WITH THE PLATFORM'S LAYER MAP
# The .lyt names its LEFs relative to the DEF's folder, so they are given here by absolute path.
# A DEF read without them loses its vias with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# CELL LAYOUTS
# The DEF reader makes each master from its LEF. Those are emptied and filled from the cells' GDS, so
# that every cell stays an instance with the library's own layout. Vias stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_list:
    layout.read(name)

# HARDENED BLOCKS
# A block's layout replaces its abstract cell. Its library cells and vias replace those of the same
# name too, so each of them must have the same shapes as the cell that it replaces.
# Layers are compared by number and datatype: the DEF reader names its layers, a GDS read alone does not.
def signature(owner, cell):
    return sorted(
        ((owner.get_info(index).layer, owner.get_info(index).datatype), cell.shapes(index).size(),
         str(cell.bbox_per_layer(index)))
        for index in owner.layer_indexes()
        if not cell.shapes(index).is_empty()
    )

errors = 0
for name in block_list:
    block = pya.Layout()
    block.read(name)
    for cell in block.each_cell():
        existing = layout.cell(cell.name)
        if existing is None or existing.is_empty():
            continue
        if signature(layout, existing) != signature(block, cell):
            print(f"error: cell {cell.name} of {name} differs from the one in {top}")
            errors += 1
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(name, options)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

empty_allowed = [re.compile(pattern) for pattern in allow_empty.split()]
for cell in result.each_cell():
    if cell.is_empty():
        if any(pattern.fullmatch(cell.name) for pattern in empty_allowed):
            print(f"cell {cell.name} has no layout and stays an abstract instance")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed under {top}")
        errors += 1

vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
print(f"{result.cells()} cells, {vias} via cells")
if vias == 0:
    print("error: no via cells, the DEF was read without its LEFs")
    errors += 1

if errors:
    sys.exit(1)
result.write(out)
