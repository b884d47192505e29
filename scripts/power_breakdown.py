#!/usr/bin/env python3
import argparse
import datetime
import gzip
import hashlib
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE = 0.001
TOP_LEVEL = "(top level)"


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# RUN FOLDER
def read_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as file:
        report = json.load(file)
    power = report.get("checks", {}).get("power")
    if not power or "status" not in power:
        fail(f"{path} has no power check")
    figures = report.get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    # The report holds no time of its own, so the file's time stands for it.
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return report, stamp


def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, not 6")
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power that is not a number")
            rows.append((fields[0], fields[1], *[value * 1e3 for value in watts]))
    if not rows:
        fail(f"{path} holds no instances")
    return rows


def read_groups(run):
    path = os.path.join(run, "power", "clocks.log")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    groups = defaultdict(set)
    periods = {}
    finished = False
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "GROUP" and len(fields) == 3:
                groups[fields[2]].add(fields[1])
            elif fields[0] == "CLOCK" and len(fields) == 4:
                periods[fields[1]] = float(fields[2])
            elif fields[0] == "SCRIPT" and fields[1:] == ["FINISHED"]:
                finished = True
    if not finished:
        fail(f"{path} did not finish")
    return groups, periods


def read_libraries(run):
    path = os.path.join(run, "power", "power.tcl")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as file:
        text = file.read()
    match = re.search(r"set ::so::libs \[list (.*)\]", text)
    here = re.search(r'set ::so::here "([^"]+)"', text)
    if not match or not here:
        fail(f"{path} names no Liberty files")

    # The run's own views are read from the folder given, which may be a kept copy of the run.
    written = os.path.dirname(here.group(1)) + "/"
    return [os.path.join(run, lib[len(written):]) if lib.startswith(written) else lib
            for lib in re.findall(r'"([^"]+)"', match.group(1))]


def read_activity(run):
    path = os.path.join(run, "activity", "activity.tcl")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            match = pattern.match(line)
            if match:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith("foreach") and activity:
                # The table ends where the loop that applies it to the design begins.
                break
            else:
                fail(f"{path}:{number}: unparsed line")
    return activity


# CONFIGURATION
# The sign-off adds power.macro_mw to each macro's Liberty power, and a hardened block counts at
# the power of its own run, whose report the configuration names.
def merge(base, extra):
    for key, value in extra.items():
        if isinstance(value, dict) and isinstance(base.get(key), dict):
            merge(base[key], value)
        elif isinstance(value, list) and isinstance(base.get(key), list):
            base[key] = base[key] + value
        else:
            base[key] = value
    return base


def read_config(path, seen=()):
    if not os.path.isfile(path):
        fail(f"configuration {path} is missing")
    if path in seen:
        fail(f"configuration {path} includes itself")
    with open(path, "rb") as file:
        config = tomllib.load(file)
    merged = {}
    for include in config.pop("include", []):
        merge(merged, read_config(os.path.join(ROOT, include), seen + (path,)))
    return merge(merged, config)


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.functions = {}
        self.sequential = False
        self.clock_gate = False

    @property
    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.sequential:
            return "register"
        if not self.inputs and self.outputs and set(self.functions.values()) <= {"0", "1"}:
            return "tie"
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            function = self.functions.get(next(iter(self.outputs)), "").replace(" ", "")
            single = next(iter(self.inputs))
            if function == single:
                return "buffer"
            if function in (f"!{single}", f"(!{single})", f"{single}'"):
                return "inverter"
        return "logic"


LIBERTY = re.compile(r'^\s*(cell|pin|bus|ff|latch)\s*\(\s*"?([^")]*?)"?\s*\)'
                     r'|^\s*(direction|function|clock_gating_integrated_cell)\s*:\s*"?([^";]*?)"?\s*;', re.M)


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"Liberty file {path} is missing")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        cell = pin = None
        for match in LIBERTY.finditer(text):
            group, name, attribute, value = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, Cell(name))
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = re.sub(r"\[.*", "", name)
            elif group in ("ff", "latch"):
                cell.sequential = True
            elif attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif attribute == "direction" and pin and value in ("input", "output"):
                (cell.outputs if value == "output" else cell.inputs).add(pin)
            elif attribute == "function" and pin:
                cell.functions[pin] = value
    return cells


# NETLIST
# Connections as (instance, pin, net). A flat Verilog netlist or a DEF give the same.
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


def verilog_net(tokens, position):
    token = tokens[position]
    if token[0] == "\\":
        name = token[1:]
    elif re.match(r"[A-Za-z_]", token):
        name = token
    else:
        return None, position + 1
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name += f"[{tokens[position + 1]}]"
        position += 3
    return name, position


def read_verilog(path, top):
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", file.read(), flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        fail(f"{path} has no module {top}")
    tokens = VERILOG_TOKEN.findall(match.group(1))
    cells = {}
    connections = []
    aliases = []
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] == "assign":
            left, after = verilog_net(statement, 1)
            right, _ = verilog_net(statement, after + 1)
            if left and right:
                aliases.append((left, right))
        elif statement and statement[0] not in DECLARATIONS and statement[0] != "(":
            cell, instance = statement[0], statement[1].lstrip("\\")
            if cell in modules:
                fail(f"{path} is not flat: {instance} is a {cell}")
            cells[instance] = cell
            position = 3
            while position < len(statement):
                if statement[position] != ".":
                    position += 1
                    continue
                pin = statement[position + 1]
                position += 3
                depth = 0
                while position < len(statement):
                    token = statement[position]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    net, following = verilog_net(statement, position)
                    if net:
                        connections.append((instance, pin, net))
                    position = following
        statement = []
    return cells, connections, aliases


def read_def(path):
    cells = {}
    connections = []
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    cells[unescape(statement[1])] = statement[2]
                else:
                    net = unescape(statement[1])
                    head = statement[2:statement.index("+")] if "+" in statement else statement[2:-1]
                    for position in range(len(head) - 3):
                        if head[position] == "(" and head[position + 3] == ")" and head[position + 1] != "PIN":
                            connections.append((unescape(head[position + 1]), unescape(head[position + 2]), net))
            statement = []
    if not cells:
        fail(f"{path} has no components")
    return cells, connections, []


def read_netlist(path, top):
    if not os.path.isfile(path):
        fail(f"netlist {path} is missing")
    if path.endswith(".def"):
        return read_def(path)
    return read_verilog(path, top)


# ROLES
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
CLOCK_NAMES = re.compile(r"clkbuf_.*|clk_trunk.*|clk_feed_\d+|.*_delay\d+_\d+")
REPAIR_ROLES = {
    "rebuffer": "setup repair",
    "split": "setup repair",
    "remap": "setup repair",
    "fanout": "setup repair",
    "wire": "long-net repeaters",
    "max_length": "long-net repeaters",
    "load_slew": "slew and load repair",
    "hold": "hold buffers",
}
BUFFERS = ("buffer", "inverter")


def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    return None


def block_role(cell, config):
    for macro in config.get("macro", []):
        if macro.get("name") != cell:
            continue
        if macro.get("report"):
            return "hardened slices"
        if "regfile" in cell:
            return "register-file macros"
        if "sensor" in cell:
            return "sensor"
    return None


def classify(name, cell, library, groups, config):
    if block_role(cell, config):
        return block_role(cell, config), unit_of(name) or re.sub(r"\d+$", "*", name)
    if PHYSICAL.match(cell):
        return "physical cells", None
    lib_cell = library.get(cell)
    if lib_cell is None:
        fail(f"instance {name}: cell {cell} is in no Liberty file of the run")
    kind = lib_cell.kind
    group = groups.get(name, set())
    if name.startswith("spare_"):
        return "spares", None
    if kind == "tie":
        return "ties", unit_of(name)
    if kind == "clock_gate":
        return "clock gates", unit_of(name) or TOP_LEVEL
    if kind == "register" or "sequential" in group:
        return "registers", unit_of(name) or TOP_LEVEL
    if CLOCK_NAMES.fullmatch(name) or "clock" in group:
        if kind in BUFFERS:
            return "clock buffers", None
        if "clock" in group:
            return "clock logic", unit_of(name)
        fail(f"instance {name} is named as a clock buffer but is a {cell}")
    match = re.fullmatch(r"([a-z_]+?)(\d+)", name)
    if match and match.group(1) in REPAIR_ROLES:
        role = REPAIR_ROLES[match.group(1)]
        if role == "hold buffers" and kind not in BUFFERS:
            fail(f"instance {name} is named as a hold buffer but is a {cell}")
        return role, None
    if re.fullmatch(r"(input|output)\d+", name) and kind in BUFFERS:
        return "port buffers", None
    if re.fullmatch(r"scan_out_gate_\d+", name):
        return "scan stitch gates", None
    if "." in name:
        return "logic", unit_of(name)
    if re.fullmatch(r"_\d+_", name):
        return "logic", None
    fail(f"no role for instance {name} ({cell})")


# UNITS OF FLATTENED LOGIC
# A flattened gate takes the unit that most of the first registers ahead of it belong to, each
# register counted once. Clock gates and macros end a path as registers do. A gate with none
# ahead takes the registers that feed it, and one with none either way stays without a unit.
def reach(start, neighbours, memo):
    if start in memo:
        return memo[start]
    stack = [(start, iter(neighbours(start)), 0)]
    on_stack = {start}
    while stack:
        node, pending, bits = stack[-1]
        advanced = False
        for kind, value in pending:
            if kind == "end":
                bits |= value
            elif value in memo:
                bits |= memo[value]
            elif value not in on_stack:
                stack[-1] = (node, pending, bits)
                stack.append((value, iter(neighbours(value)), 0))
                on_stack.add(value)
                advanced = True
                break
        if advanced:
            continue
        stack.pop()
        on_stack.discard(node)
        memo[node] = bits
        if stack:
            parent, parent_pending, parent_bits = stack[-1]
            stack[-1] = (parent, parent_pending, parent_bits | bits)
    return memo[start]


def attribute_units(flattened, roles, library, netlist, block_cells):
    cells, connections, aliases = netlist
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)

    drivers = defaultdict(list)
    sinks = defaultdict(list)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for instance, pin, net in connections:
        pin = re.sub(r"\[.*", "", pin)
        cell = cells.get(instance)
        lib_cell = library.get(cell)
        if lib_cell is None or PHYSICAL.match(cell):
            continue
        net = find(net)
        if pin in lib_cell.outputs:
            drivers[net].append(instance)
            outputs[instance].append(net)
        elif pin in lib_cell.inputs:
            sinks[net].append(instance)
            inputs[instance].append(net)
        else:
            fail(f"instance {instance}: pin {pin} of {cell} has no direction in Liberty")

    endpoint_units = {}
    for instance, cell in cells.items():
        role, unit = roles.get(instance, (None, None))
        lib_cell = library.get(cell)
        if role == "hardened slices":
            endpoint_units[instance] = f"inputs of {unit}"
        elif cell in block_cells or role in ("registers", "clock gates") or (lib_cell and lib_cell.kind == "register"):
            endpoint_units[instance] = unit or ("spares" if role == "spares" else TOP_LEVEL)
    order = sorted(endpoint_units, key=lambda instance: (endpoint_units[instance], instance))
    bit = {instance: 1 << index for index, instance in enumerate(order)}
    ranges = {}
    for index, instance in enumerate(order):
        low, count = ranges.get(endpoint_units[instance], (index, 0))
        ranges[endpoint_units[instance]] = (low, count + 1)

    def ahead(instance):
        for net in outputs[instance]:
            for sink in sinks[net]:
                yield ("end", bit[sink]) if sink in bit else ("node", sink)

    def behind(instance):
        for net in inputs[instance]:
            for driver in drivers[net]:
                yield ("end", bit[driver]) if driver in bit else ("node", driver)

    def majority(bits):
        counts = {unit: ((bits >> low) & ((1 << count) - 1)).bit_count() for unit, (low, count) in ranges.items()}
        best = max(counts.values())
        winners = sorted(unit for unit, value in counts.items() if value == best)
        return winners[0], len(winners) > 1

    forward_memo = {}
    backward_memo = {}
    units = {}
    tally = Counter()
    for instance in flattened:
        if instance not in cells:
            fail(f"instance {instance} is not in the netlist")
        bits = reach(instance, ahead, forward_memo)
        how = "forward"
        if not bits:
            bits = reach(instance, behind, backward_memo)
            how = "backward"
        if not bits:
            units[instance] = "(no unit)"
            tally["none"] += 1
            continue
        units[instance], tied = majority(bits)
        tally[how] += 1
        if tied:
            tally["tied"] += 1
    return units, tally


# TOGGLES
SLICE_BUSES = [
    ("push data", ["write_data"]),
    ("pop data", ["read_data"]),
    ("park data", ["park_data"]),
    ("park fields", ["park_queue", "park_tag", "park_ticket", "park_warp", "park_dir"]),
    ("park valid", ["park_valid"]),
    ("wake push", ["wake_push_queue", "wake_push_ticket"]),
    ("wake push valid", ["wake_push_valid"]),
    ("wake pop", ["wake_pop_queue", "wake_pop_ticket"]),
    ("wake pop valid", ["wake_pop_valid"]),
]
NETWORK_BUSES = [
    ("network flits in", ["net_in_flit"]),
    ("network flits out", ["net_out_flit"]),
]
MACRO_PINS = ["rclk", "wclk", "ren_in", "wen_in", "raddr_in", "waddr_in", "wdata_in", "wmask_in", "rdata_out"]


def bus_bits(activity, prefix, name):
    bits = {}
    pattern = re.compile(rf"{re.escape(prefix + name)}(?:\[(\d+)\])?")
    for key, value in activity.items():
        match = pattern.fullmatch(key)
        if match:
            bits[int(match.group(1) or 0)] = value
    if not bits:
        fail(f"bus {prefix}{name} is not in activity.tcl")
    if sorted(bits) != list(range(len(bits))):
        fail(f"bus {prefix}{name} lacks bits in activity.tcl")
    return list(bits.values())


def toggle_row(label, activity, prefixes, names, period):
    values = []
    widths = []
    for prefix in prefixes:
        width = 0
        for name in names:
            bits = bus_bits(activity, prefix, name)
            values.extend(bits)
            width += len(bits)
        widths.append(width)
    per_bit = [rate * period for rate, duty in values]
    count = len(prefixes)
    return {
        "bus": label,
        "nets": f"{count} x {widths[0]}" if count > 1 else str(widths[0]),
        "per_bit": sum(per_bit) / len(per_bit),
        "whole": sum(per_bit) / count,
        "max": max(per_bit),
        "duty": sum(duty for rate, duty in values) / len(values),
    }


# TABLES
def table(header, rows, aligns):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]

    def line(row):
        cells = [str(value).ljust(width) if align == "<" else str(value).rjust(width)
                 for value, width, align in zip(row, widths, aligns)]
        return "  ".join(cells).rstrip()

    return [line(header), line(["-" * width for width in widths])] + [line(row) for row in rows]


def milliwatts(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--netlist")
    parser.add_argument("--config")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    run = arguments.run.rstrip("/")

    report, stamp = read_report(run)
    rows = read_instances(run)
    groups, periods = read_groups(run)
    if "clk" not in periods:
        fail(f"{run}/power/clocks.log gives no period for clk")
    period = periods["clk"]
    config_path = arguments.config or os.path.join(ROOT, "signoff", report["name"] + ".toml")
    config = read_config(config_path)
    macro_mw = config.get("power", {}).get("macro_mw", {})
    library = read_liberty(read_libraries(run))
    block_cells = {macro["name"] for macro in config.get("macro", [])}

    # Hardened blocks at their own run's power, as the run counted them
    block_power = {}
    for macro in config.get("macro", []):
        if not macro.get("report"):
            continue
        path = os.path.join(ROOT, macro["report"])
        if not os.path.isfile(path):
            fail(f"{macro['name']}: report {path} is missing")
        with open(path, "rb") as file:
            content = file.read()
        recorded = report.get("inputs", {}).get(macro["report"])
        if recorded and recorded != hashlib.sha256(content).hexdigest():
            fail(f"{macro['report']} has changed since the run read it")
        block_power[macro["name"]] = (json.loads(content)["figures"]["power_mw"], macro["report"])

    # ROLES
    roles = {}
    for name, cell, *_ in rows:
        roles[name] = classify(name, cell, library, groups, config)

    # NETLIST AND UNITS
    netlist_path = arguments.netlist or os.path.join(run, "layout", "final.v")
    recorded = report.get("inputs", {}).get(os.path.relpath(os.path.abspath(netlist_path), ROOT))
    if recorded and os.path.isfile(netlist_path):
        with open(netlist_path, "rb") as file:
            if hashlib.sha256(file.read()).hexdigest() != recorded:
                fail(f"{netlist_path} has changed since the run read it")
    netlist = read_netlist(netlist_path, report["top"])
    cells = netlist[0]
    measured = {name: cell for name, cell, *_ in rows if roles[name][0] != "physical cells"}
    laid = {name: cell for name, cell in cells.items() if not PHYSICAL.match(cell)}
    if measured.keys() != laid.keys():
        only_table = sorted(measured.keys() - laid.keys())
        only_netlist = sorted(laid.keys() - measured.keys())
        fail(f"{netlist_path} does not match the instances of the run: {len(only_table)} only in the table "
             f"({', '.join(only_table[:3])}), {len(only_netlist)} only in the netlist ({', '.join(only_netlist[:3])})")
    resized = [name for name in measured if measured[name] != laid[name]]
    if resized:
        fail(f"{netlist_path}: {len(resized)} instances have another cell than in the run, {resized[0]} first")
    flattened = [name for name, (role, unit) in roles.items() if role == "logic" and unit is None]
    traced, tally = attribute_units(flattened, roles, library, netlist, block_cells)
    for name, unit in traced.items():
        roles[name] = ("logic", unit)

    # SIGN-OFF FIGURES
    figures = report["figures"]
    sums = Counter()
    causes = defaultdict(lambda: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0,
                                  "split": True})
    macro_counts = Counter()
    for name, cell, internal, switching, leakage, total in rows:
        role, unit = roles[name]
        sums["internal"] += internal
        sums["switching"] += switching
        sums["leakage"] += leakage
        if cell in block_cells:
            sums["macro"] += total
            macro_counts[cell] += 1
        elif "clock" in groups.get(name, ()):
            sums["clock"] += total
        elif "sequential" in groups.get(name, ()):
            sums["sequential"] += total
        else:
            sums["combinational"] += total
        if role == "hardened slices":
            label = "hardened slices, run power"
        elif role in ("register-file macros", "sensor"):
            label = f"{role}, Liberty"
        else:
            label = role
        cause = causes[(label, unit or "-")]
        cause["cells"] += 1
        cause["internal"] += internal
        cause["switching"] += switching
        cause["leakage"] += leakage
        cause["total"] += total
        if role in ("register-file macros", "sensor") and cell in macro_mw:
            cause = causes[(f"{role}, power.macro_mw", unit or "-")]
            cause["cells"] += 1
            cause["total"] += macro_mw[cell]
            cause["split"] = False
            sums["macro"] += macro_mw[cell]
        if role == "hardened slices":
            cause = causes[("hardened slices, run power", unit or "-")]
            cause["total"] += block_power[cell][0]
            cause["split"] = False
            sums["macro"] += block_power[cell][0]
    added_total = sum(count * macro_mw.get(cell, 0.0) for cell, count in macro_counts.items())
    added_total += sum(count * block_power[cell][0] for cell, count in macro_counts.items() if cell in block_power)
    instance_total = sum(row[5] for row in rows)
    total = instance_total + added_total
    if abs(total - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        fail(f"the instances add up to {total:.4f} mW with the macros' additions, the run reports "
             f"{figures['power_mw']:.4f} mW")
    comparison = [
        ("power", figures["power_mw"], total),
        ("internal", figures["internal_power_mw"], sums["internal"]),
        ("switching", figures["switching_power_mw"], sums["switching"]),
        ("leakage", figures["leakage_power_mw"], sums["leakage"]),
        ("clock", figures["clock_power_mw"], sums["clock"]),
        ("sequential", figures["sequential_power_mw"], sums["sequential"]),
        ("combinational", figures["combinational_power_mw"], sums["combinational"]),
        ("macro", figures["macro_power_mw"], sums["macro"]),
    ]
    for label, signed, summed in comparison:
        if abs(signed - summed) > TOLERANCE * figures["power_mw"]:
            fail(f"{label} power: the run reports {signed:.4f} mW, its instances give {summed:.4f} mW")

    # TOGGLES
    activity = read_activity(run)
    toggles = []
    if report["top"] == "qu_slice":
        toggles += [toggle_row(label, activity, [""], names, period) for label, names in SLICE_BUSES]
        macros = sorted(name for name, (role, unit) in roles.items() if role == "register-file macros")
        if not macros:
            fail("the slice holds no register-file macro")
        macro_rows = []
        for macro in macros:
            for pin in MACRO_PINS:
                row = toggle_row(pin, activity, [macro + "."], [pin], period)
                row["macro"] = macro
                macro_rows.append(row)
    else:
        slices = sorted((name for name, (role, unit) in roles.items() if role == "hardened slices"),
                        key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        if not slices:
            fail("the top holds no hardened slice")
        toggles += [toggle_row(f"{label}, slice pins", activity, [slice + "." for slice in slices], names, period)
                    for label, names in SLICE_BUSES]
        toggles += [toggle_row(label, activity, [""], names, period) for label, names in NETWORK_BUSES]
        macro_rows = []

    # OUTPUT
    power_check = report["checks"]["power"]
    lines = [f"scripts/power_breakdown.py on {arguments.run} ({report['name']}, verdict {report['verdict']}, "
             f"report of {stamp:%Y-%m-%d %H:%M} UTC)"]
    lines.append(f"netlist: {netlist_path}")
    lines.append(f"configuration: {os.path.relpath(config_path, ROOT)}")
    for item in power_check.get("items", []):
        if item.get("name") == "total":
            lines.append(f"power check: {power_check['status']}, {item.get('text')}")
    lines.append("")

    lines.append("Sign-off figures against the sum of its instances (mW)")
    lines.append("")
    lines += table(["figure", "sign-off", "instances", "difference"],
                   [[label, f"{signed:.3f}", f"{summed:.3f}", f"{summed - signed:+.4f}"] for label, signed, summed in comparison],
                   "<>>>")
    additions = []
    for cell, count in sorted(macro_counts.items()):
        if cell in macro_mw:
            additions.append(f"{count} x {cell} at power.macro_mw {macro_mw[cell]} mW")
        if cell in block_power:
            additions.append(f"{count} x {cell} at {block_power[cell][0]:.3f} mW ({block_power[cell][1]})")
    lines.append("")
    lines.append(f"The table's {len(rows)} instances give {instance_total:.3f} mW, and the macros add "
                 f"{added_total:.3f} mW: {'; '.join(additions) if additions else 'none'}. "
                 f"The sum is within {TOLERANCE:.1%} of the run's power.")
    lines.append("")

    ranked = sorted(causes.items(), key=lambda item: -item[1]["total"])
    lines.append("Causes by role and unit, largest first (mW)")
    lines.append("")
    cumulative = 0.0
    body = []
    for rank, ((role, unit), cause) in enumerate(ranked, 1):
        cumulative += cause["total"]
        split = cause["split"]
        body.append([rank, role, unit, cause["cells"],
                     milliwatts(cause["internal"] if split else None), milliwatts(cause["switching"] if split else None),
                     milliwatts(cause["leakage"] if split else None), milliwatts(cause["total"]),
                     f"{100 * cause['total'] / total:.1f}", f"{100 * cumulative / total:.1f}"])
    lines += table(["rank", "role", "unit", "cells", "internal", "switching", "leakage", "total", "share %", "cumul. %"],
                   body, "><<>>>>>>>")
    lines.append("")

    by_role = defaultdict(lambda: [0, 0.0])
    for (role, unit), cause in causes.items():
        by_role[role][0] += cause["cells"]
        by_role[role][1] += cause["total"]
    lines.append("Causes by role (mW)")
    lines.append("")
    lines += table(["role", "cells", "total", "share %"],
                   [[role, cells_count, milliwatts(value), f"{100 * value / total:.1f}"]
                    for role, (cells_count, value) in sorted(by_role.items(), key=lambda item: -item[1][1])], "<>>>")
    lines.append("")
    lines.append(f"Units of flattened logic: {len(flattened)} gates have no unit in their name. "
                 f"{tally['forward']} took the unit of most of the first registers that their outputs reach, "
                 f"{tally['backward']} reach none and took the registers that feed them, and {tally['none']} "
                 f"have neither and stay without a unit. {tally['tied']} of them had a tie, given to the unit "
                 "first by name. Clock gates and macros count as registers here, and logic whose first registers "
                 "lie inside a hardened slice counts as the inputs of the slices.")
    lines.append("")

    lines.append(f"Toggles of the widest buses, per cycle of clk ({period * 1e9:.3f} ns), from activity.tcl")
    lines.append("")
    lines += table(["bus", "nets", "per net", "whole bus", "busiest net", "duty"],
                   [[row["bus"], row["nets"], f"{row['per_bit']:.4f}", f"{row['whole']:.3f}", f"{row['max']:.4f}",
                     f"{row['duty']:.3f}"] for row in toggles], "<>>>>>")
    if macro_rows:
        lines.append("")
        lines.append("Register-file ports, per macro")
        lines.append("")
        lines += table(["macro", "pin", "nets", "per net", "whole bus", "busiest net", "duty"],
                       [[row["macro"], row["bus"], row["nets"], f"{row['per_bit']:.4f}", f"{row['whole']:.3f}",
                         f"{row['max']:.4f}", f"{row['duty']:.3f}"] for row in macro_rows], "<<>>>>>")
    lines.append("")
    lines.append("A clock net toggles twice a cycle. 'whole bus' adds the nets of one bus, averaged over the slices "
                 "where the bus is one per slice.")
    text = "\n".join(lines) + "\n"

    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as file:
            file.write(text)
        print(f"power breakdown: {report['name']} {total:.3f} mW, {len(ranked)} causes, written to {arguments.out}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power breakdown: {failure}", file=sys.stderr)
        sys.exit(1)
