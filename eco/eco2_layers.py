#!/usr/bin/env python3
"""Wires and vias that differ between two DEFs, by mask layer."""

import re
import sys
from collections import Counter


def shapes(path):
    """Every wire and via of the signal nets, as (layer, net, shape) with a via counted on its cut and both metals."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'^NETS \d+ ;\n(.*?)^END NETS$', text, re.S | re.M)
    if not match:
        sys.exit(f'layers: {path} has no NETS section')
    found = Counter()
    for entry in re.findall(r'^ *- .*?;\n', match.group(1), re.S | re.M):
        net = entry.split()[1]
        for statement in re.split(r'\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b', entry)[1:]:
            words = statement.replace(';', ' ').split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)', statement)
            vias = [word for word in words if word.startswith('VIA') or word.endswith('_VIA')]
            rect = re.search(r'RECT\s*\(([^)]*)\)\s*\(([^)]*)\)', statement)
            # Points, with '*' standing for the previous coordinate
            resolved = []
            last = (None, None)
            for x, y, _ in points:
                x = last[0] if x == '*' else x
                y = last[1] if y == '*' else y
                resolved.append((x, y))
                last = (x, y)
            if rect:
                found[(layer, net, 'rect', resolved[0] if resolved else None, rect.group(0))] += 1
            elif len(resolved) > 1:
                found[(layer, net, 'wire', tuple(resolved))] += 1
            for via in vias:
                digits = re.match(r'VIA(\d)(\d)', via)
                if not digits:
                    sys.exit(f'layers: unread via {via} of {net} in {path}')
                low, high = digits.groups()
                at = resolved[-1] if resolved else None
                for part in (f'V{low}', f'M{low}', f'M{high}'):
                    found[(part, net, via, at)] += 1
    return found


def section(path, name):
    """One section of a DEF, as text."""
    with open(path) as handle:
        match = re.search(rf'^{name} \d+ ;\n.*?^END {name}$', handle.read(), re.S | re.M)
    return match.group(0) if match else None


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: eco2_layers.py START_DEF FINAL_DEF')
    for name in ('COMPONENTS', 'PINS', 'SPECIALNETS'):
        first = section(sys.argv[1], name)
        if first is None:
            sys.exit(f'layers: {sys.argv[1]} has no {name} section')
        print(f'layers: {name} {"the same" if first == section(sys.argv[2], name) else "DIFFER"}')
    before = shapes(sys.argv[1])
    after = shapes(sys.argv[2])
    removed = before - after
    added = after - before
    layers = sorted({key[0] for key in list(removed) + list(added)}, key=lambda name: (name[1:], name[0]))
    print(f'layers: {sys.argv[1]} against {sys.argv[2]}')
    for layer in layers:
        nets = sorted({key[1] for key in list(removed) + list(added) if key[0] == layer})
        gone = sum(count for key, count in removed.items() if key[0] == layer)
        new = sum(count for key, count in added.items() if key[0] == layer)
        print(f'layers: {layer}: {gone} shapes removed, {new} added, on {len(nets)} nets')
    if not layers:
        print('layers: no signal wire or via differs')
    changed = sorted({key[1] for key in list(removed) + list(added)})
    print(f'layers: {len(changed)} nets changed: {" ".join(changed)}')


if __name__ == '__main__':
    main()
