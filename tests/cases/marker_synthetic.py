"""Makes a marker list for the fault case of the marker check, on a layout whose router left no
marker against a slice's abstract. At each slice one marker lies on the top M4 shape that faces a
slice's own M4 shape along one axis across the slice's edge, closest of those pairs at a gap that
the deck allows; up to CANDIDATES markers, closest first. It writes the list and a routing log that
counts its markers. The fault case takes the first of them whose window passes the deck as cropped.

usage: marker_synthetic.py GDS DEF SLICE_GDS LIST LOG SHAPES

SHAPES gets the slice's shape of each marker, 'NUMBER x1 y1 x2 y2' in um, for the fault case.
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import klayout.db as db  # noqa: E402
import marker_drc  # noqa: E402

gds_path, def_path, slice_gds_path, list_path, log_path, shapes_path = sys.argv[1:7]
M4 = marker_drc.METAL_LAYERS[4]
BAND = 1.0        # um on each side of a slice's edge
GAP_MIN = 0.040   # um: a pair this close or closer is left alone
GAP_MAX = 0.300   # um
CANDIDATES = 8

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
dbu = layout.dbu
slice_cell = layout.cell("qu_slice")
if slice_cell is None:
    sys.exit(f"marker synthetic: {gds_path} has no qu_slice cell")
slice_layout = db.Layout()
slice_layout.read(slice_gds_path)
slice_top = slice_layout.top_cell()
size = slice_top.dbbox()
placements = marker_drc.read_placements(def_path)
top_layer = layout.find_layer(M4, 0)
if top_layer is None:
    sys.exit(f"marker synthetic: {gds_path} has no M4")


def facing(near, box):
    """The gap and axis between two boxes that face each other along one axis, or None."""
    if box.left < near.right and near.left < box.right:
        return max(box.bottom - near.top, near.bottom - box.top), "y"
    if box.bottom < near.top and near.bottom < box.top:
        return max(box.left - near.right, near.left - box.right), "x"
    return None


by_slice = {}
for name in sorted(placements, key=lambda name: int(name[len("u_slice"):])):
    origin = placements[name]
    outline = db.DBox(origin.x + size.left, origin.y + size.bottom, origin.x + size.right, origin.y + size.top)
    band = outline.enlarged(BAND, BAND)
    top_metal = marker_drc.flat_region(layout, top, top_layer, band, slice_cell.cell_index())
    own = marker_drc.slice_metal(slice_layout, slice_top, M4, origin, band, dbu)
    top_boxes = [polygon.bbox() for polygon in top_metal.each()]
    own_boxes = [polygon.bbox() for polygon in own.each()]
    for near in top_boxes:
        for box in own_boxes:
            found = facing(near, box)
            if found is None:
                continue
            gap, axis = found
            if not GAP_MIN / dbu < gap <= GAP_MAX / dbu:
                continue
            pair = ((gap, near.left, near.bottom), name, axis, near, box)
            if name not in by_slice or pair[0] < by_slice[name][0]:
                by_slice[name] = pair
found_pairs = list(by_slice.values())
if not found_pairs:
    sys.exit(f"marker synthetic: no top M4 shape faces a slice's M4 shape within {GAP_MAX} um")
found_pairs.sort(key=lambda pair: pair[0])

# Each marker is a strip two database units deep (0.5 nm) along the top shape's edge that faces the
# slice's shape, over the span that the two share, so that it touches the top's shape alone.
def strip(axis, near, box, depth=2):
    if axis == "y":
        left, right = max(near.left, box.left), min(near.right, box.right)
        edge = near.top if box.bottom >= near.top else near.bottom
        inside = -depth if box.bottom >= near.top else depth
        return db.Box(left, min(edge, edge + inside), right, max(edge, edge + inside)).to_dtype(dbu)
    bottom, top_y = max(near.bottom, box.bottom), min(near.top, box.top)
    edge = near.right if box.left >= near.right else near.left
    inside = -depth if box.left >= near.right else depth
    return db.Box(min(edge, edge + inside), bottom, max(edge, edge + inside), top_y).to_dtype(dbu)


chosen = found_pairs[:CANDIDATES]
with open(list_path, "w") as stream:
    for _, name, axis, near, box in chosen:
        marker = strip(axis, near, box)
        stream.write(f"Metal Spacing synthetic {name} ({marker.left:.4f}, {marker.bottom:.4f}) - "
                     f"({marker.right:.4f}, {marker.top:.4f}) on Layer M4\n")
with open(shapes_path, "w") as stream:
    for number, (_, _, _, _, box) in enumerate(chosen, 1):
        shape = box.to_dtype(dbu)
        stream.write(f"{number} {shape.left:.4f} {shape.bottom:.4f} {shape.right:.4f} {shape.top:.4f}\n")
with open(log_path, "w") as stream:
    stream.write(f"recover: {len(chosen)} markers against a slice's abstract, 0 others\n")
for number, ((gap, _, _), name, axis, near, box) in enumerate(chosen, 1):
    print(f"marker synthetic {number}: {name}, top M4 {near.to_dtype(dbu)} faces slice M4 "
          f"{box.to_dtype(dbu)} across {gap * dbu:.3f} um in {axis}")
