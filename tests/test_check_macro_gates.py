"""The macro clock gate check passes gated macros and fails each kind of wrong gate, on small netlists."""
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_macro_gates.py"


def macro_lines(index, master="fakeram_256x64", gate="ICGx4_ASAP7_75t_L", enable=None, scan="low", clock=None):
    enable = enable or f"ce{index}"
    clock = clock or f"gclk{index}"
    lines = []
    if gate:
        lines.append(f"  {gate} \\u_mem.g_side[{index}].u_clock_gate  (.GCLK(gclk{index}), .CLK(clk), "
                     f".ENA({enable}), .SE({scan}));")
    lines.append(f"  {master} \\u_mem.g_side[{index}].u_macro  (\n    .clk({clock}),\n"
                 f"    .rd_out({{ rd{index}[1], rd{index}[0] }}),\n    .we_in(we),\n    .ce_in(ce{index}),\n"
                 f"    .addr_in({{ addr[1], addr[0] }}),\n    .wd_in({{ wd[1], wd[0] }})\n  );")
    return lines


def write_netlist(path, body, macros):
    inputs = ["clk", "scan_en", "we"] + [f"ce{index}" for index in range(macros)]
    lines = [f"module dba ({', '.join(inputs + ['addr', 'wd'])});"]
    lines += [f"  input {name};" for name in inputs]
    lines += ["  input [1:0] addr;", "  input [1:0] wd;", "  wire low;"]
    lines += [f"  wire [1:0] rd{index};" for index in range(macros)]
    lines += ["  (* keep *)", "  TIELOx1_ASAP7_75t_L tie (.L(low));"]
    lines += body
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return path


def run(path, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(path), *options], capture_output=True, text=True)


def two_macros(tmp_path, first=None, second=None):
    body = macro_lines(0, **(first or {})) + macro_lines(1, **(second or {}))
    return write_netlist(tmp_path / "dba.v", body, 2)


def test_gated_macros_pass(tmp_path):
    result = run(two_macros(tmp_path), "--macro", "fakeram_256x64=2")
    assert result.returncode == 0, result.stdout
    assert "check_macro_gates: PASS, 2 macros" in result.stdout


def test_block_counts_pass(tmp_path):
    body = []
    for index in range(8):
        body += macro_lines(index, master="fakeram_256x128" if index < 6 else "fakeram_256x64")
    result = run(write_netlist(tmp_path / "dba.v", body, 8))
    assert result.returncode == 0, result.stdout
    assert "PASS, 8 macros" in result.stdout


def test_assigned_enable_literal_low_and_strong_gate_pass(tmp_path):
    body = ["  wire enable;", "  assign enable = ce0;"]
    body += macro_lines(0, gate="ICGx8DC_ASAP7_75t_L", enable="enable", scan="1'b0")
    result = run(write_netlist(tmp_path / "dba.v", body, 1), "--macro", "fakeram_256x64=1")
    assert result.returncode == 0, result.stdout


def test_enable_through_repair_buffers_passes(tmp_path):
    body = ["  BUFx2_ASAP7_75t_L buffer (.A(ce1), .Y(ce1_buffered));",
            "  INVx1_ASAP7_75t_L first (.A(ce0), .Y(ce0_low));",
            "  INVx2_ASAP7_75t_SL second (.A(ce0_low), .Y(ce0_again));"]
    body += macro_lines(0, enable="ce0_again") + macro_lines(1, enable="ce1_buffered")
    result = run(write_netlist(tmp_path / "dba.v", body, 2), "--macro", "fakeram_256x64=2")
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("second, extra, message", [
    ({"gate": "ICGx1_ASAP7_75t_L"}, [], "weaker than x4"),
    ({"gate": "ICGx2p67DC_ASAP7_75t_L"}, [], "weaker than x4"),
    ({"enable": "ce0"}, [], "not ce_in's net ce1"),
    ({"enable": "ce1_inverted"}, ["  INVx1_ASAP7_75t_L inverter (.A(ce1), .Y(ce1_inverted));"], "not ce_in's net ce1"),
    ({"enable": "ce0_buffered"}, ["  BUFx2_ASAP7_75t_L buffer (.A(ce0), .Y(ce0_buffered));"], "not ce_in's net ce1"),
    ({"scan": "scan_en"}, [], "SE of \\u_mem.g_side[1].u_clock_gate is scan_en, not tied low"),
    ({"scan": "high"}, ["  TIEHIx1_ASAP7_75t_L tie_high (.H(high));"], "not tied low"),
    ({"gate": None, "clock": "clk"}, [], "clk comes straight from the input clk"),
    ({"gate": None, "clock": "clk_buffered"}, ["  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_buffered));"],
     "not by a clock gate of the kit"),
    ({"gate": None, "clock": "gclk0"}, [], "clocks more than one macro"),
])
def test_wrong_gate_fails(tmp_path, second, extra, message):
    body = extra + macro_lines(0) + macro_lines(1, **second)
    result = run(write_netlist(tmp_path / "dba.v", body, 2), "--macro", "fakeram_256x64=2")
    assert result.returncode == 1, result.stdout
    assert message in result.stdout
    assert "check_macro_gates: FAIL" in result.stdout
    assert "ok \\u_mem.g_side[0].u_macro" in result.stdout


def test_missing_macro_fails(tmp_path):
    result = run(two_macros(tmp_path), "--macro", "fakeram_256x64=3")
    assert result.returncode == 1
    assert "FAIL 2 instances of fakeram_256x64, 3 expected" in result.stdout


def test_block_counts_are_the_default(tmp_path):
    result = run(two_macros(tmp_path))
    assert result.returncode == 1
    assert "0 instances of fakeram_256x128, 6 expected" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run(tmp_path / "missing.v")
    assert result.returncode == 1
    assert "check_macro_gates: FAIL" in result.stdout


def test_text_without_module_fails(tmp_path):
    path = tmp_path / "empty.v"
    path.write_text("// nothing here\n")
    result = run(path)
    assert result.returncode == 1
    assert "no module" in result.stdout
