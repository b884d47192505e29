# Fault: an inverter enters chain 0 of the slice at the SI of its middle flop.
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import gate_bench

netlist, out, cells = sys.argv[1:4]
modules, name, _, flops = gate_bench.trace([netlist], cells)
module = modules[name]
with open(netlist) as handle:
    text = handle.read()

instance = flops[0][len(flops[0]) // 2]
start, end = gate_bench.instance_span(text, instance)
net = [bits for cell, inst, pins in module.instances if inst == instance for bits in [pins["SI"]]][0][0]
body = text[start:end].replace(f".SI({gate_bench.verilog_name(net, module).strip()})", ".SI(scan_fault_net)")
if body == text[start:end]:
    sys.exit(f"SI of {instance} not found")
text = text[:start] + body + text[end:]
text = text.replace("endmodule", f" wire scan_fault_net;\n INVx1_ASAP7_75t_R scan_fault_inverter (.A({gate_bench.verilog_name(net, module)}),\n"
                    "    .Y(scan_fault_net));\nendmodule", 1)
with open(out, "w") as handle:
    handle.write(text)
