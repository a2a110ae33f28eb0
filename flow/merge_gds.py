import re
import sys

import pya


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


# READ THE ROUTED DEF
# tech, def_file, lefs, gds, top, allow_empty and out come from KLayout's -rd
# options. Cells come in as empty placeholders and get their drawn layout from the
# GDS files below, so the layout holds no abstract geometry from a LEF.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)

# CELL LAYOUTS
# A partition's GDS carries the kit's cells again, so a cell read twice is
# overwritten with the same shapes rather than doubled. Via cells are the
# exception: each level's grid names its own arrays alike (VIA_VIA45_1_2_58_58
# in the slice and in the peak partition, with other shapes), so a
# partition's via cells take its name first, or the last GDS read would
# redraw every other level's vias.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    part = pya.Layout()
    part.read(path)
    tops = part.top_cells()
    if len(tops) != 1:
        layout.read(path, merge)
        continue
    for cell in part.each_cell():
        if cell.name.startswith("VIA"):
            cell.name = f"{tops[0].name}_{cell.name}"
    renamed = f"{out}.{tops[0].name}.gds"
    part.write(renamed)
    layout.read(renamed, merge)

# KEEP THE DESIGN ONLY
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {def_file}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# EMPTY CELLS
allowed = re.compile(allow_empty) if allow_empty else None
empty = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

layout.write(out)
print(f"merge_gds: wrote {out} ({len(top_cell.called_cells())} cells under {top})")
