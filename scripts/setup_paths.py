#!/usr/bin/env python3
"""Compare the worst setup paths of sign-off timing runs side by side."""

import argparse
import collections
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# CELL CLASSES
# Hold repair names its buffers hold*, and design repair and timing repair
# name theirs after the move that made them. Port buffers are kept apart.
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "load_slew", "max_length", "max_cap", "place", "repair", "fanout")
PORT_PREFIXES = ("input", "output")
VT_SUFFIX = (("_SL", "SL"), ("_L", "L"), ("_R", "R"))


def vt_of(cell):
    for suffix, label in VT_SUFFIX:
        if cell.endswith(suffix):
            return label
    return "macro"


def prefix_of(instance):
    leaf = instance.split("/")[-1].split(".")[-1]
    match = re.match(r"^([a-z_]+?)_?\d+$", leaf)
    return match.group(1) if match else ""


def is_hold(instance, cell):
    return cell.startswith("HB") or prefix_of(instance) == "hold"


# STA FACTS
def read_facts(path):
    facts = {"slack": [], "sink": {}, "cells": {}, "worst": {}}
    with open(path) as handle:
        for line in handle:
            row = line.rstrip("\n").split("\t")
            kind = row[0]
            if kind == "slack" and row[1] == "max":
                facts["slack"].append({"role": row[2], "port": row[3] == "1", "slack": float(row[4]),
                                       "end": row[5], "start": row[6] if len(row) > 6 else ""})
            elif kind == "sink":
                facts["sink"][row[2]] = float(row[3])
            elif kind == "cell":
                facts["cells"][row[1]] = row[3:]
            elif kind == "worst":
                facts["worst"][row[1]] = float(row[2])
    facts["slack"].sort(key=lambda item: item["slack"])
    return facts


def design_mix(facts):
    counts = collections.Counter()
    for cell, instances in facts["cells"].items():
        if cell.startswith(("FILLER", "TAPCELL", "DECAP", "TIE")):
            continue
        counts["cells"] += len(instances)
        counts[vt_of(cell)] += len(instances)
        for instance in instances:
            if is_hold(instance, cell):
                counts["hold"] += 1
            if cell.startswith("HB"):
                counts["HB"] += 1
    return counts


# PATH REPORTS
LINE = re.compile(r"^\s*(?P<fanout>\d+)?\s+(?:(?P<cap>-?[\d.]+)\s+)?(?:(?P<slew>-?[\d.]+)\s+)?"
                  r"(?P<delay>-?[\d.]+)\s+(?P<time>-?[\d.]+)\s+(?:(?P<edge>[\^v])\s+)?(?P<text>.+?)\s*$")
PIN = re.compile(r"^(?P<pin>\S+) \((?P<cell>[^)]+)\)$")


def parse_lines(block):
    rows = []
    for raw in block:
        if set(raw.strip()) <= {"-"}:
            continue
        match = LINE.match(raw)
        if not match:
            continue
        row = match.groupdict()
        row["delay"] = float(row["delay"])
        row["time"] = float(row["time"])
        pin = PIN.match(row["text"])
        row["pin"] = pin.group("pin") if pin else None
        row["cell"] = pin.group("cell") if pin else None
        rows.append(row)
    return rows


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_paths(path):
    text = Path(path).read_text()
    paths = []
    for chunk in re.split(r"(?=^Startpoint: )", text, flags=re.M)[1:]:
        start = re.search(r"^Startpoint: (\S+)", chunk, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", chunk, re.M).group(1)
        group = re.search(r"^Path Group: (.+)$", chunk, re.M).group(1).strip()
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \(", chunk, re.M)
        if not slack:
            continue
        lines = chunk.splitlines()
        arrival_at = next(index for index, line in enumerate(lines) if line.strip().endswith("data arrival time"))
        required_at = next(index for index, line in enumerate(lines)
                           if line.strip().endswith("data required time"))
        launch = parse_lines(lines[:arrival_at])
        capture = parse_lines(lines[arrival_at + 1:required_at])
        paths.append(anatomy(start, end, group, float(slack.group(1)), launch, capture))
    return paths


def anatomy(start, end, group, slack, launch, capture):
    # The data path begins at the launch register's output or, for an input
    # port, at the external delay, whose clock part is the reference pin.
    first = None
    for index, row in enumerate(launch):
        if row["text"] == "input external delay":
            first = index
            launch_latency = launch[index - 1]["time"] if index else 0.0
            break
        if row["pin"] and instance_of(row["pin"]) == start and row["fanout"]:
            first = index
            launch_latency = launch[index - 1]["time"]
            break
    if first is None:
        raise ValueError(f"no launch found for {start}")
    # A max delay path without clock latency has no capture clock path.
    edge = capture[0]["time"]
    capture_pin = next((row for row in reversed(capture) if row["pin"]), None)
    capture_latency = capture_pin["time"] - edge if capture_pin else None
    extras = {row["text"]: row["delay"] for row in capture if not row["pin"]}

    data = launch[first:]
    with_inputs = any(row["pin"] and not row["fanout"] and row is not data[-1] for row in data)
    cells = collections.Counter()
    cell_delay = wire_delay = external = load = 0.0
    depth = hold = repair = ports = 0
    for row in data:
        if row["text"] == "input external delay":
            external += row["delay"]
            continue
        if not row["pin"]:
            continue
        if row["fanout"] or row["cell"] in ("in", "out"):
            cell_delay += row["delay"]
            load += float(row["cap"] or 0.0)
            if row["cell"] in ("in", "out"):
                continue
            instance = instance_of(row["pin"])
            cells[vt_of(row["cell"])] += 1
            if instance == start:
                continue
            depth += 1
            if is_hold(instance, row["cell"]):
                hold += 1
            elif prefix_of(instance) in REPAIR_PREFIXES:
                repair += 1
            elif prefix_of(instance) in PORT_PREFIXES:
                ports += 1
        else:
            wire_delay += row["delay"]
    return {
        "start": start, "end": end, "group": group, "slack": slack, "arrival": data[-1]["time"],
        "launch": launch_latency, "capture": capture_latency,
        "skew": None if capture_latency is None else capture_latency - launch_latency,
        "depth": depth, "cell": cell_delay, "load": load, "wire": wire_delay if with_inputs else None,
        "external": external, "hold": hold, "repair": repair, "ports": ports, "vt": cells,
        "uncertainty": -extras.get("clock uncertainty", 0.0), "crpr": extras.get("clock reconvergence pessimism", 0.0),
        "setup": -extras.get("library setup time", 0.0),
    }


# RETIMING
# The sign-off run's own timing script names the Liberty files (its patched
# copies among them), the database and the SPEF that it timed, so they are
# taken from there rather than from the project's settings.
def retime(folder, mode, corner, work, count, ends=()):
    timing = Path(folder) / "timing" / mode / corner
    script = (timing / "sta.tcl").read_text()
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M).group(1)
    libs = re.findall(r'"([^"]+)"', libs)
    odb = re.search(r'^set ::so::odb "([^"]+)"', script, re.M).group(1)
    spef = re.search(r'^set ::so::spef "([^"]*)"', script, re.M).group(1)
    out = Path(work) / ("setup_ends.rpt" if ends else "setup_detail.rpt")
    out.parent.mkdir(parents=True, exist_ok=True)
    asked = Path(work) / "setup_ends.lst"
    if ends:
        if asked.exists() and asked.read_text() != "\n".join(ends):
            out.unlink(missing_ok=True)
        asked.write_text("\n".join(ends))
    if out.exists() and out.stat().st_mtime > (timing / "sta.tsv").stat().st_mtime:
        return out
    env = dict(os.environ, PATHS_LIBS=" ".join(libs), PATHS_ODB=odb, PATHS_SPEF=spef,
               PATHS_SDC=str(timing / "effective.sdc"), PATHS_OUT=str(out), PATHS_COUNT=str(count),
               PATHS_TO=" ".join(ends))
    with open(out.with_suffix(".log"), "w") as log:
        subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(HERE / "worst_paths.tcl")],
                       env=env, stdout=log, stderr=subprocess.STDOUT, check=True)
    return out


# TABLES
def short(name, width):
    name = re.sub(r"\$_[A-Z_]+_$", "", name.replace("$_DFF_P_", "").replace("$_DFFE_PP_", ""))
    return name if len(name) <= width else "..." + name[-(width - 3):]


def ps(value, signed=False):
    if value is None:
        return "n/a"
    return f"{value * 1000:+.1f}" if signed else f"{value * 1000:.1f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def vt_text(counts):
    total = sum(counts.values()) or 1
    return "/".join(f"{counts.get(label, 0)}" for label in ("SL", "L", "R")) + f" ({100 * counts.get('SL', 0) / total:.0f}%)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER, a sign-off output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--retime", metavar="DIR", help="time each run again into DIR/LABEL for wire delay")
    parser.add_argument("--to", action="append", default=[], metavar="PIN",
                        help="compare the worst path to this endpoint pin instead (needs --retime; repeatable)")
    parser.add_argument("--width", type=int, default=44, help="longest register name in the tables")
    args = parser.parse_args()

    runs = []
    for item in args.runs:
        label, folder = item.split("=", 1)
        timing = Path(folder) / "timing" / args.mode / args.corner
        facts = read_facts(timing / "sta.tsv")
        report = timing / "setup.rpt"
        if args.to and not args.retime:
            sys.exit("--to needs --retime")
        if args.retime:
            report = retime(folder, args.mode, args.corner, Path(args.retime) / label, args.count, args.to)
        paths = sorted(read_paths(report), key=lambda path: path["slack"])[:args.count]
        if args.to:
            order = {pin: index for index, pin in enumerate(args.to)}
            paths.sort(key=lambda path: order.get(path["end"] + "/D", len(order)))
        worst = facts["worst"]["max"]
        if paths and not args.to and abs(paths[0]["slack"] - worst) > 0.0005:
            sys.exit(f"{label}: the report's worst path {paths[0]['slack']:.4f} ns is not sign-off's {worst:.4f} ns")
        runs.append((label, folder, facts, paths))

    for label, folder, facts, paths in runs:
        mix = design_mix(facts)
        others = {}
        for mode in ("func", "shift"):
            tsv = Path(folder) / "timing" / mode / args.corner / "sta.tsv"
            if tsv.exists() and mode != args.mode:
                others[mode] = read_facts(tsv)["worst"]["max"]
        latencies = list(facts["sink"].values())
        near = sum(1 for item in facts["slack"] if item["role"] == "setup" and item["slack"] < facts["worst"]["max"] + 0.010)
        print(f"{label}: worst setup {ps(facts['worst']['max'], True)} ps ({args.mode} {args.corner})"
              + "".join(f", {mode} {ps(value, True)} ps" for mode, value in others.items())
              + f"; {near} endpoints within 10 ps of it")
        ranks = [item["slack"] for item in facts["slack"] if item["role"] == "setup"]
        print("  endpoint slack by rank: " + ", ".join(f"{rank} {ps(ranks[rank - 1], True)}"
                                                     for rank in (1, 10, 100, 1000) if rank <= len(ranks)) + " ps")
        print(f"  register clock latency mean {ps(statistics.mean(latencies))} ps, range {ps(min(latencies))}"
              f" to {ps(max(latencies))} ps over {len(latencies)} sinks")
        print(f"  cells {mix['cells']}, SLVT {100 * mix['SL'] / mix['cells']:.1f}%, LVT {100 * mix['L'] / mix['cells']:.1f}%,"
              f" RVT {100 * mix['R'] / mix['cells']:.1f}%, hold cells {mix['hold']} (HB {mix['HB']})")
    print()

    header = ["#", "run", "startpoint", "endpoint", "group", "slack"]
    rows = []
    for rank in range(args.count):
        for label, _, _, paths in runs:
            if rank < len(paths):
                path = paths[rank]
                rows.append([rank + 1, label, short(path["start"], args.width), short(path["end"], args.width),
                             path["group"], ps(path["slack"], True)])
    print(rst_table(header, rows))
    print()

    header = ["#", "run", "arrival", "launch", "capture", "skew", "CRPR", "setup", "depth", "cell", "load", "wire", "ext",
              "hold", "repair", "port", "SL/L/R"]
    rows = []
    for rank in range(args.count):
        for label, _, _, paths in runs:
            if rank < len(paths):
                path = paths[rank]
                rows.append([rank + 1, label, ps(path["arrival"]), ps(path["launch"]), ps(path["capture"]),
                             ps(path["skew"], True), ps(path["crpr"]), ps(path["setup"]), path["depth"], ps(path["cell"]),
                             f"{path['load']:.1f}", ps(path["wire"]),
                             ps(path["external"]), path["hold"], path["repair"], path["ports"], vt_text(path["vt"])])
    print(rst_table(header, rows))
    print()

    header = ["run", "slack", "arrival", "launch", "capture", "skew", "CRPR", "depth", "cell", "wire", "hold", "repair",
              "SL share"]
    rows = []
    for label, _, _, paths in runs:
        def mean(key):
            values = [path[key] for path in paths if path[key] is not None]
            return statistics.mean(values) if values else None

        wires = [path["wire"] for path in paths if path["wire"] is not None]
        vt = sum((path["vt"] for path in paths), collections.Counter())
        rows.append([label, ps(mean("slack"), True), ps(mean("arrival")), ps(mean("launch")), ps(mean("capture")),
                     ps(mean("skew"), True), ps(mean("crpr")), f"{mean('depth'):.1f}", ps(mean("cell")),
                     ps(statistics.mean(wires)) if wires else "n/a", f"{mean('hold'):.1f}", f"{mean('repair'):.1f}",
                     f"{100 * vt['SL'] / max(1, sum(vt.values())):.0f}%"])
    print(f"Means over the {args.count} worst paths (ps):")
    print()
    print(rst_table(header, rows))


if __name__ == "__main__":
    main()
