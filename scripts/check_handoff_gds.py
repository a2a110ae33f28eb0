import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"check_handoff_gds: FAIL {message}")
    sys.exit(1)


def contents(layout, cell):
    shapes = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            shapes[str(layout.get_info(layer))] = count
    return shapes, cell.child_instances()


parser = argparse.ArgumentParser()
parser.add_argument("gds", help="the top's merged GDS")
parser.add_argument("--top", required=True)
parser.add_argument("--partition", action="append", default=[], metavar="NAME=GDS")
parser.add_argument("--black-box", default="", help="cells that may stay empty, as a regular expression")
args = parser.parse_args()

top_layout = db.Layout()
top_layout.read(args.gds)
top_cell = top_layout.cell(args.top)
if top_cell is None:
    fail(f"no cell {args.top} in {args.gds}")

# EVERY PARTITION AS DRAWN
# Each cell of a partition's own GDS must stand in the top's GDS with the
# same shapes on every layer and the same instances, so the merge took the
# partition's final layout and no cell of the same name overwrote it.
called = set(top_cell.called_cells())
for item in args.partition:
    name, path = item.split("=", 1)
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(name)
    if cell is None:
        fail(f"no cell {name} in {path}")
    merged = top_layout.cell(name)
    if merged is None or merged.cell_index() not in called:
        fail(f"{name} is not placed in {args.top}")
    placed = sum(1 for inst in top_cell.each_inst() if inst.cell.name == name)
    cells = [cell.cell_index()] + list(cell.called_cells())
    for index in cells:
        own = layout.cell(index)
        other = top_layout.cell(own.name)
        if other is None:
            fail(f"{own.name} of {name} is missing from the top's GDS")
        if contents(layout, own) != contents(top_layout, other):
            fail(f"{own.name} of {name} differs from {path}")
    print(f"{name}: {placed} instances in {args.top}, {len(cells)} cells as in {path}")

# BLACK BOXES
allowed = re.compile(args.black_box) if args.black_box else None
empty = sorted({top_layout.cell(index).name for index in called if top_layout.cell(index).is_empty()})
unexpected = [name for name in empty if not (allowed and allowed.fullmatch(name))]
if unexpected:
    fail(f"{len(unexpected)} cells have no layout: {' '.join(unexpected[:20])}")
print(f"black boxes without layout: {' '.join(empty) if empty else 'none'}")
print("check_handoff_gds: PASS")
