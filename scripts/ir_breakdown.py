#!/usr/bin/env python3
"""Break the top's IR drop down by grid level, from the sign-off run's current file."""

import argparse
import collections
import csv
import heapq
import re
import sys

# GRID
# Sheet resistance (ohm/sq) and via resistance (ohm a cut) as the sign-off
# run set them, and the strap width of each layer from its grid (--width
# overrides one, such as the partitions' pin straps).
SHEET = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.38,
         "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {("M1", "M2"): 17.2, ("M2", "M3"): 17.2, ("M3", "M4"): 17.2, ("M4", "M5"): 11.8,
       ("M5", "M6"): 11.8, ("M6", "M7"): 8.2, ("M7", "M8"): 8.2, ("M8", "M9"): 6.3}
WIDTH = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.12, "M6": 0.288,
         "M7": 0.544, "M8": 0.6, "M9": 1.6}


def read_edges(path):
    edges = collections.defaultdict(list)
    with open(path) as handle:
        rows = csv.reader(handle)
        next(rows)
        for row in rows:
            one = (row[0], round(float(row[1]), 4), round(float(row[2]), 4))
            two = (row[3], round(float(row[4]), 4), round(float(row[5]), 4))
            current = float(row[6])
            if one[0] == two[0]:
                length = abs(one[1] - two[1]) + abs(one[2] - two[2])
                ohms = SHEET[one[0]] * length / WIDTH[one[0]]
            else:
                ohms = CUT[tuple(sorted((one[0], two[0]), key=lambda layer: int(layer[1:])))]
            drop = abs(current) * ohms
            edges[one].append((two, drop))
            edges[two].append((one, drop))
    return edges


def potentials(edges, sources):
    # The drop to a node is the smallest sum of edge drops from a source.
    # With the solver's currents the sums agree along every path, so the
    # smallest is the node's drop within the error of the widths above. Each
    # node keeps the neighbour it was reached from.
    drop = {}
    parent = {}
    queue = [(0.0, node, ()) for node in sources]
    heapq.heapify(queue)
    while queue:
        value, node, before = heapq.heappop(queue)
        if node in drop:
            continue
        drop[node] = value
        parent[node] = before or None
        for other, step in edges[node]:
            if other not in drop:
                heapq.heappush(queue, (value + step, other, node))
    return drop, parent


def stage_of(one, two):
    if one[0] == two[0]:
        return f"{one[0]} wire"
    low, high = sorted((one[0], two[0]), key=lambda layer: int(layer[1:]))
    return f"{low}-{high} via"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("current_file")
    parser.add_argument("--sources", required=True, help="sign-off configuration with the [power] sources")
    parser.add_argument("--rail", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--box", action="append", default=[], metavar="NAME:X0,Y0,X1,Y1",
                        help="a partition outline; its pins are the nodes of its pin layer inside it")
    parser.add_argument("--pin-layer", action="append", default=[], metavar="NAME:LAYER")
    parser.add_argument("--width", action="append", default=[], metavar="LAYER=UM")
    arguments = parser.parse_args()
    for item in arguments.width:
        layer, value = item.split("=")
        WIDTH[layer] = float(value)

    text = open(arguments.sources).read()
    block = re.search(rf"sources\.{arguments.rail} = \[(.*?)\n\]", text, re.S)
    if not block:
        sys.exit(f"no sources for {arguments.rail} in {arguments.sources}")
    points = [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', block[1])]

    edges = read_edges(arguments.current_file)
    m9 = [node for node in edges if node[0] == "M9"]
    sources = [node for node in m9 if any(abs(node[1] - x) <= 0.8 and abs(node[2] - y) <= 1.0 for x, y in points)]
    if not sources:
        sys.exit("no M9 node lies at a source point")
    drop, parent = potentials(edges, sources)
    unreached = len(edges) - len(drop)

    layers = dict(item.split(":") for item in arguments.pin_layer)
    print(f"{arguments.rail}: {len(edges)} nodes, {len(sources)} source nodes, {unreached} not reached")
    for item in arguments.box:
        name, box = item.split(":")
        x0, y0, x1, y1 = (float(value) for value in box.split(","))
        layer = layers[name]
        pins = [node for node in drop if node[0] == layer and x0 <= node[1] <= x1 and y0 <= node[2] <= y1]
        if not pins:
            sys.exit(f"{name}: no {layer} node inside its outline")
        worst = max(pins, key=drop.get)

        # The path from the worst pin back to its feed point, summed by stage.
        stages = collections.OrderedDict()
        node = worst
        while parent[node] is not None:
            before = parent[node]
            stage = stage_of(before, node)
            stages[stage] = stages.get(stage, 0.0) + drop[node] - drop[before]
            node = before
        total = drop[worst]
        parts = ", ".join(f"{stage} {1e3 * value:.2f}" for stage, value in reversed(stages.items()) if value > 5e-5)
        print(f"{name}: {1e3 * total:.2f} mV ({100 * total / arguments.supply:.2f}%) at {layer} ({worst[1]}, {worst[2]}),"
              f" from the feed point at ({node[1]}, {node[2]}): {parts}")
    worst_any = max(drop.values())
    print(f"worst node: {1e3 * worst_any:.2f} mV ({100 * worst_any / arguments.supply:.2f}%)")


if __name__ == "__main__":
    main()
