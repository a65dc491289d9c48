#!/usr/bin/env python3
"""Splice the routed nets of ECO 2 into the edited DEF."""

import re
import sys


def net_entries(text, path):
    """Entries of the NETS section by net name, with the section's span."""
    match = re.search(r'^NETS (\d+) ;\n(.*?)^END NETS$', text, re.S | re.M)
    if not match:
        sys.exit(f'splice: {path} has no NETS section')
    entries = {}
    order = []
    for entry in re.findall(r'^ *- .*?;\n', match.group(2), re.S | re.M):
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    if len(order) != int(match.group(1)):
        sys.exit(f'splice: {path} declares {match.group(1)} nets and holds {len(order)}')
    return entries, order, match.span(2)


def main():
    if len(sys.argv) != 5:
        sys.exit('usage: eco2_splice.py EDITED_DEF ROUTED_DEF TOUCHED_LIST OUTPUT_DEF')
    edited_path, routed_path, touched_path, output_path = sys.argv[1:]
    with open(edited_path) as handle:
        edited = handle.read()
    with open(routed_path) as handle:
        routed = handle.read()
    touched = {}
    with open(touched_path) as handle:
        for line in handle:
            if line.strip():
                kind, name = line.split()
                touched[name] = kind

    edited_entries, order, span = net_entries(edited, edited_path)
    routed_entries, _, _ = net_entries(routed, routed_path)

    # The routing session held every other net as special wires, so only the touched nets may have wires there
    wired = sorted(name for name, entry in routed_entries.items() if '+ ROUTED' in entry or '+ FIXED' in entry)
    if set(wired) != set(touched):
        extra = sorted(set(wired) - set(touched))[:5]
        missing = sorted(set(touched) - set(wired))
        sys.exit(f'splice: the nets with wires in {routed_path} are not the touched nets '
                 f'(besides them: {extra}, missing: {missing})')

    # Replace each touched net's entry, and keep every other entry as it was
    for name, kind in touched.items():
        if name not in edited_entries:
            sys.exit(f'splice: {name} is not in {edited_path}')
        if '+ ROUTED' not in routed_entries[name]:
            sys.exit(f'splice: {name} has no wires in {routed_path}')
        print(f'splice: {kind} {name}: {edited_entries[name].count(chr(10))} lines before, '
              f'{routed_entries[name].count(chr(10))} after')
        edited_entries[name] = routed_entries[name]
    body = ''.join(edited_entries[name] for name in order)
    with open(output_path, 'w') as handle:
        handle.write(edited[:span[0]] + body + edited[span[1]:])
    print(f'splice: {len(touched)} of {len(order)} nets taken from {routed_path} into {output_path}')


if __name__ == '__main__':
    main()
