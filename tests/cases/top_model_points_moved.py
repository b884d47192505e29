# Fault: in a copy of the top's timing model, the late clock-to-output delay tables of one output
# get a template of their own whose load points are twice the old ones, with the values kept. A
# timer reads every delay at a given load as a smaller one, so the arc moves although no value
# changed, the slip of a compare that matches values by position.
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

name = re.search(r"cell_rise\((\w+)\)", body).group(1)
template = re.search(r"  lu_table_template\(%s\) \{\n(.*?)\n  \}" % name, text, re.S)
if "index_2" not in template.group(1):
    sys.exit(f"template {name} has no load points")


def doubled(match):
    return 'index_2("%s")' % ",".join(f"{float(value) * 2:g}" for value in match.group(1).split(","))


moved = "  lu_table_template(points_moved) {\n%s\n  }\n" % re.sub(r'index_2\("([^"]*)"\)', doubled, template.group(1))
changed = body.replace(f"cell_rise({name})", "cell_rise(points_moved)").replace(f"cell_fall({name})", "cell_fall(points_moved)")
start = pin + group.start(1)
text = text[:start] + changed + text[start + len(body):]
text = text[:template.start()] + moved + text[template.start():]
with open(out, "w") as handle:
    handle.write(text)
print(f"model fault: {port} late clock-to-output tables read at twice their loads ({name})")
