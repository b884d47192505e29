import re
import sys

import klayout.db as db

# An optional sixth argument names a file of 'NUMBER x1 y1 x2 y2' lines (um): the shape to move at
# marker NUMBER is then the one at that box, not the nearest across the gap.
window_path, list_path, number, gap, out_path = sys.argv[1:6]
number, gap = int(number), float(gap)
hint = None
if len(sys.argv) > 6:
    for hint_line in open(sys.argv[6]).read().splitlines():
        fields = hint_line.split()
        if fields and int(fields[0]) == number:
            hint = db.DBox(*(float(value) for value in fields[1:5]))
    if hint is None:
        sys.exit(f"marker case: {sys.argv[6]} names no shape for marker {number}")

line = open(list_path).read().splitlines()[number - 1]
match = re.search(r"\((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer M(\d)$", line)
x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
metal = {2: 20, 3: 30, 4: 40, 5: 50, 6: 60, 7: 70}[int(match[5])]

layout = db.Layout()
layout.read(window_path)
cell = layout.top_cell()
layer = layout.find_layer(metal, 0)
dbu = layout.dbu
region = db.Region(cell.shapes(layer))
region.merge()

# SHAPES AT THE MARKER
marker = db.DBox(x1, y1, x2, y2).enlarged(dbu, dbu).to_itype(dbu)
top_shape = region.interacting(db.Region(marker))
if top_shape.count() != 1:
    sys.exit(f"marker case: {top_shape.count()} shapes at marker {number}, not one")
near = top_shape.bbox()

# NEAREST SHAPE ACROSS THE GAP
# Only a shape that faces the top's shape along one axis is taken, so that the moved
# pair breaks a plain spacing rule rather than a corner rule.
best = None
candidates = region.not_interacting(top_shape.sized(1))
if hint is not None:
    candidates = candidates.interacting(db.Region(hint.to_itype(dbu)))
    if candidates.count() != 1:
        sys.exit(f"marker case: {candidates.count()} shapes at the named box {hint}, not one")
for polygon in candidates.each():
    box = polygon.bbox()
    if box.left < near.right and near.left < box.right:
        distance, axis = max(box.bottom - near.top, near.bottom - box.top), "y"
        sign = -1 if box.bottom >= near.top else 1
    elif box.bottom < near.top and near.bottom < box.top:
        distance, axis = max(box.left - near.right, near.left - box.right), "x"
        sign = -1 if box.left >= near.right else 1
    else:
        continue
    if best is None or distance < best[0]:
        best = (distance, axis, sign, polygon)
if best is None:
    sys.exit(f"marker case: no shape faces the top's shape at marker {number}")

distance, axis, sign, polygon = best
step = sign * (distance - round(gap / dbu))
move = db.Trans(0, step) if axis == "y" else db.Trans(step, 0)
region -= db.Region(polygon)
region.insert(move * polygon)
cell.shapes(layer).clear()
cell.shapes(layer).insert(region)
layout.write(out_path)
print(f"marker case: shape {polygon.bbox().to_dtype(dbu)} moved {step * dbu:+.3f} um in {axis}, "
      f"{distance * dbu:.3f} um from the top's shape before and {gap:.3f} um after")
