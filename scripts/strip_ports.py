#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires.

For the equivalence proof of an ECO 2 revision, --register-names also gives
each used spare flop the name of the register that it now holds, so that the
proof's search pairs it with the RTL's register. A name only guides the
search: the proof takes registers free and believes no name."""
import argparse
import re
import sys


def strip(text, names):
    for name in names:
        header = re.compile(r"(module\s+\w+\s*\()(.*?)(\);)", re.S)
        match = header.search(text)
        if not match:
            sys.exit("strip_ports.py: no module header")
        ports = [port.strip() for port in match.group(2).split(",")]
        if name not in ports:
            sys.exit(f"strip_ports.py: no port {name}")
        kept = ",\n    ".join(port for port in ports if port != name)
        text = text[:match.start(2)] + kept + text[match.end(2):]
        text, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(name) + r"\s*;", r"wire\1 " + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"strip_ports.py: no declaration of output {name}")
    return text


def register_names(used_path, synth_path):
    """Pairs (spare flop, synthesized register) from an ECO 2 step's list of
    used spares. A line whose master is a flip-flop names the register that
    the spare now holds; its instance name in the synthesized netlist is the
    register's name followed by gatesyn's '$' suffix."""
    with open(synth_path) as handle:
        synth = handle.read()
    pairs = []
    with open(used_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit(f"strip_ports.py: {used_path}:{number}: unparsed line: {line.rstrip()}")
            spare, master, held = fields[:3]
            if not re.match(r"S?DFF|SDF", master):
                continue
            found = sorted(set(re.findall(r"\\(" + re.escape(held) + r"\$\S*)\s", synth)))
            if len(found) != 1:
                sys.exit(f"strip_ports.py: {used_path}:{number}: register {held} is "
                         f"{'missing from' if not found else 'named more than once in'} {synth_path}")
            pairs.append((spare, found[0]))
    return pairs


def rename(text, pairs):
    """Gives each spare flop instance the synthesized register's name."""
    for spare, name in pairs:
        text, count = re.subn(r"^(\s*\w+\s+)" + re.escape(spare) + r"(\s*\()", lambda m: m.group(1) + "\\" + name + " " + m.group(2),
                              text, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports.py: spare flop {spare} is not an instance of the netlist")
    return text


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("ports", nargs="+")
    parser.add_argument("--register-names", nargs=2, metavar=("USED_SPARES", "SYNTH"),
                        help="give used spare flops the names of the registers that they hold")
    args = parser.parse_args(argv)
    with open(args.netlist) as handle:
        netlist = handle.read()
    netlist = strip(netlist, args.ports)
    if args.register_names:
        pairs = register_names(*args.register_names)
        netlist = rename(netlist, pairs)
        for spare, name in pairs:
            print(f"strip_ports.py: {spare} named {name} for the proof")
    with open(args.out, "w") as handle:
        handle.write(netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
