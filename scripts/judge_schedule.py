#!/usr/bin/env python3
"""Run the sign-off judges side by side within a memory budget.

    judge_schedule.py [--table CSV] [--budget GB | --reserve GB] [--jobs N]
                      [--make MAKE | --command CMD] [--logs DIR] [--out CSV] CONFIG...

Each configuration's estimate is its peak in the table of measured peaks
(signoff/judge_memory.csv), or the table's largest peak when it is not
listed. The judges start largest first, and a judge starts only while the
estimates of the running judges and its own fit the budget, which is
MemTotal less the reserve unless --budget is given. A running judge is
counted at its estimate or at the peak sampled so far, whichever is larger.
A judge larger than the budget runs alone.

Every judge's process tree is sampled as peak_memory.py does, and the
measured peaks go to build/signoff-memory.csv. The exit status is 1 when a
judge failed or its memory could not be read. GB are 2^30 bytes here, as
free -g prints them.
"""
import argparse
import csv
import os
import re
import shlex
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import peak_memory  # noqa: E402

GB = peak_memory.GB
SUMMARY = re.compile(r"^SIGNOFF (PASS|OPEN|FAIL)"
                     r"|^(scan|xcheck|equivalence|targets|check_targets).*(pass|fail|FAIL|PASS)")
SUMMARY_LINES = 8


class Failure(Exception):
    pass


def read_table(path):
    """Measured peak in GB of each configuration."""
    peaks = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    with handle:
        rows = csv.reader(line for line in handle if line.strip() and not line.startswith("#"))
        header = next(rows, None)
        if header is None or header[:2] != ["config", "peak_gb"]:
            raise Failure(f"{path}: the first row must be config,peak_gb,...")
        for row in rows:
            try:
                peak = float(row[1])
            except (IndexError, ValueError):
                raise Failure(f"{path}: no peak in the row {','.join(row)}")
            if peak <= 0:
                raise Failure(f"{path}: the peak of {row[0]} is {row[1]}")
            if row[0] in peaks:
                raise Failure(f"{path}: {row[0]} is listed twice")
            peaks[row[0]] = peak
    if not peaks:
        raise Failure(f"{path}: no configuration is listed")
    return peaks


def memory_total_gb(meminfo="/proc/meminfo"):
    with open(meminfo) as handle:
        for line in handle:
            if line.startswith("MemTotal:"):
                return int(line.split()[1]) * 1024 / GB
    raise Failure(f"{meminfo} has no MemTotal line")


class Judge:
    def __init__(self, config, estimate):
        self.config = config
        self.estimate = estimate
        self.process = None
        self.peak = None
        self.error = None
        self.started = None
        self.wall = 0.0
        self.returncode = None

    def committed(self):
        """GB this judge is counted at while it runs."""
        if self.peak is None:
            return self.estimate
        return max(self.estimate, self.peak.peak_bytes / GB)

    def measured(self):
        return self.peak.peak_bytes / GB if self.peak and self.peak.peak_bytes else None


def order(judges):
    return sorted(judges, key=lambda judge: (-judge.estimate, judge.config))


def next_judge(pending, running, budget, jobs):
    """The largest pending judge that fits beside the running ones, if any."""
    if not pending or len(running) >= jobs:
        return None
    if not running:
        return pending[0]
    used = sum(judge.committed() for judge in running)
    for judge in pending:
        if used + judge.estimate <= budget:
            return judge
    return None


def summary(log_path):
    lines = []
    try:
        with open(log_path, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle if SUMMARY.search(line)]
    except OSError as error:
        lines = [f"{log_path}: {error.strerror}"]
    return lines[-SUMMARY_LINES:]


def echo(line):
    print(line, flush=True)


def schedule(configs, peaks, budget, jobs, command, logs, interval=1.0):
    """Run every judge; the judges, in the order they finished, and the largest sum of the running trees."""
    largest = max(peaks.values())
    pending = order(Judge(config, peaks.get(config, largest)) for config in configs)
    for judge in pending:
        if judge.config not in peaks:
            echo(f"memory: {judge.config} is not in the table, estimated at the largest peak, {largest:.1f} GB")
    running, finished = [], []
    stopping = []

    def stop(number, frame):
        stopping.append(number)
        for judge in running:
            try:
                os.killpg(judge.process.pid, number)
            except ProcessLookupError:
                pass
    for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, stop)

    together = 0.0
    while pending or running:
        judge = None if stopping else next_judge(pending, running, budget, jobs)
        if judge:
            pending.remove(judge)
            used = sum(other.committed() for other in running) + judge.estimate
            note = ", over the budget, so it runs alone" if judge.estimate > budget else ""
            echo(f"signoff: {judge.config} (estimate {judge.estimate:.1f} GB, "
                 f"{used:.1f} of {budget:.1f} GB with the running judges{note})")
            log_path = os.path.join(logs, f"signoff-{judge.config}.log")
            words = [word.replace("{config}", judge.config) for word in command]
            with open(log_path, "w") as log:
                judge.process = peak_memory.start(words, stdin=subprocess.DEVNULL, stdout=log,
                                                  stderr=subprocess.STDOUT)
            judge.started = time.monotonic()
            try:
                judge.peak = peak_memory.Peak(judge.process.pid)
                judge.peak.sample()
            except peak_memory.Failure as failure:
                judge.error = str(failure)
            running.append(judge)
            continue

        if stopping and pending:
            for judge in pending:
                judge.error = "not started, the schedule was interrupted"
                judge.returncode = 128 + stopping[0]
                finished.append(judge)
            pending = []

        table = peak_memory.parents()
        total = 0
        for judge in running:
            if judge.peak and not judge.error:
                try:
                    judge.peak.sample(table)
                except peak_memory.Failure as failure:
                    judge.error = str(failure)
                total += judge.peak.last_bytes
        together = max(together, total / GB)

        for judge in list(running):
            if judge.process.poll() is None:
                continue
            running.remove(judge)
            judge.wall = time.monotonic() - judge.started
            judge.returncode = peak_memory.exit_status(judge.process.returncode)
            finished.append(judge)
            log_path = os.path.join(logs, f"signoff-{judge.config}.log")
            for line in summary(log_path):
                echo(line)
            measured = judge.measured()
            if measured is None:
                judge.error = judge.error or "no resident memory was read"
                echo(f"memory: {judge.config} could not be measured: {judge.error}")
            else:
                over = f", over its estimate of {judge.estimate:.1f} GB" if measured > judge.estimate else ""
                echo(f"memory: {judge.config} peak {measured:.1f} GB in {judge.wall / 60:.1f} minutes{over}")
            echo(f"signoff: {judge.config} exit {judge.returncode}, log {log_path}")
        if running:
            time.sleep(interval)
    return finished, together


def write_record(path, judges):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["config", "peak_gb", "estimate_gb", "wall_minutes", "exit", "largest_at_peak"])
        for judge in judges:
            measured = judge.measured()
            chain = judge.peak.peak_process[2] if judge.peak and measured else ""
            writer.writerow([judge.config, "" if measured is None else f"{measured:.2f}", f"{judge.estimate:.2f}",
                             f"{judge.wall / 60:.1f}", judge.returncode, chain])


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("configs", nargs="+")
    parser.add_argument("--table", default="signoff/judge_memory.csv")
    parser.add_argument("--budget", type=float, help="GB for all judges together")
    parser.add_argument("--reserve", type=float, default=6.0,
                        help="GB of MemTotal kept free when --budget is not given")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--make", default="make")
    parser.add_argument("--command", help="the judge's command instead of make's, with {config} in it")
    parser.add_argument("--logs", default="build")
    parser.add_argument("--out", default="build/signoff-memory.csv")
    parser.add_argument("--interval", type=float, default=1.0)
    arguments = parser.parse_args(argv)
    if arguments.jobs < 1:
        parser.error("--jobs must be 1 or more")
    if len(set(arguments.configs)) != len(arguments.configs):
        parser.error("a configuration is listed twice")

    try:
        peaks = read_table(arguments.table)
        budget = arguments.budget if arguments.budget is not None else memory_total_gb() - arguments.reserve
        if budget <= 0:
            raise Failure(f"the budget is {budget:.1f} GB")
    except Failure as failure:
        print(f"judge_schedule: {failure}")
        return 1
    if arguments.command:
        command = shlex.split(arguments.command)
    else:
        command = shlex.split(arguments.make) + ["--no-print-directory", "CONFIG={config}", "signoff-config"]
    echo(f"memory: budget {budget:.1f} GB, at most {arguments.jobs} judges at once")

    judges, together = schedule(arguments.configs, peaks, budget, arguments.jobs, command,
                                arguments.logs, arguments.interval)
    write_record(arguments.out, judges)
    failed = [judge.config for judge in judges if judge.returncode != 0 or judge.error]
    print(f"memory: largest sum of the running judges {together:.1f} GB of {budget:.1f} GB, record {arguments.out}")
    if failed:
        print(f"signoff: failed {' '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
