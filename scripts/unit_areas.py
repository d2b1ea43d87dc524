#!/usr/bin/env python3
"""Each synthesized cell's unit, for the regions of a floorplan.

    unit_areas.py NETLIST SETTINGS --lef LEF... --out UNITS.tsv

Cells named in the hierarchy take the unit of the first prefix of the
settings' unit_prefixes that they start with. Synthesis leaves most of the
logic flat, under names like _12345_, and such a cell takes the unit that
most of its neighbours on small nets belong to, repeated until nothing
changes. UNITS.tsv lists every flat cell with its unit, and the table of
areas (registers at scan size) goes to standard output.
"""
import argparse
import collections
import re
import sys

# Nets this large (clocks, resets, enables) say nothing of a cell's unit
SMALL_NET = 40
ROUNDS = 50


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def tcl_setting(path, name):
    text = open(path).read()
    found = re.search(r"^set\s+%s\s+\{(.*?)^\}" % name, text, re.M | re.S)
    if not found:
        raise SystemExit(f"unit_areas: {path} has no setting {name}")
    return found.group(1)


def unit_prefixes(path):
    """(prefix, unit) in order, with the Tcl escapes of brackets taken off."""
    prefixes = []
    for line in tcl_setting(path, "unit_prefixes").splitlines():
        words = re.findall(r"(\w+)\s+\{(.*)\}", line)
        for unit, group in words:
            for prefix in group.split():
                prefixes.append((prefix.strip("{}").replace("\\", ""), unit))
    if not prefixes:
        raise SystemExit(f"unit_areas: unit_prefixes in {path} is empty")
    return prefixes


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("settings")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    sizes = lef_sizes(args.lef)
    area_of = {name: width * height for name, (width, height) in sizes.items()}
    scan_extra = area_of[args.scan_flop] - area_of["DFFHQNx1_ASAP7_75t_L"]
    prefixes = unit_prefixes(args.settings)

    cells = {}
    net_cells = collections.defaultdict(list)
    text = open(args.netlist).read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master not in area_of:
            continue
        name = name.lstrip("\\")
        if sizes[master][1] > 1.0:
            continue
        area = area_of[master]
        if master.startswith("DFFHQN") and "sync_" not in name:
            area += scan_extra
        unit = next((unit for prefix, unit in prefixes if name.startswith(prefix)), None)
        nets = [net.strip() for net in re.findall(r"\.\w+\(([^()]*)\)", body) if net.strip()]
        cells[name] = [unit, area, nets, name.startswith("_")]
        for net in nets:
            net_cells[net].append(name)
    if not cells:
        raise SystemExit(f"unit_areas: no cells read from {args.netlist}")

    # Flat cells vote with their neighbours until the vote settles
    for round_number in range(ROUNDS):
        changed = 0
        for name, cell in cells.items():
            if not cell[3]:
                continue
            votes = collections.Counter()
            for net in cell[2]:
                if len(net_cells[net]) > SMALL_NET:
                    continue
                for other in net_cells[net]:
                    if other != name and cells[other][0]:
                        votes[cells[other][0]] += 1
            if votes:
                best = max(sorted(votes), key=lambda unit: votes[unit])
                if best != cell[0]:
                    cell[0] = best
                    changed += 1
        if not changed:
            break
    else:
        raise SystemExit(f"unit_areas: the vote did not settle in {ROUNDS} rounds")

    area = collections.Counter()
    count = collections.Counter()
    with open(args.out, "w") as handle:
        for name, (unit, cell_area, nets, flat) in sorted(cells.items()):
            area[unit or "none"] += cell_area
            count[unit or "none"] += 1
            if flat:
                handle.write(f"{name}\t{unit or 'none'}\n")
    print(f"unit_areas: settled after {round_number + 1} rounds")
    print(f"{'unit':10} {'cells':>7} {'um2':>9}")
    for unit, total in area.most_common():
        print(f"{unit:10} {count[unit]:7d} {total:9.1f}")
    print(f"{'total':10} {sum(count.values()):7d} {sum(area.values()):9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
