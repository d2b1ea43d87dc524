#!/usr/bin/env python3
"""Hand-off timing: constraints with the port delays as numbers, the chip-level wrapper, and the checks against the layout."""
import argparse
import csv
import hashlib
import json
import os
import re
import sys

DELAY = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (.*)$")
REFERENCE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]\s*$")
SIDE = re.compile(r"-(max|min) (-?[0-9.]+)")
MODE_NAMES = {"func": "functional mode", "shift": "scan shift mode"}


def read_clocks(path):
    with open(path) as handle:
        return {entry["clock"]: entry for entry in json.load(handle)}


def moved(command, side, budget, clock):
    # Where the reference register's arrival goes, so that the number counts
    # from the clock edge at the port
    if command == "set_input_delay":
        return budget + (clock["late"] if side == "max" else clock["early"])
    return budget - (clock["early"] if side == "max" else clock["late"])


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def settle(lines, environ):
    """The constraints with their numeric settings worked out, so that the
    hand-off SDC holds numbers. A setting is 'set NAME NUMBER' or 'set NAME
    [expr {...}]' over numbers, earlier settings and environment variables
    ($::env(NAME)), or another setting; its line goes, and every later $NAME
    becomes the number.
    A guard 'if {...} { error ... }' on the environment goes too."""
    values, out, skipping = {}, [], False

    def substitute(text, number_line):
        def env(found):
            name = found.group(1)
            if name not in environ:
                sys.exit(f"handoff_timing: line {number_line}: {name} is not set in the environment")
            return environ[name]
        text = re.sub(r"\$::env\((\w+)\)", env, text)
        return re.sub(r"\$(\w+)", lambda found: number(values[found.group(1)])
                      if found.group(1) in values else found.group(0), text)

    for number_line, line in enumerate(lines, 1):
        stripped = line.strip()
        if skipping:
            if stripped == "}":
                skipping = False
            elif not stripped.startswith("error "):
                sys.exit(f"handoff_timing: line {number_line}: a guard does more than stop with an error")
            continue
        if re.match(r"if \{.*::env\(.*\{$", stripped):
            skipping = True
            continue
        found = re.match(r"set (\w+) (?:\[expr \{(.+)\}\]|(-?[0-9.]+|\$\w+))\s*$", stripped)
        if found:
            name, expression, plain = found.groups()
            text = substitute(expression if expression is not None else plain, number_line)
            if not re.fullmatch(r"[0-9.eE+\-*/() ]+", text):
                sys.exit(f"handoff_timing: line {number_line}: {stripped!r} does not work out to a number")
            values[name] = float(eval(text, {"__builtins__": {}}))
            continue
        out.append(substitute(line, number_line) if "$" in line else line)
    if skipping:
        sys.exit("handoff_timing: a guard has no end")
    return out


def resolve(lines, clocks):
    """The constraints with every delay against a reference register turned into a number against the clock."""
    references, out, last_clock_line = {}, [], None
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if stripped.startswith("source ") and "sdc.tcl" in stripped:
            continue
        found = REFERENCE.match(stripped)
        if found:
            name, clock = found.groups()
            if clock not in clocks or "reference" not in clocks[clock]:
                sys.exit(f"handoff_timing: line {number}: no reference register of {clock} was measured")
            references[name] = clocks[clock]
            continue
        found = DELAY.match(stripped)
        if found:
            command, name, rest = found.groups()
            if name not in references:
                sys.exit(f"handoff_timing: line {number}: ${name} is not set from at_mean_arrival")
            sides = SIDE.findall(rest)
            if len(sides) != 1:
                sys.exit(f"handoff_timing: line {number}: a delay needs exactly one of -max and -min")
            side, budget = sides[0]
            clock = references[name]
            value = moved(command, side, float(budget), clock)
            rest = SIDE.sub(f"-{side} {value:.4f}", rest, count=1)
            line = f"{command} -clock {clock['clock']} {rest}"
        elif "at_mean_arrival" in stripped or "mean_clock_arrival" in stripped:
            sys.exit(f"handoff_timing: line {number}: at_mean_arrival is used in a form that this script does not resolve")
        if re.match(r"(create_clock|set_clock_uncertainty)\s", stripped):
            last_clock_line = len(out)
        out.append(line)
    if last_clock_line is None:
        sys.exit("handoff_timing: the constraints create no clock")
    out.insert(last_clock_line + 1, "set_propagated_clock [all_clocks]")
    return out


def header(mode, corner, clocks):
    lines = [f"# dba, {MODE_NAMES[mode]} at {corner} (ps, fF), hand-off constraints of the final layout",
             "#",
             "# Port delays count from the clock's edge at its port. Each is the block's",
             "# budget moved by the clock's arrival at a reference register, the one",
             "# nearest the mean arrival of the clock's registers at this corner:",
             "# -max inputs add its late arrival and -min inputs its early one, -max",
             "# outputs take off the early arrival and -min outputs the late one.",
             "#"]
    for name, clock in sorted(clocks.items()):
        if "reference" not in clock:
            continue
        lines.append(f"# {name}: {clock['reference']}, early {clock['early']:.4f}, late {clock['late']:.4f}"
                     f" (mean of {clock['registers']} registers {clock['mean']:.4f})")
    return lines


def strip_for(lines, kind):
    """The hand-off constraints cut down for the timing model or for the chip."""
    # The model is written without drivers, which it would add to every arc,
    # and without exceptions, which it cannot keep. The chip names only the
    # block's ports and the kit's cells, and sets the reset's hold false at
    # the port, as the block does at its synchronizer.
    kept, statement = [], []
    for line in lines:
        statement.append(line)
        if line.rstrip().endswith("\\"):
            continue
        text = " ".join(part.rstrip("\\ ").strip() for part in statement)
        statement = []
        if kind == "model" and re.match(r"(set_driving_cell|set_max_delay|set_false_path)\s", text):
            continue
        if kind == "chip":
            if re.match(r"set_max_delay\s", text) or "fakeram_" in text:
                continue
            if re.match(r"set_false_path\s", text):
                port = re.search(r"-from \[get_ports (\S+?)\]", text)
                if port and "-hold" in text:
                    kept.append(f"set_false_path -hold -from [get_ports {port.group(1)}]")
                continue
        kept.append(text if not text.startswith("#") else line)
    return kept


def command_sdc(args):
    clocks = read_clocks(args.clocks)
    with open(args.constraints) as handle:
        lines = handle.read().splitlines()
    # The first line names the file; the resolved one gets a header of its own.
    if lines and lines[0].startswith("#"):
        lines = lines[1:]
    body = resolve(settle(lines, os.environ), clocks)
    text = header(args.mode, args.corner, clocks) + body
    text = [line for index, line in enumerate(text) if line.strip() or index == 0 or text[index - 1].strip()]
    with open(args.out, "w") as handle:
        handle.write("\n".join(text).rstrip() + "\n")
    for kind, path in (("model", args.model), ("chip", args.chip)):
        if path:
            with open(path, "w") as handle:
                handle.write("\n".join(strip_for(text, kind)).rstrip() + "\n")
    print(f"handoff_timing: wrote {args.out}")


def netlist_ports(path):
    """The ports of the netlist's module dba, in order, with their ranges."""
    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;")
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*module\s+dba\b", line):
                inside = True
            elif inside and re.match(r"\s*endmodule\b", line):
                break
            elif inside:
                found = declaration.match(line)
                if found:
                    ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
    if not ports:
        sys.exit(f"handoff_timing: {path} has no module dba with ports")
    return ports


def command_wrapper(args):
    ports = netlist_ports(args.netlist)
    lines = [f"module {args.top} ({', '.join(name for _, _, name in ports)});"]
    lines += [f"    {direction} {(width + ' ') if width else ''}{name};" for direction, width, name in ports]
    lines.append("    dba u_dba (")
    lines.append(",\n".join(f"        .{name}({name})" for _, _, name in ports))
    lines += ["    );", "endmodule"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_timing: wrote {args.out} with {len(ports)} ports")


# Checks

INTERFACES = ("upd_", "pub_", "pass_", "ahb_")
# The hand-off constraints must give the layout's slack to this much, in ps.
EXACT = 0.01


def read_ports(path):
    with open(path) as handle:
        return {(row["port"], row["side"]): row for row in map(json.loads, handle)}


def check_alone(work, mode, corner, failures):
    """The hand-off SDC alone against the block's own constraints: the least slack over a port's paths once each
    path's reconvergence credit is taken off, which is the layout's slack at inputs."""
    layout = read_ports(f"{work}/layout_{mode}_{corner}.ports.json")
    alone = read_ports(f"{work}/handoff_{mode}_{corner}.ports.json")
    if set(layout) != set(alone):
        failures.append(f"{mode} {corner}: the two sessions timed other ports")
        return None
    timed, equal, credit = 0, 0, 0.0
    for key, reference in layout.items():
        row = alone[key]
        if ("slack" in reference) != ("slack" in row):
            failures.append(f"{mode} {corner}: {key[0]} {key[1]} is timed in one session only")
            continue
        if "slack" not in reference:
            continue
        timed += 1
        if "least_less_credit" not in reference:
            failures.append(f"{mode} {corner}: {key[0]} {key[1]} has no slack less credit in the layout session")
            continue
        expected = reference["least_less_credit"]
        if abs(row["slack"] - expected) > EXACT:
            failures.append(f"{mode} {corner}: {key[0]} {key[1]} slack {row['slack']:.4f}, layout {reference['slack']:.4f}"
                            f" and {expected:.4f} less each path's credit")
        if abs(row["slack"] - reference["slack"]) <= EXACT:
            equal += 1
        credit = max(credit, abs(reference["crpr"]))
    return {"timed": timed, "equal": equal, "credit": credit,
            "setup": min(r["slack"] for r in alone.values() if r["side"] == "max" and "slack" in r),
            "hold": min(r["slack"] for r in alone.values() if r["side"] == "min" and "slack" in r)}


def figure_of(row, period, check):
    # Setup and hold at an input count at the pin from the clock's edge at its
    # port, uncertainty included; clock-to-output is the output's arrival.
    if check == "setup":
        return period - (row["external"] + row["slack"])
    if check == "hold":
        return row["external"] - row["slack"]
    return row["data_arrival_time"]


def compare_model(work, corner, optimism, pessimism, failures):
    """The chip's timing of the model against the layout's, port by port."""
    layout = read_ports(f"{work}/layout_func_{corner}.ports.json")
    chip = read_ports(f"{work}/chip_func_{corner}.ports.json")
    with open(f"{work}/layout_func_{corner}.clocks.json") as handle:
        periods = {entry["clock"]: entry["period"] for entry in json.load(handle)}
    compared = []
    for key, reference in layout.items():
        row = chip.get(key, {})
        if "slack" in row and row["slack"] < 0:
            failures.append(f"model {corner}: {key[0]} {key[1]} misses its budget by {-row['slack']:.1f} ps")
        if "slack" not in reference:
            continue
        if "slack" not in row:
            failures.append(f"model {corner}: {key[0]} {key[1]} is not timed at the chip")
            continue
        port, side = key
        if reference["source_clock"] != reference["target_clock"]:
            continue
        # The model's own check stands in for the reset's bound to its synchronizer.
        if port == "rst_n":
            continue
        if reference["direction"] == "input":
            check = "setup" if side == "max" else "hold"
        else:
            check = "clock-to-output max" if side == "max" else "clock-to-output min"
        period = periods[reference["target_clock"]]
        flat, model = figure_of(reference, period, check), figure_of(row, period, check)
        difference = model - flat
        # The model is optimistic where it asks less of the chip: less setup or
        # hold, an earlier latest output or a later earliest one.
        optimistic = difference > 0 if check == "clock-to-output min" else difference < 0
        compared.append({"port": port, "check": check, "flat": flat, "model": model, "difference": difference,
                         "slack": reference["slack"], "optimistic": optimistic and abs(difference) >= 0.05,
                         "optimism": abs(difference) if optimistic else 0.0,
                         "pessimism": 0.0 if optimistic else abs(difference),
                         "estimate": reference["macro"] or row.get("macro", False)})
        if optimistic and abs(difference) > optimism:
            failures.append(f"model {corner}: {port} {check} {model:.1f} ps against {flat:.1f} ps flat,"
                            f" optimistic by {abs(difference):.1f} ps")
        elif not optimistic and abs(difference) > pessimism:
            failures.append(f"model {corner}: {port} {check} {model:.1f} ps against {flat:.1f} ps flat,"
                            f" pessimistic by {abs(difference):.1f} ps")
    return compared


def interface(port):
    return next((prefix for prefix in INTERFACES if port.startswith(prefix)), None)


def table(compared_by_corner, layout_name):
    """rst tables: the port with the least flat slack for each interface and check, and the largest difference of each."""
    checks = ("setup", "hold", "clock-to-output max", "clock-to-output min")
    lines = [f"Model against flat timing of {layout_name}, in ps. Setup and hold count at the",
             "pin from the clock's edge at the block's clock port, and clock-to-output is",
             "the output's arrival. The difference is the model's value less the flat one.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - corner", "     - port", "     - check", "     - flat", "     - model", "     - difference",
             "     - model is", "     - estimate"]
    largest = {}
    for corner, compared in compared_by_corner.items():
        for prefix in INTERFACES:
            for check in checks:
                chosen = [row for row in compared if interface(row["port"]) == prefix and row["check"] == check]
                if not chosen:
                    continue
                row = min(chosen, key=lambda item: item["slack"])
                lines += [f"   * - {corner}", f"     - ``{row['port']}``", f"     - {check}",
                          f"     - {row['flat']:.1f}", f"     - {row['model']:.1f}", f"     - {row['difference']:+.1f}",
                          "     - optimistic" if row["optimistic"] else "     - safe",
                          "     - yes (SRAM)" if row["estimate"] else "     - no"]
                largest.setdefault((prefix, check), {})[corner] = (
                    len(chosen), max(item["optimism"] for item in chosen), max(item["pessimism"] for item in chosen))
    corners = list(compared_by_corner)
    lines += ["", "Largest optimism and pessimism of the model over the ports of each interface, in ps.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - interface", "     - check", "     - ports"]
    lines += [f"     - {kind}, {corner}" for corner in corners for kind in ("optimism", "pessimism")]
    for (prefix, check), values in largest.items():
        lines += [f"   * - ``{prefix}*``", f"     - {check}", f"     - {values[corners[0]][0]}"]
        for corner in corners:
            lines += [f"     - {values[corner][1]:.1f}", f"     - {values[corner][2]:.1f}"] if corner in values else ["     -", "     -"]
    return lines


def command_check(args):
    failures = []
    for corner in args.corners:
        for mode in args.modes:
            result = check_alone(args.work, mode, corner, failures)
            if result:
                print(f"handoff_timing: {mode} {corner} alone: {result['timed']} port checks, {result['equal']} equal to the layout,"
                      f" the others less reconvergence credit of at most {result['credit']:.1f} ps;"
                      f" worst setup {result['setup']:.1f} ps, hold {result['hold']:.1f} ps")
    compared = {}
    for corner in args.corners:
        compared[corner] = compare_model(args.work, corner, args.optimism, args.pessimism, failures)
        if not compared[corner]:
            failures.append(f"model {corner}: no port check compared")
            continue
        optimistic = max(compared[corner], key=lambda row: row["optimism"])
        pessimistic = max(compared[corner], key=lambda row: row["pessimism"])
        estimates = sum(row["estimate"] for row in compared[corner])
        print(f"handoff_timing: model {corner}: {len(compared[corner])} port checks, most optimistic"
              f" {optimistic['optimism']:.1f} ps ({optimistic['port']} {optimistic['check']}), most pessimistic"
              f" {pessimistic['pessimism']:.1f} ps ({pessimistic['port']} {pessimistic['check']}), {estimates} resting on an SRAM")
    with open(args.def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    with open(args.table, "w") as handle:
        handle.write("\n".join(table(compared, f"the layout of {args.def_file} (sha256 {digest[:12]})")) + "\n")
    # A few of each kind
    groups = {}
    for text in failures:
        groups.setdefault(text.split(":")[0], []).append(text)
    for group, texts in groups.items():
        for text in texts[:8]:
            print(f"handoff_timing: FAIL {text}")
        if len(texts) > 8:
            print(f"handoff_timing: ... {len(texts) - 8} more of {group}")
    if failures:
        print(f"handoff_timing: fail, {len(failures)} faults")
        sys.exit(1)
    print("handoff_timing: pass")


# Figures

def command_figures(args):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from scan_shift import read_netlist, trace_chains

    rows = []
    for corner in args.corners:
        with open(f"{args.work}/layout_func_{corner}.clocks.json") as handle:
            for clock in json.load(handle):
                name = clock["clock"]
                if corner == args.corners[0]:
                    rows.append((f"{name}_registers", "-", clock["registers"], ""))
                rows += [(f"{name}_insertion_earliest", corner, f"{clock['least_early']:.1f}", "ps"),
                         (f"{name}_insertion_mean", corner, f"{clock['mean']:.1f}", "ps"),
                         (f"{name}_insertion_latest", corner, f"{clock['most_late']:.1f}", "ps"),
                         (f"{name}_reference_early", corner, f"{clock['early']:.1f}", "ps"),
                         (f"{name}_reference_late", corner, f"{clock['late']:.1f}", "ps")]
        for mode in args.modes:
            alone = check_alone(args.work, mode, corner, [])
            if alone is None:
                sys.exit(f"handoff_timing: the {mode} {corner} sessions timed other ports")
            rows += [(f"port_setup_slack_{mode}", corner, f"{alone['setup']:.1f}", "ps"),
                     (f"port_hold_slack_{mode}", corner, f"{alone['hold']:.1f}", "ps"),
                     (f"output_reconvergence_credit_{mode}", corner, f"{alone['credit']:.1f}", "ps")]
        chip = read_ports(f"{args.work}/chip_func_{corner}.ports.json")
        for side, check in (("max", "setup"), ("min", "hold")):
            rows.append((f"model_port_{check}_slack_func", corner,
                         f"{min(r['slack'] for r in chip.values() if r['side'] == side and 'slack' in r):.1f}", "ps"))

    chains, faults = trace_chains(read_netlist(args.netlist))
    if faults:
        sys.exit("handoff_timing: " + "; ".join(faults))
    shift = read_ports(f"{args.work}/layout_shift_{args.corners[0]}.ports.json")
    for chain in chains:
        clock = shift.get((f"scan_out[{chain['index']}]", "max"), {}).get("source_clock", "")
        rows += [(f"scan_chain_{chain['index']}_length", "-", len(chain["flops"]), "flops"),
                 (f"scan_chain_{chain['index']}_clock", "-", clock or "none", ""),
                 (f"scan_chain_{chain['index']}_inverted", "-", "yes" if chain["inversions"] & 1 else "no", "")]
    longest = max(len(chain["flops"]) for chain in chains)
    rows += [("scan_chains", "-", len(chains), ""), ("scan_longest_chain", "-", longest, "flops"),
             ("scan_shift_period", "-", args.shift_period, "ns"),
             ("scan_load_time", "-", f"{longest * args.shift_period / 1000:.2f}", "us")]

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["figure", "corner", "value", "unit"])
        writer.writerows(rows)
    print(f"handoff_timing: wrote {args.out}, {len(rows)} figures")


def add_margin(text, kinds, margin):
    """The Liberty text with the values of every timing group of the given
    timing types shifted by margin ps, in the tables named by the kind."""
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        sys.exit("handoff_timing: the model's time unit is not 1ps")
    types, tables = kinds
    lines = text.split("\n")
    out = []
    depth = 0
    timing_depth = None
    chosen = False
    table_depth = None
    in_values = False
    shifted = 0
    number = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
    for line in lines:
        stripped = line.strip()
        if timing_depth is None and re.match(r"timing\s*\(\s*\)\s*\{", stripped):
            timing_depth = depth
            chosen = False
        elif timing_depth is not None and re.match(rf"timing_type\s*:\s*({'|'.join(types)})\s*;", stripped):
            chosen = True
        elif chosen and table_depth is None and re.match(rf"({'|'.join(tables)})\s*\(", stripped):
            table_depth = depth
        if chosen and table_depth is not None and (in_values or stripped.startswith("values(")):
            head, _, body = line.partition("values(") if not in_values else ("", "", line)
            prefix = head + "values(" if not in_values else ""
            body = re.sub(r'"[^"]*"', lambda quoted: number.sub(
                lambda value: f"{float(value.group()) + margin:g}", quoted.group()), body)
            line = prefix + body
            in_values = not stripped.endswith(");")
            shifted += 1
        depth += line.count("{") - line.count("}")
        if table_depth is not None and depth <= table_depth:
            table_depth = None
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
            chosen = False
        out.append(line)
    if not shifted:
        sys.exit(f"handoff_timing: the model has no {' or '.join(types)} table to shift")
    return "\n".join(out), shifted


HOLD = (["hold_rising", "hold_falling"], ["rise_constraint", "fall_constraint"])
SETUP = (["setup_rising", "setup_falling"], ["rise_constraint", "fall_constraint"])
OUTPUT = (["rising_edge", "falling_edge"], ["cell_rise", "cell_fall"])


def add_hold_margin(text, margin):
    """The Liberty text with every hold constraint of its timing groups raised by margin ps."""
    return add_margin(text, HOLD, margin)


def command_margin(args):
    with open(args.lib) as handle:
        text = handle.read()
    notes = []
    # Each margin makes the model ask more of the chip: more hold or setup at
    # the inputs, an earlier clock-to-output
    for kind, value, what, sign in ((HOLD, args.hold_ps, "hold constraint", 1), (SETUP, args.setup_ps, "setup constraint", 1),
                                    (OUTPUT, args.output_ps, "clock-to-output delay", -1)):
        if not value:
            continue
        text, shifted = add_margin(text, kind, sign * value)
        notes.append(f"every {what} carries {value:g} ps of margin over the layout's")
        print(f"handoff_timing: {args.lib}: {what}s {'raised' if sign > 0 else 'lowered'} by {value:g} ps ({shifted} lines of values)")
    if not notes:
        sys.exit("handoff_timing: margin needs --hold-ps, --setup-ps or --output-ps")
    text = re.sub(r"(library\s*\([^)]*\)\s*\{)", lambda found: found.group(1) +
                  "".join(f"\n  /* {note} */" for note in notes), text, count=1)
    with open(args.lib, "w") as handle:
        handle.write(text)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    sdc = commands.add_parser("sdc", help="hand-off constraints of one mode and corner")
    sdc.add_argument("--constraints", required=True)
    sdc.add_argument("--clocks", required=True, help="reference arrivals of the layout session")
    sdc.add_argument("--mode", required=True, choices=sorted(MODE_NAMES))
    sdc.add_argument("--corner", required=True, choices=["SS", "FF"])
    sdc.add_argument("--out", required=True)
    sdc.add_argument("--model", help="also the copy that the timing model is written from")
    sdc.add_argument("--chip", help="also the copy that times the block's model at the chip")

    wrapper = commands.add_parser("wrapper", help="a chip-level module with one instance of the block")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", default="dba_chip")
    wrapper.add_argument("--out", required=True)

    check = commands.add_parser("check", help="the hand-off alone and the model against the layout")
    check.add_argument("--work", required=True)
    check.add_argument("--corners", nargs="+", default=["SS", "FF"])
    check.add_argument("--modes", nargs="+", default=sorted(MODE_NAMES))
    check.add_argument("--optimism", type=float, default=1.0, help="most that the model may ask less of the chip than the layout, ps")
    check.add_argument("--pessimism", type=float, default=15.0, help="most that the model may ask more of the chip than the layout, ps")
    check.add_argument("--def", dest="def_file", required=True, help="the DEF of the layout, named in the table")
    check.add_argument("--table", required=True)

    figures = commands.add_parser("figures", help="clock insertion, port slack and scan chains for the integration notes")
    figures.add_argument("--work", required=True)
    figures.add_argument("--netlist", required=True)
    figures.add_argument("--corners", nargs="+", default=["SS", "FF"])
    figures.add_argument("--modes", nargs="+", default=sorted(MODE_NAMES))
    figures.add_argument("--shift-period", type=float, default=10.0, help="ns")
    figures.add_argument("--out", required=True)

    margin = commands.add_parser("margin", help="add margin to a timing model's hold, setup and clock-to-output tables")
    margin.add_argument("lib")
    margin.add_argument("--hold-ps", type=float, default=0.0, help="raise every hold constraint")
    margin.add_argument("--setup-ps", type=float, default=0.0, help="raise every setup constraint")
    margin.add_argument("--output-ps", type=float, default=0.0, help="lower every clock-to-output delay")

    args = parser.parse_args(argv)
    {"sdc": command_sdc, "wrapper": command_wrapper, "check": command_check, "figures": command_figures,
     "margin": command_margin}[args.command](args)


if __name__ == "__main__":
    main(sys.argv[1:])
