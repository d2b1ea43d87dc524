#!/usr/bin/env python3
"""Placed cells of a layout counted by the step of the flow that made them."""
import argparse
import collections
import glob
import os
import re
import sys

# Names that the layout steps give, each with the masters it may carry
TAP = (re.compile(r"^TAP_TAPCELL_ROW_"), re.compile(r"^TAPCELL"))
END_CAP = (re.compile(r"^PHY_EDGE_ROW_"), re.compile(r"^TAPCELL"))
FILL = (re.compile(r"^FILLER_"), re.compile(r"^FILL"))
DECAP = (re.compile(r"^DECAP_"), re.compile(r"^DECAP"))
TREE = (re.compile(r"^(clkbuf_(leaf_)?\d|clkload\d)"), re.compile(r"^(BUF|INV|CKINV)"))
ROOT_DELAY = (re.compile(r"^hclk_delay\d*$"), re.compile(r"^BUF"))
SRAM_CLOCK = (re.compile(r"^sram_clock_buffer_\d+$"), re.compile(r"^BUF"))
HOLD = (re.compile(r"^hold\d+$"), re.compile(r"^(BUF|HB)"))
REPAIR = (re.compile(r"^(rebuffer|split|fanout|load_slew|max_length|wire)\d+$"), re.compile(r"^(BUF|INV|CKINV)"))
CLONE = (re.compile(r"^clone\d+$"), re.compile(r"."))
PORT = (re.compile(r"^port_buffer_\d+$"), re.compile(r"^BUF"))
NAMED = [("tap", TAP), ("end_cap", END_CAP), ("fill", FILL), ("decap", DECAP), ("tree", TREE),
         ("root_delay", ROOT_DELAY), ("sram_clock", SRAM_CLOCK), ("hold", HOLD), ("repair", REPAIR),
         ("repair", CLONE), ("port", PORT)]

# A tie cell that repair copies for one load is named after that load.
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
TIE_COPY = re.compile(r"^(.+)_\d+$")

# Synthesis cells that lost their hierarchy
FLAT_NAME = re.compile(r"^_\d+_$")

BUFFER = re.compile(r"^BUF")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
COMBINATIONAL = re.compile(r"^(?!DFF|SDF|DHL|DLL|ICG)")

ROWS = [
    ("logic", "logic from synthesis"),
    ("scan", "  of them scan flops swapped in"),
    ("macro", "SRAM macros"),
    ("tree", "clock tree buffers"),
    ("sram_leaf", "  of them leaves on SRAM clock pins"),
    ("root_delay", "hclk root delay buffers"),
    ("sram_clock", "SRAM clock buffers"),
    ("hold_macro", "hold buffers at macro inputs"),
    ("hold_pin", "  of them on the pin net or a buffer chain"),
    ("hold_other", "other hold buffers"),
    ("hold_scan", "  of them on scan paths only"),
    ("repair", "repair buffers"),
    ("port", "port buffers"),
    ("tie", "tie cells"),
    ("tie_copy", "  of them copied by repair"),
    ("tap", "taps"),
    ("end_cap", "end caps"),
    ("fill", "fill"),
    ("decap", "decap"),
]
PHYSICAL = ("tap", "end_cap", "fill", "decap")


class Failure(Exception):
    pass


Component = collections.namedtuple("Component", "master status x y orient")


def read_lefs(paths):
    """Class, size and pin directions of every master."""
    classes, pins, sizes = {}, {}, {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"LEF {path} is missing")
        master = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
                pins.setdefault(master, {})
            elif master and words[0] == "CLASS" and pin is None and master not in classes:
                classes[master] = words[1]
            elif master and words[0] == "SIZE" and pin is None:
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                pins[master][pin] = words[1]
            elif master and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    if not pins:
        raise Failure("no MACRO in the LEF files")
    return classes, pins, sizes


def read_netlist(path):
    """Instance name to master, from a flat gate-level Verilog netlist."""
    if not os.path.isfile(path):
        raise Failure(f"netlist {path} is missing")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    with open(path, errors="replace") as handle:
        text = handle.read()
    instances = {name.lstrip("\\"): master for master, name in pattern.findall(text) if master not in keywords}
    if not instances:
        raise Failure(f"{path} holds no instances")
    return instances


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components by name, the instance pins of every net, and the die box in microns."""
    if not os.path.isfile(path):
        raise Failure(f"DEF {path} is missing")
    units = 1000.0
    die = None
    declared = None
    components = {}
    nets = []
    section = None
    pending = ""
    pins = None
    for line in open(path, errors="replace"):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(number) / units for number in re.findall(r"-?\d+", stripped)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif stripped.startswith("COMPONENTS "):
                section = "components"
                declared = int(stripped.split()[1])
            elif stripped.startswith("NETS "):
                section = "nets"
            continue
        if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
            section = None
            continue

        # Components, one statement up to its semicolon
        if section == "components":
            pending += " " + stripped
            if ";" not in stripped:
                continue
            words = pending.split()
            pending = ""
            if len(words) < 3 or words[0] != "-":
                raise Failure(f"unparsed component in {path}: {' '.join(words)[:80]}")
            found = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER", "UNPLACED")]
            status = words[found[0]] if found else "UNPLACED"
            if status == "UNPLACED":
                components[unescape(words[1])] = Component(words[2], status, None, None, None)
            else:
                at = found[0]
                if words[at + 1] != "(" or words[at + 4] != ")":
                    raise Failure(f"unparsed location in {path}: {' '.join(words)[:80]}")
                components[unescape(words[1])] = Component(words[2], status, float(words[at + 2]) / units,
                                                           float(words[at + 3]) / units, words[at + 5])
            continue

        # Nets, each with its pins from the name up to the first option
        if stripped.startswith("- "):
            pins = []
            nets.append(pins)
            stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
        if pins is None:
            continue
        head = re.split(r"(?:^|\s)[+;]", stripped, maxsplit=1)
        pins.extend((unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
                    if inst != "PIN")
        if len(head) > 1 or stripped.startswith("NEW"):
            pins = None
    if not components:
        raise Failure(f"{path} has no COMPONENTS section")
    if len(components) != declared:
        raise Failure(f"{path} declares {declared} components and lists {len(components)} names")
    return components, nets, die


class Connections:
    def __init__(self, nets, masters, classes, pins):
        self.masters, self.classes, self.pins = masters, classes, pins
        self.members = nets
        self.net_of = {}
        self.driver = {}
        for index, members in enumerate(nets):
            for inst, pin in members:
                self.net_of[(inst, pin)] = index
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[index] = inst

    def direction(self, inst, pin):
        return self.pins.get(self.masters.get(inst), {}).get(pin)

    def is_macro(self, inst):
        return self.classes.get(self.masters.get(inst)) == "BLOCK"

    def pin_nets(self, inst, direction):
        return [self.net_of[(inst, pin)] for pin, found in self.pins.get(self.masters[inst], {}).items()
                if found == direction and (inst, pin) in self.net_of]

    def cone(self, endpoint, through):
        """Nets from which a pin that endpoint accepts is reached through cells whose master matches through."""
        cone = set()
        queue = [net for net, members in enumerate(self.members)
                 if any(endpoint(inst, pin) for inst, pin in members)]
        while queue:
            net = queue.pop()
            if net in cone:
                continue
            cone.add(net)
            inst = self.driver.get(net)
            if inst is not None and not self.is_macro(inst) and through.match(self.masters[inst]):
                queue.extend(self.pin_nets(inst, "INPUT"))
        return cone

    def macro_input(self, inst, pin):
        return self.is_macro(inst) and self.direction(inst, pin) == "INPUT"

    def scan_input(self, inst, pin):
        return pin == "SI" and SEQUENTIAL.match(self.masters.get(inst, ""))

    def data_input(self, inst, pin):
        return (pin not in ("SI", "CLK") and SEQUENTIAL.match(self.masters.get(inst, ""))
                and self.direction(inst, pin) == "INPUT")


def flow_kind(name, master):
    """The class of a cell that a layout step named, or None."""
    for kind, (naming, masters) in NAMED:
        if naming.match(name):
            if not masters.match(master):
                raise Failure(f"{name} is named as a cell of class {kind}, but its master is {master}")
            return kind
    return None


def origin_of(name, master, synthesized, classes, components, counts):
    """The class of one component, or None for a name of no known origin."""
    kind = flow_kind(name, master)
    if kind:
        return kind
    if name in synthesized:
        if classes.get(master) == "BLOCK":
            return "macro"
        if TIE_MASTER.match(master):
            return "tie"
        if master.startswith("SDF") and synthesized[name].startswith("DFF"):
            counts["scan"] += 1
        return "logic"
    copied = TIE_COPY.match(name)
    if TIE_MASTER.match(master) and copied and copied.group(1) in components:
        counts["tie_copy"] += 1
        return "tie"
    return None


def nearest_units(connections, anchors, order, targets, free):
    """Unit of each target cell, taken from the registers nearest to it.

    anchors maps registers, clock gates and macros to their units. A path may
    pass any other cell, and its length counts the cells on it that are not in
    free, so buffers that the flow added move no cell. The registers that a
    target drives decide first, and only a target that drives none takes the
    unit of the registers that drive it. Of the units at the nearest distance
    the one with more registers there wins, and order breaks a remaining tie.
    Returns the unit and the side that decided it for every target that
    reaches a register.
    """
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for net, members in enumerate(connections.members):
        for inst, pin in members:
            direction = connections.direction(inst, pin)
            if direction == "INPUT":
                inputs[inst].append(net)
                loads[net].append(inst)
            elif direction == "OUTPUT":
                outputs[inst].append(net)

    def stops(inst):
        return connections.is_macro(inst) or SEQUENTIAL.match(connections.masters[inst])

    def downstream(inst):
        return [load for net in outputs[inst] for load in loads[net]]

    def upstream(inst):
        return [connections.driver[net] for net in inputs[inst] if net in connections.driver]

    def weight(inst):
        return 0 if inst in free else 1

    def spread(sources, step):
        """Distance of every cell from the nearest source, walking with step."""
        distance = {}
        queue = collections.deque((inst, 0) for source in sources for inst in step(source))
        while queue:
            inst, length = queue.popleft()
            if stops(inst) or distance.get(inst, length + 1) <= length:
                continue
            distance[inst] = length
            further = length + weight(inst)
            for neighbour in step(inst):
                if further == length:
                    queue.appendleft((neighbour, further))
                else:
                    queue.append((neighbour, further))
        return distance

    def count_nearest(target, length, step):
        """Registers of each unit at exactly length from target."""
        reached = {}
        seen = {}
        queue = collections.deque((inst, 0) for inst in step(target))
        while queue:
            inst, walked = queue.popleft()
            if inst in anchors:
                reached[inst] = min(walked, reached.get(inst, walked))
                continue
            if stops(inst) or seen.get(inst, walked + 1) <= walked:
                continue
            seen[inst] = walked
            further = walked + weight(inst)
            if further > length:
                continue
            for neighbour in step(inst):
                if further == walked:
                    queue.appendleft((neighbour, further))
                else:
                    queue.append((neighbour, further))
        return collections.Counter(anchors[inst] for inst, walked in reached.items() if walked == length)

    members = collections.defaultdict(list)
    for inst, unit in anchors.items():
        members[unit].append(inst)
    units = {}
    for side, towards, away in (("fan-out", upstream, downstream), ("fan-in", downstream, upstream)):
        left = [target for target in targets if target not in units]
        if not left:
            break
        distances = [(unit, spread(members[unit], towards)) for unit in order if members[unit]]
        for target in left:
            found = [(distance[target], unit) for unit, distance in distances if target in distance]
            if not found:
                continue
            nearest = min(length for length, unit in found)
            tied = [unit for length, unit in found if length == nearest]
            if len(tied) > 1:
                counts = count_nearest(target, nearest, away)
                most = max(counts[unit] for unit in tied)
                tied = [unit for unit in tied if counts[unit] == most]
            units[target] = (tied[0], side)
    return units


def classify(components, synthesized, classes, connections):
    counts = {key: 0 for key, label in ROWS}
    counts["repair_kinds"] = collections.Counter()
    origin = {}
    unknown = []
    for name, component in components.items():
        if component.master not in connections.pins:
            raise Failure(f"{name}: no LEF for {component.master}")
        kind = origin_of(name, component.master, synthesized, classes, components, counts)
        if kind is None:
            unknown.append((name, component.master))
            continue
        origin[name] = kind
        if kind == "repair":
            counts["repair_kinds"][name.rstrip("0123456789")] += 1

    # Hold buffers on paths that end at a macro input, and of those the ones
    # on the pin's own net or on a buffer chain to it. Of the rest, the ones
    # whose paths all end at scan inputs serve the shift mode alone.
    macro = connections.cone(connections.macro_input, COMBINATIONAL)
    chain = connections.cone(connections.macro_input, BUFFER)
    scan = connections.cone(connections.scan_input, COMBINATIONAL)
    data = connections.cone(connections.data_input, COMBINATIONAL)
    for name, kind in origin.items():
        if kind != "hold":
            continue
        outputs = connections.pin_nets(name, "OUTPUT")
        if any(net in macro for net in outputs):
            origin[name] = "hold_macro"
            counts["hold_pin"] += any(net in chain for net in outputs)
        else:
            origin[name] = "hold_other"
            counts["hold_scan"] += any(net in scan for net in outputs) and not any(net in data for net in outputs)

    # Tree leaves that carry SRAM clock pins
    for name, kind in origin.items():
        if kind == "tree" and any(connections.is_macro(inst) for net in connections.pin_nets(name, "OUTPUT")
                                  for inst, pin in connections.members[net]):
            counts["sram_leaf"] += 1

    for kind in origin.values():
        counts[kind] += 1
    return counts, unknown


def table(counts, components, synthesized):
    rows = []
    for key, label in ROWS:
        rows.append((label, counts[key]))
        if key == "repair":
            rows += [(f"  {kind}", count) for kind, count in sorted(counts["repair_kinds"].items())]
    total = sum(counts[key] for key, label in ROWS if not label.startswith(" "))
    cells = total - counts["macro"] - sum(counts[key] for key in PHYSICAL)
    rows.append(("all components", total))
    rows.append(("placed cells (no macros, taps, fill)", cells))
    rows.append(("synthesized, not in the layout", sum(1 for name in synthesized if name not in components)))
    width = max(len(label) for label, count in rows) + 2
    lines = [f"{'origin':{width}s}{'cells':>9s}"]
    lines += [f"{label:{width}s}{count:9,d}" for label, count in rows]
    return "\n".join(lines)


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    return sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")) +
                  glob.glob(os.path.join(platform, "lef", "fakeram_256x*.lef")))


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--synth", default="build/dba/synth/dba.v", help="synthesized netlist")
    parser.add_argument("--lef", action="append", help="default: the kit's cell and SRAM LEFs")
    args = parser.parse_args(argv)

    try:
        classes, pins, sizes = read_lefs(args.lef or default_lefs())
        synthesized = read_netlist(args.synth)
        components, nets, die = read_def(args.def_file)
        masters = {name: component.master for name, component in components.items()}
        counts, unknown = classify(components, synthesized, classes, Connections(nets, masters, classes, pins))
    except Failure as failure:
        print(f"cell_origins: {failure}")
        return 1

    print(table(counts, components, synthesized))
    failed = False
    if unknown:
        listed = ", ".join(f"{name} ({master})" for name, master in sorted(unknown)[:10])
        print(f"cell_origins: {len(unknown)} cells of no known origin: {listed}")
        failed = True
    unplaced = sorted(name for name, component in components.items() if component.status == "UNPLACED")
    if unplaced:
        print(f"cell_origins: {len(unplaced)} cells not placed: {', '.join(unplaced[:10])}")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
