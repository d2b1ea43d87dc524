#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
from collections import defaultdict

CHECKS = ["outline", "pins", "macros", "keepouts", "regions", "scan", "layers"]
MACRO_SIZE = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0)}


def read_settings(path):
    """Tcl 'set name value' lines, with braces and lists kept as text."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\S)", text, re.M):
        start = match.start(2)
        if text[start] != "{":
            settings[match.group(1)] = text[start:].split(None, 1)[0]
            continue
        depth = 0
        for end in range(start, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        settings[match.group(1)] = text[start + 1:end]
    return settings


def section(text, name):
    match = re.search(r"^%s\b.*?;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


class Design:
    def area(self, master):
        return self.sizes[master]

    def __init__(self, text):
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        numbers = [float(n) / self.dbu for n in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = numbers
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\S+)", text, re.M):
            x, y, count, step = (float(v) for v in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", rest)
            x = y = None
            orient = None
            if place:
                x, y = float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu
                orient = place.group(4)
            self.components[name] = (master, x, y, orient)
        self.pins = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET(.*?);", section(text, "PINS"), re.M | re.S):
            name, rest = match.groups()
            if "USE POWER" in rest or "USE GROUND" in rest:
                continue
            layer = re.search(r"LAYER\s+(\S+)", rest)
            place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", rest)
            self.pins[name] = (layer.group(1) if layer else None,
                               float(place.group(1)) / self.dbu if place else None,
                               float(place.group(2)) / self.dbu if place else None)
        self.nets = {}
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.M | re.S):
            name, rest = match.groups()
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        self.supply_layers = set(re.findall(r"\b(M\d)\b", section(text, "SPECIALNETS")))
        self.regions = {}
        self.region_boxes = {}
        for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\)\s*\(\s*\S+\s+\S+\s*\))+)", section(text, "REGIONS"), re.M):
            numbers = [float(v) / self.dbu for v in re.findall(r"-?\d+", match.group(2))]
            boxes = [numbers[i:i + 4] for i in range(0, len(numbers), 4)]
            self.region_boxes[match.group(1)] = boxes
            self.regions[match.group(1)] = [min(b[0] for b in boxes), min(b[1] for b in boxes),
                                            max(b[2] for b in boxes), max(b[3] for b in boxes)]
        self.groups = {}
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "GROUPS"), re.M | re.S):
            name, rest = match.groups()
            region = re.search(r"\+\s*REGION\s+(\S+)", rest)
            self.groups[name] = (region.group(1) if region else None, rest.split("+")[0].split())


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
                sizes[macro] = float(found.group(1)) * float(found.group(2))
    return sizes


def macros(design):
    found = []
    for name, (master, x, y, orient) in design.components.items():
        if master in MACRO_SIZE:
            width, height = MACRO_SIZE[master]
            found.append((name, master, x, y, x + width, y + height, orient))
    return sorted(found, key=lambda macro: (macro[2], macro[3]))


def check_outline(design, settings, fail):
    margin = float(settings["core_margin"])
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    width = die_width - 2 * margin
    height = die_height - 2 * margin
    aspect = die_width / die_height
    wanted = float(settings["die_aspect"])
    print(f"outline: die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.3f}, core {width:.2f} x {height:.2f} um")
    if abs(aspect - wanted) > 0.01 * wanted:
        fail(f"outline: die aspect {aspect:.3f}, wanted {wanted}")
    fixed = (float(settings["die_width"]), float(settings["die_height"]))
    if abs(die_width - fixed[0]) > 0.0005 or abs(die_height - fixed[1]) > 0.0005:
        fail(f"outline: die {die_width:.3f} x {die_height:.3f} um, the settings fix {fixed[0]:.3f} x {fixed[1]:.3f} um")
    area = 0.0
    for master, x, y, orient in design.components.values():
        if master in MACRO_SIZE:
            area += MACRO_SIZE[master][0] * MACRO_SIZE[master][1]
    if area:
        share = area / (width * height)
        print(f"outline: macros take {100 * share:.1f}% of the core")
    if design.start is not None:
        cells = sum(design.area(master) for master in design.start.values() if not master.startswith("TAPCELL"))
        print(f"outline: the starting cells and macros take {cells:.1f} um2, {100 * cells / (width * height):.1f}% of the core")


def side(design, x, y):
    if abs(x - design.die[0]) < 0.5:
        return "west"
    if abs(x - design.die[2]) < 0.5:
        return "east"
    if abs(y - design.die[3]) < 0.5:
        return "north"
    if abs(y - design.die[1]) < 0.5:
        return "south"
    return "inside"


def check_pins(design, settings, fail):
    rules = settings["pin_sides"].split()
    prefixes = sorted(zip(rules[0::2], rules[1::2]), key=lambda rule: -len(rule[0]))
    layers = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}}
    for name, (layer, x, y) in design.pins.items():
        if x is None:
            fail(f"pins: {name} is not placed")
            continue
        wanted = next((edge for prefix, edge in prefixes if name == prefix or name.startswith(prefix)), None)
        if wanted is None:
            fail(f"pins: {name} has no side in the settings")
            continue
        edge = side(design, x, y)
        if edge != wanted:
            fail(f"pins: {name} is on the {edge} edge, wanted {wanted}")
        if layer not in layers.get(wanted, set()):
            fail(f"pins: {name} is on {layer}")
        if name.startswith("pass_") and layer != settings["pass_pin_layer"]:
            fail(f"pins: pass bus pin {name} is on {layer}")
    print(f"pins: {len(design.pins)} signal pins")


def check_macros(design, settings, fail):
    found = macros(design)
    if len(found) != 8:
        fail(f"macros: {len(found)} macros, wanted 8")
        return
    south = design.die[1] + float(settings["core_margin"])
    channel = float(settings["macro_channel"])
    stack_gap = float(settings["macro_stack_gap"])
    order = [m[0] for m in found]
    groups = ["u_front." if "u_front." in n else "u_book_mem." if "u_book_mem." in n else "u_syn_mem." for n in order]
    if groups != sorted(groups, key=["u_front.", "u_book_mem.", "u_syn_mem."].index):
        fail(f"macros: west to east order is {groups}")
    columns = []
    for macro in found:
        if columns and abs(columns[-1][0][2] - macro[2]) < 0.01:
            columns[-1].append(macro)
        else:
            columns.append([macro])
    for column in columns:
        if abs(column[0][3] - south) > 0.1:
            fail(f"macros: {column[0][0]} does not stand on the core's south edge")
        for lower, upper in zip(column, column[1:]):
            gap = upper[3] - lower[5]
            if abs(gap - stack_gap) > 0.002:
                fail(f"macros: {upper[0]} stands {gap:.3f} um above {lower[0]}, wanted {stack_gap}")
        if len({macro[6] for macro in column}) != 1:
            fail(f"macros: column at x {column[0][2]:.2f} mixes orientations")
    for west, east in zip(columns, columns[1:]):
        gap = east[0][2] - west[0][4]
        pins_east = west[0][6] in ("FN", "MY")
        pins_west = east[0][6] in ("N", "R0")
        if pins_east and pins_west:
            if not (15.0 <= gap <= 20.0):
                fail(f"macros: pin channel of {gap:.2f} um between {west[0][0]} and {east[0][0]}")
        elif not pins_east and not pins_west:
            if abs(gap) > 0.01:
                fail(f"macros: back-to-back {west[0][0]} and {east[0][0]} stand {gap:.2f} um apart")
        else:
            fail(f"macros: {west[0][0]} and {east[0][0]} do not pair their pin edges")
    print(f"macros: {len(found)} in {len(columns)} columns, channel setting {channel} um, stacked {stack_gap} um apart")


def check_keepouts(design, settings, fail):
    halo = float(settings["macro_halo"])
    shortest = float(settings["row_min_beside_macro"])
    boxes = [(m[2] - halo, m[3] - halo, m[4] + halo, m[5] + halo) for m in macros(design)]
    inside = 0
    for name, (master, x, y, orient) in design.components.items():
        if master in MACRO_SIZE or x is None:
            continue
        for box in boxes:
            if box[0] < x < box[2] - 0.01 and box[1] < y < box[3] - 0.01:
                inside += 1
                break
    if inside:
        fail(f"keepouts: {inside} cells inside a macro halo")
    short = [row for row in design.rows if row[2] - row[0] < shortest]
    if short:
        fail(f"keepouts: {len(short)} rows shorter than {shortest} um, first at y {short[0][1]:.2f}")
    print(f"keepouts: halo {halo} um, {len(design.rows)} rows")


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_regions(design, settings, fail):
    wanted = ["bid_array", "ask_array", "pass_stage1", "pass_stage2"]
    for name in wanted:
        if name not in design.regions:
            fail(f"regions: no region {name}")
            return
    found = macros(design)
    channels = []
    for west, east in zip(found, found[1:]):
        if west[6] in ("FN", "MY") and east[6] in ("N", "R0"):
            channels.append((west[4], west[3], east[2], max(west[5], east[5])))
    for name in ("pass_stage1", "pass_stage2"):
        box = design.regions[name]
        for array in ("bid_array", "ask_array"):
            if overlap(box, design.regions[array]):
                fail(f"regions: {name} overlaps {array}")
        for channel in channels:
            if overlap(box, channel):
                fail(f"regions: {name} overlaps a macro pin channel")
    print(f"regions: {', '.join(sorted(design.regions))}")
    if design.start is None:
        return
    cap = float(settings["region_density_cap"]) if "region_density_cap" in settings else None
    if design.unit_boxes:
        check_units(design, settings, cap, fail)
    stages = {"pass_stage1", "pass_stage2"}
    for name in sorted(design.region_boxes):
        members = [inst for group, (region, insts) in design.groups.items() if region == name for inst in insts]
        starting = [inst for inst in members if inst in design.start]
        area = sum(design.area(design.start[inst]) for inst in starting)
        room = sum((b[2] - b[0]) * (b[3] - b[1]) for b in design.region_boxes[name])
        density = area / room if room else 0.0
        limit = float(settings["stage_density"]) if name in stages else cap
        print(f"regions: {name:14} {len(starting):6d} starting cells, {area:8.1f} um2 in {room:8.1f} um2, "
              f"{100 * density:5.1f}%" + (f" (cap {100 * limit:.0f}%)" if limit else ""))
        if not starting:
            fail(f"regions: {name} holds no starting cell")
        if limit and density > limit + 0.005:
            fail(f"regions: {name} starts at {100 * density:.1f}%, over its cap of {100 * limit:.0f}%")


def check_units(design, settings, cap, fail):
    """Every unit's boxes of the plan, fenced or not, with its starting cells."""
    prefixes = []
    for line in settings["unit_prefixes"].splitlines():
        for unit, group in re.findall(r"(\w+)\s+\{(.*)\}", line):
            prefixes += [(prefix.strip("{}"), unit) for prefix in group.split()]
    area = defaultdict(float)
    for name, master in design.start.items():
        if master in MACRO_SIZE or master.startswith("TAPCELL"):
            continue
        unit = design.flat_units.get(name) or next((unit for prefix, unit in prefixes if name.startswith(prefix)), None)
        if unit and unit != "none":
            area[unit] += design.area(master)
    room = defaultdict(float)
    fenced = {}
    for unit, name, fence, x1, y1, x2, y2 in design.unit_boxes:
        room[unit] += (x2 - x1) * (y2 - y1)
        fenced[unit] = fence
    for unit in sorted(room):
        density = area[unit] / room[unit]
        limit = float(settings["stage_density"]) if unit.startswith("stage") else cap
        print(f"units: {unit:8} {'fenced' if fenced[unit] else 'free':6} {area[unit]:8.1f} um2 of starting cells "
              f"in {room[unit]:8.1f} um2, {100 * density:5.1f}% (cap {100 * limit:.0f}%)")
        if density > limit + 0.005:
            fail(f"units: {unit} starts at {100 * density:.1f}%, over its cap of {100 * limit:.0f}%")
    missing = sorted(set(area) - set(room))
    if missing:
        fail(f"units: {', '.join(missing)} have cells and no box")


def repeater(design, inst):
    master = design.components.get(inst, ("",))[0]
    return master.startswith(("BUF", "INV", "HB"))


def clock_source(design, net, drivers, depth=0):
    """The port behind a net, back through buffers, inverters and clock gates."""
    for inst, pin in design.nets.get(net, []):
        if inst == "PIN":
            return pin
    if depth > 64:
        return None
    for inst, pin in design.nets.get(net, []):
        if pin == "GCLK" or (pin == "Y" and repeater(design, inst)):
            upstream = drivers.get((inst, "CLK" if pin == "GCLK" else "A"))
            return clock_source(design, upstream, drivers, depth + 1) if upstream else None
    return None


def next_scan_flops(design, net, pin_net, scan_flops):
    """Scan inputs that a net reaches, forward through repeaters."""
    found, queue, seen = [], [net], set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design.nets.get(net, []):
            if pin == "SI" and inst in scan_flops:
                found.append(inst)
            elif pin == "A" and repeater(design, inst) and (inst, "Y") in pin_net:
                queue.append(pin_net[(inst, "Y")])
    return found, seen


def check_scan(design, settings, fail):
    pin_net = {}
    for net, terms in design.nets.items():
        for term in terms:
            pin_net[term] = net
    scan_flops = {name for name, c in design.components.items() if c[0].startswith("SDFH")}
    plain = [name for name, c in design.components.items() if c[0].startswith("DFF")]
    keep = settings["scan_keep_plain"].split()
    for name in plain:
        if not any(stage in name for stage in keep):
            fail(f"scan: {name} is not a scan flop")
    port_nets = {pin: net for net, terms in design.nets.items() for inst, pin in terms if inst == "PIN"}
    enable = port_nets.get("scan_en")
    for name in scan_flops:
        net = pin_net.get((name, "SE"))
        if net is None or clock_source(design, net, pin_net) != "scan_en":
            fail(f"scan: SE of {name} is not on scan_en")
            break
    chains = int(settings["scan_chains_clk"]) + int(settings["scan_chains_hclk"])
    lengths = []
    domains = []
    for index in range(chains):
        net = port_nets.get(f"scan_in[{index}]")
        seen = []
        while net is not None:
            nxt, reached = next_scan_flops(design, net, pin_net, scan_flops)
            if any(("PIN", f"scan_out[{index}]") in design.nets.get(name, []) for name in reached):
                break
            if len(nxt) != 1:
                fail(f"scan: chain {index} breaks after {len(seen)} flops")
                net = None
                break
            seen.append(nxt[0])
            net = pin_net.get((nxt[0], "QN"))
            if len(seen) > len(scan_flops):
                fail(f"scan: chain {index} loops")
                net = None
        if net is None:
            continue
        clocks = {clock_source(design, pin_net.get((flop, "CLK")), pin_net) for flop in seen}
        if len(clocks) != 1:
            fail(f"scan: chain {index} crosses domains {sorted(map(str, clocks))}")
        if seen and "sync_first" in seen[-1]:
            fail(f"scan: chain {index} ends on a synchronizer's first stage")
        lengths.append(len(seen))
        domains.append(clocks.pop() if clocks else None)
    if len(lengths) != chains:
        fail(f"scan: {len(lengths)} whole chains, wanted {chains}")
        return
    counted = {d: domains.count(d) for d in set(domains)}
    if counted.get("clk") != int(settings["scan_chains_clk"]) or counted.get("hclk") != int(settings["scan_chains_hclk"]):
        fail(f"scan: chains by domain {counted}")
    compute = [length for length, domain in zip(lengths, domains) if domain == "clk"]
    if compute and max(compute) > (1 + float(settings["scan_balance"])) * min(compute):
        fail(f"scan: clk chains run from {min(compute)} to {max(compute)} flops")
    if sum(lengths) != len(scan_flops):
        fail(f"scan: chains hold {sum(lengths)} of {len(scan_flops)} scan flops")
    print(f"scan: {len(lengths)} chains, lengths {lengths}")


def check_layers(design, settings, fail):
    low, high = settings["signal_layers"].split("-")
    if high != "M7" or low not in ("M1", "M2"):
        fail(f"layers: signals on {settings['signal_layers']}, wanted up to M7")
    if settings["supply_top_layer"] != "M9":
        fail(f"layers: supply up to {settings['supply_top_layer']}, wanted M9")
    for layer in ("M8", "M9"):
        if design.supply_layers and layer not in design.supply_layers:
            fail(f"layers: no supply wires on {layer}")
    for name, (layer, x, y) in design.pins.items():
        if layer in ("M8", "M9"):
            fail(f"layers: signal pin {name} on {layer}")
    print(f"layers: signals {settings['signal_layers']}, supply on {' '.join(sorted(design.supply_layers))}")


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("--only", action="append", choices=CHECKS)
    parser.add_argument("--overlay", action="append", default=[], help="a configuration's own settings, read after SETTINGS")
    parser.add_argument("--start", help="the DEF of the scan swap, whose cells are the starting cells")
    parser.add_argument("--lef", action="append", default=[], help="cell sizes, for --start")
    parser.add_argument("--unit-boxes", help="the units' boxes of the plan, as the regions step wrote them")
    parser.add_argument("--unit-table", help="the unit of each flat cell of synthesis")
    args = parser.parse_args(argv)
    design = Design(open(args.def_file).read())
    settings = read_settings(args.settings)
    for overlay in args.overlay:
        settings.update(read_settings(overlay))
    design.start = None
    design.unit_boxes = []
    design.flat_units = {}
    if args.unit_boxes:
        for line in open(args.unit_boxes):
            unit, name, fence, *box = line.split()
            design.unit_boxes.append((unit, name, fence == "1", *map(float, box)))
        if not design.unit_boxes:
            print(f"FAIL units: {args.unit_boxes} holds no box")
            return 1
        if not args.unit_table:
            parser.error("--unit-boxes needs --unit-table")
        design.flat_units = dict(line.split() for line in open(args.unit_table) if line.strip())
    if args.start:
        if not args.lef:
            parser.error("--start needs --lef")
        design.sizes = lef_sizes(args.lef)
        design.start = {name: master for name, (master, x, y, orient) in Design(open(args.start).read()).components.items()}
        missing = sorted({master for master in design.start.values() if master not in design.sizes})
        if missing:
            print(f"FAIL outline: no size for {', '.join(missing[:5])}")
            return 1
    failures = []

    def fail(message):
        failures.append(message)
        print("FAIL " + message)

    for name in args.only or CHECKS:
        globals()["check_" + name](design, settings, fail)
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
