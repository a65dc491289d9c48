# Layer comparison of two GDS files

import argparse
import re
import sys
from collections import Counter

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file, for the layer names")
parser.add_argument("--changed", default="", help="comma-separated layers that must change, and alone may")
parser.add_argument("--cells", default=r"_ASAP7_75t_|^fakeram", help="names of the kit's cells, compared as placed")
parser.add_argument("--break", dest="broken", choices=["extra_m2"], help="bad input for the check's own test")
arguments = parser.parse_args()
expected = {name for name in arguments.changed.split(",") if name}
library = re.compile(arguments.cells)

# Layer names from the technology file's DEF layer map, as "M2 : 20/0"
names = {}
with open(arguments.layer_map) as technology:
    for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology.read()):
        names[(int(number), int(datatype))] = name


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"layers: FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


print(f"layers: {arguments.before} against {arguments.after}")
before, before_top = load(arguments.before)
after, after_top = load(arguments.after)
failures = []
if before.dbu != after.dbu:
    sys.exit(f"layers: FAIL database units {before.dbu} and {after.dbu}")

# Bad input: an M2 bar of minimum width, 0.1 um long, near the middle of the second layout, between two M2 tracks
# of its row, where no wire can cover it
if arguments.broken == "extra_m2":
    middle = after_top.dbbox().center()
    y = int(middle.y / 0.27) * 0.27 + 0.063
    after_top.shapes(after.layer(20, 0)).insert(db.DBox(middle.x - 0.05, y - 0.009, middle.x + 0.05, y + 0.009))
    print(f"layers: bad input: an M2 bar added at ({middle.x:.3f} {y:.3f})")


def layer_name(info):
    return names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def layer_indices(layout):
    return {layer_name(layout.get_info(index)): index for index in layout.layer_indexes()}


before_layers = layer_indices(before)
after_layers = layer_indices(after)


# Placed kit cells: name and placement of each, and each cell's own shapes by layer
def placements(layout, top):
    found = Counter()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if library.search(cell.name):
            found[(cell.name, str(instance.dcplx_trans), instance.size())] += 1
    return found


def library_cells(layout, layers):
    cells = {}
    for cell in layout.each_cell():
        if library.search(cell.name):
            cells[cell.name] = {name: sorted(str(shape.polygon) for shape in cell.shapes(index).each())
                                for name, index in layers.items() if not cell.shapes(index).is_empty()}
    return cells


before_placed = placements(before, before_top)
after_placed = placements(after, after_top)
moved = sum(((before_placed - after_placed) + (after_placed - before_placed)).values())
print(f"layers: {'equal' if not moved else 'changed':7s} cells placed, {sum(before_placed.values())} and "
      f"{sum(after_placed.values())}, {moved} differ")
if moved:
    failures.append(f"{moved} placed cells differ")
before_cells = library_cells(before, before_layers)
after_cells = library_cells(after, after_layers)
redrawn = sorted(name for name in set(before_cells) | set(after_cells) if before_cells.get(name) != after_cells.get(name))
print(f"layers: {'equal' if not redrawn else 'changed':7s} kit cell views, {len(before_cells)} and {len(after_cells)}, "
      f"{len(redrawn)} differ{': ' + ', '.join(redrawn[:5]) if redrawn else ''}")
if redrawn:
    failures.append(f"{len(redrawn)} kit cell views differ")


# Everything else of each layer, flat: wires, vias, pins and fill of the top, without the kit's cells
def layer_region(layout, top, index):
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells([cell.cell_index() for cell in layout.each_cell() if library.search(cell.name)])
    return db.Region(shapes)


# Where the top's own shapes differ, compare the whole layer there, the kit's cells included, so that a via pad
# that lies inside a cell's pin counts as no change of that layer
def window_region(layout, top, index, box):
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)


changed = set()
for name in sorted(set(before_layers) | set(after_layers)):
    first = layer_region(before, before_top, before_layers.get(name))
    second = layer_region(after, after_top, after_layers.get(name))
    removed = (first - second).merged()
    added = (second - first).merged()
    for difference in (removed, added):
        whole = db.Region()
        for polygon in difference.each():
            box = polygon.bbox()
            whole += window_region(before, before_top, before_layers.get(name), box) ^ \
                window_region(after, after_top, after_layers.get(name), box)
        if whole.is_empty():
            difference.clear()
    same = removed.is_empty() and added.is_empty()
    if not same:
        changed.add(name)
    print(f"layers: {'equal' if same else 'changed':7s} {name:10s} {first.count():8d} and {second.count():8d} shapes, "
          f"{removed.count()} removed, {added.count()} added")
    for kind, difference in (("removed", removed), ("added", added)):
        for polygon in list(difference.each())[:4]:
            box = polygon.bbox()
            print(f"layers:         {name} {kind} at ({box.left * before.dbu:.3f} {box.bottom * before.dbu:.3f}) to "
                  f"({box.right * before.dbu:.3f} {box.top * before.dbu:.3f})")

for name in sorted(changed - expected):
    failures.append(f"{name} changed")
for name in sorted(expected - changed):
    failures.append(f"{name} did not change")
if failures:
    print(f"FAIL layers: {'; '.join(failures)}")
    sys.exit(1)
print(f"PASS layers: {', '.join(sorted(changed)) if changed else 'no layer'} changed alone")
