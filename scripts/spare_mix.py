#!/usr/bin/env python3
"""The spare mix checked against the changes that it must serve.

    spare_mix.py --spares flow/spares.tcl --patch NAME=PATCH.json ...

Each patch is one of scripts/eco_patch.py, from a synthesis onto the spare
kinds alone: ECO 1's changed cones against its start, and the trial of ECO 2
against the ECO 1 netlist. The table gives each kind's count in each patch,
its share of all their gates, and its count in a group of the mix. The check
fails if a patch needs a kind that the mix lacks, or if the mix's file or a
patch can't be read.
"""
import argparse
import json
import re
import sys


def read_mix(path):
    text = open(path).read()
    block = re.search(r"set spare_mix \{(.*?)\n\}", text, re.S)
    if not block:
        raise SystemExit(f"spare_mix: no spare_mix in {path}")
    mix = []
    for line in block.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[2].isdigit():
            raise SystemExit(f"spare_mix: unreadable mix line in {path}: {line.strip()}")
        mix.append((words[0], words[1], int(words[2])))
    return mix


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--spares", required=True)
    parser.add_argument("--patch", action="append", required=True, help="NAME=PATCH.json")
    parser.add_argument("--flop", default="SDFHx1_ASAP7_75t_L", help="the spare flop, for each added register")
    arguments = parser.parse_args(argv)
    mix = read_mix(arguments.spares)
    masters = {master: kind for kind, master, _ in mix}
    counts = {}
    missing = []
    for item in arguments.patch:
        name, _, path = item.partition("=")
        patch = json.load(open(path))
        count = {}
        for cell in patch["cells"]:
            count[cell["master"]] = count.get(cell["master"], 0) + 1
            if cell["master"] not in masters:
                missing.append(f"{name}: {cell['master']}")
        count[arguments.flop] = count.get(arguments.flop, 0) + len(patch["added_registers"])
        counts[name] = count
    names = list(counts)
    width = max([10] + [len(name) + 2 for name in names])
    total = sum(sum(count.values()) for count in counts.values())
    print(f"{'kind':8s}" + "".join(f"{name:>{width}s}" for name in names) + f"{'share':>8s}{'mix':>6s}")
    for kind, master, per_group in mix:
        row = [counts[name].get(master, 0) for name in names]
        print(f"{kind:8s}" + "".join(f"{value:{width}d}" for value in row)
              + f"{100.0 * sum(row) / total:7.1f}%{per_group:6d}")
    if missing:
        print("spare_mix: fail, kinds that no spare is: " + ", ".join(sorted(set(missing))))
        return 1
    print("spare_mix: pass, every gate of the patches is of a spare kind")
    return 0


if __name__ == "__main__":
    sys.exit(main())
