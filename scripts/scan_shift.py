#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist: cell models, stimulus and result."""
import argparse
import glob
import gzip
import os
import re
import sys

CHAINS = 16
WALK = "".join("1" + "0" * 7 for _ in range(8))
PATTERN = "0011" * 8 + WALK


# Liberty

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def liberty_files(platform_dir):
    pattern = os.path.join(platform_dir, "lib", "NLDM", "asap7sc7p5t_*_SS_nldm_*.lib*")
    return sorted(path for path in glob.glob(pattern) if "_SRAM_" not in path and "FAKE" not in path)


def read_liberty(paths):
    """Cells with their pins and flip-flop groups; tables are skipped."""
    cells = {}
    group = re.compile(r"^\s*(cell|pin|ff|latch|statetable)\s*\(\s*\"?([^)\"]*)\"?\s*\)")
    attribute = re.compile(r"^\s*(direction|function|clocked_on|next_state)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        cell = pin = flop = None
        depth = 0
        with open_text(path) as handle:
            for line in handle:
                if "{" in line:
                    found = group.match(line)
                    if found:
                        kind, name = found.groups()
                        if kind == "cell" and depth == 1:
                            cell = cells.setdefault(name, {"pins": {}, "ff": None, "other": False})
                        elif cell is not None and depth == 2:
                            if kind == "pin":
                                pin = cell["pins"].setdefault(name, {})
                            elif kind == "ff":
                                flop = {"names": [n.strip() for n in name.split(",")]}
                                cell["ff"] = flop
                            else:
                                cell["other"] = True
                if cell is not None and (pin is not None or flop is not None):
                    found = attribute.match(line)
                    if found:
                        (pin if pin is not None else flop)[found.group(1)] = found.group(2).strip()
                depth += line.count("{") - line.count("}")
                if depth <= 2:
                    pin = flop = None
                if depth <= 1:
                    cell = None
    return cells


def verilog_expression(function):
    text = function.replace("*", "&").replace("+", "|").replace("!", "~")
    text = re.sub(r"\)\s*\(", ") & (", text)
    return "1'b0" if text.strip() == "0" else "1'b1" if text.strip() == "1" else text


def cell_model(name, cell):
    inputs = sorted(p for p, pin in cell["pins"].items() if pin.get("direction") == "input")
    outputs = sorted(p for p, pin in cell["pins"].items() if pin.get("direction") == "output")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"    input {p};" for p in inputs]
    lines += [f"    output {p};" for p in outputs]
    flop = cell["ff"]
    if flop:
        state, inverse = flop["names"]
        clock = verilog_expression(flop["clocked_on"])
        lines += [f"    reg {state};", f"    wire {inverse} = ~{state};",
                  f"    always @(posedge {clock}) {state} <= {verilog_expression(flop['next_state'])};"]
    for pin in outputs:
        lines.append(f"    assign {pin} = {verilog_expression(cell['pins'][pin]['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


GATE_SIZE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    {model} u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
"""


# A plain model of the two macros: a write stores the data, a read returns it
# one edge later, and a cycle without chip enable leaves the output unknown.
SRAM_MODEL = """module {name} (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output reg [{bits}-1:0] rd_out;
    input [7:0] addr_in;
    input we_in;
    input [{bits}-1:0] wd_in;
    input clk;
    input ce_in;
    reg [{bits}-1:0] mem [0:255];
    integer word;
    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in))
            mem[addr_in] <= wd_in;
        else if (ce_in !== 1'b0 && we_in !== 1'b0)
            for (word = 0; word < 256; word = word + 1)
                mem[word] <= {{{bits}{{1'bx}}}};
        rd_out <= ce_in === 1'b1 ? mem[addr_in] : {{{bits}{{1'bx}}}};
    end
endmodule
"""


def write_models(out_dir, platform_dir, netlist, gate_model):
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "sram.v"), "w") as handle:
        for bits in (128, 64):
            handle.write(SRAM_MODEL.format(name=f"fakeram_256x{bits}", bits=bits))
    files = [os.path.join(out_dir, "sram.v")]
    if netlist:
        design = read_netlist(netlist)
        masters = set(design.masters.values())
        unconnected = masters - {design.masters[name] for name, pins in design.pins.items() if pins}
        known = {os.path.splitext(os.path.basename(gate_model))[0]}
        cells = read_liberty(liberty_files(platform_dir))
        missing = []
        with open(os.path.join(out_dir, "cells.v"), "w") as handle:
            for master in sorted(masters - known - {"fakeram_256x128", "fakeram_256x64"}):
                cell = cells.get(master)
                if cell is None and master in unconnected:
                    handle.write(f"module {master} ();\nendmodule\n")
                    continue
                if master.startswith("ICG") and master not in known:
                    # Other drive strengths of the clock gate share its model
                    handle.write(GATE_SIZE_MODEL.format(name=master, model=min(known)))
                    continue
                if cell is None or cell["other"]:
                    missing.append(master)
                    continue
                handle.write(cell_model(master, cell))
        if missing:
            sys.exit(f"scan_shift: no model for {', '.join(sorted(missing))}")
        files.append(os.path.join(out_dir, "cells.v"))
        print(f"scan_shift: {len(masters)} cell types modelled in {out_dir}")
    return files


# Netlist

class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.alias = {}


def read_netlist(path):
    """Instances and assigns of a flat structural netlist."""
    text = open(path).read()
    netlist = Netlist()
    identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
    instance = re.compile(r"^\s*(%s)\s+(%s)\s*\((.*?)\);" % (identifier, identifier), re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    keywords = {"module", "input", "output", "wire", "assign", "inout", "reg"}
    for found in instance.finditer(text):
        master, name, body = found.group(1).strip(), found.group(2).strip(), found.group(3)
        if master in keywords:
            continue
        netlist.masters[name] = master
        pins = {}
        for pin, net in connection.findall(body):
            net = net.strip()
            if net:
                pins[pin] = net
                netlist.loads.setdefault(net, []).append((name, pin))
        netlist.pins[name] = pins
    for found in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
        netlist.alias.setdefault(found.group(2).strip(), []).append(found.group(1).strip())
    return netlist


def repeater(master):
    if master.startswith(("BUF", "HB")):
        return 0
    if master.startswith(("INV", "CKINV")):
        return 1
    return None


def scan_flop(master):
    return master.startswith("SDFH")


def trace_chains(netlist, count=CHAINS):
    """Each chain from scan_in[i] to scan_out[i]: flops in shift order and the inversions on the way."""
    chains, faults = [], []
    on_chain = set()
    for index in range(count):
        net, flops, inversions = f"scan_in[{index}]", [], 0
        while True:
            reached, ends = [], []
            queue = [(net, 0)]
            seen = set()
            while queue:
                current, parity = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for port in netlist.alias.get(current, []):
                    queue.append((port, parity))
                if current.startswith("scan_out["):
                    ends.append((current, parity))
                for inst, pin in netlist.loads.get(current, []):
                    master = netlist.masters[inst]
                    if pin == "SI" and scan_flop(master):
                        reached.append((inst, parity))
                    elif pin == "A" and repeater(master) is not None and "Y" in netlist.pins[inst]:
                        queue.append((netlist.pins[inst]["Y"], parity ^ repeater(master)))
            if f"scan_out[{index}]" in [end for end, _ in ends] and not reached:
                inversions += dict(ends)[f"scan_out[{index}]"]
                chains.append({"index": index, "flops": flops, "inversions": inversions})
                break
            if len(reached) != 1 or ends:
                where = f"after {flops[-1]}" if flops else "at its scan input"
                faults.append(f"chain {index} breaks {where}: {len(reached)} scan inputs, outputs {[e for e, _ in ends]}")
                break
            flop, parity = reached[0]
            if flop in on_chain:
                faults.append(f"chain {index} reaches {flop} a second time")
                break
            on_chain.add(flop)
            flops.append(flop)
            inversions += parity + 1
            net = netlist.pins[flop].get("QN")
            if net is None:
                faults.append(f"chain {index} stops at {flop}, whose QN is open")
                break
    total = sum(1 for master in netlist.masters.values() if scan_flop(master))
    if not faults and len(on_chain) != total:
        faults.append(f"chains hold {len(on_chain)} of {total} scan flops")
    return chains, faults


# Stimulus

def sequence(index, length):
    """Input bits of one chain: the pattern, rotated by the chain index so that swapped chains differ."""
    return [int(PATTERN[(position + 5 * index) % len(PATTERN)]) for position in range(length)]


def write_stimulus(chains, out_dir):
    """One word a shift cycle: check mask, expected scan_out and scan_in, 16 bits each."""
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + len(PATTERN)
    words = [[0, 0, 0] for _ in range(cycles)]
    checked = 0
    for chain in chains:
        index, length = chain["index"], len(chain["flops"])
        bits = sequence(index, cycles)
        for cycle in range(cycles):
            words[cycle][2] |= bits[cycle] << index
            source = cycle - length + 1
            if source >= 0:
                expected = bits[source] ^ (chain["inversions"] & 1)
                words[cycle][1] |= expected << index
                words[cycle][0] |= 1 << index
                checked += 1
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "vectors.memh"), "w") as handle:
        for mask, expected, bits in words:
            handle.write(f"{mask:04x}{expected:04x}{bits:04x}\n")
    with open(os.path.join(out_dir, "chains.txt"), "w") as handle:
        for chain in chains:
            handle.write(f"{chain['index']} {len(chain['flops'])} {chain['inversions'] & 1} {chain['flops'][-1] if chain['flops'] else '-'}\n")
    with open(os.path.join(out_dir, "plusargs"), "w") as handle:
        handle.write(f"+vectors={os.path.abspath(os.path.join(out_dir, 'vectors.memh'))} +cycles={cycles} +checked={checked}\n")
    return cycles, checked


# Result

def check(out_dir, status):
    chains = {}
    with open(os.path.join(out_dir, "chains.txt")) as handle:
        for line in handle:
            index, length, polarity, last = line.split()
            chains[int(index)] = (int(length), int(polarity))
    plusargs = open(os.path.join(out_dir, "plusargs")).read()
    wanted = int(re.search(r"\+checked=(\d+)", plusargs).group(1))
    log = open(os.path.join(out_dir, "sim.log"), errors="replace").read()
    failures = []
    if status != 0:
        failures.append(f"the simulator exited with {status}")
    summary = re.search(r"scan: (\d+) bits checked, (\d+) mismatches", log)
    if not summary:
        failures.append("the simulation printed no summary")
    elif int(summary.group(1)) != wanted:
        failures.append(f"{summary.group(1)} bits checked, {wanted} expected")
    bad = {}
    for found in re.finditer(r"scan: chain (\d+) cycle (\d+)", log):
        bad.setdefault(int(found.group(1)), []).append(int(found.group(2)))
    for found in re.finditer(r"scan: chain (\d+) has (\d+) mismatches", log):
        bad.setdefault(int(found.group(1)), [])
    for index in sorted(chains):
        length, polarity = chains[index]
        verdict = "FAIL" if index in bad else "PASS" if summary else "FAIL"
        first = f", first mismatch in cycle {bad[index][0]}" if bad.get(index) else ""
        print(f"chain {index:2d}: {length:4d} flops, {'inverting' if polarity else 'non-inverting':13s} {verdict}{first}")
    if bad:
        failures.append(f"chains {sorted(bad)} read wrong values")
    if summary and int(summary.group(2)) and not bad:
        failures.append(f"{summary.group(2)} mismatches")
    for failure in failures:
        print("FAIL " + failure)
    print("scan_shift: " + ("fail" if failures else f"pass, {wanted} bits checked"))
    return 1 if failures else 0


def main(argv):
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help="cell and macro models for the simulator")
    models.add_argument("out_dir")
    models.add_argument("--netlist")
    models.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    models.add_argument("--gate-model", default="tb/cells/ICGx1_ASAP7_75t_L.v")
    stimulus = commands.add_parser("stimulus", help="trace the chains and write the shift vectors")
    stimulus.add_argument("netlist")
    stimulus.add_argument("out_dir")
    result = commands.add_parser("check", help="judge the simulation log")
    result.add_argument("out_dir")
    result.add_argument("--status", type=int, required=True)
    args = parser.parse_args(argv)

    if args.command == "models":
        files = write_models(args.out_dir, args.platform, args.netlist, args.gate_model)
        with open(os.path.join(args.out_dir, "models.f"), "w") as handle:
            handle.write("\n".join(["-v " + os.path.abspath(path) for path in files + [args.gate_model]]) + "\n")
        return 0
    if args.command == "stimulus":
        chains, faults = trace_chains(read_netlist(args.netlist))
        for fault in faults:
            print("FAIL " + fault)
        if faults or len(chains) != CHAINS:
            print(f"scan_shift: {len(chains)} whole chains of {CHAINS}")
            return 1
        cycles, checked = write_stimulus(chains, args.out_dir)
        lengths = [len(chain["flops"]) for chain in chains]
        print(f"scan_shift: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {cycles} shift cycles, {checked} bits to check")
        return 0
    return check(args.out_dir, args.status)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
