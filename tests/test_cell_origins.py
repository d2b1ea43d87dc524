"""Cell origins of a small layout, with every class counted and each bad input failing."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "cell_origins.py"

LEF = """
MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_L
MACRO AND2x2_ASAP7_75t_L
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END AND2x2_ASAP7_75t_L
MACRO DFFHQNx1_ASAP7_75t_L
  CLASS CORE ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END DFFHQNx1_ASAP7_75t_L
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_L
MACRO TIELOx1_ASAP7_75t_L
  CLASS CORE ;
  PIN L
    DIRECTION OUTPUT ;
  END L
END TIELOx1_ASAP7_75t_L
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
END TAPCELL_ASAP7_75t_L
MACRO FILLER_ASAP7_75t_L
  CLASS CORE SPACER ;
END FILLER_ASAP7_75t_L
MACRO fakeram_256x64
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN addr_in[0]
    DIRECTION INPUT ;
  END addr_in[0]
  PIN we_in
    DIRECTION INPUT ;
  END we_in
  PIN rd_out[0]
    DIRECTION OUTPUT ;
  END rd_out[0]
END fakeram_256x64
"""

NETLIST = r"""module small (clk, d, x);
  input clk;
  input d;
  input x;
  wire q;
  DFFHQNx1_ASAP7_75t_L \u_a.q[0]$_DFF_P_  (
    .CLK(clk),
    .D(d),
    .QN(q)
  );
  AND2x2_ASAP7_75t_L _01_ (.A(q), .B(x), .Y(n1));
  TIELOx1_ASAP7_75t_L _02_ (.L(t));
  BUFx2_ASAP7_75t_L _03_ (.A(q), .Y(n3));
  fakeram_256x64 \u_mem.u_macro  (.clk(clk), .we_in(n1));
endmodule
"""

# Every class once or twice. hold1 feeds hold2 onto a macro pin, hold3 feeds
# the gate that drives a macro pin, hold4 a flop's data and hold5 its scan input.
COMPONENTS = [
    r"u_a.q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L",
    "_01_ AND2x2_ASAP7_75t_L",
    "_02_ TIELOx1_ASAP7_75t_L",
    "u_mem.u_macro fakeram_256x64",
    r"u_a.q\[0\]$_DFF_P__7 TIELOx1_ASAP7_75t_L",
    "clkbuf_0_clk BUFx2_ASAP7_75t_L",
    "clkbuf_leaf_1_clk BUFx2_ASAP7_75t_L",
    "hclk_delay0 BUFx2_ASAP7_75t_L",
    "sram_clock_buffer_0 BUFx2_ASAP7_75t_L",
    "hold1 BUFx2_ASAP7_75t_L",
    "hold2 BUFx2_ASAP7_75t_L",
    "hold3 BUFx2_ASAP7_75t_L",
    "hold4 BUFx2_ASAP7_75t_L",
    "hold5 BUFx2_ASAP7_75t_L",
    "rebuffer5 BUFx2_ASAP7_75t_L",
    "fanout6 BUFx2_ASAP7_75t_L",
    "port_buffer_0 BUFx2_ASAP7_75t_L",
    "TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L",
    "PHY_EDGE_ROW_0_Left_2 TAPCELL_ASAP7_75t_L",
    "FILLER_0_3 FILLER_ASAP7_75t_L",
    "FILLER_0_4 FILLER_ASAP7_75t_L",
]

NETS = r"""NETS 7 ;
    - clk_leaf ( clkbuf_leaf_1_clk Y ) ( u_mem.u_macro clk )
      ( u_a.q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - chain ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - addr ( hold2 Y ) ( u_mem.u_macro addr_in\[0\] ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 300 * )
      NEW M3 ( 300 200 ) ( * 400 ) ;
    - n1 ( _01_ Y ) ( u_mem.u_macro we_in ) + USE SIGNAL ;
    - gate ( hold3 Y ) ( _01_ B ) + USE SIGNAL ;
    - d ( PIN d ) ( hold4 Y ) ( u_a.q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( hold5 Y ) ( u_a.q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
END NETS
"""


def layout(components):
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(components)} ;"]
    for index, component in enumerate(components):
        status = "FIXED" if "fakeram" in component else "PLACED"
        # One statement split over two lines, as some writers do
        if index == 1:
            lines += [f"    - {component}", f"      + {status} ( {index * 540} 0 ) N ;"]
        else:
            lines.append(f"    - {component} + SOURCE TIMING + {status} ( {index * 540} 0 ) N ;")
    lines += ["END COMPONENTS", NETS, "END DESIGN"]
    return "\n".join(lines) + "\n"


def run(tmp_path, components):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "synth.v").write_text(NETLIST)
    (tmp_path / "final.def").write_text(layout(components))
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "final.def"), "--synth",
                             str(tmp_path / "synth.v"), "--lef", str(tmp_path / "cells.lef")],
                            capture_output=True, text=True, cwd=tmp_path)
    counts = {}
    for line in result.stdout.splitlines():
        label, _, count = line.rpartition(" ")
        if count.replace(",", "").isdigit():
            counts[label.strip()] = int(count.replace(",", ""))
    return result, counts


def test_every_class(tmp_path):
    result, counts = run(tmp_path, COMPONENTS)
    assert result.returncode == 0, result.stdout + result.stderr
    expected = {
        "logic from synthesis": 2,
        "of them scan flops swapped in": 1,
        "SRAM macros": 1,
        "clock tree buffers": 2,
        "of them leaves on SRAM clock pins": 1,
        "hclk root delay buffers": 1,
        "SRAM clock buffers": 1,
        "hold buffers at macro inputs": 3,
        "of them on the pin net or a buffer chain": 2,
        "other hold buffers": 2,
        "of them on scan paths only": 1,
        "repair buffers": 2,
        "port buffers": 1,
        "tie cells": 2,
        "of them copied by repair": 1,
        "taps": 1,
        "end caps": 1,
        "fill": 2,
        "decap": 0,
        "all components": len(COMPONENTS),
        "placed cells (no macros, taps, fill)": 16,
        "synthesized, not in the layout": 1,
    }
    for label, count in expected.items():
        assert counts.get(label) == count, f"{label}: {counts.get(label)} against {count}\n{result.stdout}"


def test_unknown_name_fails(tmp_path):
    result, _ = run(tmp_path, COMPONENTS + ["mystery_buffer_1 BUFx2_ASAP7_75t_L"])
    assert result.returncode == 1
    assert "1 cells of no known origin: mystery_buffer_1" in result.stdout


def test_cell_missing_from_synthesis_fails(tmp_path):
    result, _ = run(tmp_path, COMPONENTS + ["_99_ AND2x2_ASAP7_75t_L"])
    assert result.returncode == 1
    assert "_99_ (AND2x2_ASAP7_75t_L)" in result.stdout


def test_name_against_master_fails(tmp_path):
    result, _ = run(tmp_path, COMPONENTS + ["hold9 AND2x2_ASAP7_75t_L"])
    assert result.returncode == 1
    assert "hold9 is named as a cell of class hold, but its master is AND2x2_ASAP7_75t_L" in result.stdout


def test_missing_def_fails(tmp_path):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "synth.v").write_text(NETLIST)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "absent.def"), "--synth",
                             str(tmp_path / "synth.v"), "--lef", str(tmp_path / "cells.lef")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "absent.def is missing" in result.stdout
