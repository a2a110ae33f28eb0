#!/usr/bin/env python3
"""Hold every partition instance's boundary paths in flat timing to the port budgets."""

import argparse
import math
import re
import sys

INSTANCES = {"slice": ["u_slice0", "u_slice1", "u_slice2", "u_slice3"], "peak": ["u_peak"]}


def read_budgets(path):
    """Port group budgets (ps) from the input_budgets and output_budgets tables of an SDC."""
    text = open(path).read()
    budgets = {}
    for direction in ("input", "output"):
        table = re.search(r"^set %s_budgets \{(.*?)^\}" % direction, text, re.M | re.S)
        if not table:
            sys.exit(f"{path}: no {direction}_budgets table")
        for line in table[1].splitlines():
            line = line.split("#")[0].strip()
            if not line:
                continue
            match = re.fullmatch(r"(\w+)\s+\{[^}]*\}\s+([\d.]+)", line)
            if not match:
                sys.exit(f"{path}: unreadable budget line: {line}")
            budgets[(match[1], direction)] = float(match[2])
    return budgets


def read_slacks(path, prefix=""):
    """Worst setup slack (ps) by port group, from a flat or a partition report."""
    slacks = {}
    pattern = re.compile(r"^%s(\w+)(?:\[\d+\])?\s+(input|output)\s+(?:max\s+)?(-?[\d.]+) ps" % re.escape(prefix))
    untimed = re.compile(r"^%s(\w+)(?:\[\d+\])?\s+(input|output)\s+(?:max\s+)?no path" % re.escape(prefix))
    for line in open(path):
        match = pattern.match(line)
        if match:
            key = (match[1], match[2])
            slacks[key] = min(slacks.get(key, math.inf), float(match[3]))
        elif untimed.match(line):
            key = untimed.match(line).groups()
            slacks.setdefault(key, None)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat", help="flat timing report, slow corner, func mode")
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("LEVEL", "ALONE_REPORT", "SDC"))
    parser.add_argument("--revise", type=float, metavar="MARGIN_PS",
                        help="print budgets from the measured top-side delays plus this margin")
    arguments = parser.parse_args()

    fails = 0
    print(f"{'instance':10} {'group':10} {'side':7} {'budget':>8} {'alone':>8} {'flat':>8} {'top uses':>9}")
    for level, alone_path, sdc_path in arguments.level:
        budgets = read_budgets(sdc_path)
        alone = read_slacks(alone_path)
        worst_use = {}
        for (group, direction), budget in sorted(budgets.items()):
            if group == "scan":
                continue
            block = alone.get((group, direction), "missing")
            for instance in INSTANCES[level]:
                flat = read_slacks(arguments.flat, instance + "/").get((group, direction), "missing")
                label = f"{instance:10} {group:10} {direction:7} {budget:8.1f}"
                if "missing" in (block, flat):
                    print(f"{label}  FAIL: no line for the group in the {'partition' if block == 'missing' else 'flat'} report")
                    fails += 1
                    continue
                if block is None and flat is None:
                    print(f"{label}  untimed in both")
                    continue
                if block is None or flat is None:
                    print(f"{label}  FAIL: timed in one report only")
                    fails += 1
                    continue
                # The partition's own slack counts from its budget, so the top
                # side used the budget plus that slack less the flat slack.
                use = budget + block - flat
                verdict = "ok" if use <= budget + 0.05 else "FAIL: over budget"
                fails += verdict != "ok"
                worst_use[(group, direction)] = max(worst_use.get((group, direction), -math.inf), use)
                print(f"{label} {block:8.1f} {flat:8.1f} {use:9.1f}  {verdict}")
        if arguments.revise is not None:
            for (group, direction), use in sorted(worst_use.items()):
                revised = 5 * math.ceil((use + arguments.revise) / 5)
                print(f"revised {level} {group} {direction}: {revised} ps (measured {use:.1f} ps, "
                      f"was {budgets[(group, direction)]:.1f})")
    print(f"BUDGETS {'FAIL' if fails else 'PASS'}")
    return 1 if fails else 0


if __name__ == "__main__":
    sys.exit(main())
