# Fault: two neighbouring bits of one core's response tag trade their pin shapes in a copy
# of the top's abstract, so the south edge leaves the interface's order.
import re
import sys

lef, out = sys.argv[1:3]
with open(lef) as handle:
    text = handle.read()


def port_of(name):
    match = re.search(r"(  PIN " + re.escape(name) + r"\n.*?\n)(    PORT\n.*?\n    END\n)", text, re.S)
    if not match:
        sys.exit(f"no pin {name} in {lef}")
    return match


first, second = port_of("core5_rsp_tag[3]"), port_of("core5_rsp_tag[4]")
spans = sorted([(first.span(2), second.group(2)), (second.span(2), first.group(2))], reverse=True)
for (start, end), port in spans:
    text = text[:start] + port + text[end:]
with open(out, "w") as handle:
    handle.write(text)
