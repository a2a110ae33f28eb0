#!/usr/bin/env python3
"""Functional patch of a laid-out netlist from a resynthesized one, as layout commands."""

import argparse
import random
import re
import sys
import zlib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import liberty_cells, read_netlist  # noqa: E402

WIDTH = 16384
MASK = (1 << WIDTH) - 1
CHUNKS = 16
# Each chunk of patterns draws its sources with its own probability of a one
# (ANDs and ORs of fair bits), so that wide decodes and counter end values
# switch in some chunk and cannot pass for a constant or for each other.
BIASES = [0, 0, 0, 0, 1, -1, 2, -2, 3, -3, 4, -4, 6, -6, 8, -8]
MIN_ONES = 16

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)x")
BUFFER = re.compile(r"^(BUF|HB\d)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INVERTER = "INVx1_ASAP7_75t_R"
MACRO_SOURCE_PINS = None


# PATTERNS
def source_pattern(key, seed):
    generator = random.Random(zlib.crc32(f"{seed}:{key}".encode()))
    size = WIDTH // CHUNKS
    value = 0
    for index, bias in enumerate(BIASES):
        bits = generator.getrandbits(size)
        for _ in range(abs(bias)):
            other = generator.getrandbits(size)
            bits = bits & other if bias > 0 else bits | other
        value |= bits << (index * size)
    return value


def python_function(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "ONE", re.sub(r"\b0\b", "ZERO", text))
    return compile(text, function, "eval")


# NETLIST MODEL
class Netlist:
    def __init__(self, path, library):
        module = next(iter(read_netlist(path).values()))
        self.name = module.name
        self.ports = {}
        for name, direction in module.ports.items():
            for bit in module.bits(name):
                self.ports[bit] = direction
        self.cells = {}
        for instance in module.instances:
            pins = {}
            for pin, nets in instance.pins.items():
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            self.cells[instance.name] = [instance.cell, pins]
        self.library = library
        self.rebuild()

    def kind(self, master):
        if master in self.library:
            if PHYSICAL.match(master):
                return "physical"
            if SEQUENTIAL.match(master) or self.library[master].storage:
                return "sequential"
            if TIE.match(master):
                return "tie"
            return "logic"
        return "macro"

    def outputs_of(self, master, pins):
        if master in self.library:
            return [pin for pin in self.library[master].outputs if pin in pins]
        return [pin for pin in pins if pin in MACRO_SOURCE_PINS.get(master, ())]

    def rebuild(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, pins) in self.cells.items():
            outputs = set(self.outputs_of(master, pins))
            for pin, net in pins.items():
                if re.match(r"\d", net):
                    continue
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    # Signatures of every net, from patterns at ports, register and macro
    # outputs. Register and macro names match between the two netlists.
    def simulate(self, seed, constants):
        values = {}
        for port, direction in self.ports.items():
            if direction == "input":
                values[port] = constants.get(port, source_pattern(f"port:{port}", seed)) & MASK
        order = []
        for name, (master, pins) in self.cells.items():
            kind = self.kind(master)
            if kind in ("sequential", "macro"):
                for pin in self.outputs_of(master, pins):
                    values[pins[pin]] = source_pattern(f"out:{name}:{pin}", seed)
            elif kind == "tie":
                for pin in self.outputs_of(master, pins):
                    values[pins[pin]] = MASK if master.startswith("TIEHI") else 0
            elif kind == "logic":
                order.append(name)
        functions = {}
        waiting = set(order)
        while waiting:
            progress = False
            for name in list(waiting):
                master, pins = self.cells[name]
                cell = self.library[master]
                inputs = {}
                ready = True
                for pin in cell.inputs:
                    net = pins.get(pin)
                    if net is None or net in ("1'b0", "1'h0"):
                        inputs[pin] = 0
                    elif net in ("1'b1", "1'h1"):
                        inputs[pin] = MASK
                    elif net in values:
                        inputs[pin] = values[net]
                    else:
                        ready = False
                        break
                if not ready:
                    continue
                inputs["ONE"] = MASK
                inputs["ZERO"] = 0
                for pin, function in cell.outputs.items():
                    if pin not in pins or function is None:
                        continue
                    key = (master, pin)
                    if key not in functions:
                        functions[key] = python_function(function)
                    values[pins[pin]] = eval(functions[key], {}, inputs) & MASK
                waiting.discard(name)
                progress = True
            if not progress:
                raise SystemExit(f"{self.name}: combinational loop or undriven input at {sorted(waiting)[:5]}")
        return values

    # Buffers and delay cells between a net and its first logic driver.
    def buffer_depth(self, net):
        depth = 0
        while True:
            name, pin = self.driver.get(net, ("port", net))
            if name == "port":
                return depth
            master, pins = self.cells[name]
            if not BUFFER.match(master):
                return depth
            depth += 1
            net = pins["A"]


# Scan pins are stitched in the layout alone, and clocks come from its tree.
def data_pins(library, master, pins):
    if master in library:
        return [pin for pin in library[master].inputs if pin in pins and pin not in ("CLK", "SE", "SI")]
    return [pin for pin in pins if pin not in MACRO_SOURCE_PINS.get(master, ()) and not pin.startswith("scan_")]


# PATCH
class Patch:
    def __init__(self, old, new, old_values, new_values, prefix):
        self.old = old
        self.new = new
        self.new_values = new_values
        self.prefix = prefix
        self.resolved = {}
        self.cells = []          # (name, master, {pin: net})
        self.flops = []          # new registers, names as synthesized
        self.nets = []
        self.reconnect = []      # (instance, pin, net)
        self.matches = defaultdict(list)
        self.inverse = {}
        for net, value in old_values.items():
            if net in old.driver and old.driver[net][0] != "port" or net in old.ports:
                self.matches[value].append(net)
        for value, nets in self.matches.items():
            # Take the net furthest down its buffer chain, which keeps any
            # hold padding that the layout gave the signal.
            nets.sort(key=lambda net: (-old.buffer_depth(net), len(old.loads.get(net, ())), net))
        self.count = 0

    # A changed register input whose old logic cell feeds it alone may need
    # only one of that cell's inputs moved to a net of the new netlist: the
    # load enable of a register bank then changes without a copy of each
    # bit's multiplexer.
    def rewire(self, instance, pin, old_values):
        net = self.old.cells[instance][1][pin]
        target = self.new_values[self.new.cells[instance][1][pin]]
        while True:
            if len(self.old.loads.get(net, ())) != 1:
                return False
            name, output = self.old.driver.get(net, ("port", None))
            if name == "port":
                return False
            master, pins = self.old.cells[name]
            if self.old.kind(master) != "logic" or len(self.old.outputs_of(master, pins)) != 1:
                return False
            if not BUFFER.match(master):
                break
            net = pins["A"]
        cell = self.old.library[master]
        inputs = {input_pin: old_values.get(pins.get(input_pin), 0) for input_pin in cell.inputs}
        inputs["ONE"] = MASK
        inputs["ZERO"] = 0
        function = python_function(cell.outputs[output])
        for candidate in self.candidates(self.new.cells[instance][1][pin]):
            value = self.new_values.get(candidate)
            if value is None:
                continue
            for input_pin in cell.inputs:
                trial = dict(inputs)
                trial[input_pin] = value
                if eval(function, {}, trial) & MASK == target:
                    self.reconnect.append((name, input_pin, self.resolve(candidate)))
                    return True
        near = [net for net in self.candidates(self.new.cells[instance][1][pin], 1) if net in self.new_values]
        for first_index, first_pin in enumerate(cell.inputs):
            for second_pin in cell.inputs[first_index + 1:]:
                for first in near:
                    for second in near:
                        if first == second:
                            continue
                        trial = dict(inputs)
                        trial[first_pin] = self.new_values[first]
                        trial[second_pin] = self.new_values[second]
                        if eval(function, {}, trial) & MASK == target:
                            self.reconnect.append((name, first_pin, self.resolve(first)))
                            self.reconnect.append((name, second_pin, self.resolve(second)))
                            return True
        return False

    def candidates(self, net, depth=3):
        found = []
        level = [net]
        for _ in range(depth):
            following = []
            for item in level:
                driver = self.new.driver.get(item)
                if driver is None or driver[0] == "port":
                    continue
                master, pins = self.new.cells[driver[0]]
                if self.new.kind(master) != "logic":
                    continue
                for input_pin in self.new.library[master].inputs:
                    source = pins.get(input_pin)
                    if source and not re.match(r"\d", source) and source not in found:
                        found.append(source)
                        following.append(source)
            level = following
        return found

    def fresh(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def usable(self, value):
        ones = bin(value).count("1")
        return MIN_ONES <= ones <= WIDTH - MIN_ONES

    def resolve(self, net):
        if net in self.resolved:
            return self.resolved[net]
        if re.match(r"\d", net):
            self.resolved[net] = net
            return net
        driver = self.new.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        name, pin = driver
        value = self.new_values[net]
        master = self.new.cells[name][0] if name != "port" else None
        kind = self.new.kind(master) if master else "port"
        if kind in ("sequential", "macro", "port"):
            if name == "port":
                result = net
            elif name in self.old.cells:
                result = self.old.cells[name][1].get(pin)
                if result is None:
                    raise SystemExit(f"{name}/{pin} is not connected in the layout")
            else:
                result = self.add_flop(name)
        elif kind == "tie" or self.usable(value) and value in self.matches:
            if value not in self.matches:
                raise SystemExit(f"no constant net in the layout for {net}")
            result = self.matches[value][0]
        elif self.usable(value) and (~value & MASK) in self.matches:
            source = self.matches[~value & MASK][0]
            result = self.fresh("net")
            self.nets.append(result)
            self.cells.append((self.fresh("inv"), INVERTER, {"A": source, "Y": result}))
        else:
            master, pins = self.new.cells[name]
            result = self.fresh("net")
            self.resolved[net] = result
            self.nets.append(result)
            copy = {}
            for cell_pin, cell_net in pins.items():
                copy[cell_pin] = result if cell_pin == pin else None
            outputs = self.new.outputs_of(master, pins)
            for other in outputs:
                if other != pin:
                    raise SystemExit(f"{name}: a cell of two outputs ({master}) is not copied")
            self.cells.append((self.fresh("cell"), master, copy))
            for cell_pin, cell_net in pins.items():
                if cell_pin != pin:
                    copy[cell_pin] = self.resolve(cell_net)
            return result
        self.resolved[net] = result
        return result

    def add_flop(self, name):
        master, pins = self.new.cells[name]
        copy = {}
        output = None
        for pin, net in pins.items():
            if pin in self.new.outputs_of(master, pins):
                output = self.fresh("net")
                self.nets.append(output)
                self.resolved[net] = output
                copy[pin] = output
        self.flops.append((name, master, copy, pins))
        return output

    def finish_flops(self):
        done = 0
        while done < len(self.flops):
            name, master, copy, pins = self.flops[done]
            for pin, net in pins.items():
                if pin not in copy:
                    copy[pin] = self.resolve(net)
            done += 1


def sweep(old, patch):
    # Cells whose outputs no longer drive anything, until none is left.
    loads = defaultdict(set)
    for net, items in old.loads.items():
        for item in items:
            loads[net].add(item)
    for instance, pin, net in patch.reconnect:
        current = old.cells[instance][1][pin]
        loads[current].discard((instance, pin))
    for _, _, pins in patch.cells + [(flop[0], flop[1], flop[2]) for flop in patch.flops]:
        for net in pins.values():
            if net:
                loads[net].add(("new", None))
    for instance, pin, net in patch.reconnect:
        loads[net].add(("new", None))
    removed = []
    changed = True
    gone = set()
    while changed:
        changed = False
        for name, (master, pins) in old.cells.items():
            if name in gone or old.kind(master) != "logic":
                continue
            outputs = old.outputs_of(master, pins)
            if all(not loads[pins[pin]] for pin in outputs):
                gone.add(name)
                removed.append(name)
                for pin, net in pins.items():
                    if pin not in outputs:
                        loads[net].discard((name, pin))
                changed = True
    return removed


def apply(old, patch, removed):
    cells = {name: [master, dict(pins)] for name, (master, pins) in old.cells.items() if name not in set(removed)}
    for instance, pin, net in patch.reconnect:
        cells[instance][1][pin] = net
    for name, master, pins in patch.cells:
        cells[name] = [master, dict(pins)]
    for name, master, copy, _ in patch.flops:
        cells[name] = [master, dict(copy)]
    patched = Netlist.__new__(Netlist)
    patched.name = old.name
    patched.ports = old.ports
    patched.cells = cells
    patched.library = old.library
    patched.rebuild()
    return patched


def compare(first, first_values, second, second_values):
    # Every register, macro input and output port must see the same function.
    faults = []
    for name, (master, pins) in second.cells.items():
        kind = second.kind(master)
        if kind not in ("sequential", "macro"):
            continue
        if name not in first.cells:
            faults.append(f"{name} missing")
            continue
        for pin in data_pins(second.library, master, pins):
            net_second = pins[pin]
            net_first = first.cells[name][1].get(pin)
            if net_first is None:
                faults.append(f"{name}/{pin} unconnected")
            elif first_values.get(net_first) != second_values.get(net_second):
                faults.append(f"{name}/{pin}")
    for port, direction in second.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            if first_values.get(port) != second_values.get(port):
                faults.append(port)
    return faults


# COMMANDS
def tcl_name(name):
    return "{" + name + "}"


# The database keeps a name that the netlist escaped with its brackets
# escaped, as the layout's own registers have them.
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_commands(path, patch, removed, old, scan_flops):
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", "set eco_cells {}", "set eco_flops {}",
             "set eco_removed {}", "set eco_touched {}", ""]
    lines.append("# NETS")
    for net in patch.nets:
        lines.append(f"odb::dbNet_create $block {tcl_name(net)}")
    lines.append("")
    lines.append("# LOGIC")
    for name, master, pins in patch.cells:
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl_name(name)}]")
        lines.append("lappend eco_cells $inst")
        for pin, net in pins.items():
            lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tcl_name(net)}]")
            lines.append(f"lappend eco_touched {tcl_name(net)}")
    lines.append("")
    lines.append("# REGISTERS")
    for name, master, copy, _ in patch.flops:
        kind = re.match(r"(\w+?)_ASAP7_75t_(\w+)", master)
        scan = scan_flops.get(kind.group(1))
        if scan is None:
            raise SystemExit(f"{name}: no scan flop for {master}")
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {scan}_ASAP7_75t_{kind.group(2)}] {tcl_name(database_name(name))}]")
        lines.append("lappend eco_flops $inst")
        for pin, net in copy.items():
            if pin == "CLK":
                continue
            lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tcl_name(net)}]")
            lines.append(f"lappend eco_touched {tcl_name(net)}")
    lines.append("")
    lines.append("# CHANGED REGISTER INPUTS")
    for instance, pin, net in patch.reconnect:
        current = old.cells[instance][1][pin]
        lines.append(f"set term [[$block findInst {tcl_name(database_name(instance))}] findITerm {pin}]")
        lines.append("$term disconnect")
        lines.append(f"$term connect [$block findNet {tcl_name(net)}]")
        lines.append(f"lappend eco_touched {tcl_name(current)} {tcl_name(net)}")
    lines.append("")
    lines.append("# DEAD LOGIC")
    for name in removed:
        lines.append(f"set inst [$block findInst {tcl_name(database_name(name))}]")
        lines.append("foreach term [$inst getITerms] {")
        lines.append("    if {[$term getNet] ne \"NULL\" && [[$term getNet] getSigType] eq \"SIGNAL\"} {")
        lines.append("        lappend eco_touched [[$term getNet] getName]")
        lines.append("    }")
        lines.append("}")
        lines.append(f"lappend eco_removed {tcl_name(name)}")
        lines.append("odb::dbInst_destroy $inst")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    global MACRO_SOURCE_PINS
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="netlist of the laid-out design")
    parser.add_argument("synthesized", help="netlist synthesized from the changed RTL")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file (repeat)")
    parser.add_argument("--macro-outputs", action="append", default=[],
                        help="MACRO=LEF: output pins of a macro from its LEF")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1 held in function mode")
    parser.add_argument("--scan-flop", action="append", default=[], help="FLOP=SCANFLOP")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--commands", required=True, help="layout commands to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--frozen", help="[frozen] exceptions to write: the swept cells and the new registers")
    arguments = parser.parse_args()

    MACRO_SOURCE_PINS = {}
    for item in arguments.macro_outputs:
        macro, lef = item.split("=", 1)
        text = Path(lef).read_text()
        outputs = set()
        for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", text, re.S):
            if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                outputs.add(pin.group(1).replace("\\[", "[").replace("\\]", "]"))
        MACRO_SOURCE_PINS[macro] = outputs
    constants = {}
    for item in arguments.constant:
        port, value = item.split("=")
        constants[port] = MASK if value == "1" else 0
    scan_flops = dict(item.split("=") for item in arguments.scan_flop)

    wanted = set()
    for path in (arguments.layout, arguments.synthesized):
        wanted |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", Path(path).read_text(), re.M))
    library = liberty_cells(arguments.lib, wanted)
    old = Netlist(arguments.layout, library)
    new = Netlist(arguments.synthesized, library)
    old_values = old.simulate(1, constants)
    new_values = new.simulate(1, constants)

    # TARGETS
    patch = Patch(old, new, old_values, new_values, arguments.prefix)
    changed = []
    for name, (master, pins) in new.cells.items():
        kind = new.kind(master)
        if kind not in ("sequential", "macro") or name not in old.cells:
            continue
        old_pins = old.cells[name][1]
        for pin in data_pins(library, master, pins):
            if old_values.get(old_pins.get(pin)) != new_values.get(pins[pin]):
                changed.append((name, pin))
    for port, direction in new.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            if old_values.get(port) != new_values.get(port):
                raise SystemExit(f"output port {port} changes function; the patch handles registers only")
    rewired = 0
    for name, pin in changed:
        if patch.rewire(name, pin, old_values):
            rewired += 1
            continue
        net = patch.resolve(new.cells[name][1][pin])
        patch.reconnect.append((name, pin, net))
    patch.finish_flops()
    removed = sweep(old, patch)

    # The patch as synthesized: registers that the layout lacks, and logic
    # cells of the new netlist whose output has no equal in the layout.
    known = set(old_values.values())
    synthesized = 0
    for name, (master, pins) in new.cells.items():
        kind = new.kind(master)
        if kind == "sequential" and name not in old.cells:
            synthesized += 1
        elif kind == "logic":
            outputs = [new_values[pins[pin]] for pin in new.outputs_of(master, pins) if pins[pin] in new_values]
            if any(value not in known and (~value & MASK) not in known for value in outputs):
                synthesized += 1

    # Registers of the layout that the new netlist lacks
    layout_registers = [name for name, (master, _) in old.cells.items() if old.kind(master) == "sequential"]
    missing = [name for name in layout_registers if name not in new.cells]

    # Nets whose pins the patch changes, new ones among them
    touched = set(patch.nets)
    for _, _, pins in patch.cells:
        touched.update(pins.values())
    for _, _, copy, _ in patch.flops:
        touched.update(net for pin, net in copy.items() if pin != "CLK")
    for instance, pin, net in patch.reconnect:
        touched.update((old.cells[instance][1][pin], net))
    for name in removed:
        touched.update(old.cells[name][1].values())

    # CHECK
    patched = apply(old, patch, removed)
    faults = compare(patched, patched.simulate(2, constants), new, new.simulate(2, constants))
    report = [
        f"layout netlist        {arguments.layout}: {len(old.cells)} cells",
        f"synthesized netlist   {arguments.synthesized}: {len(new.cells)} cells",
        f"changed inputs        {len(changed)}, {rewired} of them by moving one or two inputs of their own cell",
        f"patch as synthesized  {synthesized} cells (registers the layout lacks, logic with no equal in it)",
        f"layout registers      {len(layout_registers)}, {len(missing)} of them missing in the synthesized netlist",
        f"new registers         {len(patch.flops)}",
        f"new logic cells       {len(patch.cells)}",
        f"removed cells         {len(removed)}",
        f"nets connected        {len(touched)}, {len(patch.nets)} of them new",
        f"check (fresh patterns) {'PASS' if not faults else 'FAIL'}: {len(faults)} differences",
        "",
    ]
    report += [f"changed {name}/{pin}" for name, pin in changed]
    report += [f"register {name[0]} {name[1]}" for name in patch.flops]
    report += [f"cell {name} {master}" for name, master, _ in patch.cells]
    report += [f"removed {name} {old.cells[name][0]}" for name in removed]
    report += [f"missing {name}" for name in missing]
    report += [f"difference {fault}" for fault in faults]
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:11]))
    if faults:
        raise SystemExit(1)
    write_commands(arguments.commands, patch, removed, old, scan_flops)
    if arguments.frozen:
        names = sorted({re.sub(r"\[\d+\]", "*", name) for name, _, _, _ in patch.flops}) + removed
        lines = ["# Written by scripts/eco_patch.py (make eco-frozen): the new registers,",
                 "# which join the leaves of the clock tree, and the cells that the patch",
                 "# sweeps out of the signed-off top.",
                 "[frozen]",
                 "except = ["]
        lines += [f'    "{name}",' for name in names]
        lines.append("]")
        Path(arguments.frozen).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
