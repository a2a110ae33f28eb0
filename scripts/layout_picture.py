#!/usr/bin/env python3
"""Draw the top's placed layout as a small PNG: partitions, their SRAMs, the keep-out, the top's cells and the spare modules."""

import argparse
import re
import struct
import zlib

COLOURS = {
    "background": (20, 20, 28),
    "die": (90, 90, 110),
    "cell": (70, 140, 90),
    "slice": (60, 90, 160),
    "peak": (150, 90, 160),
    "sram": (230, 160, 60),
    "keepout": (200, 60, 60),
    "blocked": (110, 50, 50),
    "spare": (250, 240, 80),
    "used": (40, 230, 240),
    "edge": (235, 235, 235),
}


def read_def(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(v) / unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    components = []
    for match in re.finditer(r"- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        components.append((match[1].replace("\\", ""), match[2], int(match[3]) / unit, int(match[4]) / unit, match[5]))
    blockages = [tuple(int(v) / unit for v in m.groups()) for m in re.finditer(
        r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    return die, components, blockages


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match[2])
            if size:
                sizes[match[1]] = (float(size[1]), float(size[2]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def")
    parser.add_argument("slice_def")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--peak-def", help="the peak partition's DEF, for its spare modules")
    parser.add_argument("--used", help="spares that a change has taken, one name a line")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    arguments = parser.parse_args()

    die, components, blockages = read_def(arguments.top_def)
    _, slice_components, _ = read_def(arguments.slice_def)
    sizes = lef_sizes(arguments.lef)
    scale = arguments.scale
    width, height = int(die[2] * scale) + 1, int(die[3] * scale) + 1
    pixels = [[COLOURS["background"]] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour, border=None):
        left, right = max(0, int(x0 * scale)), min(width - 1, int(x1 * scale))
        bottom, top = max(0, int(y0 * scale)), min(height - 1, int(y1 * scale))
        for row in range(bottom, top + 1):
            line = pixels[height - 1 - row]
            for column in range(left, right + 1):
                edge = row in (bottom, top) or column in (left, right)
                line[column] = border if border and edge else colour

    fill(0, 0, die[2], die[3], COLOURS["background"], COLOURS["die"])

    # TOP CELLS
    # Fill and taps are left out; every other cell is one dot.
    for name, master, x, y, _ in components:
        if master in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")) or name.startswith("spare_m"):
            continue
        fill(x, y, x + 0.5, y + 0.27, COLOURS["cell"])

    # PARTITIONS AND SRAMS
    srams = [(x, y, master) for name, master, x, y, _ in slice_components if master.startswith("fakeram")]
    for name, master, x, y, _ in components:
        if master not in sizes:
            continue
        w, h = sizes[master]
        kind = "slice" if master == "fsc_slice" else "peak"
        fill(x, y, x + w, y + h, COLOURS[kind], COLOURS["edge"])
        if kind == "slice":
            for sx, sy, sram in srams:
                sw, sh = sizes.get(sram, (16.72, 84.0))
                fill(x + sx, y + sy, x + sx + sw, y + sy + sh, COLOURS["sram"], COLOURS["edge"])

    # KEEP-OUT
    # The rows that the spares leave beyond reach are blocked one row at a time.
    for x0, y0, x1, y1 in blockages:
        if y1 - y0 < 1.0:
            fill(x0, y0, x1, y1, COLOURS["blocked"])
        else:
            fill(x0, y0, x1, y1, COLOURS["keepout"], COLOURS["edge"])

    # SPARE MODULES
    # Each module is drawn as a 3 um square at its first cell, so that it shows.
    def modules(items):
        corners = {}
        for name, master, x, y, _ in items:
            match = re.match(r"(spare_m\d+)_", name)
            if match:
                cx, cy = corners.get(match[1], (x, y))
                corners[match[1]] = (min(cx, x), min(cy, y))
        return corners
    taken = set()
    if arguments.used:
        taken = {re.match(r"(spare_m\d+)_", name)[1] for name in open(arguments.used).read().split()}
    for module, (x, y) in modules(components).items():
        fill(x, y, x + 3.0, y + 3.0, COLOURS["used" if module in taken else "spare"])
    inside = {"fsc_slice": list(modules(slice_components).values())}
    if arguments.peak_def:
        inside["fsc_peak"] = list(modules(read_def(arguments.peak_def)[1]).values())
    for name, master, x, y, _ in components:
        for sx, sy in inside.get(master, []):
            fill(x + sx, y + sy, x + sx + 3.0, y + sy + 3.0, COLOURS["spare"])

    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) + \
        chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(arguments.output, "wb").write(png)


if __name__ == "__main__":
    main()
