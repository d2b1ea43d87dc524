#!/usr/bin/env python3
"""Sign-off power of a layout by unit and kind, the SRAM clocks, and the clock trees.

    power_table.py SIGNOFF_FOLDER FINAL.def [--csv FOLDER]
"""
import argparse
import collections
import csv
import glob
import hashlib
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_origins  # noqa: E402
import unit_areas  # noqa: E402
from cell_origins import Failure  # noqa: E402

TOLERANCE_MW = 0.1

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
ZERO = ["0.0", "0.0", "0.0", "0.0\n"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

REGISTER = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL = ("tap", "end_cap", "fill", "decap")
SPARE = "spare_"

COLUMNS = [
    ("macro_fixed", "macro", "fixed"),
    ("macro_clock", "macro", "clock"),
    ("macro_other", "macro", "other"),
    ("macro_leakage", "macro", "leakage"),
    ("registers", "", "registers"),
    ("clock_tree", "clock", "tree"),
    ("logic", "", "logic"),
    ("leakage", "", "leakage"),
]
LEGEND = [
    "macro fixed: the figure per macro that the configuration's [power] macro_mw adds to the sign-off",
    "macro clock: the clk pin's internal power from the macro view and the pin's activity",
    "macro other: internal power of the other macro pins and switching of the nets that the macros drive",
    "macro leakage: the macro view's leakage, kept out of the leakage column",
    "registers: internal power of flops and latches, at the clock and the data pins",
    "clock tree: internal and switching power of clock buffers, inverters and gates, with the nets they drive",
    "logic: internal and switching power of every other cell, with the registers' output nets",
    "leakage: leakage of every cell but the macros",
]


def need(path, what):
    if not os.path.isfile(path):
        raise Failure(f"{what} {path} is missing")
    return path


# Sign-off results

def read_instances(path):
    """Cell and power in W (internal, switching, leakage) of every leaf instance."""
    instances = {}
    with open(need(path, "power table"), errors="replace") as handle:
        if handle.readline().rstrip("\n") != HEADER:
            raise Failure(f"{path}: the first line is not the header {HEADER!r}")
        for number, line in enumerate(handle, 2):
            fields = line.split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise Failure(f"{path} line {number} is cut off or unparsed: {line.strip()[:80]!r}")
            if fields[0] in instances:
                raise Failure(f"{path} line {number}: {fields[0]} is listed twice")

            # Fill and taps, most of the table, carry no power
            if fields[2:] == ZERO:
                instances[fields[0]] = (fields[1], 0.0, 0.0, 0.0)
                continue
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path} line {number} holds a figure that is no number: {line.strip()[:80]!r}")
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise Failure(f"{path} line {number}: total_w is not the sum of its parts")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        raise Failure(f"{path} lists no instances")
    return instances


def read_activity(path):
    """Toggle rate per second and static probability of every pin and net."""
    activity = {}
    applied = False
    with open(need(path, "activity"), errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            # The Tcl that sets the array onto the pins closes the file
            if line.startswith("foreach "):
                applied = True
                break
            found = ACTIVITY.match(line.rstrip("\n"))
            if not found:
                raise Failure(f"{path} line {number} is unparsed: {line.strip()[:80]!r}")
            try:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                raise Failure(f"{path} line {number} holds a figure that is no number: {line.strip()[:80]!r}")
    if not applied:
        raise Failure(f"{path} ends before the code that applies it, so it is cut off")
    return activity


def read_report(path):
    with open(need(path, "report"), errors="replace") as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Failure(f"{path}: {error}")
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{path} has no figure {key}")
    periods = {key[len("period_"):-len("_ns")]: value for key, value in figures.items()
               if re.fullmatch(r"period_\w+_ns", key)}
    if not periods:
        raise Failure(f"{path} gives no clock period (period_CLOCK_ns)")
    return report, periods


def signed_off(report, path):
    """Fail unless the DEF is the one that the sign-off read."""
    digest = hashlib.sha256()
    with open(need(path, "DEF"), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    if digest.hexdigest() not in report.get("inputs", {}).values():
        raise Failure(f"{path} is not among the inputs of the sign-off report")


def fixed_macro_mw(path):
    """Fixed power per macro master in mW, from [power] macro_mw of the configuration and its includes."""
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    fixed = {}
    queue = [need(path, "sign-off configuration")]
    seen = set()
    while queue:
        name = queue.pop(0)
        if name in seen:
            continue
        seen.add(name)
        try:
            with open(name, "rb") as handle:
                config = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Failure(f"{name}: {error}")
        for key, value in config.get("power", {}).get("macro_mw", {}).items():
            fixed.setdefault(key, float(value))
        includes = config.get("include", [])
        queue += [os.path.join(root, include) for include in ([includes] if isinstance(includes, str) else includes)]
    return fixed


# Macro views

def liberty_tokens(text):
    text = re.sub(r"\\\s*\n", " ", re.sub(r"/\*.*?\*/", " ", text, flags=re.S))
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_group(tokens, at):
    """One group from the token after its opening brace: (attributes, subgroups, next index)."""
    attributes = {}
    groups = []
    while at < len(tokens):
        name = tokens[at]
        if name == "}":
            return attributes, groups, at + 1
        if tokens[at + 1] == ":":
            attributes[name] = tokens[at + 2].strip('"')
            at += 3
        elif tokens[at + 1] == "(":
            close = tokens.index(")", at + 2)
            arguments = [token.strip('"') for token in tokens[at + 2:close] if token != ","]
            at = close + 1
            if at < len(tokens) and tokens[at] == "{":
                inner, subgroups, at = liberty_group(tokens, at + 1)
                groups.append((name, arguments, inner, subgroups))
                continue
            attributes[name] = arguments
        else:
            raise ValueError(f"unparsed near {' '.join(tokens[at:at + 6])!r}")
        if at < len(tokens) and tokens[at] == ";":
            at += 1
    raise ValueError("a group is not closed")


def clock_pin_energy(path):
    """Cell name and the clock pin's energy in J per rising edge, both transitions of a cycle together."""
    with open(need(path, "macro view"), errors="replace") as handle:
        tokens = liberty_tokens(handle.read())
    if len(tokens) < 4 or tokens[0] != "library" or tokens[4] != "{":
        raise Failure(f"{path} does not begin with a library group")
    try:
        attributes, groups, _ = liberty_group(tokens, 5)
    except IndexError:
        raise Failure(f"{path} ends inside a group")
    except ValueError as error:
        raise Failure(f"{path}: {error}")

    volts = re.fullmatch(r"1(m?)V", attributes.get("voltage_unit", ""))
    capacitance = attributes.get("capacitive_load_unit", [])
    farads = {"pf": 1e-12, "ff": 1e-15}
    if not volts or len(capacitance) != 2 or capacitance[1].lower() not in farads:
        raise Failure(f"{path}: voltage_unit or capacitive_load_unit is not understood")
    energy_unit = (1e-3 if volts.group(1) else 1.0) ** 2 * float(capacitance[0]) * farads[capacitance[1].lower()]

    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1:
        raise Failure(f"{path} holds {len(cells)} cells, not one")
    cell = cells[0]
    clocks = [group for group in cell[3] if group[0] == "pin" and group[2].get("clock") == "true"]
    if len(clocks) != 1:
        raise Failure(f"{path}: {cell[1][0]} has {len(clocks)} clock pins, not one")
    powers = [group for group in clocks[0][3] if group[0] == "internal_power"]
    if len(powers) != 1:
        raise Failure(f"{path}: the clock pin has {len(powers)} internal_power groups, not one")
    energy = 0.0
    for edge in ("rise_power", "fall_power"):
        tables = [group for group in powers[0][3] if group[0] == edge]
        if len(tables) != 1 or "values" not in tables[0][2]:
            raise Failure(f"{path}: the clock pin has no {edge} table")
        values = {float(value) for text in tables[0][2]["values"] for value in text.split(",") if value.strip()}
        if len(values) != 1:
            raise Failure(f"{path}: the clock pin's {edge} changes with slew, which this table does not follow")
        energy += values.pop() * energy_unit
    return cell[1][0], energy


# Layout

def port_loads(path, ports):
    """Instance pins on the net of each named port of the DEF."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise Failure(f"{path} has no NETS section")
    loads = {}
    for port in ports:
        found = re.compile(r"\(\s*PIN\s+" + re.escape(port) + r"\s*\)").search(text, start, end)
        if not found:
            raise Failure(f"{path}: no net reaches port {port}")
        statement = text[text.rfind(";", start, found.start()) + 1:text.find(";", found.end())]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\s\+\s", statement)[0])
        loads[port] = [(cell_origins.unescape(inst), cell_origins.unescape(pin)) for inst, pin in members
                       if inst != "PIN"]
    return loads


def clock_trees(connections, roots):
    """Clock and level of every buffer, inverter and clock gate that a clock port reaches, and each
    macro's clock. Level 1 is on the port's own net."""
    tree = {}
    macro_clocks = {}
    for clock, loads in roots.items():
        frontier = [(inst, pin, 1) for inst, pin in loads]
        while frontier:
            inst, pin, level = frontier.pop()
            master = connections.masters.get(inst, "")
            if connections.is_macro(inst):
                macro_clocks.setdefault(inst, set()).add(clock)
                continue
            if not (REPEATER.match(master) or (CLOCK_GATE.match(master) and pin == "CLK")):
                continue
            if inst in tree:
                if tree[inst][0] != clock:
                    raise Failure(f"{inst} is reached from both {tree[inst][0]} and {clock}")
                continue
            tree[inst] = (clock, level)
            for net in connections.pin_nets(inst, "OUTPUT"):
                frontier += [(load, load_pin, level + 1) for load, load_pin in connections.members[net]
                             if connections.direction(load, load_pin) == "INPUT"]
    return tree, macro_clocks


def assign_units(components, connections, classes, prefixes, powered):
    """Unit of every powered cell: by name where a prefix fits, else from the nearest registers."""
    units = {}
    flow = set()
    targets = []
    for name in powered:
        master = components[name].master
        kind = cell_origins.flow_kind(name, master)
        if kind in PHYSICAL:
            units[name] = "physical"
            continue
        if kind:
            flow.add(name)
        if name.startswith(SPARE):
            units[name] = "spare"
            continue
        unit = next((unit for prefix, unit in prefixes if name.startswith(prefix)), None)
        if unit and not kind:
            units[name] = unit
        else:
            targets.append(name)

    # Registers, clock gates and macros anchor the rest. Spare flops anchor
    # too, so that the leaves and scan buffers that serve spares alone are
    # counted as spares.
    anchors = {name: unit for name, unit in units.items() if classes.get(components[name].master) == "BLOCK"
               or cell_origins.SEQUENTIAL.match(components[name].master)}
    order = list(dict.fromkeys(unit for prefix, unit in prefixes)) + ["spare"]
    nearest = cell_origins.nearest_units(connections, anchors, order, targets, flow)
    lost = [name for name in targets if name not in nearest]
    if lost:
        raise Failure(f"{len(lost)} cells reach no register of a unit: {', '.join(sorted(lost)[:10])}")
    units.update((name, nearest[name][0]) for name in targets)
    return units


# Tables

def tabulate(instances, units, tree, macros, fixed_mw):
    """mW by unit and column."""
    table = collections.defaultdict(collections.Counter)
    for name, (master, internal, switching, leakage) in instances.items():
        if name not in units:
            continue
        row = table[units[name]]
        if name in macros:
            clock_mw = macros[name]["clock_mw"]
            row["macro_fixed"] += fixed_mw.get(master, 0.0)
            row["macro_clock"] += clock_mw
            row["macro_other"] += (internal + switching) * 1e3 - clock_mw
            row["macro_leakage"] += leakage * 1e3
            continue
        if name in tree:
            row["clock_tree"] += (internal + switching) * 1e3
        elif REGISTER.match(master):
            row["registers"] += internal * 1e3
            row["logic"] += switching * 1e3
        else:
            row["logic"] += (internal + switching) * 1e3
        row["leakage"] += leakage * 1e3
    return table


def unit_rows(table, order):
    rows = []
    for unit in order + sorted(set(table) - set(order)):
        if unit in table:
            values = [float(table[unit][key]) for key, upper, lower in COLUMNS]
            rows.append([unit] + values + [sum(values)])
    totals = [sum(row[index] for row in rows) for index in range(1, len(COLUMNS) + 2)]
    return rows + [["total"] + totals]


def format_units(rows):
    width = max(len(row[0]) for row in rows) + 2
    upper = "".join(f"{upper:>10s}" for key, upper, lower in COLUMNS)
    lower = "".join(f"{lower:>10s}" for key, upper, lower in COLUMNS)
    lines = [f"{'':{width}s}{upper}".rstrip(), f"{'unit':{width}s}{lower}{'total':>10s}"]
    lines += [f"{row[0]:{width}s}" + "".join(f"{value:10.3f}" for value in row[1:]) for row in rows]
    return lines


def macro_rows(macros, period_ns):
    rows = []
    for name in sorted(macros):
        macro = macros[name]
        period = period_ns if period_ns else macro["period_ns"]
        running = macro["rising_per_s"] * period * 1e-9
        saving = macro["clock_mw"] * (1 - macro["selected"])
        rows.append([name, macro["unit"], macro["clock"], macro["selected"], running, macro["clock_mw"], saving])
    rows.append(["total", "", "", None, None, sum(row[5] for row in rows), sum(row[6] for row in rows)])
    return rows


def format_macros(rows):
    width = max(len(row[0]) for row in rows) + 2
    lines = [f"{'macro':{width}s}{'unit':8s}{'clock':7s}{'selected':>9s}{'running':>9s}{'clock mW':>10s}"
             f"{'gate saves':>12s}"]
    for name, unit, clock, selected, running, clock_mw, saving in rows:
        shares = f"{selected:9.3f}{running:9.4f}" if selected is not None else " " * 18
        lines.append(f"{name:{width}s}{unit:8s}{clock:7s}{shares}{clock_mw:10.3f}{saving:12.3f}")
    return lines


def tree_rows(instances, tree):
    levels = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    for name, (clock, level) in tree.items():
        master, internal, switching, leakage = instances[name]
        row = levels[(clock, level)]
        row[0 if CLOCK_GATE.match(master) else 1 if master.startswith("BUF") else 2] += 1
        row[3] += (internal + switching) * 1e3
    rows = []
    for clock in sorted({clock for clock, level in levels}):
        keys = sorted(key for key in levels if key[0] == clock)
        rows += [[clock, str(level)] + levels[(clock, level)] for clock, level in keys]
        rows.append([clock, "all"] + [sum(levels[key][index] for key in keys) for index in range(4)])
    rows.append(["total", ""] + [sum(row[index] for row in rows if row[1] == "all") for index in range(2, 6)])
    return rows


def format_tree(rows):
    lines = [f"{'clock':7s}{'level':>6s}{'gates':>7s}{'buffers':>9s}{'inverters':>11s}{'mW':>9s}"]
    lines += [f"{clock:7s}{level:>6s}{gates:7d}{buffers:9d}{inverters:11d}{power:9.3f}"
              for clock, level, gates, buffers, inverters, power in rows]
    return lines


def write_csv(folder, rows_by_name):
    os.makedirs(folder, exist_ok=True)
    for name, (header, rows) in rows_by_name.items():
        with open(os.path.join(folder, name), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows([["" if value is None else round(value, 6) if isinstance(value, float) else value
                               for value in row] for row in rows])


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff", help="the sign-off command's output folder")
    parser.add_argument("def_file", help="the final DEF that the sign-off read")
    parser.add_argument("--lef", action="append", help="default: the kit's cell and SRAM LEFs")
    parser.add_argument("--settings", help="default: flow/settings_NAME.tcl, with unit_prefixes")
    parser.add_argument("--config", help="default: signoff/NAME.toml")
    parser.add_argument("--period-ns", type=float, help="clock period for the macros' running share")
    parser.add_argument("--csv", metavar="FOLDER", help="write the tables as CSV files into FOLDER")
    args = parser.parse_args(argv)

    try:
        report, periods = read_report(os.path.join(args.signoff, "report.json"))
        name = report.get("name", "")
        settings = need(args.settings or os.path.join("flow", f"settings_{name}.tcl"), "settings")
        fixed_mw = fixed_macro_mw(args.config or os.path.join("signoff", f"{name}.toml"))
        try:
            prefixes = unit_areas.unit_prefixes(settings)
        except SystemExit as error:
            raise Failure(str(error))
        signed_off(report, args.def_file)

        instances = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
        activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
        views = sorted(glob.glob(os.path.join(args.signoff, "power", "macro*.lib")))
        if not views:
            raise Failure(f"{os.path.join(args.signoff, 'power')} holds no macro*.lib")
        energies = dict(clock_pin_energy(path) for path in views)

        classes, pins, sizes = cell_origins.read_lefs(args.lef or cell_origins.default_lefs())
        components, nets, die = cell_origins.read_def(args.def_file)
        masters = {inst: component.master for inst, component in components.items()}
        connections = cell_origins.Connections(nets, masters, classes, pins)

        # The power table and the layout must hold the same cells
        if len(instances) != len(components):
            raise Failure(f"the power table lists {len(instances)} instances and the DEF {len(components)}")
        for inst, (master, *power) in instances.items():
            if masters.get(inst) != master:
                raise Failure(f"{inst} is {master} in the power table and {masters.get(inst)} in the DEF")
        powered = [inst for inst, (master, *power) in instances.items() if any(power)]

        roots = port_loads(args.def_file, sorted(periods))
        for port, loads in roots.items():
            for inst, pin in loads:
                if inst not in components:
                    raise Failure(f"the net of port {port} names {inst}, which is not in the DEF")
        tree, macro_clocks = clock_trees(connections, roots)
        for inst in components:
            master = masters[inst]
            if inst not in tree and (CLOCK_GATE.match(master) or REPEATER.match(master) and
                                     cell_origins.flow_kind(inst, master) in ("tree", "root_delay", "sram_clock")):
                raise Failure(f"clock cell {inst} ({master}) is reached from no clock port")
        units = assign_units(components, connections, classes, prefixes, powered)

        # The timer charges the mean of the rise and fall energies at every
        # transition of the clk pin, which is both energies once per rising edge.
        macros = {}
        for inst in sorted(inst for inst in components if connections.is_macro(inst)):
            master = masters[inst]
            if master not in energies:
                raise Failure(f"no macro view in {args.signoff} for {master} of {inst}")
            clocks = macro_clocks.get(inst, set())
            if len(clocks) != 1:
                raise Failure(f"macro {inst} is clocked from {len(clocks)} clock ports, not one")
            for pin in ("clk", "ce_in"):
                if f"{inst}.{pin}" not in activity:
                    raise Failure(f"the activity has no pin {inst}.{pin}")
            rising = activity[f"{inst}.clk"][0] / 2
            clock_mw = energies[master] * rising * 1e3
            internal_mw = instances[inst][1] * 1e3
            if clock_mw > internal_mw * (1 + 1e-6):
                raise Failure(f"{inst}: the clk pin alone takes {clock_mw:.4f} mW and the macro's internal "
                              f"power is {internal_mw:.4f} mW, so the macro view is not the one signed off")
            clock = clocks.pop()
            macros[inst] = {"unit": units[inst], "clock": clock, "selected": activity[f"{inst}.ce_in"][1],
                            "rising_per_s": rising, "clock_mw": clock_mw, "period_ns": periods[clock]}
    except Failure as failure:
        print(f"power_table: {failure}")
        return 1

    order = list(dict.fromkeys(unit for prefix, unit in prefixes))
    table = tabulate(instances, units, tree, macros, fixed_mw)
    by_unit = unit_rows(table, order)
    by_macro = macro_rows(macros, args.period_ns)
    by_level = tree_rows(instances, tree)

    # The sign-off's own groups, each with its leakage
    figures = report["figures"]
    checks = [
        ("the table", by_unit[-1][-1], "power_mw"),
        ("the macros", sum(by_unit[-1][1:5]), "macro_power_mw"),
        ("the clock trees", sum(sum(instances[inst][1:]) for inst in tree) * 1e3, "clock_power_mw"),
        ("the registers", sum(sum(power) for master, *power in instances.values() if REGISTER.match(master)) * 1e3,
         "sequential_power_mw"),
    ]

    print(f"Power by unit in mW, {report.get('name')} at sign-off")
    print("\n".join(format_units(by_unit)))
    print()
    print("\n".join(LEGEND))
    print()
    used = sorted({macro["clock"] for macro in macros.values()})
    periods_used = f"{args.period_ns:g} ns given" if args.period_ns else \
        ", ".join(f"{clock} {periods[clock]:g} ns" for clock in used)
    print(f"SRAM clock pins in mW. Selected is ce_in's static probability, running the clk pin's rising edges "
          f"per period ({periods_used}),")
    print("and a gate on ce_in would save the clock power of the cycles that are not selected.")
    print("\n".join(format_macros(by_macro)))
    print()
    print("Clock trees by level from the clock port, internal and switching power in mW")
    print("\n".join(format_tree(by_level)))
    print()
    print("Against the sign-off report, leakage included")
    for label, value, key in checks:
        print(f"{label + ':':17s}{value:9.3f} mW, {key} {figures[key]:.3f} mW")

    if args.csv:
        write_csv(args.csv, {
            "power_by_unit.csv": (["unit"] + [key for key, upper, lower in COLUMNS] + ["total"], by_unit),
            "macro_clocks.csv": (["macro", "unit", "clock", "selected_share", "running_share", "clock_mw",
                                  "gate_saving_mw"], by_macro),
            "clock_tree.csv": (["clock", "level", "gates", "buffers", "inverters", "mw"], by_level),
        })

    failed = False
    for label, value, key in checks:
        if abs(value - figures[key]) > TOLERANCE_MW:
            print(f"power_table: {key} is {value:.3f} mW here and {figures[key]:.3f} mW in the report ({label})")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
