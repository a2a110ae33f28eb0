#!/usr/bin/env python3
"""Net and placement changes of an engineering change, from the start and final DEF."""
import argparse
import hashlib
import math
import re
import statistics


def read_def(path):
    components = {}
    nets = {}
    section = None
    text = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            text += line
            if not line.rstrip().endswith(";"):
                continue
            statement, text = text, ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
                if match:
                    components[match.group(1)] = (int(match.group(3)), int(match.group(4)))
            else:
                name = statement.split()[1]
                head, _, route = statement.partition("+ ROUTED")
                pins = [pin for pin in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head.split("+")[0]) if pin != "PIN"]
                nets[name] = (pins, hashlib.md5(head.split("+")[0].encode()).hexdigest(), hashlib.md5(route.encode()).hexdigest())
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--patch", help="patch report, whose cells and registers are measured apart from the repair's")
    parser.add_argument("--units", type=float, default=1000.0, help="DEF database units per um")
    arguments = parser.parse_args()
    start_cells, start_nets = read_def(arguments.start)
    final_cells, final_nets = read_def(arguments.final)

    # NETS
    new = [name for name in final_nets if name not in start_nets]
    gone = [name for name in start_nets if name not in final_nets]
    pins = [name for name in final_nets if name in start_nets and start_nets[name][1] != final_nets[name][1]]
    route = [name for name in final_nets if name in start_nets and start_nets[name][1] == final_nets[name][1]
             and start_nets[name][2] != final_nets[name][2]]
    print(f"nets new               {len(new)}")
    print(f"nets gone              {len(gone)}")
    print(f"nets with pins changed {len(pins)}")
    print(f"nets rerouted alone    {len(route)}")

    # PLACEMENT
    # Distance of each new cell from the centre of the old cells that it shares
    # a net of at most 24 pins with, clock and scan enable nets left out.
    added = {name for name in final_cells if name not in start_cells and not name.startswith("ECO_FILLER")
             and not name.startswith("FILLER")}
    neighbours = {name: [] for name in added}
    for name, (members, _, _) in final_nets.items():
        if len(members) > 24 or "clk" in name or name.startswith("scan_en"):
            continue
        old = [member for member in members if member in start_cells and member in final_cells]
        for member in members:
            if member in added:
                neighbours[member] += old
    patched = set()
    if arguments.patch:
        for line in open(arguments.patch):
            words = line.split()
            if len(words) >= 2 and words[0] in ("cell", "register"):
                patched.add(words[1].replace("[", "\\[").replace("]", "\\]"))
                patched.add(words[1])
    moved = [name for name in start_cells if name in final_cells and start_cells[name] != final_cells[name]]
    print(f"cells added            {len(added)} (fill left out), {len(added & patched)} of them from the patch")
    print(f"cells moved            {len(moved)}")
    groups = [("patch", added & patched), ("repair", added - patched)] if patched else [("all", added)]
    for label, names in groups:
        distances = []
        for name in names:
            old = neighbours[name]
            if not old:
                continue
            x = sum(final_cells[member][0] for member in old) / len(old)
            y = sum(final_cells[member][1] for member in old) / len(old)
            distances.append(math.hypot(final_cells[name][0] - x, final_cells[name][1] - y) / arguments.units)
        distances.sort()
        if distances:
            print(f"distance, {label:6} median {statistics.median(distances):.1f} um, "
                  f"90% {distances[int(0.9 * len(distances))]:.1f} um, largest {distances[-1]:.1f} um "
                  f"({len(distances)} of {len(names)} cells have old neighbours)")

if __name__ == "__main__":
    main()
