# Fault: the slice register behind replay_valid loses its reset and feeds back its own output.
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import gate_bench

netlist, out, cells = sys.argv[1:4]
modules = gate_bench.read_netlist([netlist])
module = modules["qu_slice"]
nets = gate_bench.Nets(module, modules, gate_bench.read_cell_outputs(cells))
with open(netlist) as handle:
    text = handle.read()

# Back through the output buffers to the register
net = nets.find("replay_valid")
while True:
    instance, cell, pin = nets.driver[net]
    if gate_bench.is_scan_flop(cell):
        break
    net = nets.find(nets.instance[instance][1]["A"][0])

start, end = gate_bench.instance_span(text, instance)
body = text[start:end]
output = re.search(r"\.QN\(([^)]*)\)", body).group(1)
text = text[:start] + re.sub(r"\.D\([^)]*\)", lambda _: f".D({output})", body, count=1) + text[end:]
with open(out, "w") as handle:
    handle.write(text)
print(f"{instance} now holds its own output")
