#!/usr/bin/env python3
"""Check that every SRAM macro of a flat netlist is clocked through its own clock gate."""
import argparse
import re
import sys

MACROS = {"fakeram_256x128": 6, "fakeram_256x64": 2}
GATE = re.compile(r"^ICGx(\d+)(?:p(\d+))?(?:DC)?_ASAP7_75t_(?:L|R|SL|SRAM)$")
TIE_LOW = re.compile(r"^TIELOx\d+_ASAP7_75t_(?:L|R|SL|SRAM)$")
LOW = {"1'b0", "1'h0", "1'd0", "1'o0"}
# Output pins of the kit's cells, which tell the driver of a net
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
MIN_STRENGTH = 4.0


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = set()
        self.masters = {}
        self.pins = {}
        self.parent = {}
        self.driven = None

    def net(self, name):
        """The name that stands for a net and all the nets assigned to it."""
        name = name.strip()
        while self.parent.get(name, name) != name:
            name = self.parent[name]
        return name

    def join(self, left, right):
        left, right = self.net(left), self.net(right)
        if left != right:
            # A constant stays the name of its set
            if left in LOW or left == "1'b1":
                left, right = right, left
            self.parent[left] = right

    def drivers(self, net):
        if self.driven is None:
            self.driven = {}
            for name, pins in self.pins.items():
                for pin, other in pins.items():
                    if pin in OUTPUT_PINS:
                        self.driven.setdefault(self.net(other), []).append((name, pin))
            for port in self.inputs:
                self.driven.setdefault(self.net(port), []).append(("port", port))
        return self.driven.get(self.net(net), [])


def strip_comments(text):
    text = re.sub(r"\(\*.*?\*\)|/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_netlist(path):
    text = strip_comments(open(path).read())
    netlist = Netlist()
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    module = re.search(r"\bmodule\s+(%s)" % identifier, text)
    if not module:
        raise ValueError("no module")
    netlist.module = module.group(1)
    if len(re.findall(r"\bmodule\s", text)) != 1:
        raise ValueError("more than one module: the netlist must be flat")

    for match in re.finditer(r"\binput\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", text):
        netlist.inputs.update(name.strip() for name in match.group(1).split(","))
    for match in re.finditer(r"\bassign\s+(%s(?:\s*\[\d+\])?)\s*=\s*(%s(?:\s*\[\d+\])?|\d+'[bhdo]\d+)\s*;"
                             % (identifier, identifier), text):
        netlist.join(match.group(1), match.group(2))

    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    instance = re.compile(r"(?:\A|(?<=;))\s*(%s)\s+(%s)\s*\((.*?)\)\s*;" % (identifier, identifier), re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    for match in instance.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in keywords:
            continue
        netlist.masters[name] = master
        netlist.pins[name] = {pin: net.strip() for pin, net in connection.findall(body.strip()) if net.strip()}
    return netlist


def strength(master):
    match = GATE.match(master)
    if not match:
        return None
    return float(match.group(1) + ("." + match.group(2) if match.group(2) else ""))


def tied_low(netlist, net):
    net = netlist.net(net)
    if net in LOW:
        return True
    drivers = netlist.drivers(net)
    return len(drivers) == 1 and drivers[0][1] == "L" and bool(TIE_LOW.match(netlist.masters.get(drivers[0][0], "")))


BUFFER = re.compile(r"^(?:BUFx\w+|HB\dxp67)_ASAP7_75t_(?:L|R|SL|SRAM)$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_(?:L|R|SL|SRAM)$")


def signal_source(netlist, net):
    """The net that a net repeats: back through buffers and pairs of inverters,
    which repair puts on long nets, so that the gate's enable and the macro's
    ce_in can stand on two nets of one signal."""
    seen = set()
    while True:
        net = netlist.net(net)
        if net in seen:
            return net
        seen.add(net)
        drivers = netlist.drivers(net)
        if len(drivers) != 1 or drivers[0][0] == "port":
            return net
        cell, pin = drivers[0]
        master = netlist.masters.get(cell, "")
        if BUFFER.match(master) and pin == "Y" and "A" in netlist.pins[cell]:
            net = netlist.pins[cell]["A"]
            continue
        if INVERTER.match(master) and pin == "Y" and "A" in netlist.pins[cell]:
            inner = netlist.drivers(netlist.pins[cell]["A"])
            if len(inner) == 1 and inner[0][0] != "port" and inner[0][1] == "Y" \
                    and INVERTER.match(netlist.masters.get(inner[0][0], "")) and "A" in netlist.pins[inner[0][0]]:
                net = netlist.pins[inner[0][0]]["A"]
                continue
        return net


def check_macro(netlist, name):
    """Problems of one macro's clock, and a description of its gate."""
    pins = netlist.pins[name]
    if "clk" not in pins or "ce_in" not in pins:
        return ["clk or ce_in is not connected"], None
    drivers = netlist.drivers(pins["clk"])
    if len(drivers) != 1:
        return [f"clk net {pins['clk']} has {len(drivers)} drivers"], None
    gate, pin = drivers[0]
    if gate == "port":
        return [f"clk comes straight from the input {pin}"], None
    master = netlist.masters[gate]
    level = strength(master)
    if level is None or pin != "GCLK":
        return [f"clk is driven by {master} {gate} ({pin}), not by a clock gate of the kit"], None

    problems = []
    gate_pins = netlist.pins[gate]
    if level < MIN_STRENGTH:
        problems.append(f"{master} is weaker than x{MIN_STRENGTH:g}")
    if "ENA" not in gate_pins or signal_source(netlist, gate_pins["ENA"]) != signal_source(netlist, pins["ce_in"]):
        problems.append(f"ENA of {gate} is {gate_pins.get('ENA')}, not ce_in's net {pins['ce_in']} "
                        f"or a buffered copy of it")
    if "SE" not in gate_pins or not tied_low(netlist, gate_pins["SE"]):
        problems.append(f"SE of {gate} is {gate_pins.get('SE')}, not tied low")
    if "CLK" not in gate_pins:
        problems.append(f"CLK of {gate} is not connected")
    return problems, f"{master} {gate}"


def check(netlist, expected):
    failures = []
    lines = []
    for macro, count in sorted(expected.items()):
        names = sorted(name for name, master in netlist.masters.items() if master == macro)
        if len(names) != count:
            failures.append(f"{len(names)} instances of {macro}, {count} expected")
        for name in names:
            problems, gate = check_macro(netlist, name)
            if problems:
                failures += [f"{name}: {problem}" for problem in problems]
            else:
                lines.append(f"ok {name}: {gate}")
    gates = [gate for gate in (check_macro(netlist, name)[1] for name in netlist.masters
                               if netlist.masters[name] in expected) if gate]
    shared = {gate for gate in gates if gates.count(gate) > 1}
    failures += [f"{gate} clocks more than one macro" for gate in sorted(shared)]
    return failures, lines


def parse_counts(items):
    counts = {}
    for item in items:
        macro, _, count = item.partition("=")
        if not count.isdigit():
            raise argparse.ArgumentTypeError(f"--macro {item}: give NAME=COUNT")
        counts[macro] = int(count)
    return counts


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--macro", action="append", default=[], metavar="NAME=COUNT",
                        help="macro master and its count, in place of the block's own")
    args = parser.parse_args(argv)
    try:
        expected = parse_counts(args.macro) if args.macro else dict(MACROS)
        netlist = read_netlist(args.netlist)
    except (OSError, ValueError, argparse.ArgumentTypeError) as error:
        print(f"check_macro_gates: FAIL, {args.netlist}: {error}")
        return 1

    failures, lines = check(netlist, expected)
    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    total = sum(expected.values())
    if failures:
        print(f"check_macro_gates: FAIL, {len(failures)} {'problem' if len(failures) == 1 else 'problems'} in {total} macros")
        return 1
    print(f"check_macro_gates: PASS, {total} macros each clocked by their own gate")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
