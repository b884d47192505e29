"""Splices the rerouted nets of a metal-only ECO into the released DEF.

eco2_splice.py RELEASED_DEF ROUTED_DEF TOUCHED_LIST OUT_DEF

Every net of TOUCHED_LIST (one name a line) takes its entry, pins and wiring, from ROUTED_DEF,
where the router laid it while every other net was held as special wiring. Every other line of
RELEASED_DEF stays as it is. Nets of ROUTED_DEF that RELEASED_DEF lacks are appended.
"""
import re
import sys


def sections(text):
    """The NETS section's entries by name, in order, and the text around them."""
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    body = text[text.index('\n', start + 1):end]
    entries = {}
    order = []
    for match in re.finditer(r'\n    - (\S+) .*?;(?=\n    - |\s*$)', body, re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    if ''.join(entries[name] for name in order) != body:
        sys.exit('eco2_splice: the NETS section has lines outside its entries')
    return entries, order, text[:start], text[end:]


def block(text, name):
    match = re.search(r'\n%s .*?\nEND %s' % (name, name), text, re.S)
    return match.group(0) if match else ''


def main():
    released_path, routed_path, touched_path, out_path = sys.argv[1:5]
    released = open(released_path).read()
    routed = open(routed_path).read()
    touched = [name for name in open(touched_path).read().split() if name]
    for name in ('VIAS', 'COMPONENTS', 'PINS', 'NONDEFAULTRULES'):
        if block(released, name) != block(routed, name):
            sys.exit('eco2_splice: the %s sections differ, so the route changed more than wiring' % name)
    old, order, head, tail = sections(released)
    new, new_order, _, _ = sections(routed)
    for name in touched:
        if name not in new:
            sys.exit('eco2_splice: touched net %s is missing from %s' % (name, routed_path))
        if ' + ROUTED ' not in new[name] and new[name].count('( ') > 1:
            sys.exit('eco2_splice: touched net %s has no wiring' % name)
    touched_set = set(touched)
    lines = [new[name] if name in touched_set else old[name] for name in order]
    added = [name for name in new_order if name not in old]
    if set(added) - touched_set:
        sys.exit('eco2_splice: new nets outside the touched list: %s' % sorted(set(added) - touched_set)[:5])
    lines += [new[name] for name in added]
    head += '\nNETS %d ;' % (len(order) + len(added))
    open(out_path, 'w').write(head + ''.join(lines) + tail)
    print('splice: %d nets from the route, %d new, %d held' % (len(touched), len(added), len(order) - len(touched_set & set(order))))


if __name__ == '__main__':
    main()
