# Fault: a copy of the written func constraints gains a load on core8_rsp_valid, a port of a
# ninth core that the block does not have.
import sys

sdc, out = sys.argv[1:3]
with open(sdc) as handle:
    text = handle.read()
with open(out, "w") as handle:
    handle.write(text + "set_load -pin_load 4.0000 [get_ports {core8_rsp_valid}]\n")
