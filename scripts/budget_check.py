#!/usr/bin/env python3
"""Hold every partition instance's boundary paths in flat timing to the port budgets."""

import argparse
import math
import sys

from flat_report import INSTANCES, ReportError, read_budgets, read_report


def require_title(report, words):
    """Refuse a report whose title lacks any of the words (corner, mode, parasitics)."""
    for word in words:
        if word not in report["title"]:
            raise ReportError(f"{report['path']}: title lacks '{word}': {report['title']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat", help="flat timing report, slow corner, func mode")
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("LEVEL", "ALONE_REPORT", "SDC"))
    parser.add_argument("--revise", type=float, metavar="MARGIN_PS",
                        help="print budgets from the measured top-side delays plus this margin")
    arguments = parser.parse_args()

    try:
        flat = read_report(arguments.flat)
        require_title(flat, ("corner slow", "mode func", "parasitics extracted"))
        levels = []
        for level, alone_path, sdc_path in arguments.level:
            if level not in INSTANCES:
                raise ReportError(f"unknown level {level}")
            alone = read_report(alone_path)
            require_title(alone, (f"partition {level} alone", "corner slow", "mode func"))
            levels.append((level, alone, read_budgets(sdc_path)))
    except ReportError as error:
        print(f"FAIL: {error}")
        print("BUDGETS FAIL")
        return 1

    fails = 0
    for level, alone, budgets in levels:
        for instance in INSTANCES[level]:
            rows = [row for key, row in flat["rows"].items() if key[0] == instance]
            if not any(found for row in rows for found in row.values()):
                print(f"FAIL: {arguments.flat}: {instance} has no timed path")
                fails += 1

    print(f"{'instance':10} {'group':10} {'side':7} {'budget':>8} {'alone':>8} {'flat':>8} {'top uses':>9}")
    for level, alone, budgets in levels:
        worst_use = {}
        for (group, direction), budget in sorted(budgets.items()):
            label = f"{group:10} {direction:7} {budget:8.1f}"
            # Scan data is idle in func mode, where the top holds no setup
            # check on it; shift mode times these ports.
            if group == "scan":
                print(f"{'all':10} {label}  skipped: timed in shift mode")
                continue
            block_row = alone["rows"].get((f"fsc_{level}", group, direction))
            if block_row is None:
                print(f"{'all':10} {label}  FAIL: no row for the group in the partition report")
                fails += len(INSTANCES[level])
                continue
            block = block_row["setup"]
            for instance in INSTANCES[level]:
                label = f"{instance:10} {group:10} {direction:7} {budget:8.1f}"
                flat_row = flat["rows"].get((instance, group, direction))
                if flat_row is None:
                    fails += 1
                    print(f"{label}  FAIL: no row for the group in the flat report")
                    continue
                if block is None or flat_row["setup"] is None:
                    where = "partition" if block is None else "flat"
                    print(f"{label}  FAIL: no setup path in the {where} report")
                    fails += 1
                    continue
                # The partition's own slack counts from its budget, so the top
                # side used the budget plus that slack less the flat slack.
                use = budget + block[0] - flat_row["setup"][0]
                verdict = "ok" if use <= budget + 0.05 else "FAIL: over budget"
                fails += verdict != "ok"
                worst_use[(group, direction)] = max(worst_use.get((group, direction), -math.inf), use)
                print(f"{label} {block[0]:8.1f} {flat_row['setup'][0]:8.1f} {use:9.1f}  {verdict}")
        if arguments.revise is not None:
            for (group, direction), use in sorted(worst_use.items()):
                revised = 5 * math.ceil((use + arguments.revise) / 5)
                print(f"revised {level} {group} {direction}: {revised} ps (measured {use:.1f} ps, "
                      f"was {budgets[(group, direction)]:.1f})")
    print(f"BUDGETS {'FAIL' if fails else 'PASS'}")
    return 1 if fails else 0


if __name__ == "__main__":
    sys.exit(main())
