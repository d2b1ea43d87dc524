#!/usr/bin/env python3
"""Runs and verdict of the ECO 3 walk-start bound monitor (eco/eco3_walk_bound.sv)."""
import argparse
import json
import os
import re
import sys

SUMMARY = re.compile(
    r"walk bound summary: DEPTH (?P<depth>\d+), (?P<checked>\d+) walks checked, (?P<skipped>\d+) skipped, "
    r"(?P<unwalked>\d+) cleared without a walk, lone longest (?P<lone>\d+) of (?P<lone_limit>\d+), "
    r"with others longest (?P<crowded>\d+) with m (?P<m>\d+) of (?P<crowded_limit>\d+), "
    r"(?P<violations>\d+) violations")
VIOLATION = re.compile(r"walk bound: cross-side \d+ has waited \d+ cycles")


class Failure(Exception):
    pass


def bench_runs(design_path, extra_depth, extra_tests):
    try:
        with open(design_path) as handle:
            design = json.load(handle)
        plusargs = design["bench"]["plusargs"]
        period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        raise Failure(f"{design_path}: no bench plusargs or clk period ({error!r})")
    if not plusargs:
        raise Failure(f"{design_path}: the bench has no runs")

    runs = [(12, args) for args in plusargs]
    runs += [(extra_depth, f"+test={tests}") for tests in extra_tests]
    lines = []
    names = set()
    for depth, args in runs:
        name = f"d{depth}-" + args.removeprefix("+test=").split(",")[0]
        if name in names:
            raise Failure(f"two runs named {name}")
        names.add(name)
        lines.append(f"{depth} {name} {args} +period_ns={period}")
    return lines


def judge(folder, name):
    try:
        with open(os.path.join(folder, f"{name}.status")) as handle:
            status = int(handle.read().strip())
        with open(os.path.join(folder, f"{name}.log"), errors="replace") as handle:
            lines = handle.read().splitlines()
    except (OSError, ValueError) as error:
        return False, f"no status or log ({error})"

    summaries = [match for match in map(SUMMARY.search, lines) if match]
    violations = sum(1 for line in lines if VIOLATION.search(line))
    bench_passed = "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
    if len(summaries) != 1:
        return False, f"exit {status}, {len(summaries)} summary lines, {violations} violations reported"

    summary = summaries[0]
    passed = status == 0 and bench_passed and violations == 0 and summary["violations"] == "0"
    text = (f"exit {status}, {summary['checked']} checked, {summary['skipped']} skipped, "
            f"lone longest {summary['lone']} of {summary['lone_limit']}, "
            f"with others longest {summary['crowded']} (m {summary['m']}) of {summary['crowded_limit']}, "
            f"{max(violations, int(summary['violations']))} violations")
    return passed, text


def check(folder):
    try:
        with open(os.path.join(folder, "runs")) as handle:
            runs = [line.split() for line in handle if line.strip()]
    except OSError as error:
        raise Failure(f"{folder}/runs: {error.strerror}")
    if not runs:
        raise Failure(f"{folder}/runs lists no run")

    failed = 0
    for fields in runs:
        name = fields[1]
        passed, text = judge(folder, name)
        failed += not passed
        print(f"walk bound: {name:28s} {text}: {'pass' if passed else 'FAIL'}")
    if failed:
        print(f"walk bound: fail, {failed} of {len(runs)} runs failed")
        return 1
    print(f"walk bound: pass, {len(runs)} of {len(runs)} runs")
    return 0


def main(argv):
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    runs = sub.add_parser("runs")
    runs.add_argument("design")
    runs.add_argument("--depth", type=int, default=16)
    runs.add_argument("tests", nargs="*")
    checked = sub.add_parser("check")
    checked.add_argument("folder")
    args = parser.parse_args(argv)
    try:
        if args.command == "runs":
            print("\n".join(bench_runs(args.design, args.depth, args.tests)))
            return 0
        return check(args.folder)
    except Failure as failure:
        print(f"walk bound: fail, {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
