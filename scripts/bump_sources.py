#!/usr/bin/env python3
"""Write the top's feed points on M9 as the [power] table of its sign-off configuration."""

import argparse

# BUMP PATTERN
# VDD and VSS bumps each on a 40 um grid, staggered by 20 um in both axes,
# on the M9 straps of VSS and VDD pairs (VSS at 5.08 + 10m um, VDD 4.8 um
# east of it).
PITCH = 40.0
RAILS = {"VDD": (9.88, 23.0), "VSS": (25.08, 43.0)}

# Each 16 x 16 um bump pad joins its own strap through vias along the 16 um
# under it, taken as nine points 2 um apart.
POINT_OFFSETS = tuple(float(offset) for offset in range(-8, 9, 2))


def sites(first_x, first_y, width, height, margin):
    x = first_x
    while x <= width - margin:
        y = first_y
        while y + max(POINT_OFFSETS) <= height - margin:
            yield x, y
            y += PITCH
        x += PITCH


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("width", type=float)
    parser.add_argument("height", type=float)
    parser.add_argument("--margin", type=float, default=1.08, help="core margin in um")
    args = parser.parse_args()

    print("[power]")
    for rail, (first_x, first_y) in RAILS.items():
        points = [f'["M9", {x:.2f}, {y + offset:.2f}]'
                  for x, y in sites(first_x, first_y, args.width, args.height, args.margin)
                  for offset in POINT_OFFSETS]
        print(f"sources.{rail} = [")
        for start in range(0, len(points), 4):
            print("    " + ", ".join(points[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
