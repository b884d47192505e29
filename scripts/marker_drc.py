import argparse
import math
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

MARKER_LINE = re.compile(
    r"^(?P<kind>\S.*?) (?P<net>\S+) (?P<slice>u_slice\d+) "
    r"\((?P<x1>-?[\d.]+), (?P<y1>-?[\d.]+)\) - \((?P<x2>-?[\d.]+), (?P<y2>-?[\d.]+)\) "
    r"on Layer (?P<layer>M\d)$")
LOG_COUNT = re.compile(r"^recover: (\d+) markers against a slice's abstract, (\d+) others$", re.M)
SLICE_PLACEMENT = re.compile(r"^\s*- (u_slice\d+) qu_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;")
DEF_UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")

# Drawing layers of the kit's GDS, as the deck reads them (datatype 0)
METAL_LAYERS = {1: 19, 2: 20, 3: 30, 4: 40, 5: 50, 6: 60, 7: 70, 8: 80, 9: 90}


class Failure(Exception):
    pass


# MARKER LIST AND ROUTING LOG
def read_markers(path, log_path):
    log_text = open(log_path).read() if os.path.isfile(log_path) else None
    if log_text is None:
        raise Failure(f"routing log {log_path} is missing")
    counts = LOG_COUNT.findall(log_text)
    if not counts:
        raise Failure(f"routing log {log_path} gives no count of markers against a slice's abstract")
    logged, others = (int(value) for value in counts[-1])
    if not os.path.isfile(path):
        raise Failure(f"marker list {path} is missing, the routing log gives {logged} markers")

    markers = []
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.strip():
            continue
        match = MARKER_LINE.match(line.strip())
        if not match:
            raise Failure(f"{path}:{number}: marker line not understood: {line.strip()}")
        x1, y1, x2, y2 = (float(match[name]) for name in ("x1", "y1", "x2", "y2"))
        markers.append({
            "number": number, "line": line.strip(), "kind": match["kind"], "net": match["net"],
            "slice": match["slice"], "layer": match["layer"],
            "box": db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))})

    if not markers and logged:
        raise Failure(f"marker list {path} is empty, the routing log gives {logged} markers")
    if len(markers) != logged:
        raise Failure(f"marker list {path} holds {len(markers)} markers, the routing log gives {logged}")
    if others:
        raise Failure(f"the routing log gives {others} other markers, which this check does not judge")
    return markers


# SLICE PLACEMENTS
# The placements come from the routed DEF, so that each marker's slice instance is known by name.
def read_placements(def_path):
    if not os.path.isfile(def_path):
        raise Failure(f"routed DEF {def_path} is missing")
    units = None
    placements = {}
    with open(def_path) as stream:
        for line in stream:
            match = DEF_UNITS.match(line)
            if match:
                units = int(match[1])
            match = SLICE_PLACEMENT.match(line)
            if match:
                if match[4] != "N":
                    raise Failure(f"{match[1]} is placed {match[4]}, only N is handled")
                placements[match[1]] = (int(match[2]), int(match[3]))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or not placements:
        raise Failure(f"routed DEF {def_path} gives no units or no slice placements")
    return {name: db.DVector(x / units, y / units) for name, (x, y) in placements.items()}


def check_slice_instances(layout, top, placements):
    dbu = layout.dbu
    found = []
    for instance in top.each_inst():
        if instance.cell.name != "qu_slice":
            continue
        trans = instance.dcplx_trans
        if trans.is_mag() or trans.is_mirror() or abs(trans.angle) > 1e-9:
            raise Failure(f"a qu_slice instance in the GDS is turned or scaled ({trans})")
        found.append(trans.disp)
    for name, point in placements.items():
        if not any(abs(disp.x - point.x) < dbu and abs(disp.y - point.y) < dbu for disp in found):
            raise Failure(f"no qu_slice instance of the GDS lies at {name}'s DEF placement {point}")


# WINDOW
def flat_region(layout, cell, layer, box, skip_cell=None):
    iterator = db.RecursiveShapeIterator(layout, cell, layer, box.to_itype(layout.dbu))
    if skip_cell is not None:
        iterator.unselect_cells([skip_cell])
    region = db.Region(iterator)
    region.merge()
    return region


def crop_window(layout, top, box, path):
    window = db.Layout()
    window.dbu = layout.dbu
    cell = window.create_cell(top.name)
    clip = db.Region(box.to_itype(layout.dbu))
    shapes = 0
    for layer in layout.layer_indexes():
        region = flat_region(layout, top, layer, box) & clip
        if region.is_empty():
            continue
        target = window.layer(layout.get_info(layer))
        cell.shapes(target).insert(region)
        shapes += region.count()
    window.write(path)
    return shapes


def read_window(path, layer_number, box, dbu):
    window = db.Layout()
    window.read(path)
    if abs(window.dbu - dbu) > 1e-9:
        raise Failure(f"window {path} has a database unit of {window.dbu} um, not {dbu} um")
    tops = window.top_cells()
    if len(tops) != 1:
        raise Failure(f"window {path} has {len(tops)} top cells")
    shapes = sum(tops[0].shapes(layer).size() for layer in window.layer_indexes())
    layer = window.find_layer(layer_number, 0)
    metal = db.Region() if layer is None else flat_region(window, tops[0], layer, box)
    return shapes, metal


# REAL METAL BESIDE THE MARKER
def segment_distance(first, second):
    def cross(origin, a, b):
        return (a.x - origin.x) * (b.y - origin.y) - (a.y - origin.y) * (b.x - origin.x)

    def point_distance(point, edge):
        dx, dy = edge.p2.x - edge.p1.x, edge.p2.y - edge.p1.y
        length = dx * dx + dy * dy
        t = 0.0 if length == 0 else max(0.0, min(1.0, ((point.x - edge.p1.x) * dx + (point.y - edge.p1.y) * dy) / length))
        return math.hypot(point.x - edge.p1.x - t * dx, point.y - edge.p1.y - t * dy)

    d1, d2 = cross(second.p1, second.p2, first.p1), cross(second.p1, second.p2, first.p2)
    d3, d4 = cross(first.p1, first.p2, second.p1), cross(first.p1, first.p2, second.p2)
    if d1 * d2 < 0 and d3 * d4 < 0:
        return 0.0
    return min(point_distance(first.p1, second), point_distance(first.p2, second),
               point_distance(second.p1, first), point_distance(second.p2, first))


def region_distance(first, second, dbu):
    if not (first & second).is_empty():
        return 0.0
    best = None
    for a in first.each():
        for b in second.each():
            for edge_a in a.each_edge():
                for edge_b in b.each_edge():
                    distance = segment_distance(edge_a, edge_b)
                    best = distance if best is None else min(best, distance)
    return None if best is None else best * dbu


def slice_metal(slice_layout, slice_top, layer_number, origin, box, dbu):
    layer = slice_layout.find_layer(layer_number, 0)
    if layer is None:
        raise Failure(f"the slice's GDS has no layer {layer_number}/0")
    to_top = db.DCplxTrans(1.0, 0.0, False, origin)
    local = flat_region(slice_layout, slice_top, layer, to_top.inverted() * box)
    placed = db.Region()
    for polygon in local.each():
        placed.insert((to_top * polygon.to_dtype(slice_layout.dbu)).to_itype(dbu))
    placed.merge()
    return placed


# DECK
def prepare_deck(deck, threads, folder):
    text = open(deck).read()
    pattern = re.compile(r"^threads\(\d+\)$", re.M)
    if len(pattern.findall(text)) != 1:
        raise Failure(f"{deck} does not set its threads on exactly one line")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, os.path.basename(deck))
    with open(path, "w") as stream:
        stream.write(pattern.sub(f"threads({threads})", text))
    return path


def run_deck(deck, window, report, log, timeout):
    if os.path.exists(report):
        os.remove(report)
    # The deck takes a relative report path from the input's folder, so both paths go in whole.
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(window)}",
               "-rd", f"report_file={os.path.abspath(report)}"]
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"the deck ran past {timeout} s on {window}")
    except OSError as error:
        raise Failure(f"the deck could not start: {error}")
    if result.returncode:
        raise Failure(f"the deck stopped with exit status {result.returncode} on {window} (log {log})")
    if not os.path.isfile(report):
        raise Failure(f"the deck wrote no report for {window} (log {log})")
    return time.monotonic() - start


def counts_for_layer(category, layer):
    number = int(layer[1:])
    name = category.name()
    if name.startswith(f"{layer}."):
        return True
    text = f"{name} {category.description}"
    return (name.startswith(f"V{number - 1}.") or name.startswith(f"V{number}.")) \
        and re.search(rf"\b{layer}\b", text) is not None


def box_distance(a, b):
    dx = max(0.0, a.left - b.right, b.left - a.right)
    dy = max(0.0, a.bottom - b.top, b.bottom - a.top)
    return math.hypot(dx, dy)


def value_box(value):
    if value.is_box():
        return value.box()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def rule_name(category):
    # Two of the deck's outputs lack the comma between name and description, so their name holds both.
    name = category.name().split(" : ")[0].split()[0]
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name[:half] == name[half:] else name


def read_report(path, marker, reach):
    report = rdb.ReportDatabase("")
    try:
        report.load(path)
    except Exception as error:
        raise Failure(f"report {path} cannot be read: {error}")
    categories = {category.rdb_id(): category for category in report.each_category()}
    if not any(counts_for_layer(category, marker["layer"]) for category in categories.values()):
        raise Failure(f"report {path} holds no {marker['layer']} rule, so the deck did not check the layer")

    nearby = {}
    nearest = None
    for item in report.each_item():
        category = categories.get(item.category_id())
        if category is None:
            raise Failure(f"report {path} has an item of an unknown rule")
        boxes = [value_box(value) for value in item.each_value()]
        if not boxes or any(box is None for box in boxes):
            raise Failure(f"report {path} has a {category.name()} item without a place")
        distance = min(box_distance(box, marker["box"]) for box in boxes)
        counted = counts_for_layer(category, marker["layer"])
        if counted and (nearest is None or distance < nearest[0]):
            nearest = (distance, rule_name(category))
        if distance <= reach:
            name = rule_name(category)
            nearby[name] = (counted, nearby.get(name, (counted, 0))[1] + 1)
    return len(categories), nearby, nearest


def listing(rules):
    return ", ".join(f"{name} ({count})" for name, count in sorted(rules.items())) or "none"


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--markers", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-gds", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--window", type=float, default=4.0)
    parser.add_argument("--reach", type=float, default=0.5)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--only", type=int, action="append", default=[])
    parser.add_argument("--window-gds", action="append", default=[], metavar="NUMBER=PATH")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    start = time.monotonic()
    given_windows = {}
    for item in args.window_gds:
        number, _, path = item.partition("=")
        given_windows[int(number)] = path

    try:
        markers = read_markers(args.markers, args.log)
        for path in (args.gds, args.slice_gds, args.deck):
            if not os.path.isfile(path):
                raise Failure(f"{path} is missing")
        for path in (args.markers, args.def_file):
            if os.path.getmtime(args.gds) < os.path.getmtime(path):
                raise Failure(f"{args.gds} is older than {path}")
        placements = read_placements(args.def_file)
        for marker in markers:
            if marker["slice"] not in placements:
                raise Failure(f"marker {marker['number']}: {marker['slice']} is not placed in {args.def_file}")
        unknown = set(args.only) | set(given_windows)
        unknown -= {marker["number"] for marker in markers}
        if unknown:
            raise Failure(f"no marker numbered {' '.join(str(number) for number in sorted(unknown))}")

        layout = db.Layout()
        layout.read(args.gds)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failure(f"{args.gds} has {len(tops)} top cells")
        top = tops[0]
        slice_cell = layout.cell("qu_slice")
        if slice_cell is None:
            raise Failure(f"{args.gds} holds no qu_slice")
        check_slice_instances(layout, top, placements)
        slice_layout = db.Layout()
        slice_layout.read(args.slice_gds)
        if [cell.name for cell in slice_layout.top_cells()] != ["qu_slice"]:
            raise Failure(f"{args.slice_gds} does not have qu_slice as its only top cell")
        slice_top = slice_layout.top_cells()[0]

        os.makedirs(os.path.join(args.out, "windows"), exist_ok=True)
        os.makedirs(os.path.join(args.out, "reports"), exist_ok=True)
        deck = prepare_deck(args.deck, args.threads, os.path.join(args.out, "deck"))
    except Failure as failure:
        print(f"marker drc: {failure}")
        print("marker drc: FAIL")
        sys.exit(1)

    print(f"marker drc: {len(markers)} markers in {args.markers}, {args.window} um windows of {args.gds}, "
          f"rules within {args.reach} um, deck on {args.threads} threads")
    results = []
    for marker in markers:
        if args.only and marker["number"] not in args.only:
            continue
        number, box, layer = marker["number"], marker["box"], marker["layer"]
        layer_number = METAL_LAYERS[int(layer[1:])]
        half = args.window / 2
        center = box.center()
        window_box = db.DBox(center.x - half, center.y - half, center.x + half, center.y + half)
        stem = f"{number}_{marker['slice']}"
        head = (f"marker {number} {marker['slice']} {marker['net']} {marker['kind']} {layer} "
                f"({box.left:.3f}, {box.bottom:.3f}) - ({box.right:.3f}, {box.top:.3f})")
        try:
            # Window
            if number in given_windows:
                window = given_windows[number]
                if not os.path.isfile(window):
                    raise Failure(f"window {window} is missing")
            else:
                window = os.path.join(args.out, "windows", stem + ".gds")
                crop_window(layout, top, window_box, window)
            shapes, window_metal = read_window(window, layer_number, window_box, layout.dbu)
            if shapes == 0:
                raise Failure(f"window {window} is empty")

            # Real metal
            top_layer = layout.find_layer(layer_number, 0)
            if top_layer is None:
                raise Failure(f"the GDS has no layer {layer_number}/0")
            top_metal = flat_region(layout, top, top_layer, window_box, slice_cell.cell_index())
            at_marker = top_metal.interacting(db.Region(box.enlarged(layout.dbu, layout.dbu).to_itype(layout.dbu)))
            if at_marker.is_empty():
                raise Failure(f"the GDS has no top {layer} shape at the marker")
            in_window = window_metal.interacting(at_marker)
            if in_window.is_empty():
                raise Failure(f"window {window} lacks the top's {layer} shape at the marker")
            window_distance = region_distance(in_window, window_metal.not_interacting(in_window.sized(1)), layout.dbu)
            own = slice_metal(slice_layout, slice_top, layer_number, placements[marker["slice"]], window_box, layout.dbu)
            touching = at_marker.sized(1)
            landing = own.interacting(touching)
            distance = region_distance(at_marker, own.not_interacting(touching), layout.dbu)

            # Deck
            report = os.path.join(args.out, "reports", stem + ".lyrdb")
            seconds = run_deck(deck, window, report, os.path.join(args.out, "deck", stem + ".log"), args.timeout)
            rule_count, nearby, nearest = read_report(report, marker, args.reach)
        except Failure as failure:
            print(f"{head}: FAIL: {failure}")
            results.append(False)
            continue

        counted = {name: count for name, (own_layer, count) in nearby.items() if own_layer}
        others = {name: count for name, (own_layer, count) in nearby.items() if not own_layer}
        real = "none" if distance is None else f"{distance:.3f} um"
        beside = "none" if window_distance is None else f"{window_distance:.3f} um"
        closest = "none" if nearest is None else f"{nearest[1]} at {nearest[0]:.3f} um"
        print(f"{head}: window {window} ({shapes} shapes, {rule_count} rules, deck {seconds:.1f} s); "
              f"{layer} rules nearby: {listing(counted)}; other rules nearby: {listing(others)}; "
              f"nearest {layer} rule item {closest}; "
              f"nearest slice {layer} {real}, top shape lands on {landing.count()} slice {layer} shapes, "
              f"nearest other {layer} in the window {beside}; "
              f"{'FAIL' if counted else 'PASS'}")
        results.append(not counted)

    failed = results.count(False)
    print(f"marker drc: {len(results)} markers checked, {len(results) - failed} pass, {failed} fail, "
          f"{time.monotonic() - start:.0f} s")
    print(f"marker drc: {'FAIL' if failed or not results and markers else 'PASS'}")
    sys.exit(1 if failed or not results and markers else 0)


if __name__ == "__main__":
    main()
