import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"check_handoff_gds: FAIL {message}")
    sys.exit(1)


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
# A partition's cell tree in the top's GDS must draw the same shapes as in
# the partition's own GDS, cell for cell by structure, since the merge gives
# the partition's via cells its name. Counting shapes a layer missed a via
# cell of the same name and other shapes from another level.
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
    # Cells are paired by their contents, since the merge renames the
    # partition's via cells, and only a shape or an instance found on one
    # side alone counts.
    differences = []
    diff = db.LayoutDiff()
    for kind in ("polygon", "box", "path", "text", "edge"):
        getattr(diff, f"on_{kind}_in_a_only")(lambda shape, index: differences.append(shape))
        getattr(diff, f"on_{kind}_in_b_only")(lambda shape, index: differences.append(shape))
    diff.on_instance_in_a_only(lambda instance, index: differences.append(instance))
    diff.on_instance_in_b_only(lambda instance, index: differences.append(instance))
    diff.compare(merged, cell, db.LayoutDiff.SmartCellMapping | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.Verbose, 0)
    if differences:
        fail(f"{name} in the top's GDS is not drawn as in {path}: {len(differences)} shapes or instances differ")
    print(f"{name}: {placed} instances in {args.top}, {len(cells)} cells drawn as in {path}")

# BLACK BOXES
allowed = re.compile(args.black_box) if args.black_box else None
empty = sorted({top_layout.cell(index).name for index in called if top_layout.cell(index).is_empty()})
unexpected = [name for name in empty if not (allowed and allowed.fullmatch(name))]
if unexpected:
    fail(f"{len(unexpected)} cells have no layout: {' '.join(unexpected[:20])}")
print(f"black boxes without layout: {' '.join(empty) if empty else 'none'}")
print("check_handoff_gds: PASS")
