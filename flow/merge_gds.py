# GDS merge of xtc

import os
import re
import sys

import klayout.db as db

def_file = os.environ["FLOW_DEF"]
gds_file = os.environ["FLOW_GDS"]
lef_files = os.environ["FLOW_LEFS"].split()
cell_gds = os.environ["FLOW_CELL_GDS"].split()
black_boxes = re.compile(os.environ.get("FLOW_BLACK_BOXES", "^$"))
print(f"gds: reading {def_file}")

# Take the platform's layer map and DEF reader settings, but the LEFs by their full paths: the technology file
# names them relative to the DEF's folder, and a DEF read from elsewhere would lose its vias.
technology = db.Technology()
technology.load(os.environ["FLOW_LAYER_MAP"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

# Place the kit's cells from their own GDS as instances, in place of their LEF views
lefdef.macro_resolution_mode = 0
lefdef.macro_layout_files = cell_gds

layout = db.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds: {len(tops)} top cells, {', '.join(cell.name for cell in tops)}")
top = tops[0]

# Every placed cell has a layout, but for the RAMs, which the kit gives as LEF views alone
empty = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        empty.add(cell.name)
unexpected = sorted(name for name in empty if not black_boxes.search(name))
if unexpected:
    sys.exit(f"gds: no layout for {', '.join(unexpected)}")
print(f"gds: {len(list(top.each_child_cell()))} cells, black boxes: {', '.join(sorted(empty)) or 'none'}")

layout.write(gds_file)
print(f"gds: wrote {gds_file}")
