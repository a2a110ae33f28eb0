#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

SPARE_CELL = re.compile(r"spare_m(\d{2,})_(\d{2})_(\w+)$")
TIE_NET = re.compile(r"spare_m(\d{2,})_(lo|hi)$")
TIE_CELLS = {"TIELOx1": ("L", "lo"), "TIEHIx1": ("H", "hi")}
METAL = re.compile(r"M(\d+)$")
NOT_STANDARD = ("FILLER", "DECAP", "TAPCELL")  # fill, decap and tap masters
ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
BIN = 10.0  # um, side of a square of the distance search

# DEF GRAMMAR
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA", "ROW",
              "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
           "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS"}
COMPONENT_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "EEQMASTER": 1, "REGION": 1, "MASKSHIFT": 1, "ROUTEHALO": 3}


def standard_lefs():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    return [os.path.join(folder, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]


# LEF
def read_lefs(paths, fails):
    masters = {}
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            fails.append(f"cannot read LEF {path}: {error.strerror}")
            continue
        with stream:
            name = macro = pin = None
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name, pin = words[1], None
                    macro = masters[name] = {"class": "", "size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        macro = None
                elif pin and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                    macro["pins"][pin][words[0].lower()] = words[1]
                elif pin is None and words[0] == "CLASS" and not macro["class"] and len(words) > 1:
                    macro["class"] = words[1]
                elif pin is None and words[0] == "SIZE" and len(words) > 3:
                    macro["size"] = (float(words[1]), float(words[3]))
    return masters


# DEF
def parse_component(tokens):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise ValueError
    name, master = tokens[1], tokens[2]
    status, x, y, orient = "UNPLACED", None, None, None
    i, end = 3, len(tokens) - 1
    while i < end:
        if tokens[i] != "+":
            raise ValueError
        keyword = tokens[i + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            if tokens[i + 2] != "(" or tokens[i + 5] != ")" or tokens[i + 6] not in ORIENTS:
                raise ValueError
            status, x, y, orient = keyword, int(tokens[i + 3]), int(tokens[i + 4]), tokens[i + 6]
            i += 7
        elif keyword == "UNPLACED":
            i += 2
        elif keyword in COMPONENT_OPTIONS:
            i += 2 + COMPONENT_OPTIONS[keyword]
        elif keyword == "HALO":
            i += 7 if tokens[i + 2] == "SOFT" else 6
        elif keyword == "PROPERTY":
            i += 2
            while i < end and tokens[i] != "+":
                i += 2
        else:
            raise ValueError
    if i != end:
        raise ValueError
    return name, master, status, x, y, orient


def via_layers(tech_lef, via_lines, fails):
    # The metals of each via, by name.
    metals = {}
    try:
        text = open(tech_lef).read()
    except OSError as error:
        fails.append(f"cannot read technology LEF {tech_lef}: {error.strerror}")
        text = ""
    for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.S | re.M):
        metals[match[1]] = {int(layer[1:]) for layer in re.findall(r"^\s*LAYER\s+(M\d+)\s*;", match[2], re.M)}
    for item in " ".join(via_lines).split(";"):
        words = item.split()
        if len(words) > 1 and words[0] == "-":
            metals[words[1]] = {int(layer[1:]) for layer in re.findall(r"\b(M\d+)\b", item)}
    return metals


def read_def(path, fails):
    design = {"units": None, "components": [], "nets": {}, "declared": {}, "read": collections.Counter(),
              "tie_wiring": {}, "via_lines": []}
    unparsed = []
    section = None
    pending = []
    net = None
    routing = False
    ended = False

    def keep(net_name, pins):
        design["read"]["NETS"] += 1
        if net_name.startswith("spare_m") or any(cell.startswith("spare_m") for cell, _ in pins):
            design["nets"][net_name] = pins

    def take_layers(net_name, line):
        if TIE_NET.match(net_name):
            design["tie_wiring"].setdefault(net_name, []).append(line)

    def take_pins(tokens, number, line):
        # Returns True once the net's statement is closed on this line.
        nonlocal routing
        i = 0
        while i < len(tokens):
            token = tokens[i]
            if token == "(":
                try:
                    close = tokens.index(")", i)
                except ValueError:
                    unparsed.append((number, line))
                    return False
                if close - i < 3:
                    unparsed.append((number, line))
                else:
                    net[1].append((tokens[i + 1], tokens[i + 2]))
                i = close + 1
            elif token == ";":
                if i != len(tokens) - 1:
                    unparsed.append((number, line))
                return True
            elif token == "+":
                routing = True
                take_layers(net[0], " ".join(tokens[i:]))
                return tokens[-1] == ";"
            else:
                unparsed.append((number, line))
                return False
        return False

    try:
        stream = open(path)
    except OSError as error:
        fails.append(f"cannot read DEF {path}: {error.strerror}")
        return None
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            # TOP LEVEL
            if section is None:
                keyword = words[0]
                if ended:
                    unparsed.append((number, line))
                elif keyword == "END" and words[1:] == ["DESIGN"]:
                    ended = True
                elif keyword in STATEMENTS and words[-1] == ";":
                    if keyword == "UNITS" and len(words) == 5 and words[1:3] == ["DISTANCE", "MICRONS"]:
                        design["units"] = int(words[3])
                elif keyword == "BEGINEXT":
                    section = keyword
                elif (keyword in SKIPPED or keyword in ("COMPONENTS", "NETS")) and len(words) == 3 \
                        and words[1].isdigit() and words[2] == ";":
                    section = keyword
                    design["declared"][keyword] = int(words[1])
                else:
                    unparsed.append((number, line))
                continue
            if section == "BEGINEXT":
                if words[0] == "ENDEXT":
                    section = None
                continue
            if words[0] == "END" and words[1:] == [section]:
                if pending or net is not None:
                    unparsed.append((number, line))
                    pending, net = [], None
                section = None
                continue

            if section == "VIAS":
                design["via_lines"].append(line)
                continue

            # COMPONENTS
            if section == "COMPONENTS":
                pending.extend(words)
                if words[-1] != ";":
                    continue
                try:
                    design["components"].append(parse_component(pending))
                except (ValueError, IndexError):
                    unparsed.append((number, " ".join(pending)))
                design["read"]["COMPONENTS"] += 1
                pending = []

            # NETS
            # Only the pins are read, and the wiring is passed over up to
            # the statement's end.
            elif section == "NETS":
                if words[0] == "-":
                    if net is not None:
                        unparsed.append((number, line))
                    if len(words) < 2:
                        unparsed.append((number, line))
                        net = None
                        continue
                    net, routing = [words[1], []], False
                    closed = take_pins(words[2:], number, line)
                elif net is None:
                    unparsed.append((number, line))
                    continue
                elif routing:
                    take_layers(net[0], line)
                    closed = words[-1] == ";"
                else:
                    closed = take_pins(words, number, line)
                if closed:
                    keep(*net)
                    net = None

    # STRUCTURE
    for number, line in unparsed[:10]:
        fails.append(f"unparsed line {number}: {line.strip()[:120]}")
    if len(unparsed) > 10:
        fails.append(f"{len(unparsed) - 10} more unparsed lines")
    if section is not None:
        fails.append(f"section {section} has no END")
    if not ended:
        fails.append("no END DESIGN")
    if design["units"] is None:
        fails.append("no UNITS DISTANCE MICRONS")
    for name in ("COMPONENTS", "NETS"):
        if name not in design["declared"]:
            fails.append(f"no {name} section")
        elif design["read"][name] != design["declared"][name]:
            fails.append(f"{name} declares {design['declared'][name]} statements, {design['read'][name]} read")
    return design


# GEOMETRY
def box_of(x, y, orient, size, units):
    width, height = size[::-1] if orient in TURNED else size
    return x, y, x + round(width * units), y + round(height * units)


def gap(low, high, value):
    return low - value if value < low else value - high if value > high else 0


def nearest_modules(boxes, cell_bin, size):
    # A module can be nearest to a point of the bin only if its shortest
    # distance to the bin is within the smallest of the longest distances.
    x0, y0 = cell_bin[0] * size, cell_bin[1] * size
    x1, y1 = x0 + size, y0 + size
    near, far = [], []
    for name, (bx0, by0, bx1, by1) in boxes.items():
        dx = max(bx0 - x1, x0 - bx1, 0)
        dy = max(by0 - y1, y0 - by1, 0)
        near.append(dx + dy)
        far.append(max(gap(bx0, bx1, x0), gap(bx0, bx1, x1)) + max(gap(by0, by1, y0), gap(by0, by1, y1)))
    bound = min(far)
    return [(name, box) for (name, box), distance in zip(boxes.items(), near) if distance <= bound]


# CHECKS
def check(arguments, fails):
    masters = read_lefs(standard_lefs() + arguments.lef, fails)
    design = read_def(arguments.def_file, fails)
    if design is None or design["units"] is None:
        return
    units = design["units"]
    mix = arguments.mix.split()
    if not mix:
        fails.append("no spare mix given")
    wanted = collections.Counter(mix)

    # CELL CLASSES
    spares = {}
    modules = collections.defaultdict(list)
    standard = []
    unplaced = []
    no_lef = set()
    spare_area = standard_area = 0.0
    for name, master, status, x, y, orient in design["components"]:
        lef = masters.get(master)
        if lef is None or lef["size"] is None:
            no_lef.add(master)
            continue
        match = SPARE_CELL.match(name)
        if name.startswith("spare_m") and not match:
            fails.append(f"{name} does not follow the spare naming spare_mNN_KK_KIND")
            continue
        if match:
            module, kind = f"spare_m{match[1]}", match[3]
            if master != f"{kind}_ASAP7_75t_{arguments.flavor}":
                fails.append(f"{name} is a {master}, not {kind}_ASAP7_75t_{arguments.flavor}")
            if x is None:
                fails.append(f"{name} is not placed")
                continue
            spares[name] = (module, kind, master, x, y)
            modules[module].append((match[2], kind, box_of(x, y, orient, lef["size"], units)))
            area = lef["size"][0] * lef["size"][1]
            spare_area += area
            standard_area += area
            continue
        if lef["class"] != "CORE" or master.startswith(NOT_STANDARD):
            continue
        if x is None:
            unplaced.append(name)
            continue
        standard_area += lef["size"][0] * lef["size"][1]
        standard.append((name, box_of(x, y, orient, lef["size"], units)))
    if no_lef:
        fails.append(f"no LEF size for {len(no_lef)} masters, such as {', '.join(sorted(no_lef)[:3])}")
    if unplaced:
        fails.append(f"{len(unplaced)} standard cells are not placed, so their distance is unknown, such as {unplaced[0]}")

    # MODULES
    numbers = sorted(int(module[7:]) for module in modules)
    width = max((len(module) - 7 for module in modules), default=2)
    print(f"spares {arguments.level}: {arguments.def_file}")
    print(f"{'modules':20s}{len(modules)}, {len(mix)} cells each in the mix")
    if not modules:
        fails.append("no spare modules")
    for number in sorted(set(range(numbers[-1] + 1)) - set(numbers)) if numbers else []:
        fails.append(f"spare_m{number:0{width}d} is missing, modules run from 00 to {numbers[-1]:0{width}d}")
    for module in sorted(modules):
        kinds = collections.Counter(kind for _, kind, _ in modules[module])
        for kind in sorted(set(kinds) | set(wanted)) if mix else []:
            if kinds[kind] != wanted[kind]:
                fails.append(f"{module} has {kinds[kind]} {kind}, the mix {wanted[kind]}")
        cells = collections.Counter(cell for cell, _, _ in modules[module])
        for cell in sorted(cell for cell, count in cells.items() if count > 1):
            fails.append(f"{module} has {cells[cell]} cells numbered {cell}")
    counts = collections.Counter(kind for _, kind, _, _, _ in spares.values())
    for kind in list(dict.fromkeys(mix)) + sorted(set(counts) - set(mix)):
        print(f"  {kind:18s}{counts[kind]}")

    # RECORDED LIST
    if arguments.list:
        try:
            listed = {}
            for number, line in enumerate(open(arguments.list), 1):
                words = line.split()
                if len(words) < 5 or not words[2].lstrip("-").isdigit() or not words[3].lstrip("-").isdigit():
                    fails.append(f"unparsed line {number} of {arguments.list}: {line.strip()[:120]}")
                    continue
                listed[words[0]] = (words[1], int(words[2]), int(words[3]))
        except OSError as error:
            fails.append(f"cannot read spare list {arguments.list}: {error.strerror}")
            listed = None
        if listed is not None:
            for name in sorted(set(listed) - set(spares)):
                fails.append(f"{name} is listed but not in the layout")
            for name in sorted(set(spares) - set(listed)):
                fails.append(f"{name} is in the layout but not listed")
            for name in sorted(set(spares) & set(listed)):
                module, kind, master, x, y = spares[name]
                if listed[name] != (master, x, y):
                    fails.append(f"{name} is {master} at ({x}, {y}), listed as {listed[name][0]} "
                                 f"at ({listed[name][1]}, {listed[name][2]})")
            print(f"{'recorded list':20s}{len(listed)} cells in {arguments.list}")

    # AREA
    share = 100.0 * spare_area / standard_area if standard_area else 0.0
    print(f"{'spare area':20s}{spare_area:.2f} um2 in {len(spares)} cells")
    print(f"{'standard-cell area':20s}{standard_area:.2f} um2 in {len(standard) + len(spares)} cells")
    print(f"{'spare share':20s}{share:.2f}% (from {arguments.share_min}% to {arguments.share_max}%)")
    if not arguments.share_min <= share <= arguments.share_max:
        fails.append(f"spare share {share:.2f}% lies outside {arguments.share_min}% to {arguments.share_max}%")

    # REACH
    boxes = {}
    for module, cells in modules.items():
        boxes[module] = (min(box[0] for _, _, box in cells), min(box[1] for _, _, box in cells),
                         max(box[2] for _, _, box in cells), max(box[3] for _, _, box in cells))
    worst = (-1.0, None, None, None)
    if boxes and standard:
        size = BIN * units
        candidates = {}
        for name, (x0, y0, x1, y1) in standard:
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            cell_bin = (int(x // size), int(y // size))
            if cell_bin not in candidates:
                candidates[cell_bin] = nearest_modules(boxes, cell_bin, size)
            distance, module = min((gap(bx0, bx1, x) + gap(by0, by1, y), module)
                                   for module, (bx0, by0, bx1, by1) in candidates[cell_bin])
            if distance > worst[0]:
                worst = (distance, name, (x, y), module)
    if worst[1] is not None:
        distance, name, (x, y), module = worst
        distance /= units
        print(f"{'largest distance':20s}{distance:.3f} um, {name} at ({x / units:.3f}, {y / units:.3f}) "
              f"to {module} (at most {arguments.reach} um)")
        if distance > arguments.reach + 1e-9:
            fails.append(f"{name} at ({x / units:.3f}, {y / units:.3f}) lies {distance:.3f} um from {module}, "
                         f"over {arguments.reach} um")
    else:
        fails.append("no standard cell or no module to measure a distance")

    # TIES AND OUTPUTS
    connected = collections.defaultdict(dict)
    for net_name, pins in design["nets"].items():
        for cell, pin in pins:
            if cell in spares:
                connected[cell][pin] = net_name
    used = set()
    if arguments.used:
        try:
            with open(arguments.used) as handle:
                used = set(handle.read().split())
        except OSError as error:
            fails.append(f"used spares: {error}")
        for name in sorted(used - set(spares)):
            fails.append(f"{name} is used but is not a spare")
    master_of = {name: master for name, master, *_ in design["components"]}
    tied = other = floating = outputs_open = outputs_used = clocks_open = 0
    clock_nets = collections.Counter()
    for name, (module, kind, master, x, y) in sorted(spares.items()):
        if name in used:
            continue
        pins = masters[master]["pins"]
        for pin in sorted(set(connected[name]) - set(pins)):
            fails.append(f"{name}/{pin} is not a pin of {master}")
        for pin, view in pins.items():
            net_name = connected[name].get(pin)
            if view["use"] in ("POWER", "GROUND"):
                continue
            # A spare flop's clock stays on the clock tree, because a flop
            # with a tied clock is a register that no clock reaches.
            if view["use"] == "CLOCK":
                if net_name is None:
                    clocks_open += 1
                    fails.append(f"{name}/{pin} is open")
                elif TIE_NET.match(net_name):
                    fails.append(f"{name}/{pin} is on tie net {net_name}, not on a clock net")
                else:
                    # An ungated leaf: driven by the clock port or a tree buffer.
                    drivers = [master_of.get(cell, "") if cell != "PIN" else pin
                               for cell, pin in design["nets"].get(net_name, [])]
                    if not any(driver == arguments.clock or driver in arguments.clock_buffer
                               for driver in drivers):
                        fails.append(f"{name}/{pin} is on {net_name}, which neither the clock port "
                                     f"nor a tree buffer drives")
                    clock_nets[net_name] += 1
                continue
            if view["direction"] == "INPUT":
                if net_name is None:
                    floating += 1
                    fails.append(f"{name}/{pin} is open")
                elif net_name in (f"{module}_lo", f"{module}_hi"):
                    tied += 1
                else:
                    other += 1
                    fails.append(f"{name}/{pin} is on {net_name}, not on a tie net of {module}")
            elif kind in TIE_CELLS:
                tie_pin, side = TIE_CELLS[kind]
                if pin == tie_pin and net_name != f"{module}_{side}":
                    fails.append(f"{name}/{pin} drives {net_name or 'no net'}, not {module}_{side}")
            elif net_name is None:
                outputs_open += 1
            else:
                outputs_used += 1
                fails.append(f"{name}/{pin} drives {net_name}")
    tie_nets = 0
    for net_name, pins in sorted(design["nets"].items()):
        match = TIE_NET.match(net_name)
        if not match:
            continue
        tie_nets += 1
        module = f"spare_m{match[1]}"
        for cell, pin in pins:
            if cell == "PIN":
                fails.append(f"{net_name} reaches port {pin}")
            elif spares.get(cell, ("",))[0] != module and cell not in used:
                fails.append(f"{net_name} reaches {cell}/{pin}")
    print(f"{'spare inputs':20s}{tied} on their module's tie nets, {floating} open, {other} on other nets")
    print(f"{'spare outputs':20s}{outputs_open} open, {outputs_used} on nets")
    print(f"{'tie nets':20s}{tie_nets} for {len(modules)} modules")

    # TIE WIRING
    # The highest metal of each tie net, so that taking a spare input is
    # known to change no mask above it. A wire names its layer, and a via
    # its definition in the DEF or the technology LEF.
    via_metals = via_layers(arguments.tech_lef, design["via_lines"], fails)
    tops = {}
    for name, lines in design["tie_wiring"].items():
        metals = set()
        for token in " ".join(lines).replace("(", " ").replace(")", " ").split():
            if METAL.match(token):
                metals.add(int(token[1:]))
            elif token in via_metals:
                metals.update(via_metals[token])
        if metals:
            tops[name] = max(metals)
    unrouted = sorted(name for name, pins in design["nets"].items() if TIE_NET.match(name) and name not in tops)
    if tops:
        spread = ", ".join(f"M{layer} {count}" for layer, count in sorted(collections.Counter(tops.values()).items()))
        print(f"{'tie wiring':20s}highest M{max(tops.values())} (nets by highest layer: {spread}), {len(unrouted)} unrouted")
    else:
        print(f"{'tie wiring':20s}none routed")
    if arguments.tie_layer_max:
        limit = int(arguments.tie_layer_max.lstrip("M"))
        for name in unrouted[:5]:
            fails.append(f"{name} has no wiring")
        for name, layer in sorted(tops.items()):
            if layer > limit:
                fails.append(f"{name} is wired up to M{layer}, above {arguments.tie_layer_max}")
    if arguments.freed is not None:
        try:
            with open(arguments.freed) as handle:
                freed = handle.read().split()
        except OSError as error:
            freed = []
            fails.append(f"freed cells: {error}")
        for name in freed:
            if name not in master_of:
                fails.append(f"freed cell {name} is not in the layout")
        print(f"{'freed cells':20s}{len(freed)}" + (f": {' '.join(freed)}" if freed else ", none"))
    print(f"{'spares used':20s}{len(used)}" + (f" in {len({spares[name][0] for name in used if name in spares})} modules"
                                               if used else ""))
    names = ", ".join(sorted(clock_nets)[:3]) + (", ..." if len(clock_nets) > 3 else "")
    print(f"{'clock inputs':20s}{sum(clock_nets.values())} on {len(clock_nets)} clock nets ({names}), "
          f"{clocks_open} open")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="macro and block LEFs")
    parser.add_argument("--mix", default="", help="the kinds of a module's cells")
    parser.add_argument("--flavor", default="R")
    parser.add_argument("--list", help="spares.lst of the floorplan")
    parser.add_argument("--freed", help="cells that a change has freed and tied, one name a line")
    parser.add_argument("--used", help="spares that a change has taken, one name a line")
    parser.add_argument("--clock", default="clk", help="the port on whose tree spare flops hang")
    parser.add_argument("--clock-buffer", action="append", default=[], help="a master of the clock tree's buffers")
    parser.add_argument("--share-min", type=float, required=True)
    parser.add_argument("--share-max", type=float, required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--tie-layer-max", help="the highest metal that tie wiring may use, on a routed DEF")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    arguments = parser.parse_args()
    fails = []
    check(arguments, fails)
    for line in fails[:40]:
        print(f"FAIL: {line}")
    if len(fails) > 40:
        print(f"FAIL: {len(fails) - 40} more faults")
    print(f"SPARE {'FAIL' if fails else 'PASS'} {arguments.level}")
    return 1 if fails else 0


if __name__ == "__main__":
    sys.exit(main())
