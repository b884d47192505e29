"""Compares two GDS files of one layout layer by layer and lists the masks that changed.

compare_gds.py BEFORE.gds AFTER.gds [--frozen LAYER/DATATYPE,..] [--names FILE.lyp]

The top cells are compared shape by shape on each layer, and their instances by cell, place and
orientation. A cell that is placed, removed or moved changes every layer that it holds. The
cells below the top must be equal in both files wherever both hold them. The run fails if a
frozen layer changed; by default that is every layer but the metals and vias from M1 to M6.
"""
import argparse
import collections
import re
import sys

import klayout.db as db

# M1, V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6 in the kit's layer map
REWIRABLE = {19, 21, 20, 25, 30, 35, 40, 45, 50, 55, 60}


def layer_names(path):
    names = {}
    if path:
        text = open(path).read()
        for name, layer, datatype in re.findall(r'<name>\s*\d+\s*/\s*\d+\s+([^<]*)</name>\s*<source>(\d+)/(\d+)@', text):
            names[(int(layer), int(datatype))] = name.strip()
    return names


def cell_layers(layout, cell_index, memo):
    """Every layer that a cell holds, its children's included."""
    if cell_index in memo:
        return memo[cell_index]
    cell = layout.cell(cell_index)
    found = set()
    for layer_index in layout.layer_indexes():
        if not cell.shapes(layer_index).is_empty():
            info = layout.get_info(layer_index)
            found.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        found |= cell_layers(layout, child, memo)
    memo[cell_index] = found
    return found


def shapes_by_layer(layout, cell):
    result = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = collections.Counter(str(shape) for shape in cell.shapes(layer_index).each())
        if shapes:
            result[(info.layer, info.datatype)] = shapes
    return result


def instances(layout, cell):
    return collections.Counter(
        (layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))
        for inst in cell.each_inst())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--frozen', default='')
    parser.add_argument('--names', default='')
    args = parser.parse_args()
    names = layer_names(args.names)

    before = db.Layout()
    before.read(args.before)
    after = db.Layout()
    after.read(args.after)
    top_before = before.top_cell()
    top_after = after.top_cell()
    if top_before.name != top_after.name:
        sys.exit('compare_gds: top cells differ: %s and %s' % (top_before.name, top_after.name))

    # CELLS BELOW THE TOP
    for cell in after.each_cell():
        if cell.cell_index() == top_after.cell_index():
            continue
        other = before.cell_by_name(cell.name) if before.has_cell(cell.name) else None
        if other is None:
            continue
        other = before.cell(other)
        if shapes_by_layer(before, other) != shapes_by_layer(after, cell) or instances(before, other) != instances(after, cell):
            sys.exit('compare_gds: cell %s differs between the two files' % cell.name)

    changed = collections.defaultdict(lambda: [0, 0, 0])  # shapes removed, shapes added, instances
    shapes_before = shapes_by_layer(before, top_before)
    shapes_after = shapes_by_layer(after, top_after)
    for key in set(shapes_before) | set(shapes_after):
        removed = shapes_before.get(key, collections.Counter()) - shapes_after.get(key, collections.Counter())
        added = shapes_after.get(key, collections.Counter()) - shapes_before.get(key, collections.Counter())
        if removed or added:
            changed[key][0] += sum(removed.values())
            changed[key][1] += sum(added.values())

    memo_before = {}
    memo_after = {}
    instances_before = instances(before, top_before)
    instances_after = instances(after, top_after)
    moved = []
    for layout, memo, difference in ((before, memo_before, instances_before - instances_after),
                                     (after, memo_after, instances_after - instances_before)):
        for (name, trans, *_), count in difference.items():
            moved.append((name, trans))
            for key in cell_layers(layout, layout.cell_by_name(name), memo):
                changed[key][2] += count

    all_layers = set(shapes_before) | set(shapes_after)
    for layout, memo in ((before, memo_before), (after, memo_after)):
        for inst in layout.top_cell().each_inst():
            all_layers |= cell_layers(layout, inst.cell_index, memo)
    if args.frozen:
        frozen = {tuple(int(part) for part in item.split('/')) for item in args.frozen.split(',')}
    else:
        frozen = {key for key in all_layers if key[0] not in REWIRABLE}

    print('%-8s %-22s %-9s %10s %10s %10s' % ('layer', 'name', 'status', 'removed', 'added', 'instances'))
    failures = 0
    for key in sorted(all_layers):
        removed, added, moved_count = changed.get(key, (0, 0, 0))
        status = 'changed' if key in changed else 'same'
        if key in changed and key in frozen:
            status = 'FROZEN'
            failures += 1
        print('%-8s %-22s %-9s %10d %10d %10d' % ('%d/%d' % key, names.get(key, ''), status, removed, added, moved_count))
    masks = sorted({key[0] for key in changed if key[1] == 0})
    print('masks changed: %s' % (' '.join(names.get((layer, 0), str(layer)).split()[0] for layer in masks) or 'none'))
    for name, trans in moved[:10]:
        print('instance changed: %s at %s' % (name, trans))
    if failures:
        print('compare_gds: %d frozen layers changed' % failures)
        sys.exit(1)


if __name__ == '__main__':
    main()
