#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys

# TARGETS
# Outlines, utilization and channels are the specification's floorplan table.
TARGETS = {
    "slice": {
        "die": (108.0, 97.38),
        "utilization": 52.0,
        "signal_layers": "M1-M5",
        "pdn_pin_layer": "M5",
        "pins": [("word_data[0:127]", "west"), ("rd_data[0:127]", "west"),
                 ("word_data[256:383]", "east"), ("rd_data[256:383]", "east"),
                 ("word_data[128:255]", "south"), ("rd_data[128:255]", "north"),
                 ("tmpl_*", "north"), ("cand_*", "north"), ("rd_lost_*", "north"), ("scan_out*", "north"),
                 ("*", "input:south")],
        "pin_spans": [("west", 6.0, 82.1), ("east", 6.0, 82.1)],
        "macros": {"fakeram_256x128": ({"g_bank[0]": "N", "g_bank[1]": "FN", "g_bank[2]": "FN"}, 3)},
        "chains": ["FSC_SLICE_CHAINS"],
    },
    "peak": {
        "die": (54.0, 115.68),
        "utilization": 58.0,
        "signal_layers": "M1-M6",
        "pdn_pin_layer": "M6",
        "pins": [("seed_*", "north"), ("frame_skipped", "north"), ("frame_words*", "north"),
                 ("holdoff_words*", "north"), ("threshold*", "north"), ("tmpl_*", "north"),
                 ("enable", "north"), ("*", "west")],
        "macros": {},
        "chains": ["FSC_PEAK_CHAINS"],
    },
    "top": {
        "die": (324.0, 225.0),
        "aspect": (1.4, 0.05),
        "signal_layers": "M1-M7",
        "pdn_pin_layer": None,
        "pins": [("stream_*", "south"), ("clk", "south"), ("rst_n", "south"), ("seed_*", "east"),
                 ("ring_*", "east"), ("scan_*", "west")],
        "macros": {"fsc_slice": ("N", 4), "fsc_peak": ("N", 1)},
        "places": {"u_slice2": (6.048, 12.0), "u_slice3": (144.108, 12.0), "u_slice0": (24.12, 121.344),
                   "u_slice1": (144.108, 121.344), "u_peak": (264.096, 56.544)},
        "keepout": (117.1, 77.5, 25.0, 25.0),
        "keepout_layers": ["M1", "M2", "M3", "M4", "M5"],
        "keepout_margin": 2.0,
        "channel_max": 12.0,
        "chains": ["FSC_TOP_CHAINS", "FSC_RING_CHAINS"],
    },
}
CHAIN_LIMIT = 256
SLVT_LIMIT = 32.0

# Partitions sit on the top's routing tracks, so their pins have access
# points; the places above are those track positions.
PLACE_TOLERANCE = 0.002

# The synthesized netlist with the spares is held to the planned utilization
# within this many points, and the placed one, with its repair buffers, below
# a routable ceiling.
UTILIZATION_TOLERANCE = 0.5
PLACED_CEILING = 15.0


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            macro = None
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and macro not in classes:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes, classes


def read_def(path):
    text = open(path).read()
    design = {"components": [], "pins": [], "blockages": [], "rows": []}
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(v) / unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        design["rows"].append((x / unit, y / unit, (x + count * step) / unit))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section[1] if section else "", re.S):
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match[3])
        design["components"].append({
            "name": match[1].replace("\\", ""), "master": match[2],
            "status": place[1] if place else "UNPLACED",
            "x": int(place[2]) / unit if place else None, "y": int(place[3]) / unit if place else None,
            "orient": place[4] if place else None,
            "source": "DIST" if "+ SOURCE DIST" in match[3] else "",
        })
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for match in re.finditer(r"- (\S+) \+ NET \S+(.*?);\s*$", section[1] if section else "", re.S | re.M):
        body = match[2]
        if "+ SPECIAL" in body or "USE POWER" in body or "USE GROUND" in body:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", body)
        layer = re.search(r"\+ LAYER (\S+)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        design["pins"].append({
            "name": match[1].replace("\\", ""), "direction": direction[1].lower() if direction else "",
            "layer": layer[1] if layer else None,
            "x": int(place[1]) / unit if place else None, "y": int(place[2]) / unit if place else None,
        })
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for match in re.finditer(r"- (LAYER (\S+)|PLACEMENT)(.*?);", section[1] if section else "", re.S):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match[3])
        if rect:
            x0, y0, x1, y1 = (int(v) / unit for v in rect.groups())
            design["blockages"].append({"layer": match[2], "soft": "+ SOFT" in match[3] or "+ PARTIAL" in match[3],
                                        "box": (x0, y0, x1, y1)})
    return design


def read_settings(level, folder):
    values = {}
    for name in ("common", level):
        path = os.path.join(folder, f"{name}.tcl")
        for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", open(path).read(), re.M):
            values[match[1]] = match[2].strip("{}").strip()
    return values


def edge_of(pin, width, height):
    distances = {"west": pin["x"], "east": width - pin["x"], "south": pin["y"], "north": height - pin["y"]}
    side = min(distances, key=distances.get)
    return side if distances[side] < 1.0 else "inside"


def matches(name, pattern):
    ranged = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
    if ranged:
        bit = re.fullmatch(re.escape(ranged[1]) + r"\[(\d+)\]", name)
        return bool(bit) and int(ranged[2]) <= int(bit[1]) <= int(ranged[3])
    return fnmatch.fnmatchcase(name, pattern)


def overlap(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


def utilization_of(design, sizes, classes):
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    for c in design["components"]:
        if classes.get(c["master"], "").startswith("BLOCK") and c["x"] is not None:
            w, h = sizes[c["master"]]
            box = (max(c["x"], core[0]), max(c["y"], core[1]), min(c["x"] + w, core[2]), min(c["y"] + h, core[3]))
            macro_area += max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])
    hard = sum((b["box"][2] - b["box"][0]) * (b["box"][3] - b["box"][1])
               for b in design["blockages"] if b["layer"] is None and not b["soft"])
    cells = [c for c in design["components"] if classes.get(c["master"], "").startswith("CORE")
             and classes[c["master"]] == "CORE" and not c["master"].startswith(("FILLER", "DECAP"))]
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells)
    free = core_area - macro_area - hard
    return 100.0 * used / free, used, free


def chains_of(names, header):
    text = open(header).read()
    values = {m[1]: int(m[2]) for m in re.finditer(r"`define (\w+) (\d+)\s*$", text, re.M)}
    return sum(values[name] for name in names)


def check(level, def_path, floorplan_path, lefs, settings_dir, header, fails):
    target = TARGETS[level]
    design = read_def(def_path)
    settings = read_settings(level, settings_dir)
    sizes, classes = read_lef_sizes(lefs)

    def fail(item, text, figure=None):
        fails.append((f"{level}_{item}", figure, f"{level}: {item}: {text}"))

    # OUTLINE
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    if (round(width, 3), round(height, 3)) != target["die"]:
        fail("die", f"{width} x {height} um, the plan gives {target['die'][0]} x {target['die'][1]}")
    if "aspect" in target:
        ratio, tolerance = target["aspect"]
        if abs(width / height - ratio) > tolerance:
            fail("aspect", f"{width / height:.3f}, about {ratio} wanted")

    # MACROS
    missing = [c["master"] for c in design["components"] if c["master"] not in sizes]
    if missing:
        fail("lef", f"no LEF size for {sorted(set(missing))[:5]}")
        return
    macros = [c for c in design["components"] if classes.get(c["master"], "").startswith("BLOCK")]
    for master, (orient, count) in target["macros"].items():
        placed = [c for c in macros if c["master"] == master]
        if len(placed) != count:
            fail("macros", f"{len(placed)} of {master}, {count} planned")
        for macro in placed:
            wanted = orient if isinstance(orient, str) else \
                next((o for part, o in orient.items() if part in macro["name"]), None)
            if macro["orient"] != wanted:
                fail("macro_orientation", f"{macro['name']} is {macro['orient']}, {wanted} wanted")
            if macro["status"] != "FIXED":
                fail("macro_status", f"{macro['name']} is {macro['status']}, not FIXED")
    for name, (px, py) in target.get("places", {}).items():
        found = [c for c in macros if c["name"] == name]
        if not found:
            fail("places", f"{name} is missing")
        elif abs(found[0]["x"] - px) > PLACE_TOLERANCE or abs(found[0]["y"] - py) > PLACE_TOLERANCE:
            fail("places", f"{name} at ({found[0]['x']}, {found[0]['y']}), the plan gives ({px}, {py})")
    boxes = {c["name"]: (c["x"], c["y"], c["x"] + sizes[c["master"]][0], c["y"] + sizes[c["master"]][1])
             for c in macros if c["x"] is not None}

    # UTILIZATION
    # Standard-cell area over the core less macros and hard blockages; taps are left out.
    if "utilization" in target:
        wanted = target["utilization"]
        if floorplan_path is None:
            fail("utilization", "no floorplan DEF given, so the utilization at the floorplan is not read")
        for stage, path in (("floorplan", floorplan_path), ("placed", def_path)):
            if path is None:
                continue
            staged = design if path == def_path else read_def(path)
            utilization, used, free = utilization_of(staged, sizes, classes)
            print(f"{level}: {stage} utilization {utilization:.2f}% ({used:.1f} um2 of {free:.1f} um2), target {wanted}%")
            if stage == "floorplan" and abs(utilization - wanted) > UTILIZATION_TOLERANCE:
                fail("utilization", f"{utilization:.2f}% at the floorplan, target {wanted}% within {UTILIZATION_TOLERANCE} points",
                     f"{utilization:.2f}%")
            if stage == "placed" and utilization > wanted + PLACED_CEILING:
                fail("utilization", f"{utilization:.1f}% placed, above {wanted + PLACED_CEILING}%")

    # PLACEMENT
    unplaced = [c["name"] for c in design["components"] if c["status"] == "UNPLACED"]
    if unplaced:
        fail("placement", f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")

    # KEEP-OUT
    if "keepout" in target:
        kx, ky, kw, kh = target["keepout"]
        keepout = (kx, ky, kx + kw, ky + kh)
        covered = lambda b: b[0] <= keepout[0] + 0.001 and b[1] <= keepout[1] + 0.001 and \
            b[2] >= keepout[2] - 0.001 and b[3] >= keepout[3] - 0.001
        if not any(b["layer"] is None and not b["soft"] and covered(b["box"]) for b in design["blockages"]):
            fail("keepout", "no hard placement blockage covers the keep-out")
        for layer in target["keepout_layers"]:
            if not any(b["layer"] == layer and covered(b["box"]) for b in design["blockages"]):
                fail("keepout", f"no {layer} blockage covers the keep-out")
        for component in design["components"]:
            if component["x"] is None:
                continue
            w, h = sizes[component["master"]]
            box = (component["x"], component["y"], component["x"] + w, component["y"] + h)
            if overlap(box, keepout):
                fail("keepout", f"{component['name']} lies in the keep-out")
        margin = target["keepout_margin"]
        grown = (keepout[0] - margin, keepout[1] - margin, keepout[2] + margin, keepout[3] + margin)
        for name, box in boxes.items():
            if overlap(box, grown):
                fail("keepout", f"{name} is closer than {margin} um to the keep-out")

    # CHANNELS
    # A gap between facing partitions is a plain channel unless the keep-out lies in it.
    if "channel_max" in target:
        names = sorted(boxes)
        for i, one in enumerate(names):
            for two in names[i + 1:]:
                a, b = boxes[one], boxes[two]
                if a[1] < b[3] and b[1] < a[3]:
                    low, high = (a, b) if a[0] < b[0] else (b, a)
                    gap = (low[2], max(a[1], b[1]), high[0], min(a[3], b[3]))
                    size = gap[2] - gap[0]
                elif a[0] < b[2] and b[0] < a[2]:
                    low, high = (a, b) if a[1] < b[1] else (b, a)
                    gap = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
                    size = gap[3] - gap[1]
                else:
                    continue
                # A partition standing in the gap means the two do not face each other.
                if any(overlap(gap, boxes[other]) for other in names if other not in (one, two)):
                    continue
                holds_keepout = "keepout" in target and overlap(gap, keepout)
                if size > target["channel_max"] + 0.001 and not holds_keepout:
                    fail("channels", f"{one} and {two} are {size:.1f} um apart, at most {target['channel_max']} um")

    # PINS
    for pin in design["pins"]:
        if pin["x"] is None:
            fail("pins", f"{pin['name']} is not placed")
            continue
        side = edge_of(pin, width, height)
        rule = next((r for p, r in target["pins"] if matches(pin["name"], p) and
                     (":" not in r or r.split(":")[0] == pin["direction"])), None)
        if rule is None:
            fail("pins", f"{pin['name']} matches no pin rule")
            continue
        wanted = rule.split(":")[-1]
        if side != wanted:
            fail("pin_sides", f"{pin['name']} is on the {side} edge, {wanted} wanted")
        for span_side, low, high in target.get("pin_spans", []):
            coordinate = pin["y"] if span_side in ("east", "west") else pin["x"]
            if side == span_side and not low <= coordinate <= high:
                fail("pin_span", f"{pin['name']} at {coordinate} um lies outside {low} to {high} um of the {side} edge")

    # ROUTING LAYERS
    if settings.get("signal_layers") != target["signal_layers"]:
        fail("routing_layers", f"signal layers {settings.get('signal_layers')}, {target['signal_layers']} wanted")
    if target["pdn_pin_layer"] and settings.get("pdn_pin_layer") != target["pdn_pin_layer"]:
        fail("routing_layers", f"power pins on {settings.get('pdn_pin_layer')}, {target['pdn_pin_layer']} wanted")
    for pin in design["pins"]:
        if pin["layer"] and int(pin["layer"][1:]) > int(target["signal_layers"].split("-M")[-1]):
            fail("routing_layers", f"pin {pin['name']} on {pin['layer']}")

    # THRESHOLD VOLTAGE
    # Share of super-low-threshold cells among the standard cells, taps aside.
    flavored = [c["master"] for c in design["components"] if re.search(r"_ASAP7_75t_(L|R|SL)$", c["master"])
                and not c["master"].startswith("TAPCELL")]
    slvt = sum(1 for master in flavored if master.endswith("_SL"))
    share = 100.0 * slvt / max(1, len(flavored))
    print(f"{level}: SLVT share {share:.1f}% of {len(flavored)} cells")
    if share > SLVT_LIMIT:
        fail("slvt", f"{share:.1f}% of cells are SLVT, at most {SLVT_LIMIT}%")

    # SCAN
    flops = [c for c in design["components"] if re.match(r"(SDF|DFF)", c["master"])]
    plain = [c["name"] for c in flops if not c["master"].startswith("SDF")]
    if plain:
        fail("scan", f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    chains = chains_of(target["chains"], header)
    if len(flops) > CHAIN_LIMIT * chains:
        fail("scan", f"{len(flops)} flops need more than {chains} chains of {CHAIN_LIMIT}")
    print(f"{level}: {len(flops)} flops for {chains} chains, at most {CHAIN_LIMIT} each")


def read_pending(path):
    rows = {}
    for line in open(path):
        key, _, reason = line.strip().partition(" ")
        if key:
            rows[key] = reason
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file", help="the placed design")
    parser.add_argument("--floorplan", help="the floorplan DEF, with the synthesized netlist")
    parser.add_argument("--header", default="rtl/fsc_defines.vh")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", default="flow/settings")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "fakeram_256x128.lef")] + arguments.lef
    fails = []
    check(arguments.level, arguments.def_file, arguments.floorplan, lefs, arguments.settings, arguments.header, fails)

    # LISTED MISSES
    # A miss stands as listed only while the pending list names it under its
    # key with the figure measured here.
    pending = read_pending(arguments.pending)
    unlisted = 0
    for key, figure, line in fails:
        if figure and figure in pending.get(key, ""):
            print(f"MISS {line} (listed in the pending list as {key})")
        else:
            print(f"FAIL {line}")
            unlisted += 1
    verdict = "FAIL" if unlisted else "PASS with listed misses" if fails else "PASS"
    print(f"FLOORPLAN {verdict} {arguments.level}")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
