#!/usr/bin/env python3
"""Hold delay cells of the whole design, from each level's count.

Reads the reports that flow/hold_cells.tcl writes for fsc_slice, fsc_peak and
fsc_top, counts the whole design with every slice placement (the top places
fsc_slice four times), prints one table and fails when a count is over its
limit. Every report must end on its total line, and every group line must
parse: a report that is missing, cut short or unread fails the check.

    hold_cells_check.py --report slice=R --report peak=R --report top=R
                        [--slices 4] [--max LEVEL=N ...] [--max design=N]
"""
import argparse
import re
import sys

GROUP = re.compile(r'^(?P<group>.+?)\s+(?P<cells>\d+)\s+(?P<area>[0-9.]+)\s+(?P<ends>\d+)\s+'
                   r'(?P<laid>\S+)\s+(?P<without>\S+)\s+(?P<failing>\d+)\s+(?P<launch>\S+)\s+'
                   r'(?P<capture>\S+)\s+(?P<required>\S+)\s+(?P<start>\S+)$')
TOTAL = re.compile(r'^total\s+(?P<cells>\d+)\s+(?P<area>[0-9.]+)$')


def read_report(path):
    """Returns (groups, cells, area); raises ValueError on anything unread."""
    groups = []
    total = None
    header = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip('\n')
            if not line.strip() or line.startswith('#'):
                continue
            if line.startswith('group '):
                header = True
                continue
            match = TOTAL.match(line)
            if match:
                total = (int(match['cells']), float(match['area']))
                continue
            match = GROUP.match(line)
            if not match or not header or total is not None:
                raise ValueError(f'{path}:{number}: line not read: {line!r}')
            groups.append((match['group'], int(match['cells']), float(match['area'])))
    if total is None:
        raise ValueError(f'{path}: no total line')
    if sum(cells for _, cells, _ in groups) != total[0]:
        raise ValueError(f'{path}: the groups do not add up to the total of {total[0]}')
    return groups, total[0], total[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--report', action='append', required=True, help='LEVEL=PATH')
    parser.add_argument('--slices', type=int, default=4)
    parser.add_argument('--max', action='append', default=[], help='LEVEL=N or design=N')
    args = parser.parse_args()

    reports = dict(item.split('=', 1) for item in args.report)
    limits = {key: int(value) for key, value in (item.split('=', 1) for item in args.max)}
    missing = {'slice', 'peak', 'top'} - set(reports)
    if missing:
        print(f'HOLD CELLS FAIL: no report for {", ".join(sorted(missing))}')
        return 1

    counts = {}
    failed = False
    for level in ('slice', 'peak', 'top'):
        try:
            groups, cells, area = read_report(reports[level])
        except (OSError, ValueError) as error:
            print(f'HOLD CELLS FAIL: {error}')
            return 1
        counts[level] = (cells, area)
    placements = {'slice': args.slices, 'peak': 1, 'top': 1}
    design = sum(counts[level][0] * placements[level] for level in counts)
    design_area = sum(counts[level][1] * placements[level] for level in counts)

    print(f'{"level":<8} {"placed":>6} {"cells":>7} {"area_um2":>9} {"limit":>7}')
    for level in ('slice', 'peak', 'top'):
        limit = limits.get(level)
        over = limit is not None and counts[level][0] > limit
        failed |= over
        print(f'{level:<8} {placements[level]:>6} {counts[level][0]:>7} {counts[level][1]:>9.1f} '
              f'{limit if limit is not None else "-":>7}{"  OVER" if over else ""}')
    limit = limits.get('design')
    over = limit is not None and design > limit
    failed |= over
    print(f'{"design":<8} {"":>6} {design:>7} {design_area:>9.1f} {limit if limit is not None else "-":>7}'
          f'{"  OVER" if over else ""}')
    print('HOLD CELLS FAIL' if failed else 'HOLD CELLS PASS')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
