#!/usr/bin/env python3
"""Trace the scan chains of a placed netlist and write its shift testbench."""

import argparse
import gzip
import os
import re
import sys

SCAN_FLOP = re.compile(r"SDFHx\d+_ASAP7_75t_")
CLOCK_GATE = re.compile(r"ICGx\d+_ASAP7_75t_")
SRAM = "fakeram_256x128"
MAX_LENGTH = 256
PERIOD_NS = 10

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(.)",
    re.S,
)


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, other = match.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif word:
            yield ("name", word)
        elif number:
            yield ("number", number)
        elif other:
            yield ("punct", other)


def read_netlist(path):
    with open(path) as source:
        stream = list(tokens(source.read()))
    modules = {}
    position = 0

    def peek():
        return stream[position][1]

    def take(expected=None):
        nonlocal position
        _, value = stream[position]
        if expected is not None and value != expected:
            raise SyntaxError(f"{path}: expected {expected}, found {value}")
        position += 1
        return value

    def reference(module):
        value = take()
        if value == "{":
            bits = []
            while True:
                bits.extend(reference(module))
                if take() == "}":
                    return bits
        if re.match(r"\d", value):
            return [value]
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    while position < len(stream):
        take("module")
        module = Module(take())
        modules[module.name] = module
        take("(")
        while peek() != ")":
            name = take()
            if name != ",":
                module.port_order.append(name)
        take(")")
        take(";")
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                span = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    span = (msb, lsb)
                while True:
                    name = take()
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.ports[name] = word
                    if take() == ";":
                        break
            elif word == "assign":
                target = reference(module)
                take("=")
                value = reference(module)
                take(";")
                module.assigns.append((target, value))
            else:
                instance = Instance(word, take())
                take("(")
                while peek() != ")":
                    if take() == ",":
                        continue
                    pin = take()
                    take("(")
                    nets = [] if peek() == ")" else reference(module)
                    take(")")
                    instance.pins[pin] = nets
                take(")")
                take(";")
                module.instances.append(instance)
        take("endmodule")
    return modules


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.storage = None


def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        starts = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for index, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[match.end():end])
    return cells


def parse_cell(name, body):
    cell = Cell(name)
    headers = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(body)
        section = body[header.end():end]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", section).group(1)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", section)
        if direction == "input":
            cell.inputs.append(header.group(1))
        elif direction == "output":
            cell.outputs[header.group(1)] = function.group(1) if function else None
    flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
    latch = re.search(r"\blatch\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
    if flop:
        clock = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1)
        state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1)
        cell.storage = ("ff", flop.group(1), flop.group(2), clock, state)
    elif latch:
        enable = re.search(r"enable\s*:\s*\"([^\"]*)\"", latch.group(3)).group(1)
        data = re.search(r"data_in\s*:\s*\"([^\"]*)\"", latch.group(3)).group(1)
        cell.storage = ("latch", latch.group(1), latch.group(2), enable, data)
    return cell


def verilog_expression(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(cell):
    ports = cell.inputs + list(cell.outputs)
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    lines += [f"    input {name};" for name in cell.inputs]
    lines += [f"    output {name};" for name in cell.outputs]
    if CLOCK_GATE.match(cell.name):
        # The Liberty describes the gate by a state table, which is written
        # out here: the latch is open while the clock is low.
        lines += [
            "    reg enabled;",
            "    always @(CLK or ENA or SE)",
            "        if (!CLK)",
            "            enabled = ENA | SE;",
            "    assign GCLK = CLK & enabled;",
        ]
    elif cell.storage and cell.storage[0] == "ff":
        _, state, inverse, clock, next_state = cell.storage
        edge = "negedge" if clock.startswith("!") else "posedge"
        # Flops update in the nonblocking region, so a clock that arrives
        # through a gate a few delta cycles late never races the data.
        lines += [
            f"    reg {state};",
            f"    wire {inverse} = ~{state};",
            f"    always @({edge} {clock.lstrip('!')})",
            f"        {state} <= {verilog_expression(next_state)};",
        ]
    elif cell.storage:
        _, state, inverse, enable, data = cell.storage
        lines += [
            f"    reg {state};",
            f"    wire {inverse} = ~{state};",
            "    always @*",
            f"        if ({verilog_expression(enable)})",
            f"            {state} = {verilog_expression(data)};",
        ]
    if not CLOCK_GATE.match(cell.name):
        for name, function in cell.outputs.items():
            value = verilog_expression(function) if function else "1'bx"
            if value in ("0", "1"):
                value = "1'b" + value
            lines.append(f"    assign {name} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


# The SRAM holds no scan flop, so its model only drives unknowns.
SRAM_MODEL = f"""module {SRAM} (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output [127:0] rd_out;
    input [7:0] addr_in;
    input we_in;
    input [127:0] wd_in;
    input clk;
    input ce_in;
    assign rd_out = {{128{{1'bx}}}};
endmodule"""


# CHAINS
class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        for module in modules.values():
            loads = self.loads[module.name] = {}
            drivers = self.drivers[module.name] = {}
            aliases = self.aliases[module.name] = {}
            for instance in module.instances:
                for pin, nets in instance.pins.items():
                    for offset, net in enumerate(nets):
                        key = self.pin_key(instance, pin, offset)
                        direction = self.direction(instance.cell, key)
                        if direction == "input":
                            loads.setdefault(net, []).append((instance, key))
                        elif direction == "output":
                            drivers[net] = (instance, key)
            for target, value in module.assigns:
                for left, right in zip(target, value):
                    aliases.setdefault(right, []).append(left)

    def pin_key(self, instance, pin, offset):
        module = self.modules.get(instance.cell)
        if module and pin in module.ranges:
            return module.bits(pin)[offset]
        return pin

    def direction(self, cell_name, key):
        if cell_name in self.modules:
            return self.modules[cell_name].ports.get(key.split("[")[0])
        cell = self.cells.get(cell_name)
        if cell is None:
            return None
        if key in cell.inputs:
            return "input"
        return "output" if key in cell.outputs else None

    def inverting(self, cell_name):
        """None for a cell that is no buffer or inverter, else its inversion."""
        cell = self.cells.get(cell_name)
        if cell is None or cell.storage or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return None
        function = next(iter(cell.outputs.values())) or ""
        function = function.replace("(", "").replace(")", "").replace(" ", "")
        if function == cell.inputs[0]:
            return 0
        if function == "!" + cell.inputs[0]:
            return 1
        return None

    def reach(self, module, net, parity):
        """Scan inputs, partition scan inputs and scan outputs that a net
        reaches through buffers and inverters."""
        found = []
        pending = [(net, parity)]
        visited = set()
        while pending:
            current, inverted = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if current.startswith("scan_out[") and module.ports.get("scan_out") == "output":
                found.append(("port", current, inverted))
            for alias in self.aliases[module.name].get(current, []):
                pending.append((alias, inverted))
            for instance, pin in self.loads[module.name].get(current, []):
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif instance.cell in self.modules and pin.startswith("scan_in["):
                    found.append(("partition", (instance, pin), inverted))
                else:
                    inversion = self.inverting(instance.cell)
                    if inversion is not None:
                        output = next(iter(self.cells[instance.cell].outputs))
                        for target in instance.pins.get(output, []):
                            pending.append((target, inverted ^ inversion))
        return found

    def clock_port(self, module, net):
        while True:
            if module.ports.get(net.split("[")[0]) == "input":
                return net
            if net not in self.drivers[module.name]:
                for target, value in module.assigns:
                    if net in target:
                        net = value[target.index(net)]
                        break
                else:
                    return None
                continue
            instance, _ = self.drivers[module.name][net]
            if CLOCK_GATE.match(instance.cell):
                net = instance.pins["CLK"][0]
            elif self.inverting(instance.cell) == 0:
                net = instance.pins[self.cells[instance.cell].inputs[0]][0]
            else:
                return None

    def chains(self, module_name, memo):
        """Each scan input's chain: length, polarity, output, flops, clocks."""
        if module_name in memo:
            return memo[module_name]
        module = self.modules[module_name]
        results = {}
        for start in module.bits("scan_in"):
            results[start] = self.walk(module, start, memo)
        memo[module_name] = results
        return results

    def walk(self, module, start, memo):
        length = 0
        parity = 0
        net = start
        flops = []
        clocks = set()
        while True:
            ends = self.reach(module, net, parity)
            if len(ends) != 1:
                return {"error": f"{len(ends)} scan ends after {length} flops", "length": length,
                        "flops": flops, "clocks": clocks}
            kind, where, parity = ends[0]
            if kind == "port":
                return {"length": length, "inverted": parity, "out": where, "flops": flops, "clocks": clocks}
            if kind == "flop":
                length += 1
                # With SE high, QN takes the inverse of SI.
                parity ^= 1
                flops.append(where.name)
                clocks.add(self.clock_port(module, where.pins["CLK"][0]))
                net = where.pins["QN"][0]
            else:
                instance, pin = where
                inner = self.chains(instance.cell, memo)[pin]
                if "error" in inner:
                    return {"error": f"{instance.name}: {inner['error']}", "length": length,
                            "flops": flops, "clocks": clocks}
                length += inner["length"]
                parity ^= inner["inverted"]
                clocks.add(self.clock_port(module, instance.pins["clk"][0]))
                net = instance.pins["scan_out"][self.modules[instance.cell].bits("scan_out").index(inner["out"])]
            if length > 100000:
                return {"error": "the chain loops", "length": length, "flops": flops, "clocks": clocks}


def scan_inputs(module):
    """Scan inputs by bit number, lowest first."""
    return sorted((int(name[len("scan_in["):-1]), name) for name in module.bits("scan_in"))


# TESTBENCH
def testbench(module, chains, clocks, cycles):
    width = len(module.bits("scan_in"))
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"    localparam CHAINS = {width};",
        f"    localparam CYCLES = {cycles};",
        f"    localparam HALF = {PERIOD_NS / 2};",
        "",
    ]
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        span = module.ranges.get(port)
        declared = f"[{span[0]}:{span[1]}] " if span else ""
        if port in clocks:
            lines.append(f"    reg {declared}{port} = 1'b0;")
        elif port == "scan_en":
            lines.append(f"    reg {declared}{port} = 1'b0;")
        elif direction == "input":
            lines.append(f"    reg {declared}{port} = 0;")
        else:
            lines.append(f"    wire {declared}{port};")
        connections.append(f"        .{port}({port})")
    lines += [
        "",
        f"    {module.name} dut (",
        ",\n".join(connections),
        "    );",
        "",
        "    reg [CYCLES-1:0] sent [0:CHAINS-1];",
        "    reg [CYCLES-1:0] seen [0:CHAINS-1];",
        "    integer length [0:CHAINS-1];",
        "    reg inverted [0:CHAINS-1];",
        "    integer chain;",
        "    integer cycle;",
        "    integer wrong;",
        "    integer first_known;",
        "    integer failed;",
        "    integer seed;",
        "",
        "    // EXPECTED CHAINS",
        "    initial begin",
    ]
    for index, start in scan_inputs(module):
        chain = chains[start]
        lines.append(f"        length[{index}] = {chain.get('length', 0)};")
        lines.append(f"        inverted[{index}] = 1'b{chain.get('inverted', 0)};")
    lines += [
        "    end",
        "",
        "    // SHIFT",
        "    // Bit k enters on edge k + 1 and is seen after edge k + length.",
        "    // The enable rises after time zero, so the clock gates' latches see",
        "    // an event and open before the first edge.",
        "    initial begin",
        "        seed = 1;",
        "        #1 scan_en = 1'b1;",
        "        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "            for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "                sent[chain][cycle] = $random(seed);",
        "                scan_in[chain] = sent[chain][cycle];",
        "            end",
        "            #HALF;",
        "            for (chain = 0; chain < CHAINS; chain = chain + 1)",
        "                seen[chain][cycle] = scan_out[chain];",
    ]
    lines += [f"            {clock} = 1'b1;" for clock in clocks]
    lines.append("            #HALF;")
    lines += [f"            {clock} = 1'b0;" for clock in clocks]
    lines += [
        "        end",
        "",
        "        // CHECK",
        "        // The flops start unknown, so a chain's output must stay unknown",
        "        // for exactly its length and then repeat the pattern.",
        "        failed = 0;",
        "        for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "            wrong = 0;",
        "            first_known = -1;",
        "            for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "                if (first_known < 0 && seen[chain][cycle] !== 1'bx)",
        "                    first_known = cycle;",
        "                if (cycle >= length[chain] && seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ inverted[chain]))",
        "                    wrong = wrong + 1;",
        "            end",
        "            if (length[chain] == 0 || wrong != 0 || first_known != length[chain]) begin",
        "                failed = failed + 1;",
        '                $display("chain %0d: length %0d, inverted %0d, first known bit after %0d edges, %0d of %0d bits wrong FAIL",',
        "                         chain, length[chain], inverted[chain], first_known, wrong, CYCLES - length[chain]);",
        "            end else",
        '                $display("chain %0d: length %0d, inverted %0d, first known bit after %0d edges, %0d of %0d bits wrong PASS",',
        "                         chain, length[chain], inverted[chain], first_known, wrong, CYCLES - length[chain]);",
        "        end",
        "        if (failed == 0)",
        '            $display("SCAN PASS");',
        "        else",
        '            $display("SCAN FAIL");',
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# FAULT
def cut_chain(path, flop, target):
    """Copies the netlist with the flop's scan input tied low."""
    with open(path) as source:
        text = source.read()
    header = re.search(r"(?:\\" + re.escape(flop) + r"|\b" + re.escape(flop) + r")\s+\(", text)
    if not header:
        sys.exit(f"scan_shift: {flop} not found in {path}")
    pin = re.compile(r"\.SI\s*\(([^()]*)\)").search(text, header.end())
    with open(target, "w") as out:
        out.write(text[:pin.start()] + ".SI(1'b0)" + text[pin.end():])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="module name of the level")
    parser.add_argument("out", help="folder for the models, the testbench and the file list")
    parser.add_argument("--netlist", action="append", required=True,
                        help="placed netlist, the level's own first, then its partitions'")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the cells")
    parser.add_argument("--clock", action="append", required=True, help="clock port, shifted together")
    parser.add_argument("--cut", type=int, help="tie low the scan input of the middle flop of this chain")
    parser.add_argument("--margin", type=int, default=64, help="cycles shifted beyond the longest chain")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        modules.update(read_netlist(path))
    if arguments.top not in modules:
        sys.exit(f"scan_shift: no module {arguments.top} in {arguments.netlist[0]}")
    used = {instance.cell for module in modules.values() for instance in module.instances}
    cells = liberty_cells(arguments.lib, used - set(modules) - {SRAM})
    # Cells without pins (taps) need no Liberty.
    unknown = used - set(modules) - set(cells) - {SRAM}
    missing = {instance.cell for module in modules.values() for instance in module.instances
               if instance.cell in unknown and instance.pins}
    if missing:
        sys.exit(f"scan_shift: no Liberty for {', '.join(sorted(missing))}")

    design = Design(modules, cells)
    top = modules[arguments.top]
    chains = design.chains(arguments.top, {})

    # CHAIN TABLE
    os.makedirs(arguments.out, exist_ok=True)
    problems = 0
    longest = 0
    with open(os.path.join(arguments.out, "chains.txt"), "w") as table:
        table.write(f"{'chain':<6} {'length':>6} {'inverted':>8}  {'out':<13} {'clocks':<24} ends\n")
        for index, start in scan_inputs(top):
            chain = chains[start]
            note = ""
            if "error" in chain:
                note = chain["error"]
            elif chain["out"] != f"scan_out[{index}]":
                note = f"ends on {chain['out']}"
            elif chain["length"] > MAX_LENGTH:
                note = f"longer than {MAX_LENGTH}"
            elif len(chain["clocks"]) != 1 or None in chain["clocks"]:
                note = "more than one clock"
            if note:
                problems += 1
            longest = max(longest, chain["length"])
            ends = f"{chain['flops'][0]} {chain['flops'][-1]}" if chain["flops"] else ""
            table.write(f"{index:<6} {chain['length']:>6} {chain.get('inverted', '-'):>8}  "
                        f"{chain.get('out', '-'):<13} {' '.join(sorted(map(str, chain['clocks']))):<24} "
                        f"{ends} {note}\n")
    print(open(os.path.join(arguments.out, "chains.txt")).read(), end="")
    if problems:
        print(f"scan_shift: {problems} chains break the rules")

    # MODELS
    with open(os.path.join(arguments.out, "cells.v"), "w") as models:
        models.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            models.write(cell_model(cells[name]) + "\n\n")
        for name in sorted(unknown):
            models.write(f"module {name} ();\nendmodule\n\n")
        if SRAM in used:
            models.write(SRAM_MODEL + "\n")

    netlists = list(arguments.netlist)
    if arguments.cut is not None:
        chain = chains[f"scan_in[{arguments.cut}]"]
        if not chain["flops"]:
            sys.exit(f"scan_shift: chain {arguments.cut} has no flop of {arguments.top}")
        flop = chain["flops"][len(chain["flops"]) // 2]
        netlists[0] = os.path.join(arguments.out, "cut.v")
        cut_chain(arguments.netlist[0], flop, netlists[0])
        print(f"scan_shift: chain {arguments.cut} cut before {flop}")

    with open(os.path.join(arguments.out, "scan_shift_tb.v"), "w") as bench:
        bench.write(testbench(top, chains, arguments.clock, longest + arguments.margin))
    with open(os.path.join(arguments.out, "files.f"), "w") as files:
        files.write("\n".join([os.path.abspath(os.path.join(arguments.out, "cells.v"))]
                              + [os.path.abspath(path) for path in netlists]
                              + [os.path.abspath(os.path.join(arguments.out, "scan_shift_tb.v"))]) + "\n")
    return 1 if problems and arguments.cut is None else 0


if __name__ == "__main__":
    sys.exit(main())
