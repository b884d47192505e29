import sys

# A figure may differ by 2 ps or by 2% of the top's own, whichever is larger.
LIMIT_PS = 2.0
LIMIT_SHARE = 0.02


def read_figures(path):
    figures = {}
    with open(path) as lines:
        for line in lines:
            if not line.startswith("figure "):
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"model timing: unreadable line in {path}: {line.strip()}")
            _, corner, group, name, value, port = fields
            figures[(corner, group, name)] = (float(value), port)
    return figures


top_path, model_path = sys.argv[1], sys.argv[2]
corners = sys.argv[3].split()
top = read_figures(top_path)
model = read_figures(model_path)

failures = 0
for corner in corners:
    if not any(key[0] == corner for key in top):
        print(f"model timing: no figures of the top at {corner}")
        failures += 1

print(f"{'corner':6} {'group':6} {'figure':20} {'top_ps':>9} {'model_ps':>9} {'diff_ps':>8} {'limit_ps':>8}  ports")
for key in sorted(set(top) | set(model)):
    corner, group, name = key
    if key not in top or key not in model:
        print(f"{corner:6} {group:6} {name:20} missing on the {'model' if key in top else 'top'}")
        failures += 1
        continue
    (top_value, top_port), (model_value, model_port) = top[key], model[key]
    difference = model_value - top_value
    limit = max(LIMIT_PS, LIMIT_SHARE * abs(top_value))
    verdict = ""
    if abs(difference) > limit:
        verdict = "  FAIL"
        failures += 1
    print(f"{corner:6} {group:6} {name:20} {top_value:9.2f} {model_value:9.2f} {difference:8.2f} {limit:8.2f}  "
          f"{top_port} {model_port}{verdict}")

if failures:
    print(f"model timing: {failures} failed")
    sys.exit(1)
print(f"model timing: pass, {len(top)} figures")
