#!/usr/bin/env python3
"""Compare the flow's hold slack with sign-off's at the worst endpoints.

The flow's report comes from flow/hold_correlation.tcl, sign-off's from the
facts file that its timing check writes for one mode and corner (sta.tsv).
The table lists sign-off's worst hold endpoints with the flow's slack, and
the check fails on a missing endpoint, a line it cannot read, or a gap
beyond --max-gap.
"""

import argparse
import hashlib
import json
import sys


def read_signoff(path):
    slacks = {}
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) < 6:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            kind, slack, endpoint = fields[2], float(fields[4]) * 1000.0, fields[5]
            if kind not in ("hold", "output hold"):
                continue
            key = endpoint if kind == "hold" else "port:" + endpoint
            slacks[key] = min(slack, slacks.get(key, slack))
    if not slacks:
        raise ValueError(f"{path}: no hold slack")
    return slacks


def read_flow(path):
    slacks = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            endpoint, slack = fields[0], float(fields[1])
            key = endpoint if "/" in endpoint else "port:" + endpoint
            slacks[key] = min(slack, slacks.get(key, slack))
    if not slacks:
        raise ValueError(f"{path}: no hold slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff", help="sign-off's sta.tsv of the corner")
    parser.add_argument("flow", nargs="+", help="the flow's reports, as LABEL=FILE")
    parser.add_argument("--worst", type=int, default=50)
    parser.add_argument("--max-gap", type=float, help="fail where |flow - sign-off| exceeds this (ps)")
    parser.add_argument("--judge", help="the LABEL that --max-gap judges (default: the first)")
    parser.add_argument("--mean-max", action="append", default=[],
                        help="LABEL=PS: fail where that report's mean gap over the worst endpoints exceeds PS")
    parser.add_argument("--signoff-report", help="sign-off's report.json, whose inputs must hold --layout")
    parser.add_argument("--layout", help="the DEF that the flow's reports time")
    args = parser.parse_args()

    if args.signoff_report or args.layout:
        try:
            with open(args.signoff_report) as report:
                inputs = json.load(report)["inputs"]
            with open(args.layout, "rb") as layout:
                digest = hashlib.sha256(layout.read()).hexdigest()
        except (OSError, TypeError, KeyError, ValueError) as error:
            print(f"FAIL: cannot compare the layout with sign-off's inputs: {error}")
            return 1
        if digest not in inputs.values():
            print(f"FAIL: sign-off's run in {args.signoff_report} did not time {args.layout}")
            return 1

    try:
        signoff = read_signoff(args.signoff)
        flows = []
        for item in args.flow:
            label, _, path = item.partition("=")
            if not path:
                raise ValueError(f"not LABEL=FILE: {item}")
            flows.append((label, read_flow(path)))
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    judged = args.judge or flows[0][0]
    if judged not in [label for label, _ in flows]:
        print(f"FAIL: no report labelled {judged}")
        return 1
    worst = sorted(signoff, key=lambda key: signoff[key])[: args.worst]
    header = f"{'endpoint':60s} {'sign-off':>9s}" + "".join(f" {label:>9s} {'diff':>7s}" for label, _ in flows)
    print(header)
    failures = []
    gaps = {label: [] for label, _ in flows}
    for key in worst:
        row = f"{key:60s} {signoff[key]:9.2f}"
        for label, slacks in flows:
            if key not in slacks:
                row += f" {'-':>9s} {'-':>7s}"
                failures.append(f"{key} has no hold slack in {label}")
                continue
            gap = slacks[key] - signoff[key]
            gaps[label].append(gap)
            row += f" {slacks[key]:9.2f} {gap:+7.2f}"
        print(row)
    for label, values in gaps.items():
        if values:
            print(f"{label}: {len(values)} endpoints, flow minus sign-off mean {sum(values) / len(values):+.2f} ps, "
                  f"least {min(values):+.2f}, most {max(values):+.2f}")
    if args.max_gap is not None:
        over = [gap for gap in gaps[judged] if abs(gap) > args.max_gap]
        if over:
            failures.append(f"{len(over)} of {len(gaps[judged])} endpoints in {judged} differ from sign-off "
                            f"by more than {args.max_gap} ps")
    for item in args.mean_max:
        label, _, limit = item.partition("=")
        values = gaps.get(label)
        if not values:
            failures.append(f"no gaps for {label}")
        elif sum(values) / len(values) > float(limit):
            failures.append(f"{label} reads hold {sum(values) / len(values):+.2f} ps from sign-off on average, "
                            f"over {limit} ps")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("CORRELATION FAIL" if failures else "CORRELATION PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
