#!/usr/bin/env python3
"""Picture DEF of ECO 2: the logic cells, and the wires of the nets that the ECO touched alone."""

import re
import sys

if len(sys.argv) != 4:
    sys.exit('usage: eco2_picture.py FINAL_DEF TOUCHED_LIST OUTPUT_DEF')
source_path, touched_path, output_path = sys.argv[1:]
with open(touched_path) as handle:
    touched = {line.split()[1] for line in handle if line.strip()}

with open(source_path) as handle:
    text = handle.read()

# Drop the fill and tap cells
match = re.search(r'^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS\n', text, re.S | re.M)
cells = [entry for entry in re.findall(r'^ *- .*?;\n', match.group(1), re.S | re.M)
         if not re.match(r'(FILLER|TAPCELL)', entry.split()[2])]
text = text[:match.start()] + f'COMPONENTS {len(cells)} ;\n' + ''.join(cells) + 'END COMPONENTS\n' + text[match.end():]

# Drop the supply nets, and every signal net that the ECO did not touch
text = re.sub(r'^SPECIALNETS \d+ ;\n.*?^END SPECIALNETS\n', '', text, flags=re.S | re.M)
match = re.search(r'^NETS \d+ ;\n(.*?)^END NETS\n', text, re.S | re.M)
entries = [entry for entry in re.findall(r'^ *- .*?;\n', match.group(1), re.S | re.M) if entry.split()[1] in touched]
if len(entries) != len(touched):
    sys.exit(f'picture: {len(entries)} of the {len(touched)} touched nets are in {source_path}')
text = text[:match.start()] + f'NETS {len(entries)} ;\n' + ''.join(entries) + 'END NETS\n' + text[match.end():]
with open(output_path, 'w') as handle:
    handle.write(text)
print(f'picture: {len(entries)} touched nets kept in {output_path}')
