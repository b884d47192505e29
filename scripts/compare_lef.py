import re
import sys

# With --supply-shapes the supply pins must keep their shapes too, as after a metal-only change.
reference_path, abstract_path = sys.argv[1:3]
supply_shapes = "--supply-shapes" in sys.argv[3:]


# READING
# The macro's outline and, for each pin in file order, its use, direction and shapes. A via in
# a port counts as a shape at its place, by name.
def read_lef(path):
    macro = {"outline": {}, "pins": {}, "order": [], "obstructions": []}
    pin = None
    layer = None
    in_macro = in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                in_macro = True
            elif not in_macro:
                continue
            elif keyword == "PIN" and pin is None:
                pin = words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "direction": None, "shapes": []}
                macro["order"].append(pin)
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                shape = (layer, keyword, tuple(round(float(value), 4) for value in words[1:-1] if value != "MASK"))
                if pin is not None:
                    macro["pins"][pin]["shapes"].append(shape)
                elif in_obstruction:
                    macro["obstructions"].append(shape)
            elif keyword == "VIA" and pin is not None:
                macro["pins"][pin]["shapes"].append(("via", words[3], (round(float(words[1]), 4), round(float(words[2]), 4))))
            elif pin is not None and keyword in ("USE", "DIRECTION"):
                macro["pins"][pin][keyword.lower()] = words[1]
            elif pin is None and not in_obstruction and keyword in ("FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                macro["outline"][keyword] = " ".join(words[1:-1])
    if not macro["order"]:
        sys.exit(f"lef compare: no macro with pins in {path}")
    return macro


def describe(shapes):
    return ", ".join(f"{layer} ({' '.join(f'{value:g}' for value in points)})" for layer, _, points in shapes[:3]) + \
        (f" and {len(shapes) - 3} more" if len(shapes) > 3 else "")


# Each signal pin's edge and its place along that edge, from its first rectangle
def edge_orders(macro):
    width, height = (float(value) for value in macro["outline"]["SIZE"].split(" BY "))
    edges = {}
    for name in macro["order"]:
        pin = macro["pins"][name]
        rectangles = [points for _, kind, points in pin["shapes"] if kind == "RECT"]
        if pin["use"] in ("POWER", "GROUND") or not rectangles:
            continue
        x1, y1, x2, y2 = rectangles[0]
        for edge, on_edge, place in (("south", y1 == 0, x1), ("north", y2 == height, x1),
                                     ("west", x1 == 0, y1), ("east", x2 == width, y1)):
            if on_edge:
                edges.setdefault(edge, []).append((place, name))
                break
        else:
            edges.setdefault("inside", []).append((x1, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


reference = read_lef(reference_path)
abstract = read_lef(abstract_path)
print(f"lef compare: {abstract_path} against {reference_path}")
failures = 0


def result(passed, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {text}")
    failures += not passed


# OUTLINE
for keyword in ("FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
    before, after = reference["outline"].get(keyword), abstract["outline"].get(keyword)
    if before is not None or after is not None:
        result(before == after, f"outline {keyword} {after}" + ("" if before == after else f", {before} in the reference"))

# PINS
# Every signal pin must keep its shapes. The supply pins carry the block's own grid, which the
# chip reaches through the bumps, so only their names, use and layers must match.
names_before, names_after = set(reference["order"]), set(abstract["order"])
for name in sorted(names_before - names_after):
    result(False, f"pin {name} is missing")
for name in sorted(names_after - names_before):
    result(False, f"pin {name} is not in the reference")
# The supply pins follow the database's order of the supply nets, which a layout read back from
# its DEF changes, so the file order is that of the signal pins.
common = [name for name in abstract["order"] if name in names_before]


def signal_order(macro):
    return [name for name in macro["order"] if name in names_before and name in names_after
            and macro["pins"][name]["use"] not in ("POWER", "GROUND")]


result(signal_order(reference) == signal_order(abstract),
       f"signal pin order in the file, {len(signal_order(abstract))} pins in both")

signal_pins = supply_pins = 0
for name in common:
    before, after = reference["pins"][name], abstract["pins"][name]
    if (before["use"], before["direction"]) != (after["use"], after["direction"]):
        result(False, f"pin {name}: {after['use']} {after['direction']}, {before['use']} {before['direction']} in the reference")
        continue
    if after["use"] in ("POWER", "GROUND"):
        supply_pins += 1
        layers_before = sorted({layer for layer, _, _ in before["shapes"] if layer != "via"})
        layers_after = sorted({layer for layer, _, _ in after["shapes"] if layer != "via"})
        same = sorted(before["shapes"]) == sorted(after["shapes"]) if supply_shapes else layers_before == layers_after
        result(same, f"supply pin {name} on {' '.join(layers_after)}, "
               f"{len(after['shapes'])} shapes and vias ({len(before['shapes'])} in the reference, "
               f"{len(set(before['shapes']) & set(after['shapes']))} the same)")
        continue
    signal_pins += 1
    if sorted(before["shapes"]) != sorted(after["shapes"]):
        result(False, f"pin {name}: {describe(sorted(after['shapes']))}, {describe(sorted(before['shapes']))} in the reference")
result(True, f"{signal_pins} signal pins compared shape by shape")

orders_before, orders_after = edge_orders(reference), edge_orders(abstract)
for edge in sorted(set(orders_before) | set(orders_after)):
    before, after = orders_before.get(edge, []), orders_after.get(edge, [])
    moved = next((index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1]), None)
    if moved is None and len(before) == len(after):
        result(True, f"{edge} edge: {len(after)} pins in the same order")
    elif moved is None:
        result(False, f"{edge} edge: {len(after)} pins, {len(before)} in the reference")
    else:
        result(False, f"{edge} edge: pin {moved} is {after[moved]}, {before[moved]} in the reference")

# OBSTRUCTIONS
result(sorted(reference["obstructions"]) == sorted(abstract["obstructions"]),
       f"obstructions on {len({layer for layer, _, _ in abstract['obstructions']})} layers")

if failures:
    print(f"lef compare: {failures} failed")
    sys.exit(1)
print(f"lef compare: pass, outline {abstract['outline'].get('SIZE')} and {signal_pins} signal pins as in the reference")
