#!/usr/bin/env python3
"""Maps a change's gates onto a laid-out level's spare cells and writes the metal-only layout commands."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch  # noqa: E402
from eco_patch import Netlist, compare, database_name, tcl_name  # noqa: E402
from scan_shift import liberty_cells  # noqa: E402

SPARE_CELL = re.compile(r"spare_m(\d{2,})_(\d{2})_(\w+)$")
REACH = 25.0  # um
MODULE_WIDTH = 2.97  # um, two rows of the spare plan
MODULE_HEIGHT = 0.54

# IMPLEMENTATIONS
# A function and the spare kinds that carry it: the pins its inputs take, in
# order, and the output. A pin left out keeps its tie, which for the second
# row of a module is high: XOR with a high input inverts, XNOR and AND pass
# the input, and OAI21 or AOI21 with one high input is a NOR.
FORMS = {
    "INV": [("INVx2", ["A"], "Y", 0), ("XOR2x1", ["A"], "Y", 3)],
    "BUF": [("BUFx2", ["A"], "Y", 0), ("XNOR2x1", ["A"], "Y", 3), ("AND2x2", ["A"], "Y", 3)],
    "NAND2": [("NAND2x1", ["A", "B"], "Y", 0)],
    "NOR2": [("NOR2x1", ["A", "B"], "Y", 0), ("OAI21x1", ["A1", "A2"], "Y", 3), ("AOI21x1", ["A1", "B"], "Y", 3)],
    "AND2": [("AND2x2", ["A", "B"], "Y", 0)],
    "OR2": [("OR2x2", ["A", "B"], "Y", 0)],
    "XOR2": [("XOR2x1", ["A", "B"], "Y", 0)],
    "XNOR2": [("XNOR2x1", ["A", "B"], "Y", 0)],
    "AOI21": [("AOI21x1", ["A1", "A2", "B"], "Y", 0)],
    "OAI21": [("OAI21x1", ["A1", "A2", "B"], "Y", 0)],
    "FLOP": [("SDFHx1", ["D"], "QN", 0)],
}


# INPUTS
def read_change(path):
    gates = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        name, function = words[0], words[1]
        if function not in FORMS:
            raise SystemExit(f"{name}: no spare carries {function}")
        width = len(FORMS[function][0][1])
        inputs = words[2:2 + width]
        target = words[2 + width] if len(words) > 2 + width else None
        gates.append({"name": name, "function": function, "inputs": inputs, "target": target})
    return gates


def read_spares(path):
    spares = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        pins = dict(word.split("=", 1) for word in words[5:])
        match = SPARE_CELL.match(words[0])
        spares[words[0]] = {"master": words[1], "x": int(words[2]), "y": int(words[3]), "pins": pins,
                            "module": match.group(1), "kind": match.group(3)}
    return spares


def read_placement(path):
    places = {}
    units = 1000
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\[", "[").replace("\\]", "]")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# MAPPING
class Mapping:
    def __init__(self, gates, spares, places, old):
        self.gates = {gate["name"]: gate for gate in gates}
        self.order = [gate["name"] for gate in gates]
        self.spares = spares
        self.places = places
        self.old = old
        self.choice = {}

    def net_of(self, name):
        if name in self.gates:
            gate = self.gates[name]
            return f"{name}_n" if gate["function"] == "FLOP" else name
        if name.endswith("_n") and name[:-2] in self.gates and self.gates[name[:-2]]["function"] == "FLOP":
            return name
        return None

    def gate_of(self, net):
        if net in self.gates:
            return net
        if net.endswith("_n") and net[:-2] in self.gates:
            return net[:-2]
        return None

    # Points the gate should lie near: the nearest pin of each existing net
    # that it takes, the pin it drives, and the gates it meets.
    def anchors(self, name, estimate):
        gate = self.gates[name]
        points = []
        for source in gate["inputs"]:
            other = self.gate_of(source)
            if other is not None:
                points.append(self.position(other))
            else:
                points.append(self.nearest_pin(source, estimate))
        if gate["target"] and gate["function"] != "FLOP":
            instance = gate["target"].rsplit("/", 1)[0]
            points.append(self.places[instance][:2])
        for other_name in self.order:
            other = self.gates[other_name]
            if any(self.gate_of(source) == name for source in other["inputs"]):
                points.append(self.position(other_name))
        return [point for point in points if point is not None]

    def nearest_pin(self, net, estimate):
        pins = []
        driver = self.old.driver.get(net)
        if driver and driver[0] != "port":
            pins.append(driver[0])
        pins += [instance for instance, _ in self.old.loads.get(net, ()) if instance != "port"]
        points = [self.places[instance][:2] for instance in pins if instance in self.places]
        if not points:
            raise SystemExit(f"net {net} has no placed pin")
        if estimate is None:
            return points[0] if driver else points[0]
        return min(points, key=lambda point: distance(point, estimate))

    def position(self, name):
        if name in self.choice:
            spare = self.spares[self.choice[name][0]]
            return (spare["x"] / 1000, spare["y"] / 1000)
        return self.guess.get(name)

    def run(self, rounds=6):
        self.guess = {}
        for _ in range(3):
            for name in self.order:
                points = self.anchors(name, self.guess.get(name))
                if points:
                    self.guess[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        for _ in range(rounds):
            previous = dict(self.choice)
            self.choice = {}
            taken = set()
            for name in self.order:
                points = self.anchors(name, self.guess.get(name))
                centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                best = None
                for master, pins, output, penalty in FORMS[self.gates[name]["function"]]:
                    for spare_name, spare in self.spares.items():
                        if spare["kind"] != master or spare_name in taken:
                            continue
                        place = (spare["x"] / 1000, spare["y"] / 1000)
                        cost = sum(distance(place, point) for point in points) + penalty
                        if best is None or cost < best[0]:
                            best = (cost, spare_name, pins, output)
                if best is None:
                    raise SystemExit(f"{name}: no free spare carries {self.gates[name]['function']}")
                self.choice[name] = (best[1], best[2], best[3])
                taken.add(best[1])
                self.guess[name] = centre
            if self.choice == previous:
                break


# SCAN
def chain_hop(old, spares, places, flop_name, leaf):
    # The hop between two flops of the spare's own leaf whose detour through
    # the spare is shortest.
    spare = spares[flop_name]
    here = (spare["x"] / 1000, spare["y"] / 1000)
    best = None
    for instance, pin in old.loads.get(leaf, ()):
        if pin != "CLK" or SPARE_CELL.match(instance):
            continue
        master, pins = old.cells[instance]
        if "SI" not in pins:
            continue
        net = pins["SI"]
        source = net
        while True:
            name, output = old.driver.get(source, ("port", None))
            if name == "port":
                break
            driver_master, driver_pins = old.cells[name]
            if eco_patch.BUFFER.match(driver_master):
                source = driver_pins["A"]
                continue
            break
        if name == "port" or output != "QN" or old.cells[name][1].get("CLK") != leaf:
            continue
        cost = distance(here, places[instance][:2]) + distance(here, places[name][:2])
        if best is None or cost < best[0]:
            best = (cost, name, instance, net, pins["SE"])
    return best


def wire_estimate(points, resistance, capacitance, pin_load):
    # Half-perimeter length and the Elmore delay of the wire alone.
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    length = (max(xs) - min(xs)) + (max(ys) - min(ys))
    wire_r = resistance * length
    wire_c = capacitance * length
    return length, wire_r * (wire_c / 2 + pin_load * (len(points) - 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="netlist of the laid-out level")
    parser.add_argument("synthesized", help="netlist synthesized from the changed RTL")
    parser.add_argument("--change", required=True, help="the change's gates")
    parser.add_argument("--def", dest="def_file", required=True, help="the laid-out level's DEF")
    parser.add_argument("--spares", required=True, help="spares.lst of the level")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--macro-outputs", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--registers", action="append", default=[],
                        help="pattern of registers whose nearby modules are counted (repeat)")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF for the registers' sizes (repeat)")
    parser.add_argument("--freed", required=True, help="list of freed cells to write (empty when none)")
    parser.add_argument("--wire-rc", nargs=2, type=float, default=[32.3, 0.173],
                        help="ohm and fF a micron of signal wire")
    parser.add_argument("--commands", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", required=True, help="SPARE_USED list to write")
    parser.add_argument("--nets", required=True, help="nets the change connects, to write")
    arguments = parser.parse_args()

    eco_patch.MACRO_SOURCE_PINS = {}
    for item in arguments.macro_outputs:
        macro, lef = item.split("=", 1)
        text = Path(lef).read_text()
        outputs = set()
        for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", text, re.S):
            if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                outputs.add(pin.group(1).replace("\\[", "[").replace("\\]", "]"))
        eco_patch.MACRO_SOURCE_PINS[macro] = outputs
    constants = {}
    for item in arguments.constant:
        port, value = item.split("=")
        constants[port] = eco_patch.MASK if value == "1" else 0

    wanted = set()
    for path in (arguments.layout, arguments.synthesized):
        wanted |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", Path(path).read_text(), re.M))
    library = liberty_cells(arguments.lib, wanted)
    old = Netlist(arguments.layout, library)
    new = Netlist(arguments.synthesized, library)
    gates = read_change(arguments.change)
    spares = read_spares(arguments.spares)
    places = read_placement(arguments.def_file)
    for name, spare in spares.items():
        if name not in old.cells:
            raise SystemExit(f"{name} of the spare list is not in the netlist")

    # CHECK OF THE NAMED NETS AND PINS
    mapping = Mapping(gates, spares, places, old)
    for gate in gates:
        for source in gate["inputs"]:
            if mapping.gate_of(source) is None and source not in old.driver:
                raise SystemExit(f"{gate['name']}: net {source} is not in the layout")
        if gate["target"] and gate["function"] != "FLOP":
            instance, pin = gate["target"].rsplit("/", 1)
            if instance not in old.cells or pin not in old.cells[instance][1]:
                raise SystemExit(f"{gate['name']}: {gate['target']} is not in the layout")
        if gate["function"] == "FLOP" and gate["target"] not in new.cells:
            raise SystemExit(f"{gate['name']}: register {gate['target']} is not in the synthesized netlist")
    mapping.run()

    # CONNECTIONS
    # (instance, pin, old net, new net) for every pin that changes net.
    moves = []
    new_nets = []
    for name in mapping.order:
        gate = mapping.gates[name]
        spare_name, pins, output = mapping.choice[name]
        spare = spares[spare_name]
        net = mapping.net_of(name)
        new_nets.append(net)
        moves.append((spare_name, output, None, net))
        for pin, source in zip(pins, gate["inputs"]):
            target_net = mapping.net_of(source) or source
            moves.append((spare_name, pin, spare["pins"][pin], target_net))
        if gate["target"] and gate["function"] != "FLOP":
            instance, pin = gate["target"].rsplit("/", 1)
            moves.append((instance, pin, old.cells[instance][1][pin], net))

    # The new register joins the chain of its own leaf.
    scan_lines = []
    for name in mapping.order:
        gate = mapping.gates[name]
        if gate["function"] != "FLOP":
            continue
        spare_name = mapping.choice[name][0]
        leaf = old.cells[spare_name][1]["CLK"]
        hop = chain_hop(old, spares, places, spare_name, leaf)
        if hop is None:
            raise SystemExit(f"{spare_name}: no chain hop on its leaf {leaf}")
        _, earlier, later, chain_net, enable = hop
        spare = spares[spare_name]
        moves.append((spare_name, "SE", spare["pins"]["SE"], enable))
        moves.append((spare_name, "SI", spare["pins"]["SI"], chain_net))
        moves.append((later, "SI", chain_net, mapping.net_of(name)))
        scan_lines.append(f"scan      {spare_name} on {leaf}, SE on {enable}, between {earlier} and {later}")

    # PATCHED NETLIST
    # The used spare flop stands under the synthesized register's name, so
    # that the comparison finds it.
    cells = {name: [master, dict(pins)] for name, (master, pins) in old.cells.items()}
    for instance, pin, _, net in moves:
        cells[instance][1][pin] = net
    renamed = {}
    for name in mapping.order:
        gate = mapping.gates[name]
        if gate["function"] == "FLOP":
            spare_name = mapping.choice[name][0]
            renamed[gate["target"]] = spare_name
            cells[gate["target"]] = cells.pop(spare_name)
    patched = Netlist.__new__(Netlist)
    patched.name = old.name
    patched.ports = old.ports
    patched.cells = cells
    patched.library = library
    patched.rebuild()
    faults = compare(patched, patched.simulate(2, constants), new, new.simulate(2, constants))
    faults += compare(patched, patched.simulate(3, constants), new, new.simulate(3, constants))

    # FREED CELLS
    # Logic whose outputs drive nothing once the change is made.
    freed = []
    for name, (master, pins) in cells.items():
        if SPARE_CELL.match(name) or patched.kind(master) != "logic":
            continue
        outputs = patched.outputs_of(master, pins)
        if outputs and all(not patched.loads.get(pins[pin]) for pin in outputs):
            if any(old.loads.get(old.cells[name][1][pin]) for pin in outputs):
                freed.append(name)

    # NETS AND ESTIMATES
    touched = set(new_nets)
    for _, _, before, after in moves:
        if before and before != "-":
            touched.add(before)
        touched.add(after)
    resistance, capacitance = arguments.wire_rc
    estimates = []
    pin_place = {}
    for name in mapping.order:
        spare_name = mapping.choice[name][0]
        pin_place[name] = (spares[spare_name]["x"] / 1000, spares[spare_name]["y"] / 1000)
    connections = defaultdict(list)
    for instance, pin, _, net in moves:
        if instance in spares:
            point = (spares[instance]["x"] / 1000, spares[instance]["y"] / 1000)
        else:
            point = places[instance][:2]
        connections[net].append(point)
    for net in sorted(connections):
        points = list(connections[net])
        if net not in new_nets:
            # A branch from the nearest pin already on the net.
            anchor = mapping.nearest_pin(net, points[0])
            points.append(anchor)
        length, delay = wire_estimate(points, resistance / 1000, capacitance, 0.6)
        estimates.append((net, "new" if net in new_nets else "branch", len(points), length, delay))

    # MODULES IN REACH
    # From each register's centre to the module's box, as the spare plan
    # measures.
    sizes = {}
    for path in arguments.lef:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", Path(path).read_text(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

    def centre(instance):
        x, y, master = places[instance]
        width, height = sizes.get(master, (0.0, 0.0))
        return (x + width / 2, y + height / 2)

    patterns = [re.compile(pattern) for pattern in arguments.registers]
    registers = [name for name, (master, _) in old.cells.items()
                 if old.kind(master) == "sequential" and any(p.match(name) for p in patterns)]
    modules = defaultdict(list)
    for name, spare in spares.items():
        modules[spare["module"]].append(name)
    used_cells = {mapping.choice[name][0] for name in mapping.order}
    near = set()
    for module, members in modules.items():
        left = min(spares[member]["x"] for member in members) / 1000
        bottom = min(spares[member]["y"] for member in members) / 1000
        for register in registers:
            x, y = centre(register)
            gap_x = max(left - x, 0, x - (left + MODULE_WIDTH))
            gap_y = max(bottom - y, 0, y - (bottom + MODULE_HEIGHT))
            if gap_x + gap_y <= REACH:
                near.add(module)
                break
    untouched = sorted(module for module in near if not any(member in used_cells for member in modules[module]))
    free_kinds = defaultdict(int)
    for module in near:
        for member in modules[module]:
            if member not in used_cells and spares[member]["kind"] not in ("TIELOx1", "TIEHIx1"):
                free_kinds[spares[member]["kind"]] += 1

    # REPORT
    used_modules = sorted({spares[cell]["module"] for cell in used_cells})
    lines = [
        f"layout netlist        {arguments.layout}",
        f"synthesized netlist   {arguments.synthesized}",
        f"gates                 {len(gates)} ({sum(1 for g in gates if g['function'] == 'FLOP')} register)",
        f"spare cells used      {len(used_cells)} in {len(used_modules)} modules: {' '.join('m' + m for m in used_modules)}",
        f"pins moved            {sum(1 for move in moves if move[2] not in (None, '-'))}",
        f"nets connected        {len(touched)}, {len(new_nets)} of them new",
        f"cells freed           {len(freed)}",
        f"check (fresh patterns) {'PASS' if not faults else 'FAIL'}: {len(faults)} differences",
        f"registers in reach    {len(registers)} ({', '.join(arguments.registers)})",
        f"modules in reach      {len(near)}: {' '.join('m' + m for m in sorted(near))}",
        f"left untouched        {len(untouched)}: {' '.join('m' + m for m in untouched)}",
        "free cells in reach   " + ", ".join(f"{kind} {count}" for kind, count in sorted(free_kinds.items())),
        "",
        "gate           function  spare                         at (um)           inputs",
    ]
    for name in mapping.order:
        gate = mapping.gates[name]
        spare_name, pins, output = mapping.choice[name]
        spare = spares[spare_name]
        inputs = " ".join(f"{pin}={mapping.net_of(source) or source}" for pin, source in zip(pins, gate["inputs"]))
        target = f" -> {gate['target']}" if gate["target"] else ""
        lines.append(f"{name:14s} {gate['function']:9s} {spare_name:29s} ({spare['x'] / 1000:7.3f} {spare['y'] / 1000:7.3f})  "
                     f"{inputs}{target}")
    lines.append("")
    lines += scan_lines
    lines.append("")
    lines.append("net                          kind    pins  length (um)  wire delay (ps)")
    for net, kind, count, length, delay in estimates:
        lines.append(f"{net:28s} {kind:7s} {count:5d} {length:12.1f} {delay:16.2f}")
    lines.append(f"total length           {sum(e[3] for e in estimates):.1f} um")
    lines.append("")
    lines.append("existing net                 driver")
    for net in sorted(connections):
        if net in new_nets or re.match(r"spare_m\d+_(lo|hi)$", net):
            continue
        name, pin = old.driver.get(net, ("?", "?"))
        master = old.cells[name][0] if name in old.cells else "port"
        lines.append(f"{net:28s} {name}/{pin} ({master})")
    lines.append("")
    lines.append("pins taken off their nets (nets opened)")
    for instance, pin, before, after in moves:
        if before and before != "-" and not re.match(r"spare_m\d+_(lo|hi)$", before):
            lines.append(f"  {instance}/{pin} off {before}, now on {after}")
    lines.append("")
    lines.append("tie pins cut")
    for instance, pin, before, after in moves:
        if before and re.match(r"spare_m\d+_(lo|hi)$", before):
            lines.append(f"  {instance}/{pin} off {before}")
    lines += [f"difference {fault}" for fault in faults]
    lines.append(f"freed cells: {' '.join(freed) if freed else 'none'}")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    Path(arguments.freed).write_text("".join(f"{name}\n" for name in freed))
    print("\n".join(lines[:12]))
    if faults:
        raise SystemExit(1)
    if freed:
        raise SystemExit("the change frees cells, which this script does not yet tie off")

    # LAYOUT COMMANDS
    out = ["set block [ord::get_db_block]", "set spare_touched {}", "set spare_new_nets {}", ""]
    out.append("# NEW NETS")
    for net in new_nets:
        out.append(f"odb::dbNet_create $block {tcl_name(net)}")
        out.append(f"lappend spare_new_nets {tcl_name(net)}")
    out.append("")
    out.append("# PINS")
    for instance, pin, before, after in moves:
        inst = f"[$block findInst {tcl_name(database_name(instance))}]"
        out.append(f"set inst {inst}")
        out.append("set hold [$inst isDoNotTouch]")
        out.append("$inst setDoNotTouch 0")
        out.append(f"set term [$inst findITerm {pin}]")
        out.append("if {[$term getNet] ne \"NULL\"} { set net [$term getNet]; set held [$net isDoNotTouch]; "
                   "$net setDoNotTouch 0; $term disconnect; $net setDoNotTouch $held; "
                   "lappend spare_touched [$net getName] }")
        out.append(f"set net [$block findNet {tcl_name(after)}]")
        out.append("set held [$net isDoNotTouch]")
        out.append("$net setDoNotTouch 0")
        out.append("$term connect $net")
        out.append("$net setDoNotTouch $held")
        out.append("$inst setDoNotTouch $hold")
        out.append(f"lappend spare_touched {tcl_name(after)}")
    Path(arguments.commands).write_text("\n".join(out) + "\n")
    Path(arguments.used).write_text("\n".join(sorted(used_cells)) + "\n")
    Path(arguments.nets).write_text("\n".join(sorted(touched - {"-"})) + "\n")


if __name__ == "__main__":
    main()
