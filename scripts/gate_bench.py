#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]
CONTROL_SUFFIXES = ("_valid", "_ready", "_credit")


# CELL MODELS
# The kit models the RVT cells alone. The LVT and SLVT cells act the same, so each model is
# repeated under their names, with the primitives written once.
def write_cells(kit_dir, out_path):
    blocks = []
    primitives = {}
    for name in CELL_FILES:
        with open(os.path.join(kit_dir, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for module in re.findall(r"^module\b.*?^endmodule\b", text, re.M | re.S):
            for flavour in FLAVOURS:
                blocks.append(module.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour))
    with open(out_path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n`celldefine\n")
        handle.write("\n".join(list(primitives.values()) + blocks))
        handle.write("\n`endcelldefine\n")


# NETLIST READER
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # names in header order
        self.direction = {}      # port -> input / output / inout
        self.range = {}          # name -> (msb, lsb) of a vector
        self.instances = []      # (type, name, {pin: [bits]})
        self.assigns = []        # (lhs bits, rhs bits)

    def bits(self, name):
        if name in self.range:
            msb, lsb = self.range[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"<{bit.lower()}>" for bit in bits]


def parse_expression(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return constant_bits(token), position + 1
    if token[0].isdigit():
        return [f"<{bit}>" for bit in format(int(token), "032b")], position + 1
    name = identifier(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    return module.bits(name), position


def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = TOKEN.findall(strip_comments(handle.read()))
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(identifier(tokens[position + 1]))
                modules[module.name] = module
                position += 2
                if tokens[position] == "(":
                    end = tokens.index(")", position)
                    module.ports = [identifier(t) for t in tokens[position + 1:end] if t != ","]
                    position = end + 1
                position = tokens.index(";", position) + 1
            elif token == "endmodule":
                module = None
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                words = tokens[position + 1:end]
                bus = None
                if words and words[0] == "[":
                    bus = (int(words[1]), int(words[3]))
                    words = words[5:]
                for word in words:
                    if word == ",":
                        continue
                    name = identifier(word)
                    if token != "wire":
                        module.direction[name] = token
                    if bus:
                        module.range[name] = bus
                position = end + 1
            elif token == "assign":
                lhs, position = parse_expression(tokens, position + 1, module)
                rhs, position = parse_expression(tokens, position + 1, module)
                module.assigns.append((lhs, rhs))
                position += 1
            elif module is not None:
                cell = identifier(token)
                name = identifier(tokens[position + 1])
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = identifier(tokens[position + 1])
                    position += 3
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits, position = parse_expression(tokens, position, module)
                    pins[pin] = bits
                    position += 1
                module.instances.append((cell, name, pins))
                position = tokens.index(";", position) + 1
            else:
                position += 1
    return modules


def read_cell_outputs(path):
    outputs = {}
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^module\s+(\w+).*?;(.*?)^endmodule", text, re.M | re.S):
        outputs[name] = set(re.findall(r"^\s*output\s+(\w+)", body, re.M))
    return outputs


# CONNECTIVITY
class Nets:
    def __init__(self, module, modules, cell_outputs):
        self.module = module
        self.parent = {}
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.union(left, right)
        self.loads = {}
        self.driver = {}
        for cell, name, pins in module.instances:
            if cell in modules:
                sub = modules[cell]
                for pin, bits in pins.items():
                    sub_bits = sub.bits(pin)
                    for sub_bit, bit in zip(sub_bits, bits[-len(sub_bits):]):
                        self.connect(name, cell, sub_bit, self.find(bit), sub.direction.get(pin) == "output")
            else:
                outputs = cell_outputs.get(cell, set())
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        self.connect(name, cell, pin, self.find(bits[0]), pin in outputs)
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            self.connect(name, cell, f"{pin}[{index}]", self.find(bit), pin in outputs)
        self.instance = {name: (cell, pins) for cell, name, pins in module.instances}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if right.startswith("<"):
                left, right = right, left
            self.parent[right] = left

    def connect(self, instance, cell, pin, net, output):
        if output:
            self.driver[net] = (instance, cell, pin)
        else:
            self.loads.setdefault(net, []).append((instance, cell, pin))

    def port_bits(self, name):
        return {self.find(bit): bit for bit in self.module.bits(name)}


def is_scan_flop(cell):
    return cell.startswith(("SDFH", "SDFL"))


def pass_through(cell):
    for prefix, inverting in (("BUF", False), ("HB", False), ("INV", True), ("CKINV", True), ("AND2", False)):
        if cell.startswith(prefix):
            return inverting
    return None


# SCAN TRACE
# A chain runs from scan_in[i] through buffers, inverters and the output gate to SI pins, on
# from each flop's output, and ends at a scan_out bit. Blocks below are traced first and enter
# as one stage each.
def trace_module(name, modules, cell_outputs, traces, flops):
    module = modules[name]
    nets = Nets(module, modules, cell_outputs)
    outputs = {}
    for bit in module.bits("scan_out"):
        outputs.setdefault(nets.find(bit), []).append(int(bit.split("[")[1][:-1]))
    chains = []
    for index, bit in enumerate(reversed(module.bits("scan_in"))):
        chain = {"scan_in": index, "scan_out": None, "length": 0, "inverting": False,
                 "inverters": 0, "error": None}
        net = nets.find(bit)
        seen = set()
        order = []
        while True:
            hits = []
            frontier = [(net, 0)]
            visited = {net}
            while frontier:
                current, inversions = frontier.pop()
                for port_index in outputs.get(current, []):
                    hits.append(("out", port_index, inversions))
                for instance, cell, pin in nets.loads.get(current, []):
                    if cell in modules and pin.startswith("scan_in["):
                        hits.append(("block", (instance, cell, int(pin[8:-1])), inversions))
                    elif is_scan_flop(cell) and pin == "SI":
                        hits.append(("flop", (instance, cell), inversions))
                    elif pass_through(cell) is not None and pin in ("A", "B"):
                        following = nets.find(nets.instance[instance][1]["Y"][0])
                        if following not in visited:
                            visited.add(following)
                            frontier.append((following, inversions + pass_through(cell)))
            if len(hits) != 1:
                where = "no scan input or scan output" if not hits else "several: " + ", ".join(
                    f"{kind} {item}" for kind, item, _ in hits[:4])
                chain["error"] = f"after {chain['length']} flops, net {net} reaches {where}"
                break
            kind, item, inversions = hits[0]
            chain["inverters"] += inversions
            if kind == "out":
                chain["scan_out"] = item
                break
            if kind == "block":
                instance, cell, sub_index = item
                sub = traces[cell][sub_index]
                if sub["error"] or sub["scan_out"] is None:
                    chain["error"] = f"block {instance} chain {sub_index} is broken"
                    break
                chain["length"] += sub["length"]
                chain["inverting"] ^= sub["inverting"]
                chain["inverters"] += sub["inverters"]
                pins = nets.instance[instance][1]["scan_out"]
                net = nets.find(pins[len(pins) - 1 - sub["scan_out"]])
                continue
            instance, cell = item
            if instance in seen:
                chain["error"] = f"loop at {instance}"
                break
            seen.add(instance)
            order.append(instance)
            chain["length"] += 1
            pins = nets.instance[instance][1]
            output = "QN" if "QN" in pins else "Q"
            chain["inverting"] ^= output == "QN"
            if not pins.get(output):
                chain["error"] = f"{instance} has no {output} net"
                break
            net = nets.find(pins[output][0])
        chains.append(chain)
        flops.append(order)
    return chains


def trace(netlists, cells):
    modules = read_netlist(netlists)
    cell_outputs = read_cell_outputs(cells)
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    top_name = [name for name in modules if name not in used][0]
    traces = {}
    for name in modules:
        if name != top_name and name in used and "scan_in" in modules[name].direction:
            traces[name] = trace_module(name, modules, cell_outputs, traces, [])
    flops = []
    chains = trace_module(top_name, modules, cell_outputs, traces, flops)
    return modules, top_name, chains, flops


# TESTBENCH PORTS
def declarations(module):
    lines = []
    for port in module.ports:
        width = ""
        if port in module.range:
            msb, lsb = module.range[port]
            width = f" [{msb}:{lsb}]"
        kind = "logic" if module.direction[port] == "input" else "wire"
        lines.append(f"  {kind}{width} {port};")
    return "\n".join(lines)


def instance(module):
    return f"  {module.name} dut (\n" + ",\n".join(f"    .{port}({port})" for port in module.ports) + "\n  );"


def inputs(module):
    return [port for port in module.ports if module.direction[port] == "input"]


def clocks(module):
    return [port for port in inputs(module) if port in ("clk", "ring_clk")]


def resets(module):
    return [port for port in inputs(module) if port in ("rst_n", "ring_rst_n")]


# SCAN SHIFT TESTBENCH
# The pattern is a walking one over a field of zeros, then alternating bits, each longer than
# the longest chain, then a flush. The one sits at a different cycle on every chain, so that
# two swapped chains of equal length still differ.
def scan_bench(module, chains, out_path):
    count = len(chains)
    longest = max([chain["length"] for chain in chains] + [1])
    span = longest + 16
    cycles = 2 * span + longest + 4
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverting = ", ".join(str(int(chain["inverting"])) for chain in chains)
    held = [port for port in inputs(module) if port not in clocks(module) + ["scan_in"]]
    drive = "\n".join(f"    {port} = '{1 if port in ('test_mode', 'scan_en') or port in resets(module) else 0};"
                      for port in held)
    text = f"""`timescale 1ns/1ps
module tb;
{declarations(module)}

{instance(module)}

  localparam int CHAINS = {count};
  localparam int SPAN = {span};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTING [CHAINS] = '{{{inverting}}};

  function automatic logic pattern(int chain, int cycle);
    if (cycle < SPAN)
      return cycle == 8 + 3 * chain;
    if (cycle < 2 * SPAN)
      return (cycle + chain) % 2;
    return 1'b0;
  endfunction

  // CLOCKS
{chr(10).join(f"  initial {clock} = 1'b0;{chr(10)}  always #5 {clock} = ~{clock};" for clock in clocks(module))}

  // SHIFT AND COMPARE
  // Inputs change and outputs are sampled at the falling edge, between two shifts. The first
  // shift takes the zero set at the start.
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int first_known [CHAINS];
  logic first_value [CHAINS];
  int failed;
  initial begin
{drive}
    scan_in = '0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      first_known[chain] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
          first_value[chain] = scan_out[chain];
        end
        if (cycle >= LENGTH[chain] && scan_out[chain] !== (pattern(chain, cycle - LENGTH[chain]) ^ INVERTING[chain])) begin
          if (first_mismatch[chain] < 0)
            first_mismatch[chain] = cycle;
          mismatches[chain]++;
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %s, first known output at shift %0d (%b), %0d mismatches%s",
               chain, LENGTH[chain], INVERTING[chain] ? "inverting" : "straight", first_known[chain],
               first_value[chain], mismatches[chain],
               first_mismatch[chain] < 0 ? "" : $sformatf(" from shift %0d", first_mismatch[chain]));
      if (mismatches[chain] > 0)
        failed++;
    end
    if (failed > 0)
      $error("scan shift: %0d of %0d chains fail", failed, CHAINS);
    else
      $display("scan shift: %0d chains pass over %0d shifts", CHAINS, CYCLES);
    $finish;
  end
endmodule
"""
    with open(out_path, "w") as handle:
        handle.write(text)


# FOUR-STATE TESTBENCH
# Control outputs must be 0 or 1 from the tenth cycle of reset on. A data output is checked
# only while the valid of its group is 1.
def valid_of(port, outputs):
    words = port.split("_")
    while len(words) > 1:
        words = words[:-1]
        candidate = "_".join(words) + "_valid"
        if candidate in outputs and candidate != port:
            return candidate
    return None


def four_state_bench(module, out_path, reset_cycles, run_cycles, scan_out_gated, registers=()):
    outputs = [port for port in module.ports if module.direction[port] == "output"]
    controls = [port for port in outputs if port.endswith(CONTROL_SUFFIXES)]
    data = [(port, valid_of(port, outputs)) for port in outputs if port not in controls]
    # A block's scan outputs come straight from its last scan flops, which hold data without a
    # reset. The level above gates them with scan_en, so here they count as data of scan_en.
    if "scan_out" in outputs:
        data = [(port, valid) for port, valid in data if port != "scan_out"]
        if scan_out_gated:
            data.append(("scan_out", "scan_en"))
        else:
            controls.append("scan_out")
    unchecked = [port for port, valid in data if valid is None]
    watched = [(port, "1'b1") for port in controls] + [(port, valid) for port, valid in data if valid]
    held = [port for port in inputs(module) if port not in clocks(module) + resets(module)]
    checks = []
    for index, (port, valid) in enumerate(watched):
        checks.append(f"      if ({valid} === 1'b1 && $isunknown({port})) begin\n"
                      f"        if (unknown[{index}] == 0) begin\n"
                      f"          first[{index}] = cycle;\n"
                      f"          value[{index}] = $sformatf(\"%b\", {port});\n"
                      f"        end\n"
                      f"        unknown[{index}]++;\n      end")
    reports = []
    for index, (port, valid) in enumerate(watched):
        kind = "control" if valid == "1'b1" else "data of " + valid
        reports.append(f'    report("{port}", "{kind}", unknown[{index}], first[{index}], value[{index}]);')
    reports = "\n".join(reports)
    # A register named by --register must hold its value at the end of reset and of the idle run.
    register_checks = []
    for entry in registers:
        target, expected = entry.split("=")
        inst, pin = target.rsplit("/", 1)
        reference = f"dut.\\{inst} .{pin}" if not inst.isidentifier() else f"dut.{inst}.{pin}"
        register_checks.append(f"      if ({reference} !== 1'b{expected}) begin\n"
                               f"        $display(\"register {target}: %b at cycle %0d, {expected} expected\", {reference}, cycle);\n"
                               f"        failed++;\n      end else\n"
                               f"        $display(\"register {target}: %b at cycle %0d\", {reference}, cycle);")
    register_checks = "\n".join(register_checks)
    text = f"""`timescale 1ns/1ps
module tb;
{declarations(module)}

{instance(module)}

  localparam int RESET_CYCLES = {reset_cycles};
  localparam int CYCLES = {reset_cycles + run_cycles};
  localparam int WATCHED = {len(watched)};

  // CLOCKS
{chr(10).join(f"  initial {clock} = 1'b0;{chr(10)}  always #5 {clock} = ~{clock};" for clock in clocks(module))}

  int unknown [WATCHED];
  int first [WATCHED];
  string value [WATCHED];
  int failed;

  function automatic void report(string port, string kind, int count, int cycle, string seen);
    if (count > 0) begin
      $display("%s (%s): unknown in %0d cycles, first at cycle %0d as %s", port, kind, count, cycle, seen);
      failed++;
    end
  endfunction

  // RESET, IDLE RUN AND CHECK
  // Outputs are sampled at the falling edge. Reset is released at a falling edge too.
  initial begin
{chr(10).join(f"    {port} = '0;" for port in held + resets(module))}
    failed = 0;
    for (int index = 0; index < WATCHED; index++) begin
      unknown[index] = 0;
      first[index] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
{chr(10).join(f"        {port} = 1'b1;" for port in resets(module))}
      end
      if (cycle >= 10) begin
{chr(10).join(checks)}
      end
      if (cycle == RESET_CYCLES - 1 || cycle == CYCLES - 1) begin
{register_checks}
      end
    end
{reports}
    $display("four-state: %0d outputs watched over %0d cycles (%0d in reset), %0d with unknowns",
             WATCHED, CYCLES, RESET_CYCLES, failed);
{chr(10).join(f'    $display("not checked: {port} has no valid output");' for port in unchecked)}
    if (failed > 0)
      $error("four-state: %0d outputs unknown after reset", failed);
    $finish;
  end
endmodule
"""
    with open(out_path, "w") as handle:
        handle.write(text)


# NETLIST EDITS
def instance_span(text, instance):
    name = re.escape(instance) if instance.isidentifier() else re.escape("\\" + instance)
    match = re.search(r"(?<=\s)" + name + r"\s*\(", text)
    if match is None:
        sys.exit(f"instance {instance} not found")
    return match.start(), text.index(";", match.start())


def verilog_name(bit, module):
    base = bit.split("[")[0]
    if bit.isidentifier() or bit in module.bits(base):
        return bit
    return "\\" + bit + " "


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("kit_dir")
    cells.add_argument("out")
    scan = commands.add_parser("scan")
    scan.add_argument("--cells", required=True)
    scan.add_argument("--out", required=True)
    scan.add_argument("netlists", nargs="+")
    four = commands.add_parser("four-state")
    four.add_argument("--reset-cycles", type=int, default=20)
    four.add_argument("--cycles", type=int, default=300)
    four.add_argument("--out", required=True)
    four.add_argument("--scan-out-gated", action="store_true")
    four.add_argument("--register", action="append", default=[], help="INSTANCE/PIN=VALUE after reset")
    four.add_argument("netlist")
    arguments = parser.parse_args()

    if arguments.command == "cells":
        write_cells(arguments.kit_dir, arguments.out)
    elif arguments.command == "scan":
        modules, top_name, chains, _ = trace(arguments.netlists, arguments.cells)
        errors = 0
        for chain in chains:
            if chain["error"] is None and chain["scan_out"] != chain["scan_in"]:
                chain["error"] = f"ends at scan_out[{chain['scan_out']}]"
            state = "broken: " + chain["error"] if chain["error"] else "traced"
            print(f"chain {chain['scan_in']}: {chain['length']} flops, "
                  f"{'inverting' if chain['inverting'] else 'straight'}, "
                  f"{chain['inverters']} inverters on the path, {state}")
            errors += chain["error"] is not None
        with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
            json.dump(chains, handle, indent=1)
        scan_bench(modules[top_name], chains, os.path.join(arguments.out, "scan_tb.sv"))
        print(f"trace: {len(chains) - errors} of {len(chains)} chains traced")
        if errors:
            sys.exit(1)
    elif arguments.command == "four-state":
        module = list(read_netlist([arguments.netlist]).values())[-1]
        four_state_bench(module, os.path.join(arguments.out, "four_state_tb.sv"),
                         arguments.reset_cycles, arguments.cycles, arguments.scan_out_gated, arguments.register)


if __name__ == "__main__":
    main()
