# Fault: in a copy of the top's timing model, the late clock-to-output arc of one output (its
# timing group without an sdf_cond) is made 5% slower, the slip of a model written in a session at
# another corner or derate. The output is core3_rsp_valid unless a third argument names another,
# such as the latest output of core 3 in another layout.
import re
import sys

lib, out = sys.argv[1:3]
port = sys.argv[3] if len(sys.argv) > 3 else "core3_rsp_valid"
with open(lib) as handle:
    text = handle.read()

pin = text.index(f'pin("{port}")')
end = text.index("\n    }", pin)
block = text[pin:end]
for group in re.finditer(r"\n      timing\(\) \{\n(.*?)\n      \}", block, re.S):
    body = group.group(1)
    if 'related_pin : "clk";' in body and "rising_edge" in body and "sdf_cond" not in body:
        break
else:
    sys.exit(f"no late clock-to-output arc of {port}")


def scale(match):
    numbers = ",".join(f"{float(value) * 1.05:.2f}" for value in match.group(2).split(","))
    return f'{match.group(1)}"{numbers}"'


scaled = re.sub(r'((?:cell_rise|cell_fall)\(\w+\) \{\s*values\(|,\\\s*)"([^"]*)"', scale, body)
start = pin + group.start(1)
text = text[:start] + scaled + text[start + len(body):]
with open(out, "w") as handle:
    handle.write(text)
