#!/usr/bin/env python3

import argparse
import collections
import glob
import os
import re
import sys

SPARE_CELL = re.compile(r"spare_m(\d{2,})_\d{2}_\w+$")
MARKER_BOX = re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*on Layer (\S+)$")
SUPPLY_NETS = {"VDD", "VSS"}
CUT_LAYERS = {21, 25, 35, 45, 55}  # V1 to V5 in the kit's GDS map


def standard_lefs():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    return [os.path.join(folder, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]


# ROUTER REPORT
def read_markers(path, fails):
    markers = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fails.append(f"cannot read {path}: {error.strerror}")
        return markers
    marker = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            marker = {"rule": text.split(":", 1)[1].strip(), "sources": None, "box": None, "line": number}
            markers.append(marker)
        elif marker and text.startswith("srcs:") and marker["sources"] is None:
            marker["sources"] = text.split(":", 1)[1].split()
        elif marker and MARKER_BOX.match(text) and marker["box"] is None:
            x0, y0, x1, y1, layer = MARKER_BOX.match(text).groups()
            marker["box"] = (float(x0), float(y0), float(x1), float(y1))
            marker["layer"] = layer
        else:
            fails.append(f"{path}:{number}: unparsed line: {text}")
    for marker in markers:
        if marker["box"] is None or marker["sources"] is None:
            fails.append(f"{path}:{marker['line']}: marker without its sources or box")
    return [marker for marker in markers if marker["box"] is not None and marker["sources"] is not None]


# SIGN-OFF DRC
def read_drc_items(path, fails):
    if path.endswith(".lyrdb"):
        return read_drc_database(path, fails)
    items = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fails.append(f"cannot read {path}: {error.strerror}")
        return items
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        try:
            items.append((words[0], tuple(float(word) for word in words[1:5])))
        except (ValueError, IndexError):
            fails.append(f"{path}:{number}: unparsed line: {line.strip()}")
    return items


def read_drc_database(path, fails):
    """Items of a KLayout report database, each as its rule and the box around its shape."""
    try:
        import klayout.db as kdb
        import klayout.rdb as krdb
    except ImportError:
        fails.append(f"the klayout module is missing, so {path} cannot be read")
        return []
    database = krdb.ReportDatabase("")
    try:
        database.load(path)
    except RuntimeError as error:
        fails.append(f"cannot read {path}: {error}")
        return []
    rules = {category.rdb_id(): category.name().split()[0] for category in database.each_category()
             if category.name().split()}
    items = []
    for item in database.each_item():
        for value in item.each_value():
            text = value.to_s().split(": ", 1)[-1]
            for kind in (kdb.DEdgePair, kdb.DPolygon, kdb.DBox, kdb.DEdge):
                try:
                    box = kind.from_s(text).bbox()
                except RuntimeError:
                    continue
                if not box.empty():
                    items.append((rules.get(item.category_id(), "?"), (box.left, box.bottom, box.right, box.top)))
                break
    return items


def write_clips(gds, boxes, out, margin, fails):
    """The layout around every marker, as one GDS for the deck."""
    try:
        import klayout.db as kdb
    except ImportError:
        fails.append("the klayout module is missing, so no clip can be written")
        return
    layout = kdb.Layout()
    layout.read(gds)
    region = kdb.Region()
    for x0, y0, x1, y1 in boxes:
        region.insert(kdb.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + margin).to_itype(layout.dbu))
    clips = [polygon.bbox() for polygon in region.merged().each()]
    source = layout.top_cell().cell_index()
    top = layout.create_cell("marker_clips")
    for cell in layout.multi_clip(source, clips):
        top.insert(kdb.CellInstArray(cell, kdb.Trans()))
    options = kdb.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(out, options)
    print(f"clips {len(clips)} around {len(boxes)} markers, {margin} um beyond each, in {out}")


def read_windows(folder, fails):
    """The areas that sign-off's deck ran on: each window's cuts, less the 0.5 um margin of its clip."""
    try:
        import klayout.db as kdb
    except ImportError:
        fails.append("the klayout module is missing, so the deck's windows cannot be read")
        return []
    windows = []
    for path in sorted(glob.glob(os.path.join(folder, "window*.gds"))):
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = kdb.Box()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in CUT_LAYERS:
                box += kdb.Region(top.begin_shapes_rec(index)).bbox()
        if not box.empty():
            area = box.to_dtype(layout.dbu)
            windows.append((area.left + 0.5, area.bottom + 0.5, area.right - 0.5, area.top - 0.5))
    if not windows:
        fails.append(f"{folder}: no window of the deck")
    return windows


# LEF AND DEF
def read_sizes(paths, fails):
    sizes = {}
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            fails.append(f"cannot read LEF {path}: {error.strerror}")
            continue
        with stream:
            macro = None
            for line in stream:
                words = line.split()
                if len(words) > 1 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) > 3 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def def_sections(path, fails):
    sections = {}
    try:
        stream = open(path)
    except OSError as error:
        fails.append(f"cannot read {path}: {error.strerror}")
        return sections, 1000
    dbu = None
    current = None
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                dbu = int(words[3])
            elif words[0] in ("COMPONENTS", "BLOCKAGES") and current is None:
                current = words[0]
                sections[current] = []
            elif current and words[:2] == ["END", current]:
                current = None
            elif current:
                sections[current].extend(words)
    if dbu is None:
        fails.append(f"{path}: no UNITS statement")
    return sections, dbu or 1000


def statements(tokens):
    statement = []
    for token in tokens:
        statement.append(token)
        if token == ";":
            yield statement
            statement = []


def read_spare_modules(tokens, dbu, sizes, fails):
    modules = {}
    for statement in statements(tokens):
        if len(statement) < 3 or not SPARE_CELL.match(statement[1]):
            continue
        module = "spare_m" + SPARE_CELL.match(statement[1]).group(1)
        master = statement[2]
        if master not in sizes:
            fails.append(f"{statement[1]}: no size for {master}")
            continue
        try:
            at = statement.index("(")
            x, y = int(statement[at + 1]), int(statement[at + 2])
            orient = statement[at + 4]
        except (ValueError, IndexError):
            fails.append(f"{statement[1]}: no placement")
            continue
        width, height = (round(size * dbu) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if module in modules:
            old = modules[module]
            box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        modules[module] = box
    return {module: tuple(edge / dbu for edge in box) for module, box in modules.items()}


def read_blockages(tokens, dbu):
    blockages = []
    for statement in statements(tokens):
        if len(statement) < 4 or statement[1] != "LAYER":
            continue
        layer = statement[2]
        for at, token in enumerate(statement):
            if token == "RECT":
                numbers = [statement[at + k] for k in (2, 3, 6, 7)]
                x0, y0, x1, y1 = (int(number) / dbu for number in numbers)
                blockages.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return blockages


# GEOMETRY
def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


def side(marker, blockage):
    """Where the marker lies against the blockage's edges."""
    mx, my = (marker[0] + marker[2]) / 2, (marker[1] + marker[3]) / 2
    if my <= blockage[1]:
        return "below"
    if my >= blockage[3]:
        return "above"
    if mx <= blockage[0]:
        return "left"
    if mx >= blockage[2]:
        return "right"
    return "inside"


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def box_text(box):
    return "({:.3f}, {:.3f}) ({:.3f}, {:.3f})".format(*box)


def main():
    parser = argparse.ArgumentParser(description="List the router's markers beside blockages with the nearest spare module.")
    parser.add_argument("report", help="the layout tool's report of every marker, fixed shapes included")
    parser.add_argument("def_file", metavar="def", help="the same layout's DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF (default: the kit's standard cells)")
    parser.add_argument("--expect", help="markers that the router left out of its count, which the list must match")
    parser.add_argument("--gap", type=float, default=0.1, help="largest gap (um) from a marker to its blockage")
    parser.add_argument("--drc", help="sign-off DRC's marker places (violations.txt) to compare")
    parser.add_argument("--near", type=float, default=0.0,
                        help="a sign-off item of the marker's metal within this gap (um) fails the marker; "
                             "0 takes only items that touch the marker's box")
    parser.add_argument("--windows", help="sign-off DRC's folder, whose windows tell which markers the deck saw")
    parser.add_argument("--clip", nargs=2, metavar=("GDS", "OUT"),
                        help="write the layout of GDS around every marker to OUT, for the deck")
    parser.add_argument("--clip-margin", type=float, default=2.0, help="clip this far (um) beyond each marker")
    parser.add_argument("--list", help="write the per-marker list here instead of the standard output")
    args = parser.parse_args()

    fails = []
    markers = read_markers(args.report, fails)
    sizes = read_sizes(args.lef or standard_lefs(), fails)
    sections, dbu = def_sections(args.def_file, fails)
    modules = read_spare_modules(sections.get("COMPONENTS", []), dbu, sizes, fails)
    blockages = read_blockages(sections.get("BLOCKAGES", []), dbu)
    if "COMPONENTS" in sections and not modules:
        fails.append(f"{args.def_file}: no spare module")

    items = read_drc_items(args.drc, fails) if args.drc else []
    windows = read_windows(args.windows, fails) if args.windows else []

    owners = {}
    for index, (layer, box) in enumerate(blockages):
        for module, module_box in modules.items():
            if contains(box, module_box):
                owners[index] = module
                break

    rows = []
    for number, marker in enumerate(markers, 1):
        box = marker["box"]
        others = [source for source in marker["sources"]
                  if source != "obstruction:" and source.removeprefix("net:") not in SUPPLY_NETS]
        if others:
            fails.append(f"marker {number} ({marker['rule']} on {marker['layer']} at {box_text(box)}) "
                         f"involves {' '.join(others)}, not a supply net against a blockage")
        nearest = None
        for index, (layer, blockage) in enumerate(blockages):
            if layer != marker["layer"]:
                continue
            distance = gap(box, blockage)
            if nearest is None or distance < nearest[0]:
                nearest = (distance, index)
        if nearest is None or nearest[0] > args.gap:
            fails.append(f"marker {number} ({marker['rule']} on {marker['layer']} at {box_text(box)}) "
                         f"has no {marker['layer']} blockage within {args.gap} um")
        module = min(modules, key=lambda name: gap(box, modules[name])) if modules else "-"
        module_gap = gap(box, modules[module]) if modules else float("nan")
        if nearest is None:
            blockage_text, owner, where = "-", "none", "-"
        else:
            layer, blockage = blockages[nearest[1]]
            blockage_text = f"{layer} {box_text(blockage)} gap {nearest[0]:.3f}"
            owner = owners.get(nearest[1], "other")
            where = side(box, blockage)
        drc_text = "-"
        if args.drc:
            same = [(gap(box, item), rule) for rule, item in items if rule.split(".")[0] == marker["layer"]]
            if same:
                distance, rule = min(same)
                drc_text = f"{rule} {distance:.3f}"
                if distance <= args.near:
                    fails.append(f"marker {number} ({marker['rule']} on {marker['layer']} at {box_text(box)}) "
                                 f"meets sign-off's {rule} at {distance:.3f} um")
            else:
                drc_text = "none"
        seen = "-"
        if args.windows:
            seen = "yes" if any(contains(window, box) for window in windows) else "no"
        supply = " ".join(source.removeprefix("net:") for source in marker["sources"] if source.startswith("net:"))
        rows.append((number, marker["rule"], marker["layer"], box, supply, module, module_gap, blockage_text, owner, where,
                     drc_text, seen))

    lines = [f"# Generated by scripts/route_markers.py from {args.report} and {args.def_file}.",
             f"{'#':>3} {'rule':<24} {'layer':<5} {'marker box (um)':<40} {'net':<4} {'spare':<10} {'um':>6}  "
             f"blockage (um), owner, side; nearest sign-off item of the layer (um); in a deck window"]
    for number, rule, layer, box, supply, module, module_gap, blockage_text, owner, where, drc_text, seen in rows:
        lines.append(f"{number:>3} {rule.replace(' ', '_'):<24} {layer:<5} {box_text(box):<40} {supply:<4} {module:<10} "
                     f"{module_gap:6.3f}  {blockage_text}, {owner}, {where}; {drc_text}; {seen}")
    if args.list:
        with open(args.list, "w") as out:
            out.write("\n".join(lines) + "\n")
    else:
        print("\n".join(lines))
        print()

    kinds = collections.Counter((rule, layer, "spare" if owner.startswith("spare_m") else owner, where)
                                for _, rule, layer, _, _, _, _, _, owner, where, _, _ in rows)
    print(f"{'rule':<24} {'layer':<5} {'blockage':<8} {'side':<7} {'markers':>7}")
    for (rule, layer, owner, where), count in sorted(kinds.items()):
        print(f"{rule.replace(' ', '_'):<24} {layer:<5} {owner:<8} {where:<7} {count:>7}")
    beside = sorted({row[8] for row in rows if row[8].startswith("spare_m")})
    print(f"markers {len(rows)}, beside spare blockages {sum(1 for row in rows if row[8].startswith('spare_m'))} "
          f"(of {len(beside)} of {len(modules)} modules), beside other blockages "
          f"{sum(1 for row in rows if not row[8].startswith('spare_m'))}")

    if args.clip:
        write_clips(args.clip[0], [marker["box"] for marker in markers], args.clip[1], args.clip_margin, fails)
    if args.drc:
        print(f"sign-off DRC items {len(items)}, of a marker's metal within {args.near} um of it "
              f"{sum(1 for row in rows if row[10] not in ('-', 'none') and float(row[10].split()[1]) <= args.near)}")
    if args.windows:
        print(f"deck windows {len(windows)}, markers inside them {sum(1 for row in rows if row[11] == 'yes')}")

    if args.expect is not None:
        if not args.expect.isdigit():
            fails.append(f"no count of the router's uncounted markers (given '{args.expect}')")
        elif int(args.expect) != len(markers):
            fails.append(f"{len(markers)} markers listed, the router left {args.expect} uncounted")
    for fail in fails:
        print(f"FAIL: {fail}")
    print("MARKERS FAIL" if fails else "MARKERS PASS")
    return 1 if fails else 0


if __name__ == "__main__":
    sys.exit(main())
