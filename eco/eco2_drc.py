#!/usr/bin/env python3
"""DRC of ECO 2's edit: the kit's deck on the same clip of the start's and the ECO's GDS, markers compared."""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

MARGIN_UM = 2.0


def edit_area(def_path, touched_path):
    """Box around every routing point of the touched nets, in um."""
    with open(touched_path) as handle:
        touched = {line.split()[1] for line in handle if line.strip()}
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    nets = re.search(r'^NETS \d+ ;\n(.*?)^END NETS$', text, re.S | re.M).group(1)
    xs, ys = [], []
    for entry in re.findall(r'^ *- .*?;\n', nets, re.S | re.M):
        if entry.split()[1] not in touched:
            continue
        last = [None, None]
        for x, y in re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', entry.split('+ ROUTED', 1)[-1]):
            if x == '*' and last[0] is None or y == '*' and last[1] is None:
                continue
            last = [last[0] if x == '*' else int(x), last[1] if y == '*' else int(y)]
            xs.append(last[0])
            ys.append(last[1])
    if not xs:
        sys.exit('drc: no routing point of a touched net')
    return (min(xs) / units - MARGIN_UM, min(ys) / units - MARGIN_UM, max(xs) / units + MARGIN_UM,
            max(ys) / units + MARGIN_UM)


def clip(gds_path, box, output_path, broken=False):
    """Write the part of a GDS inside a box, with its hierarchy; broken adds an M2 sliver at the box's centre."""
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    clipped = layout.clip(top.cell_index(), db.DBox(*box))
    layout.cell(clipped).name = top.name
    if broken:
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        layout.cell(clipped).shapes(layout.layer(20, 0)).insert(db.DBox(x, y, x + 0.5, y + 0.008))
        print(f'drc: bad input: an M2 sliver 8 nm wide at ({x:.2f} {y:.2f}) um in the ECO clip')
    options = db.SaveLayoutOptions()
    options.add_cell(clipped)
    layout.write(output_path, options)


def markers(report_path):
    """Markers of a report, as (rule, geometry) pairs."""
    found = set()
    root = tree.parse(report_path).getroot()
    for item in root.iter('item'):
        rule = item.findtext('category', '').strip("'")
        for value in item.iter('value'):
            found.add((rule, (value.text or '').strip()))
    return found


def main():
    if len(sys.argv) != 7:
        sys.exit('usage: eco2_drc.py DECK START_GDS FINAL_GDS FINAL_DEF TOUCHED_LIST FOLDER')
    deck, start_gds, final_gds, final_def, touched_path, folder = sys.argv[1:]
    box = edit_area(final_def, touched_path)
    print('drc: edit area ({:.2f} {:.2f}) to ({:.2f} {:.2f}) um'.format(*box))
    results = {}
    for name, gds in (('start', start_gds), ('final', final_gds)):
        clipped = f'{folder}/{name}_clip.gds'
        report = f'{folder}/{name}_clip.lyrdb'
        clip(gds, box, clipped, broken=name == 'final' and os.environ.get('ECO_DRC_BREAK') == 'sliver')
        command = ['klayout', '-b', '-r', deck, '-rd', f'in_gds={clipped}', '-rd', f'report_file={report}']
        with open(f'{folder}/{name}_clip.log', 'w') as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
                sys.exit(f'drc: the deck failed on the {name} clip (see {folder}/{name}_clip.log)')
        results[name] = markers(report)
        rules = sorted({rule for rule, _ in results[name]})
        print(f'drc: {name} clip: {len(results[name])} markers in {len(rules)} rules')
    new = results['final'] - results['start']
    gone = results['start'] - results['final']
    for rule in sorted({rule for rule, _ in new}):
        print(f'drc: new in the ECO: {rule}: {sum(1 for r, _ in new if r == rule)} markers')
    print(f'drc: {len(gone)} markers of the start are gone in the ECO')
    if new:
        print(f'drc: FAIL {len(new)} markers in the edit area that the start does not have')
        sys.exit(1)
    print('drc: PASS no marker in the edit area that the start does not have')


if __name__ == '__main__':
    main()
