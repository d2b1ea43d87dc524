#!/usr/bin/env python3
"""The logic of a functional ECO: what to add to a routed netlist so that it
computes what a resynthesized netlist computes.

    eco_patch.py --start FINAL.v --new SYNTH.v --lib FILE... --out PATCH.json
                 [--patterns N] [--seed S]

No tool computes a functional patch, so this one works as a designer would by
hand. Both netlists are read flat, with the kit's Liberty functions. Every
register output, input port and macro output is a source; a register is known
by its name up to its '$' suffix, which the synthesis keeps. Each net gets a
signature: its values under N random patterns of the sources, the same
patterns in both netlists. A pattern draws each source with a probability of
one of 1/16, 1/2 or 15/16, so that wide ANDs and ORs change too.

An endpoint (a register's D, a clock gate's enable, a macro input or an
output port) whose signature differs between the two netlists, or that the
start lacks, has changed. Its cone is copied from the new netlist backwards,
cell by cell, until a net whose signature some start net has too; that start
net is taken instead, among all start nets of that signature (buffered copies
of one net share it), and the ECO script picks the nearest one. Constant
signatures match only nets that are constant by construction.

Signatures are evidence, not proof: the flow's equivalence check of the
patched netlist against the patched RTL decides. The JSON names the new
registers, the cells to add with their connections, the endpoints to
reconnect, and the start cells whose outputs then reach no endpoint.
"""
import argparse
import fnmatch
import gzip
import json
import random
import re
import sys


class PatchError(Exception):
    pass


# Liberty: pin directions and functions, and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            pins = {}
            sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body))
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                width = 1
                if pin.group(1) == "bus":
                    bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)\"?", pin_body)
                    width = bus_width(text, bus_type.group(1)) if bus_type else 1
                pins[pin.group(2)] = {
                    "direction": direction.group(1) if direction else "internal",
                    "function": function.group(1) if function else None,
                    "width": width,
                }
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise PatchError("Liberty: unbalanced braces")


def bus_width(text, type_name):
    match = re.search(r"\btype\s*\(\s*\"?" + re.escape(type_name) + r"\"?\s*\)\s*\{([^}]*)\}", text)
    if not match:
        raise PatchError(f"Liberty: bus type {type_name} is not defined")
    width = re.search(r"\bbit_width\s*:\s*(\d+)", match.group(1))
    return int(width.group(1))


def compile_function(expression):
    """A Liberty function as Python over integers (bit vectors)."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s&|^~()]", text):
        raise PatchError(f"Liberty: function '{expression}' is not understood")
    names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", text)))
    text = re.sub(r"\b0\b", "0", re.sub(r"\b1\b", "ONES", text))
    return names, compile(text, expression, "eval")


# Netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|[(){},;.=:]")


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    ports = {}
    instances = {}
    assigns = []
    position = 0

    def net_at(index):
        """A net reference at tokens[index]; returns (list of bits, next index)."""
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                part, index = net_at(index)
                bits.extend(part)
                if tokens[index] == ",":
                    index += 1
            return bits, index + 1
        if re.match(r"\d+'", token):
            base = token.split("'")[1][0].lower()
            digits = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0])
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))], index + 1
        name = token[1:] if token.startswith("\\") else token
        index += 1
        if index < len(tokens) and tokens[index].startswith("["):
            select = tokens[index][1:-1]
            index += 1
            if ":" in select:
                high, low = (int(part) for part in select.split(":"))
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
            return [f"{name}[{select}]"], index
        return [name], index

    buses = {}
    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "wire", "inout"):
            kind = token
            position += 1
            width = None
            if tokens[position].startswith("["):
                high, low = (int(part) for part in tokens[position][1:-1].split(":"))
                width = (high, low)
                position += 1
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(max(width), min(width) - 1, -1)]
                    if width is not None:
                        buses[name] = width
                    if kind in ("input", "output", "inout"):
                        for bit in bits:
                            ports[bit] = kind
                position += 1
            position += 1
        elif token == "assign":
            left, position = net_at(position + 1)
            if tokens[position] != "=":
                raise PatchError(f"{path}: assign without '='")
            right, position = net_at(position + 1)
            if len(left) != len(right):
                raise PatchError(f"{path}: assign of {len(right)} bits to {len(left)}")
            assigns.extend(zip(left, right))
            position += 1
        elif token in ("module", "endmodule"):
            position += 1
            if token == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
        elif re.match(r"[A-Za-z_\\]", token) and position + 2 < len(tokens) and tokens[position + 2] == "(":
            master = token
            name = tokens[position + 1].lstrip("\\")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise PatchError(f"{path}: instance {name}: connection by order is not read")
                pin = tokens[position + 1]
                if tokens[position + 2] != "(":
                    raise PatchError(f"{path}: instance {name}: pin {pin} is not read")
                if tokens[position + 3] == ")":
                    position += 4
                    continue
                bits, position = net_at(position + 3)
                if tokens[position] != ")":
                    raise PatchError(f"{path}: instance {name}: pin {pin} is not closed")
                pins[pin] = bits
                position += 1
            if tokens[position + 1] != ";":
                raise PatchError(f"{path}: instance {name} is not closed")
            instances[name] = {"master": master, "pins": pins}
            position += 2
        else:
            raise PatchError(f"{path}: token '{token}' is not understood")
    return {"ports": ports, "instances": instances, "assigns": assigns}


def register_key(name):
    return name.split("$", 1)[0]


class Design:
    """One netlist with its pins resolved to single bits and their drivers."""

    def __init__(self, netlist, cells, label):
        self.label = label
        self.cells = cells
        self.ports = netlist["ports"]
        self.instances = netlist["instances"]
        self.alias = dict(netlist["assigns"])
        self.driver = {}      # net -> (instance, pin) or ("port", name) or ("const", value)
        self.loads = {}       # net -> [(instance, pin)]
        self.sources = {}     # net -> source key
        self.endpoints = {}   # endpoint key -> net
        self.endpoint_pins = {}  # endpoint key -> (instance, pin) or ("port", name)
        for name, kind in self.ports.items():
            if kind == "input":
                self.driver[name] = ("port", name)
                self.sources[name] = "port:" + name
        for name, instance in self.instances.items():
            master = instance["master"]
            if master not in cells and not instance["pins"]:
                cells[master] = {"pins": {}, "sequential": False}
            if master not in cells:
                raise PatchError(f"{label}: cell {master} of {name} has no Liberty view")
            cell = cells[master]
            instance["bits"] = {}
            for pin, bits in instance["pins"].items():
                if pin not in cell["pins"]:
                    raise PatchError(f"{label}: {master} has no pin {pin}")
                width = len(bits)
                for offset, net in enumerate(bits):
                    pin_bit = pin if cell["pins"][pin]["width"] == 1 and width == 1 else f"{pin}[{width - 1 - offset}]"
                    instance["bits"][pin_bit] = net
                    direction = cell["pins"][pin]["direction"]
                    if direction == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            kind = self.kind(name)
            for pin_bit, net in instance["bits"].items():
                pin = pin_bit.split("[")[0]
                direction = cell["pins"][pin]["direction"]
                if kind == "register":
                    if direction == "output":
                        self.sources[net] = ("register", register_key(name), pin)
                    elif pin == "D":
                        self.endpoints["register:" + register_key(name)] = net
                        self.endpoint_pins["register:" + register_key(name)] = (name, pin_bit)
                elif kind == "gate":
                    if pin == "ENA":
                        self.endpoints["gate:" + name] = net
                        self.endpoint_pins["gate:" + name] = (name, pin_bit)
                elif kind == "macro":
                    if direction == "output":
                        self.sources[net] = ("macro", name, pin_bit)
                    else:
                        self.endpoints[f"macro:{name}/{pin_bit}"] = net
                        self.endpoint_pins[f"macro:{name}/{pin_bit}"] = (name, pin_bit)
        for name, kind in self.ports.items():
            if kind == "output":
                # An output's port buffer stays: its input is the endpoint
                net, pin = self.resolve(name), ("port", name)
                driver = self.driver.get(net)
                if driver and driver[0].startswith("port_buffer") and "A" in self.instances[driver[0]]["bits"]:
                    pin = (driver[0], "A")
                    net = self.instances[driver[0]]["bits"]["A"]
                self.endpoints["port:" + name] = net
                self.endpoint_pins["port:" + name] = pin

    def kind(self, name):
        master = self.instances[name]["master"]
        cell = self.cells[master]
        if master.startswith("ICG"):
            return "gate"
        if cell["sequential"]:
            return "register"
        if not any(pin["function"] for pin in cell["pins"].values() if pin["direction"] == "output"):
            return "macro" if any(pin["direction"] == "output" for pin in cell["pins"].values()) else "physical"
        return "logic"

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 64:
                raise PatchError(f"{self.label}: assign loop at {net}")
        return net


class Simulator:
    """Random patterns of the sources. With picks (an input bus and the values
    it takes in turn), the last quarter of the patterns gives each picked bus
    those values and every other source a half chance of 1: a decode of a
    few addresses is then seen, which random patterns over 16 address and
    size bits rarely show."""

    def __init__(self, patterns, seed, picks=None):
        self.patterns = patterns
        self.ones = (1 << patterns) - 1
        self.seed = seed
        self.values = {}
        self.picks = picks or {}

    def source(self, key):
        if key not in self.values:
            generator = random.Random(f"{self.seed}:{key}")
            value = 0
            third = self.patterns // 3
            for bit in range(self.patterns):
                probability = 1 / 16 if bit < third else (15 / 16 if bit < 2 * third else 0.5)
                value |= (generator.random() < probability) << bit
            picked = re.match(r"^port:(.+)\[(\d+)\]$", key)
            if self.picks and picked and picked.group(1) in self.picks:
                choices = self.picks[picked.group(1)]
                index = int(picked.group(2))
                start = self.patterns - self.patterns // 4
                for bit in range(start, self.patterns):
                    level = (choices[(bit - start) % len(choices)] >> index) & 1
                    value = (value & ~(1 << bit)) | (level << bit)
            self.values[key] = value
        return self.values[key]

    def evaluate(self, design):
        """Signatures of every net of a design."""
        signature = {}
        functions = {}
        state = {}

        def source_value(source):
            if isinstance(source, str):
                return self.source(source)
            kind, key, pin = source
            value = self.source(f"{kind}:{key}")
            if kind == "register":
                return value ^ self.ones if pin == "QN" else value
            return self.source(f"macro:{key}/{pin}")

        def value_of(net):
            stack = [net]
            while stack:
                current = design.resolve(stack[-1])
                if current in signature:
                    stack.pop()
                    continue
                if current in ("1'b0", "1'b1"):
                    signature[current] = 0 if current == "1'b0" else self.ones
                    stack.pop()
                    continue
                if current in design.sources:
                    signature[current] = source_value(design.sources[current])
                    stack.pop()
                    continue
                driver = design.driver.get(current)
                if driver is None:
                    signature[current] = 0  # undriven reads 0
                    stack.pop()
                    continue
                instance_name, pin = driver
                if instance_name == "port":
                    signature[current] = self.source("port:" + pin)
                    stack.pop()
                    continue
                instance = design.instances[instance_name]
                cell = design.cells[instance["master"]]
                function = cell["pins"][pin]["function"]
                if function is None:
                    signature[current] = self.source(f"clock:{instance_name}/{pin}")
                    stack.pop()
                    continue
                key = (instance["master"], pin)
                if key not in functions:
                    functions[key] = compile_function(function)
                names, code = functions[key]
                missing = [design.resolve(instance["bits"].get(name, "1'b0")) for name in names]
                pending = [item for item in missing if item not in signature]
                if pending:
                    if state.get(current) == "open":
                        raise PatchError(f"{design.label}: combinational loop at {current}")
                    state[current] = "open"
                    stack.extend(pending)
                    continue
                scope = {name: signature[net_name] for name, net_name in zip(names, missing)}
                scope["ONES"] = self.ones
                signature[current] = eval(code, {"__builtins__": {}}, scope) & self.ones
                stack.pop()
            return signature[design.resolve(net)]

        for net in list(design.driver) + list(design.alias):
            value_of(net)
        for net in design.endpoints.values():
            value_of(net)
        return signature, value_of


def build_patch(start, new, simulator, prefix, ignore=(), inverter=None, spares=()):
    start_signature, start_value = simulator.evaluate(start)
    new_signature, new_value = simulator.evaluate(new)

    # Spare flops of the start have no counterpart in the new netlist
    start_registers = {key for key in start.endpoints if key.startswith("register:")
                       and not any(fnmatch.fnmatchcase(key[9:], pattern) for pattern in spares)}
    new_registers = {key for key in new.endpoints if key.startswith("register:")}
    # Registers of the start that the new netlist has under another cell
    # (a tie in place of a constant register) are not new
    added_registers = sorted(new_registers - start_registers)
    dropped_registers = sorted(start_registers - new_registers)

    # Nets of the start by signature, without clock nets and scan links
    def usable(net):
        driver = start.driver.get(net)
        if driver is None or driver[0] == "port":
            return driver is not None
        instance = start.instances[driver[0]]
        kind = start.kind(driver[0])
        if kind == "gate" or kind == "physical":
            return False
        if net.startswith("clknet") or net.startswith("clkbuf"):
            return False
        loads = start.loads.get(net, [])
        if loads and all(pin == "SI" for _, pin in loads):
            return False
        return kind in ("logic", "register", "macro") or instance is None

    by_signature = {}
    for net, value in start_signature.items():
        if net in ("1'b0", "1'b1"):
            continue
        if usable(net):
            by_signature.setdefault(value, []).append(net)

    def constant_net(design, net):
        """Whether a net is constant by construction: a tie cell or a literal."""
        net = design.resolve(net)
        if net in ("1'b0", "1'b1"):
            return True
        driver = design.driver.get(net)
        if driver and driver[0] != "port":
            function = design.cells[design.instances[driver[0]]["master"]]["pins"][driver[1]]["function"]
            return function in ("0", "1")
        return False

    def inverter_pins(master):
        pins = start.cells[master]["pins"]
        inputs = [pin for pin, item in pins.items() if item["direction"] == "input"]
        outputs = [pin for pin, item in pins.items() if item["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            raise PatchError(f"{master} is not an inverter")
        return inputs[0], outputs[0]

    changed = []
    for key, net in sorted(new.endpoints.items()):
        if any(fnmatch.fnmatchcase(key, pattern) for pattern in ignore):
            continue
        new_value_here = new_value(net)
        if key in start.endpoints:
            if start_value(start.endpoints[key]) != new_value_here:
                changed.append(key)
        elif key.startswith("register:"):
            changed.append(key)
        else:
            raise PatchError(f"endpoint {key} of the new netlist has no counterpart in the start")

    cells = []
    nets = {}
    memo = {}
    counter = [0]

    def reference(net):
        """How the patch reaches a net of the new netlist."""
        net = new.resolve(net)
        if net in memo:
            return memo[net]
        value = new_signature[net]
        source = new.sources.get(net)
        if source and not isinstance(source, str) and source[0] == "register" and "register:" + source[1] in added_registers:
            memo[net] = {"new_register": source[1], "pin": source[2]}
            return memo[net]
        constant = value in (0, simulator.ones)
        if not constant or constant_net(new, net):
            candidates = [candidate for candidate in by_signature.get(value, [])
                          if not constant or constant_net(start, candidate)]
            if candidates:
                memo[net] = {"start": sorted(candidates)}
                return memo[net]
        # A start net of the opposite value serves through one inverter
        if inverter and not constant:
            candidates = by_signature.get(value ^ simulator.ones, [])
            if candidates:
                name = f"{prefix}_{counter[0]}"
                counter[0] += 1
                pins = inverter_pins(inverter)
                cell = {"name": name, "master": inverter, "from": "inverted start net",
                        "pins": {pins[0]: {"start": sorted(candidates)}, pins[1]: {"new": f"{name}.{pins[1]}"}}}
                memo[net] = {"new": f"{name}.{pins[1]}"}
                nets[f"{name}.{pins[1]}"] = net
                cells.append(cell)
                return memo[net]
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port" or new.kind(driver[0]) != "logic":
            raise PatchError(f"net {net} of the new netlist has no match in the start and no logic to copy")
        instance = new.instances[driver[0]]
        name = f"{prefix}_{counter[0]}"
        counter[0] += 1
        cell = {"name": name, "master": instance["master"], "from": driver[0], "pins": {}}
        memo[net] = {"new": f"{name}.{driver[1]}"}
        nets[f"{name}.{driver[1]}"] = net
        for pin, pin_net in sorted(instance["bits"].items()):
            direction = new.cells[instance["master"]]["pins"][pin.split("[")[0]]["direction"]
            if direction == "output":
                if pin != driver[1]:
                    # A second output (a full adder's sum) is copied only if
                    # the cone reaches it too; it keeps its own net.
                    nets[f"{name}.{pin}"] = new.resolve(pin_net)
                    memo.setdefault(new.resolve(pin_net), {"new": f"{name}.{pin}"})
                cell["pins"][pin] = {"new": f"{name}.{pin}"}
        for pin, pin_net in sorted(instance["bits"].items()):
            direction = new.cells[instance["master"]]["pins"][pin.split("[")[0]]["direction"]
            if direction != "output":
                cell["pins"][pin] = reference(pin_net)
        cells.append(cell)
        return memo[net]

    endpoints = []
    for key in changed:
        net = new.endpoints[key]
        endpoints.append({"endpoint": key, "net": reference(net),
                          "pin": list(new.endpoint_pins[key]),
                          "start_pin": list(start.endpoint_pins[key]) if key in start.endpoint_pins else None})

    registers = []
    for key in added_registers:
        name = key.split(":", 1)[1]
        instance_name = new.endpoint_pins[key][0]
        instance = new.instances[instance_name]
        clock_net = new.resolve(instance["bits"]["CLK"])
        # A register of the start on the same clock net of the new netlist:
        # the new one joins that register's clock
        siblings = sorted(register_key(load) for load, pin in new.loads.get(clock_net, [])
                          if pin == "CLK" and "register:" + register_key(load) in start_registers)
        gate = new.driver.get(clock_net)
        registers.append({"name": instance_name, "key": name, "master": instance["master"],
                          "clock_siblings": siblings,
                          "clock_driver": list(gate) if gate else None})
        if not siblings:
            raise PatchError(f"new register {name} shares its clock with no register of the start")

    # Start cells that reach no endpoint once the changed endpoints take
    # their new cones: the old cones, swept.
    reconnected = {tuple(item["start_pin"]) for item in endpoints if item["start_pin"]}
    live = set()
    stack = []
    for key, net in start.endpoints.items():
        pin = start.endpoint_pins[key]
        if tuple(pin) in reconnected:
            continue
        stack.append(start.resolve(net))
    # The new cones keep the start nets that they take
    for cell in cells:
        for ref in cell["pins"].values():
            if "start" in ref:
                stack.extend(ref["start"])
    for item in endpoints:
        if "start" in item["net"]:
            stack.extend(item["net"]["start"])
    # Output ports keep their port buffers
    for name, kind in start.ports.items():
        if kind == "output":
            stack.append(start.resolve(name))
    # Scan links and clock pins keep their drivers
    for name, instance in start.instances.items():
        for pin, net in instance["bits"].items():
            if pin in ("SI", "CLK", "SE"):
                stack.append(start.resolve(net))
    while stack:
        net = stack.pop()
        if net in live:
            continue
        live.add(net)
        driver = start.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        instance = start.instances[driver[0]]
        if start.kind(driver[0]) != "logic":
            continue
        for pin, pin_net in instance["bits"].items():
            if (driver[0], pin) in reconnected:
                continue
            if start.cells[instance["master"]]["pins"][pin.split("[")[0]]["direction"] != "output":
                stack.append(start.resolve(pin_net))
    removed = []
    for name, instance in sorted(start.instances.items()):
        if start.kind(name) != "logic":
            continue
        outputs = [net for pin, net in instance["bits"].items()
                   if start.cells[instance["master"]]["pins"][pin.split("[")[0]]["direction"] == "output"]
        if outputs and not any(start.resolve(net) in live for net in outputs):
            if instance["master"].startswith("TIE"):
                continue
            removed.append(name)

    # The patch's own estimate of its size: the cells it adds, and the nets
    # whose pins it changes (new nets, start nets that its cones take or that
    # lose an endpoint, one scan link for each new register, and the nets of
    # the cells it removes)
    touched = set()
    def note(ref):
        if "start" in ref:
            touched.add(ref["start"][0])
        elif "new" in ref:
            touched.add("new:" + ref["new"])
        elif "new_register" in ref:
            touched.add("register:" + ref["new_register"])
    for cell in cells:
        for ref in cell["pins"].values():
            note(ref)
    for item in endpoints:
        note(item["net"])
        if item["start_pin"] and item["start_pin"][0] != "port":
            touched.add(start.resolve(start.instances[item["start_pin"][0]]["bits"][item["start_pin"][1]]))
    for name in removed:
        for net in start.instances[name]["bits"].values():
            touched.add(start.resolve(net))
    estimate = {"cells": len(cells) + len(registers), "nets": len(touched) + len(registers)}

    # The start cells in each changed endpoint's old cone, for the record
    old_cones = {}
    for item in endpoints:
        if not item["start_pin"] or item["start_pin"][0] == "port":
            continue
        instance = start.instances[item["start_pin"][0]]
        stack = [start.resolve(instance["bits"][item["start_pin"][1]])]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = start.driver.get(net)
            if driver is None or driver[0] == "port" or start.kind(driver[0]) != "logic":
                continue
            old_cones.setdefault(driver[0], []).append(item["endpoint"])
            for pin, pin_net in start.instances[driver[0]]["bits"].items():
                if start.cells[start.instances[driver[0]]["master"]]["pins"][pin.split("[")[0]]["direction"] != "output":
                    stack.append(start.resolve(pin_net))

    return {
        "estimate": estimate,
        "old_cones": {name: sorted(set(keys)) for name, keys in old_cones.items()},
        "patterns": simulator.patterns,
        "changed_endpoints": changed,
        "added_registers": registers,
        "dropped_registers": dropped_registers,
        "cells": cells,
        "endpoints": endpoints,
        "removed": removed,
    }


def tcl_value(value):
    """A value as a Tcl word: dicts and lists nest, strings are braced."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(str(key))} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if value is None:
        return "{}"
    text = str(value)
    if "{" in text or "}" in text or "\\" in text:
        raise PatchError(f"'{text}' can't be written as a Tcl word")
    return "{" + text + "}"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True, help="the patch as JSON")
    parser.add_argument("--tcl", help="the same as a Tcl dict, for the layout tool")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--patterns", type=int, default=1536)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--ignore", action="append", default=[],
                        help="endpoints that the layout adds, such as port:scan_out*")
    parser.add_argument("--inverter", help="reach a net whose complement the start has through this cell")
    parser.add_argument("--pick", action="append", default=[],
                        help="BUS=V1,V2,...: values that an input bus takes in turn in a quarter of the patterns")
    parser.add_argument("--spares", action="append", default=[],
                        help="start cells that are spares, such as spare_*, and no register of the design")
    args = parser.parse_args(argv)
    picks = {}
    for item in args.pick:
        bus, _, values = item.partition("=")
        try:
            picks[bus] = [int(value, 0) for value in values.split(",") if value]
        except ValueError:
            print(f"eco_patch: --pick {item} is not BUS=V1,V2,...", file=sys.stderr)
            return 1
        if not picks[bus]:
            print(f"eco_patch: --pick {item} gives no value", file=sys.stderr)
            return 1
    try:
        cells = read_liberty(args.lib)
        start = Design(read_netlist(args.start), cells, "start")
        new = Design(read_netlist(args.new), cells, "new")
        patch = build_patch(start, new, Simulator(args.patterns, args.seed, picks), args.prefix, args.ignore,
                            args.inverter, args.spares)
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1
    if patch["dropped_registers"]:
        print(f"eco_patch: the new netlist lacks {len(patch['dropped_registers'])} registers of the start: "
              + " ".join(patch["dropped_registers"][:10]), file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    if args.tcl:
        try:
            text = tcl_value(patch)
        except PatchError as error:
            print(f"eco_patch: {error}", file=sys.stderr)
            return 1
        with open(args.tcl, "w") as handle:
            handle.write(text[1:-1] + "\n")
    print(f"eco_patch: {len(patch['changed_endpoints'])} endpoints changed, "
          f"{len(patch['added_registers'])} registers added, {len(patch['cells'])} cells copied, "
          f"{len(patch['removed'])} start cells left without a load; "
          f"estimate {patch['estimate']['cells']} cells added, {patch['estimate']['nets']} nets rerouted")
    for key in patch["changed_endpoints"]:
        print(f"eco_patch: changed {key}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
