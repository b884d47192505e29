# Fault: the slice's two scan outputs trade nets, so chain 0 leaves at scan_out[1].
import sys

netlist, out = sys.argv[1:3]
with open(netlist) as handle:
    text = handle.read()
text = text.replace("scan_out[0]", "scan_out_swap").replace("scan_out[1]", "scan_out[0]").replace("scan_out_swap", "scan_out[1]")
with open(out, "w") as handle:
    handle.write(text)
