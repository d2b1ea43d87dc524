#!/usr/bin/env python3
"""Peak resident memory of a process tree, sampled from /proc.

    peak_memory.py --out FILE [--interval S] [--trace CSV] --pid PID
    peak_memory.py --out FILE [--interval S] [--trace CSV] -- COMMAND...

The tree is the process, its descendants and any process left in its
process group after its parent exited. Each sample sums the resident set of
the tree. The record keeps the largest sum with the process that was largest
at that moment, its chain of parents and the next largest processes, and the
largest single process seen (its own high-water mark). With a command, the
command runs with this script's standard streams and its exit status is
returned. --trace writes every sample (seconds, tree GB, largest process GB
and its command) to a CSV file. GB are 2^30 bytes, as free -g prints them.
"""
import argparse
import csv
import os
import signal
import subprocess
import sys
import time

GB = 1 << 30
COMMAND_CHARS = 160
OTHERS = 3


class Failure(Exception):
    pass


def parents(proc="/proc"):
    """Parent and process group of every process visible now."""
    table = {}
    for name in os.listdir(proc):
        if not name.isdigit():
            continue
        try:
            with open(f"{proc}/{name}/stat") as handle:
                text = handle.read()
        except (FileNotFoundError, ProcessLookupError):
            continue
        except OSError as error:
            raise Failure(f"{proc}/{name}/stat: {error.strerror}")
        # The command name may hold spaces and parentheses, so split after the last one
        fields = text[text.rindex(")") + 2:].split()
        table[int(name)] = (int(fields[1]), int(fields[2]))
    return table


def members(root, table):
    """The root, its descendants, and every process in the group numbered as the root."""
    children = {}
    for pid, (parent, _) in table.items():
        children.setdefault(parent, []).append(pid)
    tree, queue = set(), [root]
    while queue:
        pid = queue.pop()
        if pid not in tree:
            tree.add(pid)
            queue.extend(children.get(pid, []))
    # A process whose parent has exited is adopted by init, but keeps its group
    tree.update(pid for pid, (_, group) in table.items() if group == root)
    return sorted(tree)


def status(pid, proc="/proc"):
    """Resident and high-water bytes of one process, or None once it has gone."""
    fields = {}
    try:
        with open(f"{proc}/{pid}/status") as handle:
            for line in handle:
                key, _, value = line.partition(":")
                fields[key] = value.split()
    except (FileNotFoundError, ProcessLookupError):
        return None
    except OSError as error:
        raise Failure(f"{proc}/{pid}/status: {error.strerror}")
    if fields.get("State", ["?"])[0] in ("Z", "X"):
        return None
    # Kernel threads and processes at exit have no VmRSS line
    rss = int(fields.get("VmRSS", ["0"])[0]) * 1024
    hwm = int(fields.get("VmHWM", ["0"])[0]) * 1024
    return rss, hwm


def command(pid, proc="/proc"):
    try:
        with open(f"{proc}/{pid}/cmdline", "rb") as handle:
            words = handle.read().rstrip(b"\0").split(b"\0")
    except OSError:
        return "?"
    text = " ".join(word.decode(errors="replace") for word in words if word)
    return text[:COMMAND_CHARS] or "?"


def chain(pid, root, table, proc="/proc"):
    """Program names from the root down to pid."""
    names = []
    while pid is not None:
        names.append(os.path.basename(command(pid, proc).split(" ")[0]))
        if pid == root or pid not in table:
            break
        pid = table[pid][0]
    return " > ".join(reversed(names))


class Peak:
    def __init__(self, root, proc="/proc", trace=None):
        self.root = root
        self.proc = proc
        self.trace = trace
        self.start = time.monotonic()
        self.samples = 0
        self.last_bytes = 0
        self.peak_bytes = 0
        self.peak_seconds = 0.0
        self.peak_process = (0, "?", "?")
        self.peak_others = []
        self.single_bytes = 0
        self.single_command = "?"
        if status(root, proc) is None:
            raise Failure(f"process {root} does not exist")

    def sample(self, table=None):
        """Take one sample; False once the root has gone."""
        if table is None:
            table = parents(self.proc)
        self.last_bytes = 0
        if self.root not in table:
            return False
        readings = []
        for pid in members(self.root, table):
            reading = status(pid, self.proc)
            if reading is not None:
                readings.append((pid, *reading))
        if not any(pid == self.root for pid, _, _ in readings):
            return False
        self.samples += 1
        total = sum(rss for _, rss, _ in readings)
        self.last_bytes = total
        largest = max(readings, key=lambda reading: reading[1])
        if self.trace:
            self.trace.writerow([f"{time.monotonic() - self.start:.0f}", f"{total / GB:.2f}",
                                 f"{largest[1] / GB:.2f}", command(largest[0], self.proc)])
        if total > self.peak_bytes:
            self.peak_bytes = total
            self.peak_seconds = time.monotonic() - self.start
            self.peak_process = (largest[1], command(largest[0], self.proc),
                                 chain(largest[0], self.root, table, self.proc))
            runners_up = sorted(readings, key=lambda reading: -reading[1])[1:1 + OTHERS]
            self.peak_others = [(rss, command(pid, self.proc)) for pid, rss, _ in runners_up]
        biggest = max(readings, key=lambda reading: reading[2])
        if biggest[2] > self.single_bytes:
            self.single_bytes = biggest[2]
            self.single_command = command(biggest[0], self.proc)
        return True

    def record(self):
        if self.samples == 0 or self.peak_bytes == 0:
            raise Failure(f"no resident memory was read for process {self.root}")
        largest_bytes, largest_command, largest_chain = self.peak_process
        return {
            "peak_gb": f"{self.peak_bytes / GB:.2f}",
            "peak_at_seconds": f"{self.peak_seconds:.0f}",
            "largest_at_peak_gb": f"{largest_bytes / GB:.2f}",
            "largest_at_peak_command": largest_command,
            "largest_at_peak_chain": largest_chain,
            "next_at_peak": " | ".join(f"{rss / GB:.2f} GB {text}" for rss, text in self.peak_others),
            "single_peak_gb": f"{self.single_bytes / GB:.2f}",
            "single_peak_command": self.single_command,
            "wall_seconds": f"{time.monotonic() - self.start:.0f}",
            "samples": str(self.samples),
        }


def write(path, fields):
    temporary = path + ".tmp"
    with open(temporary, "w") as handle:
        for key, value in fields.items():
            handle.write(f"{key} {value}\n")
    os.replace(temporary, path)


def read(path):
    fields = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition(" ")
            fields[key] = value
    return fields


def watch(pid, interval, trace=None):
    peak = Peak(pid, trace=trace)
    while peak.sample():
        time.sleep(interval)
    return peak


def start(words, **options):
    """Start a command in a process group of its own."""
    return subprocess.Popen(words, process_group=0, **options)


def forward_signals(groups):
    # The command has a process group of its own, so a terminal's interrupt
    # reaches only this script, which passes it on to every group still running.
    def forward(number, frame):
        for group in groups():
            try:
                os.killpg(group, number)
            except ProcessLookupError:
                pass
    for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, forward)


def exit_status(returncode):
    return 128 - returncode if returncode < 0 else returncode


def run(words, interval, trace=None):
    """Run a command to its end; the record, or the reason there is none, and its exit status."""
    try:
        child = start(words)
    except OSError as error:
        return None, f"{words[0]}: {error.strerror}", 127
    forward_signals(lambda: [child.pid] if child.returncode is None else [])
    try:
        peak = Peak(child.pid, trace=trace)
        while child.poll() is None:
            peak.sample()
            time.sleep(interval)
        fields = peak.record()
    except Failure as failure:
        return None, str(failure), exit_status(child.wait())
    return fields, None, exit_status(child.returncode)


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    words = []
    if "--" in argv:
        split = argv.index("--")
        argv, words = argv[:split], argv[split + 1:]
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--pid", type=int)
    parser.add_argument("--interval", type=float, default=1.0)
    parser.add_argument("--trace", metavar="CSV")
    arguments = parser.parse_args(argv)
    if bool(words) == (arguments.pid is not None):
        parser.error("give either --pid or a command after --")
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    trace = None
    if arguments.trace:
        handle = open(arguments.trace, "w", newline="", buffering=1)
        trace = csv.writer(handle)
        trace.writerow(["seconds", "tree_gb", "largest_gb", "largest_command"])
    if words:
        fields, error, returncode = run(words, arguments.interval, trace)
    else:
        returncode = 0
        try:
            fields, error = watch(arguments.pid, arguments.interval, trace).record(), None
        except Failure as failure:
            error = str(failure)
    if error:
        print(f"peak_memory: {error}", file=sys.stderr)
        return returncode or 2
    fields["exit"] = str(returncode)
    write(arguments.out, fields)
    return returncode


if __name__ == "__main__":
    sys.exit(main())
