"""The scan shift passes a stitched netlist and fails a copy with one scan input cut.

A small netlist with the block's ports stands in for the placed one, so that
the tests run on a clean checkout. Set SCAN_NETLIST to run them on a real
netlist as well (the placed one takes about 15 seconds).
"""
import os
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import scan_shift  # noqa: E402

BROKEN_CHAIN = 7
FLOPS_PER_CHAIN = 5


def small_netlist():
    """Sixteen chains of five flops with the ports of dba. Odd chains pass an inverter, and chain 15 runs on hclk."""
    ports = re.findall(r"^\s*(input|output)\s+logic\s+(\[\d+:0\])?\s*(\w+)", (ROOT / "rtl" / "dba.sv").read_text(), re.M)
    lines = [f"module dba ({', '.join(name for _, _, name in ports)});"]
    lines += [f" {direction} {width} {name};" for direction, width, name in ports]
    for chain in range(16):
        clock = "hclk" if chain == 15 else "clk"
        net = f"scan_in[{chain}]"
        for flop in range(FLOPS_PER_CHAIN):
            if chain % 2 and flop == 2:
                lines.append(f" INVx1_ASAP7_75t_L inv_{chain} (.A({net}), .Y(inverted_{chain}));")
                net = f"inverted_{chain}"
            name = f"\\chain{chain}.flop[{flop}]$_DFF_P_ "
            lines.append(f" SDFHx1_ASAP7_75t_L {name} (.CLK({clock}), .D(1'b0), .QN(q_{chain}_{flop}), .SE(scan_en), .SI({net}));")
            net = f"q_{chain}_{flop}"
        lines.append(f" BUFx2_ASAP7_75t_R out_{chain} (.A({net}), .Y(scan_out[{chain}]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


NETLISTS = ["small"] + (["given"] if os.environ.get("SCAN_NETLIST") else [])


@pytest.fixture(params=NETLISTS)
def netlist(request, tmp_path_factory):
    if request.param == "given":
        return pathlib.Path(os.environ["SCAN_NETLIST"]).resolve()
    path = tmp_path_factory.mktemp("netlist") / "small.v"
    path.write_text(small_netlist())
    return path


# One chain through an inverter and a buffer: two flops and one inverter
SMALL = """module small (scan_in, scan_out, clk, scan_en);
 input [0:0] scan_in;
 output [0:0] scan_out;
 input clk;
 input scan_en;
 INVx1_ASAP7_75t_L in_inv (.A(scan_in[0]), .Y(n1));
 SDFHx1_ASAP7_75t_L \\first$_DFF_P_  (.CLK(clk), .D(d1), .QN(q1), .SE(scan_en), .SI(n1));
 BUFx2_ASAP7_75t_R link (.A(q1), .Y(n2));
 SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(q1), .QN(q2), .SE(scan_en), .SI(n2));
 assign scan_out[0] = q2;
endmodule
"""


def make(*words):
    return subprocess.run(["make", "--no-print-directory", *words], cwd=ROOT, capture_output=True, text=True,
                          timeout=600)


def cut_scan_input(source, target, flop):
    """Tie the SI pin of one flop low."""
    text = source.read_text()
    start = text.index(flop + " ")
    pin = text.index(".SI(", start)
    end = text.index(")", pin)
    target.write_text(text[:pin] + ".SI(1'b0" + text[end:])


def test_trace_counts_inversions(tmp_path):
    path = tmp_path / "small.v"
    path.write_text(SMALL)
    design = scan_shift.read_netlist(str(path))
    chains, faults = scan_shift.trace_chains(design, count=1)
    assert faults == []
    assert chains[0]["flops"] == ["\\first$_DFF_P_", "second"]
    assert chains[0]["inversions"] % 2 == 1


def test_placed_netlist_shifts(netlist, tmp_path):
    result = make("scan-sim", f"NETLIST={netlist}", f"SCAN_DIR={tmp_path}")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan_shift: pass" in result.stdout


def test_cut_scan_input_fails(netlist, tmp_path):
    chains, faults = scan_shift.trace_chains(scan_shift.read_netlist(str(netlist)))
    assert faults == []
    flops = chains[BROKEN_CHAIN]["flops"]
    broken = tmp_path / "broken.v"
    cut_scan_input(netlist, broken, flops[len(flops) // 2])

    # The trace of the copy finds the cut
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_shift.py"), "stimulus", str(broken),
                             str(tmp_path / "trace")], capture_output=True, text=True)
    assert result.returncode == 1
    assert f"chain {BROKEN_CHAIN} breaks" in result.stdout

    # Shifted with the chains of the intact netlist, the copy reads wrong values
    result = make("scan-sim", f"NETLIST={broken}", f"CHAINS_FROM={netlist}", f"SCAN_DIR={tmp_path / 'sim'}")
    assert result.returncode != 0, result.stdout
    assert f"chain {BROKEN_CHAIN:2d}:" in result.stdout
    failing = [line for line in result.stdout.splitlines() if line.startswith("chain ") and "FAIL" in line]
    assert len(failing) == 1 and failing[0].startswith(f"chain {BROKEN_CHAIN:2d}:"), result.stdout
