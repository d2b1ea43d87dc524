"""The ECO patch finder and the frozen table writer on small netlists."""
import json
import os
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
import eco_frozen  # noqa: E402
import eco_patch  # noqa: E402

LIBERTY = """
library (tiny) {
  cell (AND2x2_T) { pin (A) { direction : input; } pin (B) { direction : input; }
                    pin (Y) { direction : output; function : "(A * B)"; } }
  cell (OR2x2_T) { pin (A) { direction : input; } pin (B) { direction : input; }
                   pin (Y) { direction : output; function : "(A) + (B)"; } }
  cell (INVx1_T) { pin (A) { direction : input; } pin (Y) { direction : output; function : "(!A)"; } }
  cell (BUFx2_T) { pin (A) { direction : input; } pin (Y) { direction : output; function : "(A)"; } }
  cell (DFFHQNx1_T) { ff (IQ, IQN) { next_state : "D"; clocked_on : "CLK"; }
                      pin (CLK) { direction : input; } pin (D) { direction : input; }
                      pin (QN) { direction : output; function : "IQN"; } }
}
"""

START = r"""
module top (clk, a, b, y);
 input clk; input a; input b; output y;
 wire n1; wire q;
 AND2x2_T g1 (.A(a), .B(b), .Y(n1));
 DFFHQNx1_T \r.q$_DFF_P_  (.CLK(clk), .D(n1), .QN(q));
 BUFx2_T port_buffer_0 (.A(q), .Y(y));
endmodule
"""

# r.q takes a OR b; a new register r.s takes a AND b
NEW = r"""
module top (clk, a, b, y);
 input clk; input a; input b; output y;
 wire n1; wire n2; wire q; wire s;
 OR2x2_T g7 (.A(a), .B(b), .Y(n1));
 AND2x2_T g8 (.A(a), .B(b), .Y(n2));
 DFFHQNx1_T \r.q$_DFF_P_  (.CLK(clk), .D(n1), .QN(q));
 DFFHQNx1_T \r.s$_DFF_P_  (.CLK(clk), .D(n2), .QN(s));
 BUFx2_T u (.A(q), .Y(y));
endmodule
"""


def run(tmp_path, start, new, extra=()):
    paths = {}
    for name, text in (("lib", LIBERTY), ("start", start), ("new", new)):
        paths[name] = tmp_path / f"{name}.v"
        paths[name].write_text(text)
    out = tmp_path / "patch.json"
    status = eco_patch.main(["--start", str(paths["start"]), "--new", str(paths["new"]), "--lib", str(paths["lib"]),
                             "--out", str(out), "--tcl", str(tmp_path / "patch.tcl"), "--patterns", "96", *extra])
    return status, (json.loads(out.read_text()) if status == 0 else None)


def test_same_netlist_changes_nothing(tmp_path):
    status, patch = run(tmp_path, START, START)
    assert status == 0
    assert patch["changed_endpoints"] == [] and patch["cells"] == [] and patch["removed"] == []


def test_changed_register_gets_its_cone_and_the_old_one_goes(tmp_path):
    status, patch = run(tmp_path, START, NEW)
    assert status == 0
    assert patch["changed_endpoints"] == ["register:r.q", "register:r.s"]
    # the OR is copied; the new register's AND matches the start's g1
    assert [cell["master"] for cell in patch["cells"]] == ["OR2x2_T"]
    ends = {item["endpoint"]: item["net"] for item in patch["endpoints"]}
    assert ends["register:r.s"] == {"start": ["n1"]}
    assert [register["key"] for register in patch["added_registers"]] == ["r.s"]
    assert patch["added_registers"][0]["clock_siblings"] == ["r.q"]
    # g1 still feeds r.s through its match, so nothing is left without a load
    assert patch["removed"] == []
    assert patch["estimate"]["cells"] == 2


def test_a_netlist_it_cannot_read_fails(tmp_path):
    status, _ = run(tmp_path, START, NEW.replace("endmodule", "always @(posedge clk) ;\nendmodule"))
    assert status == 1


def test_a_register_of_the_start_missing_from_the_new_netlist_fails(tmp_path):
    status, _ = run(tmp_path, NEW, START)
    assert status == 1


def test_frozen_table_refuses_a_removed_cell_outside_the_old_cones(tmp_path):
    patch = tmp_path / "patch.json"
    patch.write_text(json.dumps({"old_cones": {"_1_": ["port:ahb_hrdata[9]"]}}))
    (tmp_path / "removed.txt").write_text("_1_\n_2_\n")
    (tmp_path / "added.txt").write_text("u_csr.hold_exclude[0]$_DFF_P_\n")
    arguments = ["--config", "x", "--start", "s.def", "--patch", str(patch), "--removed", str(tmp_path / "removed.txt"),
                 "--added", str(tmp_path / "added.txt"), "--out", str(tmp_path / "out.toml")]
    with pytest.raises(SystemExit) as failure:
        eco_frozen.main(arguments)
    assert "_2_" in str(failure.value)
    (tmp_path / "removed.txt").write_text("_1_\n")
    assert eco_frozen.main(arguments) == 0
    text = (tmp_path / "out.toml").read_text()
    assert '"_1_",' in text and '"u_csr.hold_exclude[0]$_DFF_P_",' in text


# A register whose next state changes only at one value of a 6-bit address:
# the start decodes 0x24 as 0, the new netlist as 1
def decode_netlist(tail):
    return f"""
module top (clk, a, y);
 input clk; input [5:0] a; output y;
 wire q; wire i0; wire i1; wire i3; wire i4; wire t0; wire t1; wire t2; wire t3; wire d;
 INVx1_T v0 (.A(a[0]), .Y(i0)); INVx1_T v1 (.A(a[1]), .Y(i1));
 INVx1_T v3 (.A(a[3]), .Y(i3)); INVx1_T v4 (.A(a[4]), .Y(i4));
 AND2x2_T h0 (.A(i0), .B(i1), .Y(t0)); AND2x2_T h1 (.A(i3), .B(i4), .Y(t1));
 AND2x2_T h2 (.A(a[2]), .B(a[5]), .Y(t2)); AND2x2_T h3 (.A(t0), .B(t1), .Y(t3));
{tail}
 DFFHQNx1_T \\r.q$_DFF_P_  (.CLK(clk), .D(d), .QN(q));
 BUFx2_T port_buffer_0 (.A(q), .Y(y));
endmodule
"""


def test_patch_sees_a_one_address_change_only_with_picks(tmp_path):
    start = decode_netlist(" AND2x2_T z (.A(t3), .B(1'b0), .Y(d));")
    new = decode_netlist(" AND2x2_T z (.A(t3), .B(t2), .Y(d));")
    status, patch = run(tmp_path, start, new, ["--patterns", "32", "--seed", "y"])
    assert status == 0 and "register:r.q" not in patch["changed_endpoints"]
    status, patch = run(tmp_path, start, new, ["--patterns", "32", "--seed", "y", "--pick", "a=0x24,0x00"])
    assert status == 0 and "register:r.q" in patch["changed_endpoints"]


def test_patch_refuses_a_pick_without_values(tmp_path):
    status, _ = run(tmp_path, START, NEW, ["--pick", "a="])
    assert status == 1
