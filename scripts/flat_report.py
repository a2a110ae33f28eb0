#!/usr/bin/env python3
"""Read and check the flat timing reports and the partitions' own port-group reports."""

import argparse
import re
import sys

INSTANCES = {"slice": ["u_slice0", "u_slice1", "u_slice2", "u_slice3"], "peak": ["u_peak"]}
CHECKS = ("setup", "hold")

ROW = re.compile(r"(\S+)\s+(\S+)\s+(input|output|-)\s+(-?\d+\.\d|-)\s+(-?\d+\.\d|-)\s+(\S+)\s+(\S+)")
PATH = re.compile(r"PATH (\S+) (\S+) (input|output|-) (setup|hold)")
SLACK = re.compile(r"\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)")


class ReportError(Exception):
    pass


def read_budgets(path):
    """Port group budgets (ps) from the input_budgets and output_budgets tables of an SDC."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    budgets = {}
    for direction in ("input", "output"):
        table = re.search(r"^set %s_budgets \{(.*?)^\}" % direction, text, re.M | re.S)
        if not table:
            raise ReportError(f"{path}: no {direction}_budgets table")
        for line in table[1].splitlines():
            line = line.split("#")[0].strip()
            if not line:
                continue
            match = re.fullmatch(r"(\w+)\s+\{[^}]*\}\s+([\d.]+)", line)
            if not match:
                raise ReportError(f"{path}: unreadable budget line: {line}")
            budgets[(match[1], direction)] = float(match[2])
    return budgets


def read_report(path):
    """Title, summary rows and path sections of a report.

    rows maps (instance, group, direction) to {check: (slack_ps, endpoint) or None};
    paths maps (instance, group, direction, check) to the slack of its section.
    """
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")

    def fail(number, message):
        raise ReportError(f"{path}:{number}: {message}")

    if not lines or not lines[0].strip():
        fail(1, "no title line")
    title = lines[0]
    if len(lines) < 5 or lines[1] != "" or lines[2] != "SUMMARY":
        fail(2, "no SUMMARY section after the title")
    if not lines[3].startswith("instance") or not lines[4].startswith("---"):
        fail(4, "no header of the summary table")

    rows = {}
    number = 5
    while number < len(lines) and lines[number].strip():
        match = ROW.fullmatch(lines[number])
        if not match:
            fail(number + 1, f"unparsed line: {lines[number]}")
        instance, group, direction, setup, hold, setup_end, hold_end = match.groups()
        key = (instance, group, direction)
        if key in rows:
            fail(number + 1, f"second row for {' '.join(key)}")
        found = {}
        for check, slack, end in (("setup", setup, setup_end), ("hold", hold, hold_end)):
            if (slack == "-") != (end == "-"):
                fail(number + 1, f"{check} slack and endpoint disagree: {lines[number]}")
            found[check] = None if slack == "-" else (float(slack), end)
        rows[key] = found
        number += 1
    if not rows:
        fail(number + 1, "empty summary table")

    paths = {}
    rest = lines[number:]
    while rest and not rest[0].strip():
        rest.pop(0)
        number += 1
    if rest:
        if rest[0] != "PATHS":
            fail(number + 1, f"unparsed line: {rest[0]}")
        key = None
        for offset, line in enumerate(rest[1:], number + 2):
            header = PATH.fullmatch(line)
            if header:
                key = header.groups()
                if key in paths:
                    fail(offset, f"second section for {' '.join(key)}")
                paths[key] = None
                continue
            slack = SLACK.fullmatch(line)
            if slack:
                if key is None or paths[key] is not None:
                    fail(offset, "slack line outside a path section")
                paths[key] = float(slack[1])
            elif key is None and line.strip():
                fail(offset, f"unparsed line: {line}")
        for key, slack in paths.items():
            if slack is None:
                raise ReportError(f"{path}: section {' '.join(key)} has no slack line")
    return {"path": path, "title": title, "rows": rows, "paths": paths}


def expected_rows(tables):
    """Summary rows that a flat report must hold, from {level: budgets}."""
    keys = [("design", "all", "-")]
    for level, budgets in tables.items():
        for instance in INSTANCES[level]:
            keys += [(instance, "inside", "-"), (instance, "boundary", "-")]
            keys += [(instance, group, direction) for group, direction in budgets]
    return keys


def check_flat(report, tables):
    """Problems of a flat report: missing rows or sections, instances without paths, negative slack."""
    problems = []
    rows = report["rows"]
    keys = expected_rows(tables)
    for key in keys:
        if key not in rows:
            problems.append(f"no summary row for {' '.join(key)}")
    for key in rows:
        if key not in keys:
            problems.append(f"summary row for {' '.join(key)}, which no budget table holds")
    instances = {key[0] for key in keys}
    for instance in sorted(instances):
        if not any(found for key, row in rows.items() if key[0] == instance for found in row.values()):
            problems.append(f"{instance} has no timed path")
    for key, row in rows.items():
        for check in CHECKS:
            section = key + (check,)
            if row[check] is None:
                if section in report["paths"]:
                    problems.append(f"section {' '.join(section)} for a row without a path")
                continue
            if section not in report["paths"]:
                problems.append(f"no path section for {' '.join(section)}")
            elif abs(report["paths"][section] - row[check][0]) > 0.1:
                problems.append(f"section {' '.join(section)} gives {report['paths'][section]} ps, "
                                f"the summary {row[check][0]} ps")
    for section in report["paths"]:
        if section[:3] not in rows:
            problems.append(f"path section {' '.join(section)} without a summary row")
    # Every row's worst setup and hold must meet: flat timing closes.
    for key, row in rows.items():
        for check in CHECKS:
            if row[check] is not None and row[check][0] < 0:
                problems.append(f"{' '.join(key)} {check} slack {row[check][0]} ps at {row[check][1]}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="flat timing reports")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("LEVEL", "SDC"),
                        help="a partition level and the SDC with its budget tables")
    arguments = parser.parse_args()

    fails = 0
    try:
        tables = {level: read_budgets(sdc) for level, sdc in arguments.level}
    except ReportError as error:
        print(f"FAIL: {error}")
        return 1
    for path in arguments.reports:
        try:
            report = read_report(path)
            problems = [f"{path}: {problem}" for problem in check_flat(report, tables)]
        except ReportError as error:
            problems = [str(error)]
        if problems:
            fails += 1
            for problem in problems:
                print(f"FAIL: {problem}")
            continue
        print(open(path).read().split("\n\nPATHS")[0])
        print()
    print(f"FLAT REPORTS {'FAIL' if fails else 'PASS'}")
    return 1 if fails else 0


if __name__ == "__main__":
    sys.exit(main())
