#!/usr/bin/env python3
"""Runs and verdict of the macro activity bench (tb/activity/dba_activity_tb.sv).

    activity.py runs signoff/CONFIG.toml
        prints the plusargs of each run of the configuration's bench, one a line
    activity.py check DIR [--expect pass|fail]
        reads DIR/runs and each run's DIR/runN.log and DIR/runN.status

With --expect pass (the default) every run must exit 0, print BENCH PASS and
no BENCH FAIL, and end with the bench's summary that every select was asked
for. With --expect fail (a copy of the RTL with an unasked select put in)
the check passes only when some run reports a select with no request, which
shows that the bench can fail. A missing log, status or summary fails both.
"""
import argparse
import json
import os
import re
import sys
import tomllib

SUMMARY_OK = "activity: every book and synthetic macro select was asked for"
UNASKED = re.compile(r"activity: (book|synthetic) macro \d selected with no request")


class Failure(Exception):
    pass


def bench_runs(toml_path):
    try:
        with open(toml_path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{toml_path}: {error}")
    design = config.get("design")
    if not design:
        raise Failure(f"{toml_path} names no design file")
    try:
        with open(design) as handle:
            plusargs = json.load(handle)["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{design}: no bench plusargs ({error})")
    if not plusargs:
        raise Failure(f"{design}: the bench has no runs")
    return plusargs


def check(folder, expect):
    try:
        with open(os.path.join(folder, "runs")) as handle:
            runs = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise Failure(f"{folder}/runs: {error.strerror}")
    if not runs:
        raise Failure(f"{folder}/runs lists no run")
    unasked_runs = []
    failed = []
    for number, args in enumerate(runs, 1):
        try:
            with open(os.path.join(folder, f"run{number}.status")) as handle:
                status = int(handle.read().strip())
            with open(os.path.join(folder, f"run{number}.log"), errors="replace") as handle:
                text = handle.read()
        except (OSError, ValueError) as error:
            raise Failure(f"run {number} ({args}): no status or log ({error})")
        unasked = len(UNASKED.findall(text))
        lines = text.splitlines()
        passed = (status == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
                  and SUMMARY_OK in lines and unasked == 0)
        if unasked:
            unasked_runs.append(args)
        verdict = "pass" if passed else "FAIL"
        print(f"activity: {args:70s} exit {status}, {unasked} unasked selects reported, {verdict}")
        if not passed:
            failed.append(args)
    if expect == "pass":
        if failed:
            print(f"activity: fail, {len(failed)} of {len(runs)} runs failed")
            return 1
        print(f"activity: pass, {len(runs)} of {len(runs)} runs")
        return 0
    if unasked_runs:
        print(f"activity: the check failed as expected on the bad copy ({len(unasked_runs)} of {len(runs)} runs "
              "reported unasked selects)")
        return 0
    print("activity: fail, the bad copy was not caught")
    return 1


def main(argv):
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    runs = sub.add_parser("runs")
    runs.add_argument("config")
    checked = sub.add_parser("check")
    checked.add_argument("folder")
    checked.add_argument("--expect", choices=("pass", "fail"), default="pass")
    args = parser.parse_args(argv)
    try:
        if args.command == "runs":
            for plusargs in bench_runs(args.config):
                print(plusargs)
            return 0
        return check(args.folder, args.expect)
    except Failure as failure:
        print(f"activity: fail, {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
