"""Compares the timing arcs of two Liberty models of one block.

compare_liberty.py REFERENCE.lib MODEL.lib [TOLERANCE_PS] [--report] [--resized] [--tables]

Every pin must have the same arcs (related pin, timing type, sense and condition) in both, and each
table of each arc must agree within the tolerance (2 ps by default) at every point. Where the model
writer chose a table's slew or load points anew, the model's table is read at the reference's
points by linear interpolation, as a timer reads it. The report lists each arc whose tables moved,
with its largest change. With --report an arc beyond the tolerance is
listed as FAIL but only a missing, added or reshaped arc ends the run with a failure.

Two options serve a model of another layout. With --resized a table whose writer chose another
number of points is read at the reference's points too, and only other tables or indexes count as
reshaped. With --tables each table that moved gets a line of its own, because an arc's largest
change, often that of a transition table, can hide a delay table's.
"""
import re
import sys


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse(text):
    """The file as nested groups: (name, arguments, attributes, children)."""
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    root = ('', [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if following == ':':
            end = tokens.index(';', position)
            stack[-1][2][name] = ' '.join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == '(':
            close = tokens.index(')', position)
            arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ',']
            after = tokens[close + 1] if close + 1 < len(tokens) else ''
            if after == '{':
                group = (name, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1][2].setdefault(name, []).append(arguments)
                position = close + 2 if after == ';' else close + 1
        else:
            sys.exit('compare_liberty: cannot read %r' % ' '.join(tokens[position:position + 5]))
    return root


NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:e-?\d+)?')


def numbers(text):
    return [float(value) for value in NUMBER.findall(text)]


def interpolate(points, values, at):
    """Linear in each index between the two nearest points, and beyond the ends along the last step."""
    if not points:
        return values[0]
    first, rest = points[0], points[1:]
    stride = len(values) // len(first)
    rows = [values[position * stride:(position + 1) * stride] for position in range(len(first))]
    if len(first) == 1:
        return interpolate(rest, rows[0], at[1:])
    low = max(0, min(len(first) - 2, sum(1 for point in first[1:-1] if point <= at[0])))
    share = (at[0] - first[low]) / (first[low + 1] - first[low])
    below, above = interpolate(rest, rows[low], at[1:]), interpolate(rest, rows[low + 1], at[1:])
    return below + share * (above - below)


def table_change(before, after):
    """Largest difference of the model's table from the reference's, at the reference's points."""
    (reference_points, reference_values), (model_points, model_values) = before, after
    if reference_points == model_points:
        return max((abs(a - b) for a, b in zip(reference_values, model_values)), default=0.0), False
    grid = [[]]
    for points in reference_points:
        grid = [position + [point] for position in grid for point in points]
    change = max(abs(interpolate(model_points, model_values, at) - value) for at, value in zip(grid, reference_values))
    return change, True


def read_liberty(path):
    """Arcs by (pin, related pin, timing type, sense, condition), each with its tables' values in ps."""
    root = parse(open(path).read())
    library = root[3][0]
    unit = library[2].get('time_unit', '1ps')
    scale = {'1ps': 1.0, '1ns': 1000.0}[unit]
    arcs = {}
    templates = {child[1][0]: child[2] for child in library[3] if child[0].endswith('_template') and child[1]}

    def pins(group):
        for child in group[3]:
            if child[0] in ('pin', 'bus'):
                yield child
                yield from pins(child)
            elif child[0] == 'cell':
                yield from pins(child)

    for pin in pins(library):
        for timing in (child for child in pin[3] if child[0] == 'timing'):
            attributes = timing[2]
            key = (pin[1][0], attributes.get('related_pin', ''), attributes.get('timing_type', 'combinational'),
                   attributes.get('timing_sense', ''), attributes.get('sdf_cond', ''))
            tables = {}
            for table in timing[3]:
                values = ' '.join(' '.join(row) for row in table[2].get('values', []))
                template = templates.get(table[1][0], {}) if table[1] else {}
                indexes = [numbers(' '.join((table[2].get(name) or template[name])[0]))
                           for name in ('index_1', 'index_2') if name in table[2] or name in template]
                tables[table[0]] = (indexes, [float(value) * scale for value in NUMBER.findall(values)])
            if key in arcs:
                sys.exit('compare_liberty: %s holds arc %s twice' % (path, key))
            arcs[key] = tables
    if not arcs:
        sys.exit('compare_liberty: no timing arcs in %s' % path)
    return arcs


def main():
    arguments = [argument for argument in sys.argv[1:] if argument not in ('--report', '--resized', '--tables')]
    report_only = '--report' in sys.argv[1:]
    resized = '--resized' in sys.argv[1:]
    by_table = '--tables' in sys.argv[1:]
    reference_path, model_path = arguments[:2]
    tolerance = float(arguments[2]) if len(arguments) > 2 else 2.0
    structural = 0
    reference = read_liberty(reference_path)
    model = read_liberty(model_path)
    failures = 0
    print('liberty compare: %s against %s, %d and %d arcs' % (model_path, reference_path, len(model), len(reference)))
    for key in sorted(set(reference) - set(model)):
        print('FAIL  arc %s missing' % (key,))
        failures += 1
        structural += 1
    for key in sorted(set(model) - set(reference)):
        print('FAIL  arc %s not in the reference' % (key,))
        failures += 1
        structural += 1
    moved = 0
    worst = 0.0
    for key in sorted(set(reference) & set(model)):
        before, after = reference[key], model[key]
        if sorted(before) != sorted(after):
            print('FAIL  arc %s: tables %s, %s in the reference' % (key, sorted(after), sorted(before)))
            failures += 1
            structural += 1
            continue
        if any(len(before[name][0]) != len(after[name][0]) or (len(before[name][1]) != len(after[name][1]) and not resized)
               for name in before):
            print('FAIL  arc %s: table sizes differ' % (key,))
            failures += 1
            structural += 1
            continue
        changes = [table_change(before[name], after[name]) for name in before]
        change = max((value for value, _ in changes), default=0.0)
        reindexed = any(moved_points for _, moved_points in changes)
        worst = max(worst, change)
        if change > 0:
            moved += 1
            failures += change > tolerance
            lines = [(' ' + name, value, moved_points) for name, (value, moved_points) in zip(before, changes) if value > 0] \
                if by_table else [('', change, reindexed)]
            for name, value, moved_points in lines:
                print('%-5s arc %s %s %s (%s)%s: %.2f ps%s' % ('FAIL' if value > tolerance else 'moved', key[0], key[2], key[1],
                                                             key[3], name, value,
                                                             ' (read at the reference\'s points)' if moved_points else ''))
    print('liberty compare: %d arcs, %d moved, largest change %.2f ps, %d beyond %.0f ps, %d missing, added or reshaped'
          % (len(model), moved, worst, failures - structural, tolerance, structural))
    sys.exit(1 if structural or (failures and not report_only) else 0)


if __name__ == '__main__':
    main()
