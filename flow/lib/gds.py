import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()

# cells come in as empty cells, to be filled from their own GDS
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design = top.name

cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    layout.read(path, cell_options)

# library cells that the design does not use are dropped
for cell in list(layout.top_cells()):
    if cell.name != design:
        cell.prune_cell()

pattern = globals().get("allow_empty", "")
allowed = re.compile(pattern) if pattern else None
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if allowed is None or not allowed.fullmatch(cell.name):
            empty.append(cell.name)
if empty:
    print(f"cells without a layout: {len(empty)}, such as {' '.join(sorted(empty)[:10])}")
    sys.exit(1)

layout.write(out)
print(f"wrote {out}: {design}, {len(list(top.called_cells()))} cells")
