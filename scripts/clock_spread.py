#!/usr/bin/env python3
"""Register clock arrival inside a partition, from its timing views.

For each view named, prints the clock pin's min_clock_tree_path and
max_clock_tree_path (rising edge, at the sharpest clock slew of the table),
their spread, and the mean latency that the view's .latency file gives. A
view without both arcs, or a table that does not parse, fails.

    clock_spread.py VIEW.lib [VIEW.lib ...]
"""
import os
import re
import sys

ARC = re.compile(r'timing_type\s*:\s*(min_clock_tree_path|max_clock_tree_path)\s*;'
                 r'.*?cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([^"]*)"', re.S)


def main(paths):
    if not paths:
        print(__doc__)
        return 2
    print(f'{"view":<24} {"min_ps":>8} {"max_ps":>8} {"spread":>8} {"mean_ps":>8}')
    for path in paths:
        with open(path) as source:
            text = source.read()
        arcs = {}
        for match in ARC.finditer(text):
            arcs[match.group(1)] = float(match.group(2).split(',')[0])
        if set(arcs) != {'min_clock_tree_path', 'max_clock_tree_path'}:
            print(f'FAIL: {path}: no min and max clock tree path')
            return 1
        latency_file = path[:-len('.lib')] + '.latency'
        mean = '-'
        if os.path.exists(latency_file):
            with open(latency_file) as source:
                mean = f'{float(source.read().strip()):.1f}'
        low, high = arcs['min_clock_tree_path'], arcs['max_clock_tree_path']
        print(f'{os.path.basename(path)[:-4]:<24} {low:>8.1f} {high:>8.1f} {high - low:>8.1f} {mean:>8}')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
