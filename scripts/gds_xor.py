#!/usr/bin/env python3
"""Compare two GDS files of one top layer by layer and list the masks that differ."""

import argparse
import os
import re
import sys
import time

import klayout.db as db


def layer_names(tech_path):
    # The names of the technology's LEF/DEF layer map, such as 'M1 : 19/0'.
    names = {}
    if tech_path:
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(tech_path).read()):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"{path} has no cell {top_name}")
    cells = {top.name: top}
    for index in top.called_cells():
        cell = layout.cell(index)
        cells[cell.name] = cell
    return layout, top, cells


def instances(layout, cell):
    found = {}
    for inst in cell.each_inst():
        text = f"{layout.cell(inst.cell_index).name} {inst.trans}"
        if inst.is_regular_array():
            text += f" {inst.a} {inst.b} {inst.na} {inst.nb}"
        found[text] = inst.bbox()
    return found


def local(layout, cell, key):
    index = layout.find_layer(*key)
    return db.Region() if index is None else db.Region(cell.shapes(index))


def flat(layout, top, key, box):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="the base's GDS")
    parser.add_argument("after", help="the changed GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", help="KLayout technology file whose layer map names the layers")
    parser.add_argument("--allow", default="", help="layers that may differ, by name, comma-separated")
    parser.add_argument("--boxes", type=int, default=20, help="boxes listed for each layer that differs")
    arguments = parser.parse_args()
    allowed = {name for name in arguments.allow.split(",") if name}
    names = layer_names(arguments.tech)
    start = time.time()

    before, before_top, before_cells = read(arguments.before, arguments.top)
    after, after_top, after_cells = read(arguments.after, arguments.top)
    if before.dbu != after.dbu:
        sys.exit(f"database units differ: {before.dbu} and {after.dbu}")
    dbu = before.dbu
    keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})

    def name_of(key):
        return names.get(key, f"{key[0]}/{key[1]}")

    # CELL BY CELL
    # Every cell under the top, partitions, SRAMs, kit cells and via cells
    # included, is compared by its own shapes on each layer and by its
    # instances. Cells that agree agree wherever they are placed, so only
    # what differs needs the flattened view.
    problems = []
    windows = db.Region()
    for name in sorted(set(before_cells) | set(after_cells)):
        if name not in before_cells or name not in after_cells:
            problems.append(f"cell {name} only in the {'change' if name in after_cells else 'base'}")
            continue
        cell_before, cell_after = before_cells[name], after_cells[name]
        top = name == arguments.top
        for key in keys:
            xor = local(before, cell_before, key) ^ local(after, cell_after, key)
            if xor.is_empty():
                continue
            if top:
                windows.insert(xor.bbox())
            else:
                problems.append(f"cell {name} differs on {name_of(key)} in {xor.count()} shapes")
        places_before = instances(before, cell_before)
        places_after = instances(after, cell_after)
        changed = set(places_before) ^ set(places_after)
        if not changed:
            continue
        if top:
            for text in changed:
                windows.insert(places_before.get(text) or places_after[text])
        else:
            problems.append(f"cell {name} differs in {len(changed)} instances")

    # FLATTENED TOP AROUND EACH CHANGE
    windows = windows.sized(int(round(0.5 / dbu))).merged()
    differing = []
    lines = []
    for key in keys:
        removed = db.Region()
        added = db.Region()
        for window in windows.each():
            box = window.bbox()
            flat_before = flat(before, before_top, key, box)
            flat_after = flat(after, after_top, key, box)
            removed += flat_before - flat_after
            added += flat_after - flat_before
        removed.merge()
        added.merge()
        if removed.is_empty() and added.is_empty():
            continue
        name = name_of(key)
        differing.append(name)
        area = (removed.area() + added.area()) * dbu * dbu
        lines.append(f"{name:9s} {key[0]}/{key[1]:<4d} {removed.count():4d} shapes in the base only, "
                     f"{added.count():4d} in the change only, {area:.6f} um2"
                     f"{'' if name in allowed else '  NOT ALLOWED'}")
        for kind, region in (("base", removed), ("change", added)):
            for polygon in list(region.each())[:arguments.boxes]:
                box = polygon.bbox()
                lines.append(f"    {kind:6s} ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
                             f"({box.right * dbu:.3f}, {box.top * dbu:.3f})")

    empty = sorted(name for name, cell in before_cells.items()
                   if name != arguments.top and cell.is_empty() and cell.is_leaf())
    print(f"before          {arguments.before}")
    print(f"after           {arguments.after}")
    print(f"top             {arguments.top}, {len(before_cells)} cells under it, {len(keys)} layers")
    print(f"empty cells     {' '.join(empty) if empty else 'none'} (placements compared, no shapes)")
    print(f"changed windows {windows.count()}")
    for problem in problems:
        print(f"    {problem}")
    print(f"layers differ   {len(differing)}: {' '.join(differing) if differing else 'none'}")
    for line in lines:
        print(line)
    print(f"time            {time.time() - start:.1f} s")
    outside = [name for name in differing if name not in allowed]
    if outside or problems:
        print(f"GDS XOR FAIL: {' '.join(outside) or 'no layer'} beyond {arguments.allow or 'nothing'}"
              f"{', and cells below the top differ' if problems else ''}")
        return 1
    print(f"GDS XOR PASS: no layer beyond {arguments.allow or 'nothing'} differs")
    return 0


if __name__ == "__main__":
    status = main()
    # Freeing two full-chip layouts takes longer than comparing them, so the
    # process ends without it.
    sys.stdout.flush()
    os._exit(status)
