import argparse
import re
import statistics
import sys
from pathlib import Path

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]


def fail(message):
    print(f"handoff_manifest: FAIL {message}")
    sys.exit(1)


def rc_corners(rules):
    text = Path(rules).read_text()
    return len(re.findall(r"^DensityModel\s+\d+", text, re.MULTILINE))


def black_boxes(netlist, pattern, levels):
    masters = set(re.findall(r"^\s*(\S+)\s+\S+\s*\(", netlist.read_text(), re.MULTILINE))
    boxes = {master for master in masters if re.fullmatch(pattern, master)}
    for level, inner in levels.items():
        if level in masters:
            boxes |= inner
    return boxes


def mean_cell_rise(text):
    values = []
    for table in re.finditer(r"cell_rise\([^)]*\)\s*\{\s*values\(([^)]*)\)", text):
        values += [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table.group(1))]
    if not values:
        return None
    return statistics.mean(values)


parser = argparse.ArgumentParser()
parser.add_argument("handoff", help="the hand-off folder")
parser.add_argument("--rc-rules", required=True)
parser.add_argument("--level", action="append", required=True, metavar="DESIGN")
parser.add_argument("--top", required=True)
parser.add_argument("--black-box", required=True, help="cells without drawn layout, as a regular expression")
args = parser.parse_args()
folder = Path(args.handoff)

# The kit's rules are read for their corners, since each needs a SPEF of
# its own, and the hand-off holds one a level.
corners = rc_corners(args.rc_rules)
if corners != 1:
    fail(f"{args.rc_rules} holds {corners} extraction corners, and the hand-off has one SPEF a level")

# VIEWS
rows = []
boxes = {}
for design in args.level:
    netlist = folder / f"{design}.v"
    boxes[design] = black_boxes(netlist, args.black_box, boxes) if netlist.is_file() else set()
    model = "write_timing_model in a session of its own, final database and SPEF, func SDC without set_driving_cell"
    if design == args.top:
        gds = "final GDS, the partitions' final GDS merged in (checked cell by cell)"
        model += ", the partitions' hand-off models of the same corner linked in"
    else:
        gds = "final GDS of the routed, filled layout"
    if boxes[design]:
        gds += f", {' '.join(sorted(boxes[design]))} without drawn layout (black box)"
    rows.append((f"{design}.gds", "gds", design, "-", "no", gds))
    rows.append((f"{design}.lef", "lef", design, "-", "no",
                 "write_abstract_lef -bloat_occupied_layers on the final database"))
    for corner in CORNERS:
        path = folder / f"{design}_{corner}.lib"
        first = path.read_text().split("\n", 1)[0] if path.exists() else ""
        estimate = "yes" if first.startswith("/* estimate:") else "no"
        rows.append((path.name, "liberty", design, corner, estimate, model))
    rows.append((f"{design}.v", "netlist", design, "-", "no",
                 "write_verilog of the final database, fill and tap cells included"))
    rows.append((f"{design}.def", "def", design, "-", "no",
                 "write_def of the final database, placement and routing"))
    rows.append((f"{design}.spef", "spef", design, "rc (the rules' only corner)", "no",
                 "extract_parasitics of the final database with rcx_patterns.rules"))
    for mode in MODES:
        rows.append((f"{design}_{mode}.sdc", "sdc", design, mode, "no",
                     f"constraints/{design}_{mode}.sdc read on the final database at the slow corner, "
                     "written out by write_sdc"))

missing = [row[0] for row in rows if not (folder / row[0]).is_file() or (folder / row[0]).stat().st_size == 0]
if missing:
    fail(f"{len(missing)} views missing or empty: {' '.join(missing)}")

# CORNER ORDER
# A model written with other corners loaded can take the slow delays, so
# every level's mean cell rise must fall from slow to fast.
for design in args.level:
    means = [mean_cell_rise((folder / f"{design}_{corner}.lib").read_text()) for corner in CORNERS]
    figures = ", ".join(f"{corner} {'none' if mean is None else f'{mean:.1f} ps'}"
                        for corner, mean in zip(CORNERS, means))
    if None in means or not means[0] > means[1] > means[2]:
        fail(f"{design}: mean cell rise {figures} does not fall from slow to fast")
    print(f"{design}: mean cell rise {figures}")

# MANIFEST
widths = [max(len(row[column]) for row in rows + [("file", "view", "level", "corner", "estimate", "")])
          for column in range(5)]
lines = ["  ".join(word.ljust(width) for word, width in zip(("file", "view", "level", "corner", "estimate"), widths))
         + "  made"]
for row in rows:
    lines.append("  ".join(word.ljust(width) for word, width in zip(row[:5], widths)) + "  " + row[5])
notes = [
    "",
    "An estimate times the SRAM with its one typical Liberty model at the slow or fast corner, in the level",
    "itself or in a partition whose model it links in. The first line of each such Liberty file says so.",
    f"The extraction rules hold {corners} corner, so one SPEF a level serves every timing corner.",
    "The timing models are of the func mode, with scan_en held at 0. The top's model leaves out the path",
    "exceptions given with -to or -through, all of which lie between the top's own registers.",
]
(folder / "MANIFEST").write_text("\n".join(lines + notes) + "\n")
print(f"handoff_manifest: wrote {folder / 'MANIFEST'} ({len(rows)} views)")
