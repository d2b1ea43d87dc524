"""The proof's copy of a netlist: ports taken off, used spare flops named."""
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
import strip_ports  # noqa: E402

NETLIST = """module dba (clk,
    a,
    scan_out);
 input clk;
 input a;
 output scan_out;
 wire q;
 SDFHx1_ASAP7_75t_L spare_csr_1_flop1 (.CLK(clk),
    .D(a),
    .QN(q));
 INVx1_ASAP7_75t_L spare_csr_1_inv1 (.A(q),
    .Y(scan_out));
endmodule
"""
SYNTH = " DFFHQNx1_ASAP7_75t_L \\u_csr.bus_error$_SDFF_PP0_  (.CLK(clk));\n"


def write(tmp_path, used, synth=SYNTH):
    (tmp_path / "used.txt").write_text(used)
    (tmp_path / "synth.v").write_text(synth)
    (tmp_path / "net.v").write_text(NETLIST)
    return [str(tmp_path / "net.v"), str(tmp_path / "out.v"), "scan_out",
            "--register-names", str(tmp_path / "used.txt"), str(tmp_path / "synth.v")]


def test_used_spare_flop_takes_the_register_name(tmp_path):
    args = write(tmp_path, "spare_csr_1_inv1 INVx1_ASAP7_75t_L eco2_1 1.00 2.00\n"
                           "spare_csr_1_flop1 SDFHx1_ASAP7_75t_L u_csr.bus_error 1.00 2.00\n")
    assert strip_ports.main(args) == 0
    out = (tmp_path / "out.v").read_text()
    assert "\\u_csr.bus_error$_SDFF_PP0_  (.CLK(clk)" in out
    assert "spare_csr_1_flop1" not in out
    assert "spare_csr_1_inv1 (" in out
    assert "output scan_out" not in out and "wire scan_out;" in out


def test_register_missing_from_synthesis_fails(tmp_path):
    args = write(tmp_path, "spare_csr_1_flop1 SDFHx1_ASAP7_75t_L u_csr.bus_flag 1.00 2.00\n")
    with pytest.raises(SystemExit, match="missing"):
        strip_ports.main(args)


def test_spare_missing_from_netlist_fails(tmp_path):
    args = write(tmp_path, "spare_csr_9_flop1 SDFHx1_ASAP7_75t_L u_csr.bus_error 1.00 2.00\n")
    with pytest.raises(SystemExit, match="not an instance"):
        strip_ports.main(args)


def test_unparsed_line_fails(tmp_path):
    args = write(tmp_path, "spare_csr_1_flop1 SDFHx1_ASAP7_75t_L\n")
    with pytest.raises(SystemExit, match="unparsed"):
        strip_ports.main(args)
