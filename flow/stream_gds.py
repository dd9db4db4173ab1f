# GDS of a level from its DEF, with the cells' own layouts as instances
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
# Cells come from their layouts by name, never from LEF geometry, so they stay instances.
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in gds_files.split():
    layout.read(gds, merge)

# Library cells that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# A cell without a layout stops the merge, except the views that have none (the register file).
allowed = re.compile(allow_empty) if allow_empty else None
empty = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty():
        if not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
if empty:
    print(f"error: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

layout.write(out_file)
print(f"wrote {out_file}: top {top.name}, {layout.cells()} cells")
