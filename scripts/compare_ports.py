#!/usr/bin/env python3
"""compare_ports.py prepare WORK LABEL DESIGN_JSON SOURCE_ROOT CELLS | compare WORK LABEL_A LABEL_B"""
import hashlib
import json
import os
import re
import sys

# The behavioural models of the macros stand in for their stubs, as in the sign-off's bench.
MODELS = ["models/fakeregfile_128x64.sv", "models/thermal_droop_sensor_model.sv"]
TRACE_PLUSARG = "port_trace"


# SOURCE TEXT
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def modules_of(path):
    with open(path) as handle:
        return re.findall(r"^\s*(?:macro)?module\s+(?:automatic\s+|static\s+)?(\w+)", strip_comments(handle.read()), re.M)


def split_top_level(text, separator):
    """Splits at separators outside brackets."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def closing(text, start):
    """Index of the bracket that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] in "([{":
            depth += 1
        elif text[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced brackets")


DIRECTIONS = ("input", "output", "inout", "ref")
NET_WORDS = ("wire", "tri", "uwire", "wand", "wor", "triand", "trior", "tri0", "tri1", "supply0", "supply1",
             "reg", "var")


def variable_type(kind):
    """The port's data type as a variable's: logic [31:0] for wire [31:0], reg [31:0] or nothing."""
    words = kind.split()
    while words and words[0] in NET_WORDS:
        words = words[1:]
    rest = " ".join(words)
    if not rest or rest.startswith("[") or rest.split()[0] in ("signed", "unsigned"):
        rest = ("logic " + rest).strip()
    return rest


def declaration(item):
    """(direction or None, type text, name) of one ANSI port item or one declared name."""
    item = item.split("=", 1)[0].strip()
    item = re.sub(r"(\s*\[[^\]]*\])+\s*$", "", item)          # unpacked dimensions after the name
    match = re.match(r"^(.*?)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*$", item, re.S)
    if not match:
        raise ValueError(f"cannot read port declaration '{item}'")
    head, name = match.group(1).strip(), match.group(2)
    words = head.split()
    direction = words[0] if words and words[0] in DIRECTIONS else None
    if direction:
        head = head[len(direction):].strip()
    return direction, " ".join(head.split()), name


def top_ports(path, top):
    """Ports of module top in header order: (name, direction, type text), and the header's imports."""
    with open(path) as handle:
        text = strip_comments(handle.read())
    match = re.search(r"^\s*module\s+(?:automatic\s+|static\s+)?" + re.escape(top) + r"\b", text, re.M)
    if not match:
        raise ValueError(f"{path} declares no module {top}")
    position = match.end()
    end = text.index("endmodule", position)
    header_end = position
    imports = []
    # package imports and parameters before the port list
    while True:
        rest = text[header_end:end]
        stripped = rest.lstrip()
        header_end += len(rest) - len(stripped)
        found = re.match(r"import\s+[^;]+;", stripped)
        if found:
            imports.append(found.group(0))
            header_end += found.end()
            continue
        if stripped.startswith("#"):
            header_end = closing(text, text.index("(", header_end)) + 1
            continue
        break
    if text[header_end] != "(":
        raise ValueError(f"module {top} in {path} has no port list")
    list_end = closing(text, header_end)
    items = [item.strip() for item in split_top_level(text[header_end + 1:list_end], ",") if item.strip()]
    body = text[text.index(";", list_end) + 1:end]
    ports = []
    direction, kind = None, ""
    ansi = any(item.split()[0] in DIRECTIONS for item in items)
    if ansi:
        for item in items:
            own_direction, own_kind, name = declaration(item)
            if own_direction:
                direction, kind = own_direction, own_kind
            elif own_kind:
                kind = own_kind
            ports.append((name, direction, kind))
    else:
        # Non-ANSI header: the directions and types are declared in the body.
        declared = {}
        for statement in split_top_level(body, ";"):
            words = statement.split()
            if not words or words[0] not in DIRECTIONS:
                continue
            first, rest = statement.strip().split(None, 1)
            names = split_top_level(rest, ",")
            _, own_kind, name = declaration(names[0])
            declared[name] = (first, own_kind)
            for other in names[1:]:
                declared[declaration(other)[2]] = (first, own_kind)
        for item in items:
            name = item.strip()
            if name not in declared:
                raise ValueError(f"port {name} of {top} has no direction")
            ports.append((name,) + declared[name])
    return ports, imports


# PREPARE
def source_root(paths):
    """The folder that holds every file of the design file (build/lp/src)."""
    root = os.path.commonpath(paths)
    parts = root.split("/")
    for marker in ("rtl", "tb", "doc"):
        if marker in parts:
            return "/".join(parts[:parts.index(marker)])
    return root


def recorder_text(top, ports, imports, clocks, path):
    outputs = [(name, kind) for name, direction, kind in ports if direction == "output"]
    lines = ["// Written by scripts/compare_ports.py from " + path + ": every output port of " + top + ",",
             "// sampled just before each rising edge of each clock, one trace a clock.",
             "`timescale 1ns/1ps",
             "module qu_port_recorder"]
    lines += ["  " + line for line in imports]
    declarations = [f"input wire clock_{index}" for index in range(len(clocks))]
    declarations += [f"input {variable_type(kind)} out_{index}" for index, (_, kind) in enumerate(outputs)]
    lines.append("(\n  " + ",\n  ".join(declarations) + "\n);")
    lines.append("  string prefix;")
    lines.append(f"  int fd [{len(clocks)}];")
    lines.append(f"  longint unsigned edges [{len(clocks)}];")
    lines.append("  initial begin")
    lines.append(f'    if (!$value$plusargs("{TRACE_PLUSARG}=%s", prefix))')
    lines.append(f'      $fatal(1, "qu_port_recorder: no +{TRACE_PLUSARG}=PREFIX");')
    for index, clock in enumerate(clocks):
        lines.append(f'    fd[{index}] = $fopen({{prefix, ".{clock}"}}, "w");')
        lines.append(f"    if (fd[{index}] == 0)")
        lines.append(f'      $fatal(1, "qu_port_recorder: cannot write %s.{clock}", prefix);')
        lines.append(f'    $fwrite(fd[{index}], "scope %m\\nclock {clock}\\n");')
        for port, (name, _) in enumerate(outputs):
            lines.append(f'    $fwrite(fd[{index}], "port {port} {name} %0d\\n", $bits(out_{port}));')
        lines.append(f"    edges[{index}] = 0;")
    lines.append("  end")
    for index, clock in enumerate(clocks):
        lines.append(f"  // {clock}")
        lines.append(f"  clocking sample_{index} @(posedge clock_{index});")
        lines.append("    input #1step " + ", ".join(f"out_{port}" for port in range(len(outputs))) + ";")
        lines.append("  endclocking")
        for port, (name, kind) in enumerate(outputs):
            lines.append(f"  {variable_type(kind)} last_{index}_{port};")
        lines.append(f"  always @(sample_{index}) begin")
        lines.append(f"    edges[{index}]++;")
        lines.append(f'    $fwrite(fd[{index}], "%0d %.3f", edges[{index}], $realtime);')
        for port in range(len(outputs)):
            lines.append(f"    if (edges[{index}] == 1 || sample_{index}.out_{port} !== last_{index}_{port}) begin")
            lines.append(f'      $fwrite(fd[{index}], " {port}=%b", sample_{index}.out_{port});')
            lines.append(f"      last_{index}_{port} = sample_{index}.out_{port};")
            lines.append("    end")
        lines.append(f'    $fwrite(fd[{index}], "\\n");')
        lines.append("  end")
    lines.append("  final begin")
    for index in range(len(clocks)):
        lines.append(f'    $fwrite(fd[{index}], "end %.3f %0d\\n", $realtime, edges[{index}]);')
        lines.append(f"    $fclose(fd[{index}]);")
    lines.append("  end")
    lines.append("endmodule")
    connections = [f".clock_{index}({clock})" for index, clock in enumerate(clocks)]
    connections += [f".out_{index}({name})" for index, (name, _) in enumerate(outputs)]
    lines.append(f"bind {top} qu_port_recorder u_port_recorder (\n  " + ",\n  ".join(connections) + "\n);")
    return "\n".join(lines) + "\n", [name for name, _ in outputs]


def prepare(work, label, design_path, new_root, cells):
    design = json.load(open(design_path))
    rtl = design["files"]
    bench = design["bench"]["files"]
    old_root = source_root(rtl + bench)

    def moved(path):
        if path == old_root or path.startswith(old_root + "/"):
            return os.path.join(new_root, os.path.relpath(path, old_root))
        return path

    rtl = [moved(path) for path in rtl]
    bench = [moved(path) for path in bench]
    for path in rtl + bench + MODELS:
        if not os.path.isfile(path):
            raise SystemExit(f"compare-ports: {label}: no file {path}")
    modelled = set()
    for path in MODELS:
        modelled.update(modules_of(path))
    kept, replaced = [], {}
    for path in rtl:
        names = modules_of(path)
        if names and set(names) <= modelled:
            replaced[os.path.relpath(path, new_root)] = hashlib.sha256(open(path, "rb").read()).hexdigest()
        else:
            kept.append(path)
    top = design["top"]
    top_files = [path for path in kept if top in modules_of(path)]
    if len(top_files) != 1:
        raise SystemExit(f"compare-ports: {label}: {len(top_files)} files declare {top}")
    ports, imports = top_ports(top_files[0], top)
    clocks = [clock["port"] for clock in design["clocks"]]
    names = [name for name, _, _ in ports]
    for clock in clocks:
        if clock not in names:
            raise SystemExit(f"compare-ports: {label}: clock {clock} is no port of {top}")
    folder = os.path.join(work, label)
    os.makedirs(folder, exist_ok=True)
    text, outputs = recorder_text(top, ports, imports, clocks, top_files[0])
    if not outputs:
        raise SystemExit(f"compare-ports: {label}: {top} declares no output port")
    recorder = os.path.join(folder, "recorder.sv")
    open(recorder, "w").write(text)
    files = [cells] + kept + MODELS + bench + [recorder]
    open(os.path.join(folder, "files.f"), "w").write("\n".join(files) + "\n")
    open(os.path.join(folder, "bench_top"), "w").write(design["bench"]["top"] + "\n")
    # The sign-off passes the first clock's period to every run.
    period = design["clocks"][0]["period_ns"]
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        name = "_".join(word.lstrip("+").split("=", 1)[-1] for word in words) or "default"
        name = re.sub(r"[^A-Za-z0-9_.+-]", "_", name)
        runs.append(f"{name} {plusargs} +period_ns={period}")
    open(os.path.join(work, f"runs.{label}"), "w").write("\n".join(runs) + "\n")
    info = {"top": top, "bench_top": design["bench"]["top"], "clocks": clocks, "outputs": outputs,
            "replaced": replaced, "design": design_path, "root": new_root}
    json.dump(info, open(os.path.join(folder, "info.json"), "w"), indent=1)
    print(f"compare-ports: {label}: {len(outputs)} output ports of {top} from {top_files[0]}, "
          f"clocks {' '.join(clocks)}, {len(runs)} runs")


# TRACES
class Trace:
    """One clock's trace: header, then (edge, time, {port: bits}) per edge, then the end line."""

    def __init__(self, path):
        self.path = path
        self.handle = open(path)
        self.scope = self.clock = None
        self.ports = []
        self.ended = None
        self.pending = None
        for line in self.handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "scope":
                self.scope = words[1]
            elif words[0] == "clock":
                self.clock = words[1]
            elif words[0] == "port":
                self.ports.append((words[2], int(words[3])))
            else:
                self.pending = line
                break

    def edges(self):
        line = self.pending
        while line is not None:
            words = line.split()
            if words and words[0] == "end":
                self.ended = (float(words[1]), int(words[2]))
                return
            if words:
                changes = {}
                for word in words[2:]:
                    index, bits = word.split("=", 1)
                    changes[int(index)] = bits
                yield int(words[0]), words[1], changes
            line = next(self.handle, None)


def shown(bits):
    if re.fullmatch(r"[01]+", bits):
        return f"{len(bits)}'h{int(bits, 2):0{(len(bits) + 3) // 4}x}"
    return f"{len(bits)}'b{bits}"


def compare_clock(path_a, path_b, label_a, label_b):
    """None if equal, else (time, text) of the first difference or problem."""
    trace_a, trace_b = Trace(path_a), Trace(path_b)
    for trace, label in ((trace_a, label_a), (trace_b, label_b)):
        if not trace.ports:
            return 0.0, f"the {os.path.basename(path_a).rsplit('.', 1)[-1]} trace of {label} is empty or has no header"
    if trace_a.ports != trace_b.ports or trace_a.clock != trace_b.clock:
        return 0.0, "the traces record different ports"
    if trace_a.scope != trace_b.scope:
        return 0.0, f"the recorder sat at {trace_a.scope} in {label_a} and {trace_b.scope} in {label_b}"
    names = [name for name, _ in trace_a.ports]
    state_a, state_b = {}, {}
    count = 0
    edges_a, edges_b = trace_a.edges(), trace_b.edges()
    while True:
        edge_a, edge_b = next(edges_a, None), next(edges_b, None)
        if edge_a is None or edge_b is None:
            break
        count += 1
        number_a, time_a, changes_a = edge_a
        number_b, time_b, changes_b = edge_b
        if number_a != count or number_b != count:
            return float(time_a), f"{trace_a.clock} edge {count}: trace out of order"
        if time_a != time_b:
            return min(float(time_a), float(time_b)), (
                f"{trace_a.clock} edge {count} at {time_a} ns in {label_a} and {time_b} ns in {label_b}")
        state_a.update(changes_a)
        state_b.update(changes_b)
        if count == 1 and (len(state_a) != len(names) or len(state_b) != len(names)):
            return float(time_a), f"{trace_a.clock} edge 1: not every port recorded"
        differ = [index for index in sorted(set(changes_a) | set(changes_b)) if state_a[index] != state_b[index]]
        if differ:
            first = differ[0]
            text = (f"first difference at {trace_a.clock} edge {count}, {time_a} ns: port {names[first]} "
                    f"{label_a} {shown(state_a[first])}, {label_b} {shown(state_b[first])}")
            if len(differ) > 1:
                text += "; also " + ", ".join(names[index] for index in differ[1:])
            return float(time_a), text, f"{trace_a.clock} first differs at edge {count}, {time_a} ns ({names[first]})"
    # One trace or both ran out: both must end, after the same number of edges.
    rest_a = sum(1 for _ in edges_a) + (1 if edge_a else 0)
    rest_b = sum(1 for _ in edges_b) + (1 if edge_b else 0)
    for trace, label in ((trace_a, label_a), (trace_b, label_b)):
        if trace.ended is None:
            return float("inf"), f"{trace.clock} trace of {label} has no end line (the run stopped early)"
    if rest_a or rest_b:
        shorter = label_a if rest_a < rest_b else label_b
        return float("inf"), (f"{trace_a.clock} trace of {shorter} is shorter: {count + rest_a} edges in {label_a}, "
                              f"{count + rest_b} in {label_b}")
    if count == 0:
        return float("inf"), f"{trace_a.clock} traces are empty"
    if trace_a.ended[1] != count or trace_b.ended[1] != count:
        return float("inf"), f"{trace_a.clock} traces lost lines"
    return None, count


def bench_verdict(log, rc):
    """None if the run simulated and its bench passed, else why not."""
    if not os.path.exists(rc):
        return "not simulated"
    code = open(rc).read().strip()
    text = open(log, errors="replace").read() if os.path.exists(log) else ""
    failure = re.search(r"^.*BENCH FAIL.*$", text, re.M)
    if failure:
        return f"bench failed: {failure.group(0).strip()}"
    if code != "0":
        reason = re.search(r"^.*\b(error|Error|ERROR|fatal|Fatal|FATAL)\b.*$", text, re.M)
        return f"simulator exit {code}" + (f": {reason.group(0).strip()[:200]}" if reason else "")
    if not re.search(r"^BENCH PASS\s*$", text, re.M):
        return "no BENCH PASS line"
    return None


def compare(work, label_a, label_b):
    info_a = json.load(open(os.path.join(work, label_a, "info.json")))
    info_b = json.load(open(os.path.join(work, label_b, "info.json")))
    problems = []
    if info_a["outputs"] != info_b["outputs"]:
        only_a = [name for name in info_a["outputs"] if name not in info_b["outputs"]]
        only_b = [name for name in info_b["outputs"] if name not in info_a["outputs"]]
        problems.append(f"the output ports differ: only in {label_a}: {' '.join(only_a) or 'none'}; "
                        f"only in {label_b}: {' '.join(only_b) or 'none'}; or their order")
    if info_a["clocks"] != info_b["clocks"]:
        problems.append(f"the clocks differ: {info_a['clocks']} and {info_b['clocks']}")
    for path in sorted(set(info_a["replaced"]) | set(info_b["replaced"])):
        if info_a["replaced"].get(path) != info_b["replaced"].get(path):
            problems.append(f"{path}, which a model replaces in simulation, differs between the copies")
    for problem in problems:
        print(f"FAIL {problem}")
    runs_a = open(os.path.join(work, f"runs.{label_a}")).read().split("\n")
    runs_b = open(os.path.join(work, f"runs.{label_b}")).read().split("\n")
    if runs_a != runs_b:
        print(f"note: the bench runs of {label_a}'s design file differ from {label_b}'s; {label_b}'s are run in both")
    runs = [line.split()[0] for line in runs_b if line.strip()]
    passed = failed = 0
    for run in runs:
        reasons = []
        for label in (label_a, label_b):
            base = os.path.join(work, label, run)
            verdict = bench_verdict(base + ".log", base + ".rc")
            if verdict:
                reasons.append((float("inf"), f"{label}: {verdict}", f"{label}: {verdict}"))
        edges = []
        for clock in info_b["clocks"]:
            path_a = os.path.join(work, label_a, f"{run}.trace.{clock}")
            path_b = os.path.join(work, label_b, f"{run}.trace.{clock}")
            missing = [label for label, path in ((label_a, path_a), (label_b, path_b)) if not os.path.exists(path)]
            if missing:
                missing = f"no {clock} trace from {' and '.join(missing)}"
                reasons.append((float("inf"), missing, missing))
                continue
            try:
                time, result, *short = compare_clock(path_a, path_b, label_a, label_b)
            except (ValueError, IndexError, KeyError) as error:
                time, result, short = 0.0, f"the {clock} traces cannot be read: {error}", []
            if time is None:
                edges.append(f"{result} {clock} edges")
            else:
                reasons.append((time, result, short[0] if short else result))
        if reasons or problems:
            failed += 1
            # The earliest difference or problem in full, then where else the run went wrong (each
            # other clock's first difference, a bench that failed, a trace cut short).
            reasons.sort(key=lambda reason: reason[0])
            texts = [reasons[0][1]] + [short for _, _, short in reasons[1:]] if reasons else []
            print(f"FAIL run {run}: " + "; ".join(texts) if texts else
                  f"FAIL run {run}: equal, but the copies differ as above")
        else:
            passed += 1
            print(f"PASS run {run}: every output port equal at {', '.join(edges)}")
    print(f"compare-ports: {len(runs)} runs, {passed} equal, {failed} not")
    print(f"{passed} passed, {failed} failed")
    return 0 if runs and failed == 0 and not problems else 1


def main(argv):
    if len(argv) == 6 and argv[0] == "prepare":
        prepare(*argv[1:])
        return 0
    if len(argv) == 4 and argv[0] == "compare":
        return compare(*argv[1:])
    print(__doc__, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
