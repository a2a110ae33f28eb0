#!/usr/bin/env python3
"""Write the budget check's test reports in today's summary format from the reports of an older commit."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CASES = "tests/cases/budgets"
FLAT_LINE = re.compile(r"(whole design|u_\w+ inside|u_\w+ boundary|u_\w+/\w+(?:\[\d+\])? (?:input|output))\s+(max|min)\s+"
                       r"(?:(-?[\d.]+) ps\s+(\S+)|no path)")
ALONE_LINE = re.compile(r"(\w+)\s+(input|output)\s+(?:(-?[\d.]+) ps\s+(\S+)|no path)")


def old_report(commit, name):
    return subprocess.run(["git", "show", f"{commit}:{CASES}/{name}"], check=True,
                          capture_output=True, text=True).stdout.splitlines()


def summary(title, rows):
    """Title and summary table as flow/flat_timing.tcl writes them."""
    widths = [max([len("setup endpoint")] + [len(row[5]) for row in rows]),
              max([len("hold endpoint")] + [len(row[6]) for row in rows])]
    line = "{:<9} {:<10} {:<9} {:>10} {:>10}  {:<%d}  {}" % widths[0]
    text = [title, "", "SUMMARY",
            line.format("instance", "group", "direction", "setup (ps)", "hold (ps)", "setup endpoint", "hold endpoint"),
            line.format("-" * 9, "-" * 10, "-" * 9, "-" * 10, "-" * 10, "-" * widths[0], "-" * widths[1])]
    text += [line.format(*row).rstrip() for row in rows]
    return "\n".join(text) + "\n"


def convert_flat(lines, note):
    rows = {}
    for line in lines[1:]:
        match = FLAT_LINE.fullmatch(line.strip())
        if not match:
            sys.exit(f"unreadable line of the flat report: {line}")
        label, check, slack, end = match.groups()
        # That format split a group without an underscore by bit, so its
        # worst bit stands for the group.
        label = re.sub(r"\[\d+\]", "", label)
        if label == "whole design":
            key = ("design", "all", "-")
        elif "/" in label:
            instance, rest = label.split("/")
            key = (instance, *rest.split())
        else:
            key = (*label.split(), "-")
        row = rows.setdefault(key, {"max": None, "min": None})
        if slack is not None and (row[check] is None or float(slack) < row[check][0]):
            row[check] = (float(slack), end)
    table = []
    for key, row in rows.items():
        setup, hold = (("-", "-") if found is None else (f"{found[0]:.1f}", found[1])
                       for found in (row["max"], row["min"]))
        table.append(key + (setup[0], hold[0], setup[1], hold[1]))
    return summary(f"{lines[0]} ({note})", table)


def convert_alone(lines, level, note):
    table = []
    for line in lines[1:]:
        match = ALONE_LINE.fullmatch(line.strip())
        if not match:
            sys.exit(f"unreadable line of the {level} report: {line}")
        group, direction, slack, end = match.groups()
        setup = ("-", "-") if slack is None else (f"{float(slack):.1f}", end)
        table.append((f"fsc_{level}", group, direction, setup[0], "-", setup[1], "-"))
    return summary(f"{lines[0]} ({note}; that format had no hold column)", table)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("commit", help="commit whose budget test reports are in the older format")
    parser.add_argument("--out", default=CASES)
    arguments = parser.parse_args()
    note = f"converted by scripts/budget_cases.py from the report format of commit {arguments.commit}"

    out = Path(arguments.out)
    (out / "flat_slow_func.rpt").write_text(convert_flat(old_report(arguments.commit, "flat_slow_func.rpt"), note))
    for level in ("slice", "peak"):
        lines = old_report(arguments.commit, f"{level}_alone.rpt")
        (out / f"{level}_alone.rpt").write_text(convert_alone(lines, level, note))


if __name__ == "__main__":
    main()
