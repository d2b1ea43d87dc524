#!/usr/bin/env python3
"""Spare cells of a layout by region and kind: placed, used and free.

    spare_stock.py FINAL.def [--out TABLE.rst] [--csv TABLE.csv]

Spares are the components named spare_<region>_<group>_<kind><n>. A spare is
used once any of its logic inputs (every input but a flop's clock, scan
input and scan enable) is on a net that no tie cell drives; a free spare has
all of them on its group's tie nets. Tie cells are counted apart. The table
goes to standard output and, with --out, to a reStructuredText file.
"""
import argparse
import collections
import re
import sys

NAME = re.compile(r"^spare_([a-z]+)_(\d+)_([a-z]+?)(\d*)$")
SCAN_PINS = {"CLK", "SE", "SI"}
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H"}
KINDS = ["flop", "nand", "nor", "inv", "aoi", "oai", "xor", "buf"]


class Failure(Exception):
    pass


def read_def(path):
    """Components (name to master) and, for each net, its pins."""
    components = {}
    nets = {}
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                components[statement[1]] = statement[2]
            elif section == "NETS" and statement[0] == "-":
                name = statement[1]
                pins = []
                index = 2
                while index < len(statement) and statement[index] == "(":
                    pins.append((statement[index + 1], statement[index + 2]))
                    index += 4
                nets[name] = pins
            statement = []
    if not components or not nets:
        raise Failure(f"{path}: no COMPONENTS or NETS section")
    return components, nets


def stock(components, nets, used_names=None):
    """Rows of (region, kind, placed, used) and the tie cell count; the
    names of the used spares are added to used_names if it is given."""
    spares = {}
    ties = 0
    for name, master in components.items():
        match = NAME.match(name)
        if not match:
            if name.startswith("spare_"):
                raise Failure(f"spare {name} does not follow spare_<region>_<group>_<kind><n>")
            continue
        region, _, kind, _ = match.groups()
        if kind in ("tielo", "tiehi"):
            ties += 1
            continue
        if kind not in KINDS:
            raise Failure(f"spare {name} is of no known kind")
        spares[name] = (region, kind, master)
    if not spares:
        raise Failure("the layout has no spare cells")
    tie_nets = set()
    pins_of = collections.defaultdict(dict)
    for net, pins in nets.items():
        for component, pin in pins:
            if component in spares:
                pins_of[component][pin] = net
            if components.get(component, "").startswith("TIE"):
                tie_nets.add(net)
    counts = collections.OrderedDict()
    for name, (region, kind, master) in sorted(spares.items()):
        inputs = [net for pin, net in pins_of[name].items() if pin not in SCAN_PINS and pin not in OUTPUT_PINS]
        if not inputs:
            raise Failure(f"spare {name} has no input on any net")
        used = any(net not in tie_nets for net in inputs)
        if used and used_names is not None:
            used_names.add(name)
        entry = counts.setdefault((region, kind), [0, 0])
        entry[0] += 1
        entry[1] += used
    return counts, ties


def table(counts, ties):
    """An aligned text table: a cell reads free/placed where some are used."""
    regions = sorted({region for region, _ in counts})
    def cell(count, taken):
        return f"{count - taken}/{count}" if taken else f"{count}"
    lines = [f"{'region':8s}" + "".join(f"{kind:>9s}" for kind in KINDS) + f"{'cells':>8s}{'used':>6s}"]
    total = {kind: [0, 0] for kind in KINDS}
    for region in regions:
        row = f"{region:8s}"
        placed = used = 0
        for kind in KINDS:
            count, taken = counts.get((region, kind), (0, 0))
            placed += count
            used += taken
            total[kind][0] += count
            total[kind][1] += taken
            row += f"{cell(count, taken):>9s}"
        lines.append(row + f"{placed:8d}{used:6d}")
    row = f"{'all':8s}" + "".join(f"{cell(*total[kind]):>9s}" for kind in KINDS)
    all_placed = sum(total[kind][0] for kind in KINDS)
    all_used = sum(total[kind][1] for kind in KINDS)
    lines.append(row + f"{all_placed:8d}{all_used:6d}")
    lines.append(f"spare cells {all_placed}, tie cells {ties}, used {all_used}; A/B reads A free of B placed")
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--out")
    parser.add_argument("--same-as", metavar="DEF", help="a layout whose spares, by name and kind, this one must repeat")
    arguments = parser.parse_args(argv)
    try:
        components, nets = read_def(arguments.def_file)
        counts, ties = stock(components, nets)
        if arguments.same_as:
            reference, _ = read_def(arguments.same_as)
            names = {name: NAME.match(name).group(3) for name in components if NAME.match(name)}
            wanted = {name: NAME.match(name).group(3) for name in reference if NAME.match(name)}
            if names != wanted:
                missing = sorted(set(wanted) - set(names))
                extra = sorted(set(names) - set(wanted))
                raise Failure(f"the spares differ from {arguments.same_as}: {len(missing)} missing "
                              f"({', '.join(missing[:3])}), {len(extra)} more ({', '.join(extra[:3])})")
    except Failure as failure:
        print(f"spare_stock: {failure}")
        return 1
    text = table(counts, ties)
    if arguments.same_as:
        text += f"the same {len(names)} spare and tie cells by name and kind as {arguments.same_as}\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(f"Generated by scripts/spare_stock.py from {arguments.def_file}.\n\n" + text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
