# =============================================================================
# stream.py
# Final DEF merged with the cell layouts into GDS
# =============================================================================

import fnmatch
import os
import sys

import pya

# The kit's technology file gives the DEF layer numbers. Its LEF paths are
# relative and are replaced, or the vias would be lost without an error.
technology = pya.Technology()
technology.load(os.environ["LAYER_MAP"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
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

# Memories of the kit come with an abstract only, so their cells stay empty
allowed_empty = os.environ.get("EMPTY_CELLS", "").split()

faults = 0
for cell in stream.each_cell():
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed_empty):
        print(f"note: cell {cell.name} is left empty")
        continue
    if cell.cell_index() != design.cell_index() and cell.is_empty():
        print(f"error: cell {cell.name} has no layout")
        faults += 1
    if cell.cell_index() != design.cell_index() and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        faults += 1

# No timestamps, so that the same layout always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
stream.write(os.environ["GDS"], save)
print(f"{os.environ['GDS']}: {len(list(stream.each_cell()))} cells, {faults} faults")
sys.exit(1 if faults else 0)
