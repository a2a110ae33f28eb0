#!/usr/bin/env python3
"""Locate the worst static IR drop of sign-off ir runs and what draws current there."""

import argparse
import collections
import csv
import re
from pathlib import Path

CLOCK_PREFIXES = ("clkbuf", "clkload", "sram_clock")


# LAYOUT
def read_def(path):
    text = Path(path).read_text()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", body, re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place:
            cells[match.group(1).replace("\\", "")] = (match.group(2), int(place.group(1)) / scale,
                                                       int(place.group(2)) / scale)
    straps = collections.defaultdict(list)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    for net in re.finditer(r"^\s*- (\S+)(.*?);\s*$", special, re.S | re.M):
        for stripe in re.finditer(r"(M\d+) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", net.group(2)):
            layer, width, x0, y0, x1, y1 = stripe.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps[net.group(1)].append((layer, int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale))
    return cells, straps


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", Path(lef).read_text(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# RESULTS
def read_power(path):
    with open(path) as handle:
        return {row["instance"]: float(row["total_w"]) for row in csv.DictReader(handle, delimiter="\t")}


def read_drops(path, net, volts):
    nodes = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = volts - voltage if net != "VSS" else voltage
            nodes.append((drop, row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"])))
    nodes.sort(reverse=True)
    return nodes


def vertical_straps(straps, net, layer):
    return sorted({x0 for name, x0, y0, x1, y1 in straps.get(net, []) if name == layer and x0 == x1 and y1 - y0 > 20})


def window_power(cells, power, box):
    x0, y0, x1, y1 = box
    inside = [(power.get(name, 0.0), name, master, x, y) for name, (master, x, y) in cells.items()
              if x0 <= x < x1 and y0 <= y < y1]
    inside.sort(reverse=True)
    return inside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER, a sign-off output folder with ir/ and power/")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--strap-layer", default="M5")
    parser.add_argument("--rows", type=float, default=0.54, help="half height of the window around a spot (um)")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    runs = []
    for item in args.runs:
        label, folder = item.split("=", 1)
        folder = Path(folder)
        cells, straps = read_def(folder / "layout" / "final.def")
        power = read_power(folder / "power" / "instances.tsv")
        drops = {net: read_drops(folder / "ir" / f"{net}.voltage.csv", net, args.volts) for net in ("VDD", "VSS")}
        runs.append((label, cells, straps, power, drops))

    spots = []
    for label, cells, straps, power, drops in runs:
        total = sum(power.values())
        clock = sum(value for name, value in power.items() if name.startswith(CLOCK_PREFIXES))
        print(f"{label}: power {1000 * total:.2f} mW, clock buffers {1000 * clock:.3f} mW")
        for net, nodes in drops.items():
            drop, name, x, y = nodes[0]
            lines = vertical_straps(straps, net, args.strap_layer)
            left = max((line for line in lines if line <= x), default=None)
            right = min((line for line in lines if line > x), default=None)
            over = sum(1 for node in nodes if node[0] > 0.002)
            mean = sum(node[0] for node in nodes) / len(nodes)
            master = cells.get(name, ("?",))[0]
            print(f"  {net}: worst {1000 * drop:.2f} mV ({100 * drop / args.volts:.3f}%) at {name} ({master})"
                  f" ({x:.2f}, {y:.2f}); {args.strap_layer} straps at {left} and {right};"
                  f" mean {1000 * mean:.3f} mV, {over} nodes over 2 mV")
            for macro, (mmaster, mx, my) in cells.items():
                if mmaster not in sizes:
                    continue
                width, height = sizes[mmaster]
                dx = max(mx - x, 0, x - (mx + width))
                dy = max(my - y, 0, y - (my + height))
                if dx < 5 and dy < 5:
                    print(f"    {dx:.2f} um east or west and {dy:.2f} um north or south of {macro}"
                          f" ({mx:.2f} to {mx + width:.2f}, {my:.2f} to {my + height:.2f})")
            spots.append((label, net, x, y, left, right))

    # Each run is read in every run's worst windows, so the same place is compared.
    print()
    for spot_label, net, x, y, left, right in spots:
        box = (left if left is not None else x - 5.4, y - args.rows, right if right is not None else x + 5.4, y + args.rows)
        print(f"window of {spot_label} {net} worst: x {box[0]:.2f} to {box[2]:.2f}, y {box[1]:.2f} to {box[3]:.2f}")
        for label, cells, straps, power, drops in runs:
            inside = window_power(cells, power, box)
            used = sum(value for value, *_ in inside)
            clocks = [entry for entry in inside if entry[1].startswith(CLOCK_PREFIXES)]
            worst = max((node[0] for node in drops[net] if box[0] <= node[2] < box[2] and box[1] <= node[3] < box[3]),
                        default=0.0)
            print(f"  {label}: {1000 * worst:.2f} mV worst {net}, {1e6 * used:.1f} uW in {len(inside)} cells,"
                  f" clock buffers {len(clocks)} ({1e6 * sum(entry[0] for entry in clocks):.1f} uW)")
            for value, name, master, cx, cy in inside[:4]:
                print(f"    {1e6 * value:6.1f} uW  {name} ({master}) at ({cx:.2f}, {cy:.2f})")


if __name__ == "__main__":
    main()
