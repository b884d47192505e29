import argparse
import collections
import os
import re
import sys


class ParseError(Exception):
    pass


# ROUTER LOG
# The last count of each kind is the one of the finished route. A line that names one of these
# counts but does not read as expected stops the run, since a changed message would otherwise
# read as zero.
UNCOUNTED = re.compile(r"^\[WARNING DRT-9916\] (\d+) violation\(s\) among cells, or of supplies at pads, "
                       r"fill and blockages, are not counted \(first: (\S+) on (\S+)\); check_drc lists them\.$")
NOT_COUNTED = re.compile(r"^\[INFO DRT-9951\] Not counted as violations: (\d+) loops, (\d+) vias beside "
                         r"their pins, (\d+) faults on fixed wire, on nets of under two pins or above the top "
                         r"layer \(check_wiring lists these three\), (\d+) as told by DRT-9828 and 9916\.$")
COUNTED = re.compile(r"^\[INFO DRT-0199\]\s+Number of violations = (\d+)\.$")
LEFT = re.compile(r"^Violations left: (.+)\.$")
LEFT_ITEM = re.compile(r"^(\d+) (.+) on (\S+)$")
PLACE = re.compile(r"^\s+(\d+) at \( (-?[\d.]+) (-?[\d.]+) \) - \( (-?[\d.]+) (-?[\d.]+) \): (.+)$")
WROTE_REPORT = re.compile(r"^wrote (\S+_drc\.rpt)(?: |$)")


def read_log(path):
    log = {"uncounted": None, "first": None, "counted": None, "left": None, "places": [], "report": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if "DRT-9916" in line or ("not counted" in line and "DRT-9951" not in line):
                match = UNCOUNTED.match(line)
                if not match:
                    raise ParseError(f"{where}: uncounted-violation line in an unknown format: {line}")
                log["uncounted"] = int(match.group(1))
                log["first"] = f"{match.group(2)} on {match.group(3)}"
            elif "DRT-9951" in line:
                match = NOT_COUNTED.match(line)
                if not match:
                    raise ParseError(f"{where}: not-counted summary in an unknown format: {line}")
                log["not_counted"] = [int(value) for value in match.groups()]
            elif "Number of violations" in line:
                match = COUNTED.match(line)
                if not match:
                    raise ParseError(f"{where}: violation count in an unknown format: {line}")
                log["counted"] = int(match.group(1))
                log["left"] = None
                log["places"] = []
            elif line.startswith("Violations left"):
                match = LEFT.match(line)
                if not match:
                    raise ParseError(f"{where}: violations-left line in an unknown format: {line}")
                items = []
                for item in match.group(1).split(", "):
                    if item == "...":
                        items.append(None)
                        continue
                    parts = LEFT_ITEM.match(item)
                    if not parts:
                        raise ParseError(f"{where}: violations-left item in an unknown format: {item}")
                    items.append((int(parts.group(1)), parts.group(2), parts.group(3)))
                log["left"] = items
            elif re.match(r"^\s+\d+ at ", line):
                match = PLACE.match(line)
                if not match:
                    raise ParseError(f"{where}: marker place in an unknown format: {line}")
                log["places"].append(match.groups())
            elif WROTE_REPORT.match(line):
                log["report"] = WROTE_REPORT.match(line).group(1)
    if log["counted"] is None:
        raise ParseError(f"{path}: no violation count of a detailed route")
    if log["report"] is None:
        raise ParseError(f"{path}: no marker report written")
    if log["uncounted"] is None:
        if "not_counted" in log and log["not_counted"][3]:
            raise ParseError(f"{path}: {log['not_counted'][3]} violations not counted, but no line gives them")
        log["uncounted"] = 0
    elif "not_counted" in log and log["not_counted"][3] != log["uncounted"]:
        raise ParseError(f"{path}: {log['uncounted']} uncounted violations against {log['not_counted'][3]} in the summary")
    if log["left"] and None not in log["left"] and sum(item[0] for item in log["left"]) != log["counted"]:
        raise ParseError(f"{path}: violations left add up to {sum(item[0] for item in log['left'])}, "
                         f"not {log['counted']}")
    if log["places"] and sum(int(place[0]) for place in log["places"]) != log["counted"]:
        raise ParseError(f"{path}: marker places add up to {sum(int(place[0]) for place in log['places'])}, "
                         f"not {log['counted']}")
    return log


# MARKER REPORT
# Three lines a marker: rule, sources, box and layer.
RULE = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\tsrcs: (.*)$")
BOX = re.compile(r"^\tbbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$")
SOURCE = re.compile(r"^(net|inst|obstruction):(\S*)$")


def read_report(path):
    markers = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if len(lines) % 3:
        raise ParseError(f"{path}: {len(lines)} lines, not whole markers of three lines")
    for start in range(0, len(lines), 3):
        rule, sources, box = (pattern.match(line) for pattern, line in zip((RULE, SOURCES, BOX), lines[start:start + 3]))
        for offset, match in enumerate((rule, sources, box)):
            if not match:
                raise ParseError(f"{path}:{start + offset + 1}: marker line in an unknown format: {lines[start + offset]}")
        parsed = []
        for token in sources.group(1).split():
            source = SOURCE.match(token)
            if not source:
                raise ParseError(f"{path}:{start + 2}: unknown source {token}")
            parsed.append(source.groups())
        if not parsed:
            raise ParseError(f"{path}:{start + 2}: marker without sources")
        markers.append({"rule": rule.group(1), "sources": tuple(parsed), "layer": box.group(5),
                        "box": tuple(float(value) for value in box.groups()[:4]),
                        "key": (rule.group(1), sources.group(1), box.group(0))})
    return markers


# DEF
# Units, blockages, component origins and supply net names. Reading stops once the special nets
# are read, so the signal wiring is never parsed.
BLOCKAGE = re.compile(r"^\s*- (?:LAYER (\S+)|(PLACEMENT)) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) \S+")


def read_def(path):
    design = {"units": None, "blockages": [], "keepouts": [], "components": {}, "origins": {}, "supplies": set()}
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] in ("BLOCKAGES", "COMPONENTS", "SPECIALNETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "SPECIALNETS":
                    break
                section = None
            elif section == "BLOCKAGES":
                match = BLOCKAGE.match(line)
                if not match:
                    raise ParseError(f"{path}:{number}: blockage in an unknown format: {line.strip()}")
                layer, placement = match.group(1), match.group(2)
                box = tuple(int(value) for value in match.groups()[2:])
                if placement:
                    design["keepouts"].append(box)
                else:
                    design["blockages"].append((layer, box))
            elif section == "COMPONENTS" and words[0] == "-":
                match = COMPONENT.match(line)
                if not match:
                    raise ParseError(f"{path}:{number}: component in an unknown format: {line.strip()}")
                name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                design["components"][name] = master
                design["origins"].setdefault(x, []).append((y, name, master))
            elif section == "SPECIALNETS" and words[0] == "-":
                design["supplies"].add(words[1])
    if design["units"] is None or not design["supplies"]:
        raise ParseError(f"{path}: no units or no special nets")
    return design


# CLASSES
def blockage_of(design, marker):
    scale = design["units"]
    x1, y1, x2, y2 = (round(value * scale) for value in marker["box"])
    best = None
    for layer, box in design["blockages"]:
        if layer != marker["layer"] or x2 < box[0] or x1 > box[2] or y2 < box[1] or y1 > box[3]:
            continue
        overlap = max(0, min(x2, box[2]) - max(x1, box[0])) * max(0, min(y2, box[3]) - max(y1, box[1]))
        if best is None or overlap > best[0]:
            best = (overlap, box)
    if best is None:
        raise ParseError(f"marker {marker['key']} names an obstruction, but no blockage on {marker['layer']} touches it")
    box = best[1]
    inside = x1 >= box[0] and x2 <= box[2] and y1 >= box[1] and y2 <= box[3] and x2 > x1 and y2 > y1
    if box in design["keepouts"]:
        owner, instance = "keep-out blockage", "keep-out"
    else:
        # A macro's blockage starts at its origin or just above it
        below = [(box[1] - y, name, master) for y, name, master in design["origins"].get(box[0], [])
                 if 0 <= box[1] - y <= scale]
        if below:
            _, instance, master = min(below)
            owner = f"{master} blockage"
        else:
            owner, instance = "blockage", "-"
    return owner, instance, "inside" if inside else "edge"


def classify(design, marker):
    nets = sorted(name for kind, name in marker["sources"] if kind == "net")
    kinds = sorted({"supply" if name in design["supplies"] else "signal" for name in nets})
    objects = [(kind, name) for kind, name in marker["sources"] if kind != "net"]
    if len(objects) > 1:
        raise ParseError(f"marker {marker['key']} has more than one object besides nets")
    if not objects:
        return (marker["rule"], marker["layer"], "/".join(kinds), "net", "-"), "-", "/".join(nets)
    kind, name = objects[0]
    if kind == "inst":
        if name not in design["components"]:
            raise ParseError(f"marker {marker['key']} names {name}, which the DEF lacks")
        return (marker["rule"], marker["layer"], "/".join(kinds), f"{design['components'][name]} abstract", "-"), name, "/".join(nets)
    owner, instance, relation = blockage_of(design, marker)
    return (marker["rule"], marker["layer"], "/".join(kinds), owner, relation), instance, "/".join(nets)


def run_case(name, log_path, full_path, def_path):
    log = read_log(log_path)
    counted_path = os.path.join(os.path.dirname(log_path), os.path.basename(log["report"]))
    if not os.path.exists(counted_path):
        raise ParseError(f"{log_path}: its marker report {counted_path} is missing")
    counted = read_report(counted_path)
    full = read_report(full_path)
    design = read_def(def_path)

    if len(counted) != log["counted"]:
        raise ParseError(f"{counted_path}: {len(counted)} markers, the log counts {log['counted']}")
    full_keys = collections.Counter(marker["key"] for marker in full)
    missing = collections.Counter(marker["key"] for marker in counted) - full_keys
    if missing:
        raise ParseError(f"{full_path}: lacks {sum(missing.values())} of the counted markers")
    if len(full) != log["counted"] + log["uncounted"]:
        raise ParseError(f"{full_path}: {len(full)} markers, the log gives {log['counted']} counted "
                         f"and {log['uncounted']} uncounted")

    counted_keys = collections.Counter(marker["key"] for marker in counted)
    classes = collections.OrderedDict()
    places = []
    for marker in full:
        key, instance, nets = classify(design, marker)
        is_counted = counted_keys[marker["key"]] > 0
        if is_counted:
            counted_keys[marker["key"]] -= 1
        entry = classes.setdefault(key, {"counted": 0, "uncounted": 0, "instances": collections.Counter()})
        entry["counted" if is_counted else "uncounted"] += 1
        entry["instances"][instance] += 1
        places.append((key, instance, nets, is_counted, marker["box"]))
    return log, classes, places


# REPORT
parser = argparse.ArgumentParser()
parser.add_argument("--case", nargs=4, action="append", required=True,
                    metavar=("NAME", "LOG", "FULL_REPORT", "DEF"))
parser.add_argument("--places", action="store_true")
arguments = parser.parse_args()

try:
    results = [(case[0], *run_case(*case)) for case in arguments.case]
except (ParseError, OSError) as error:
    sys.exit(f"router markers: {error}")

for name, log, classes, _ in results:
    print(f"{name}: {log['counted']} counted, {log['uncounted']} uncounted"
          + (f" (first: {log['first']})" if log["first"] else ""))
print()
print("case,rule,layer,nets,object,where,counted,uncounted,instances")
for name, _, classes, _ in results:
    for (rule, layer, nets, owner, relation), entry in classes.items():
        instances = " ".join(f"{instance}:{count}" for instance, count in sorted(entry["instances"].items()))
        print(f"{name},{rule},{layer},{nets},{owner},{relation},{entry['counted']},{entry['uncounted']},{instances}")
if arguments.places:
    print()
    print("case,rule,layer,object,where,instance,nets,counted,x1,y1,x2,y2")
    for name, _, _, places in results:
        for (rule, layer, _, owner, relation), instance, nets, is_counted, box in places:
            print(f"{name},{rule},{layer},{owner},{relation},{instance},{nets},{int(is_counted)},"
                  + ",".join(f"{value:.4f}" for value in box))
