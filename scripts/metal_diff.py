#!/usr/bin/env python3
"""Cells, nets and masks that differ between two routed DEFs of one design."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


# DEF READING
def sections(path):
    text = Path(path).read_text()
    found = {}
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def entries(body):
    for item in re.split(r"\n\s*-\s+", "\n" + body):
        item = item.strip()
        if item:
            yield item.rstrip(";").strip()


def via_layers(tech_lef, via_section):
    layers = {}
    text = Path(tech_lef).read_text()
    for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.S | re.M):
        layers[match.group(1)] = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)))
    for item in entries(via_section):
        name = item.split()[0]
        named = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", item)
        if named:
            layers[name] = list(named.groups())
        else:
            layers[name] = sorted(set(re.findall(r"\+ RECT (\S+)", item)))
    return layers


def components(body):
    cells = {}
    for item in entries(body):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", item)
        cells[words[0]] = (words[1], place.groups() if place else None)
    return cells


# A net's wiring as a set of statements, each with the layers it draws on.
def nets(body, vias):
    result = {}
    for item in entries(body):
        name = item.split()[0]
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])))
        routing = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s(.*)", item, re.S)
        statements = Counter()
        if routing:
            for statement in re.split(r"\s+NEW\s+", routing.group(1)):
                statement = " ".join(statement.split())
                statement = re.sub(r"\s*\+ USE \S+.*$", "", statement)
                if statement:
                    statements[statement] += 1
        result[name] = (pins, statements)
    return result


def statement_layers(statement, vias):
    words = statement.split()
    layer = words[0]
    layers = set()
    points = len(re.findall(r"\(", statement)) - len(re.findall(r"RECT \(", statement))
    if points >= 2 or "RECT" in statement:
        layers.add(layer)
    for word in words[1:]:
        if word in vias:
            layers.update(vias[word])
    if not layers:
        layers.add(layer)
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--list", type=int, default=40, help="nets to list by name")
    parser.add_argument("--expect-nets", help="file of the nets the change may reroute, one a line")
    parser.add_argument("--allow-masks", help="the layers that the change may touch, as M1,V1,M2; "
                        "another changed layer or a net rerouted beyond --expect-nets then fails")
    arguments = parser.parse_args()

    first = sections(arguments.before)
    second = sections(arguments.after)
    vias = via_layers(arguments.tech_lef, first["VIAS"] + second["VIAS"])

    # CELLS
    cells_before = components(first["COMPONENTS"])
    cells_after = components(second["COMPONENTS"])
    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    resized = sorted(name for name in cells_before.keys() & cells_after.keys()
                     if cells_before[name][0] != cells_after[name][0])
    moved = sorted(name for name in cells_before.keys() & cells_after.keys()
                   if cells_before[name][1] != cells_after[name][1])

    # SUPPLY WIRING
    supply_same = first["SPECIALNETS"] == second["SPECIALNETS"]

    # SIGNAL NETS
    nets_before = nets(first["NETS"], vias)
    nets_after = nets(second["NETS"], vias)
    new_nets = sorted(set(nets_after) - set(nets_before))
    gone_nets = sorted(set(nets_before) - set(nets_after))
    reconnected = []
    rerouted = []
    layer_changes = defaultdict(lambda: [0, 0])
    for name in sorted(nets_before.keys() | nets_after.keys()):
        pins_before, wires_before = nets_before.get(name, ((), Counter()))
        pins_after, wires_after = nets_after.get(name, ((), Counter()))
        if pins_before != pins_after:
            reconnected.append(name)
        if wires_before != wires_after:
            rerouted.append(name)
            for statement in (wires_before - wires_after):
                for layer in statement_layers(statement, vias):
                    layer_changes[layer][0] += 1
            for statement in (wires_after - wires_before):
                for layer in statement_layers(statement, vias):
                    layer_changes[layer][1] += 1

    def order(layer):
        match = re.match(r"([A-Za-z]+)(\d+)", layer)
        return (int(match.group(2)), match.group(1) == "V") if match else (99, False)

    masks = sorted(layer_changes, key=order)
    lines = [
        f"before                {arguments.before}",
        f"after                 {arguments.after}",
        f"cells added           {len(added)}",
        f"cells removed         {len(removed)}",
        f"cells resized         {len(resized)}",
        f"cells moved           {len(moved)}",
        f"supply wiring         {'same' if supply_same else 'CHANGED'}",
        f"nets new              {len(new_nets)}",
        f"nets gone             {len(gone_nets)}",
        f"nets reconnected      {len(reconnected)}",
        f"nets rerouted         {len(rerouted)} (new nets included)",
        f"masks changed         {len(masks)}: {' '.join(masks) if masks else 'none'}",
        "",
        "layer   statements removed   added",
    ]
    for layer in masks:
        lines.append(f"{layer:7s} {layer_changes[layer][0]:18d} {layer_changes[layer][1]:7d}")
    lines.append("")
    unexpected = []
    if arguments.expect_nets:
        expected = set(Path(arguments.expect_nets).read_text().split())
        unexpected = [name for name in rerouted if name not in expected]
        lines.append(f"rerouted beyond the change's nets: {len(unexpected)}")
        lines += [f"  beyond {name}" for name in unexpected[:arguments.list]]
    lines += [f"rerouted {name}" for name in rerouted[:arguments.list]]
    lines += [f"added {name}" for name in added[:arguments.list]]
    lines += [f"removed {name}" for name in removed[:arguments.list]]
    lines += [f"resized {name}" for name in resized[:arguments.list]]
    lines += [f"moved {name}" for name in moved[:arguments.list]]
    failed = bool(added or removed or resized or moved or not supply_same or gone_nets)
    if arguments.allow_masks is not None:
        allowed = set(arguments.allow_masks.split(","))
        beyond = [layer for layer in masks if layer not in allowed]
        lines.append(f"masks beyond {arguments.allow_masks}: {' '.join(beyond) if beyond else 'none'}")
        failed = failed or bool(beyond) or bool(unexpected)
    print("\n".join(lines))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
