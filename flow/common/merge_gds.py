import re
import sys

import pya

# READ THE DEF
# LEF paths are given whole, since the technology file counts its own from the DEF's folder
# and would drop the vias. Cells come in empty and take their layout from the GDS files.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# HARDENED BLOCKS
# A block's GDS is read whole: its cell replaces the DEF's empty one, and the kit cells
# inside it keep their names.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in globals().get("blocks", "").split():
    layout.read(path, block_options)

# MERGE THE CELLS
# A cell that the DEF names takes the drawing of the same name from the GDS files, and
# the GDS's own top cells are dropped.
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)

# EMPTY CELLS
# Only cells that match allow_empty may stay without a drawing (macros that ship no GDS).
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if re.fullmatch(allow_empty, cell.name):
        print(f"merge: {cell.name} has no layout and stays empty")
    else:
        missing.append(cell.name)
if missing:
    print("merge: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(out)
print(f"merge: wrote {out}, top cell {top.name}")
