# Fault: core3_rsp_valid moves 0.2 um east along the south edge in a copy of the top's abstract,
# short of its neighbour, so that only its shape tells the abstracts apart.
import re
import sys

lef, out = sys.argv[1:3]
with open(lef) as handle:
    text = handle.read()

match = re.search(r"  PIN core3_rsp_valid\n.*?\n  END core3_rsp_valid\n", text, re.S)
if not match:
    sys.exit(f"no pin core3_rsp_valid in {lef}")


def moved(rect):
    x1, y1, x2, y2 = (float(value) for value in rect.group(1).split())
    return f"RECT  {x1 + 0.2:.3f} {y1:g} {x2 + 0.2:.3f} {y2:g} ;"


pin = re.sub(r"RECT\s+([-\d. ]+?)\s*;", moved, match.group(0))
with open(out, "w") as handle:
    handle.write(text[:match.start()] + pin + text[match.end():])
