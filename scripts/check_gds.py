import re
import sys

import pya

layout = pya.Layout()
layout.read(gds)
failures = []

tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "bobolink_qu":
    print("gds check: top cells " + " ".join(cell.name for cell in tops))
    sys.exit(1)
top = tops[0]

# PLACEMENTS
# Count the instances of each cell directly under the top, arrays included.
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()
for name, wanted in (("qu_slice", int(slices)), ("thermal_droop_sensor", 1)):
    if placed.get(name, 0) != wanted:
        failures.append(f"{placed.get(name, 0)} placements of {name}, not {wanted}")

# SLICE LAYOUT
# Each slice copy carries the routed slice: its own cells, wires and both register files.
slice_cell = layout.cell("qu_slice")
if slice_cell is None or slice_cell.is_empty():
    failures.append("qu_slice has no layout")
else:
    children = {}
    for instance in slice_cell.each_inst():
        children[instance.cell.name] = children.get(instance.cell.name, 0) + instance.size()
    if children.get("fakeregfile_128x64", 0) != 2:
        failures.append(f"qu_slice holds {children.get('fakeregfile_128x64', 0)} register files, not 2")
    if sum(children.values()) < 1000:
        failures.append(f"qu_slice holds {sum(children.values())} instances")
    if not any(not slice_cell.shapes(layer).is_empty() for layer in layout.layer_indexes()):
        failures.append("qu_slice has no wires of its own")

# EMPTY CELLS
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.cell_index() != top.cell_index())
unexpected = [name for name in empty if not re.fullmatch(allow_empty, name)]
if unexpected:
    failures.append("no layout for " + " ".join(unexpected[:5]))

box = top.dbbox()
print(f"gds check: top {box.width():.3f} x {box.height():.3f} um, "
      f"{placed.get('qu_slice', 0)} qu_slice, {placed.get('thermal_droop_sensor', 0)} sensor, "
      f"empty cells {' '.join(empty)}")
for failure in failures:
    print("gds check: " + failure)
if failures:
    print(f"gds check: {len(failures)} failed")
    sys.exit(1)
print("gds check: pass")
