#!/usr/bin/env python3
"""Write a copy of a GDS with one box added to the top cell on one layer."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", required=True, help="layer/datatype, such as 30/0")
    parser.add_argument("--box", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="in um")
    arguments = parser.parse_args()
    match = re.fullmatch(r"(\d+)/(\d+)", arguments.layer)
    if not match:
        sys.exit(f"layer {arguments.layer} is not layer/datatype")
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"{arguments.gds} has no cell {arguments.top}")
    layer = layout.layer(int(match[1]), int(match[2]))
    top.shapes(layer).insert(db.DBox(*arguments.box))
    layout.write(arguments.out)
    print(f"planted {arguments.layer} box {' '.join(map(str, arguments.box))} um in {arguments.out}")
    return 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
