#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""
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


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py IN.v OUT.v PORT...")
    with open(sys.argv[1]) as handle:
        netlist = handle.read()
    with open(sys.argv[2], "w") as handle:
        handle.write(strip(netlist, sys.argv[3:]))
