# =============================================================================
# stream.py
# Final DEF merged with the cell layouts into GDS
# =============================================================================

import os
import sys

import pya

# The kit's technology file gives the DEF layer numbers. Its LEF paths are
# relative and are replaced, or the vias would be lost without an error.
technology = pya.Technology()
technology.load(os.environ["LAYER_MAP"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()

# Cells come in from the DEF as LEF outlines. Their shapes are cleared and the
# cells' own layouts are read over them, merged by name. Vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in os.environ["CELL_GDS"].split():
    layout.read(path)

# Only the design and what it uses are written
stream = pya.Layout()
stream.dbu = layout.dbu
design = stream.create_cell(top.name)
design.copy_tree(top)

faults = 0
for cell in stream.each_cell():
    if cell.cell_index() != design.cell_index() and cell.is_empty():
        print(f"error: cell {cell.name} has no layout")
        faults += 1
    if cell.cell_index() != design.cell_index() and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        faults += 1

stream.write(os.environ["GDS"])
print(f"{os.environ['GDS']}: {len(list(stream.each_cell()))} cells, {faults} faults")
sys.exit(1 if faults else 0)
