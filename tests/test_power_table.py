"""Power table of a small signed-off block, and the inputs that must stop it."""
import csv
import hashlib
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "power_table.py"

BUFFER = "BUFx2_ASAP7_75t_L"
GATE = "ICGx2_ASAP7_75t_L"
FLOP = "SDFHx1_ASAP7_75t_L"
AND = "AND2x2_ASAP7_75t_L"
FILL = "FILLER_ASAP7_75t_L"
RAM = "fakeram_256x64"
MACRO = r"u_syn_mem.g_side\[0\].u_macro"


def master(name, pins, kind="CORE"):
    lines = [f"MACRO {name}", f"  CLASS {kind} ;", "  SIZE 1 BY 1 ;"]
    for pin, direction in pins:
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
    return "\n".join(lines + [f"END {name}"])


LEF = "\n".join([
    master(BUFFER, [("A", "INPUT"), ("Y", "OUTPUT")]),
    master(GATE, [("CLK", "INPUT"), ("ENA", "INPUT"), ("SE", "INPUT"), ("GCLK", "OUTPUT")]),
    master(FLOP, [("CLK", "INPUT"), ("D", "INPUT"), ("SE", "INPUT"), ("SI", "INPUT"), ("QN", "OUTPUT")]),
    master(AND, [("A", "INPUT"), ("B", "INPUT"), ("Y", "OUTPUT")]),
    master(FILL, [], "CORE SPACER"),
    master(RAM, [("clk", "INPUT"), ("ce_in", "INPUT"), ("rd_out[0]", "OUTPUT")], "BLOCK"),
]) + "\n"

# Name, master, and internal, switching and leakage power in mW
CELLS = [
    ("clkbuf_0_clk", BUFFER, (0.10, 0.20, 0.001)),
    ("clkbuf_leaf_1_clk", BUFFER, (0.05, 0.10, 0.001)),
    ("u_sweep.u_gate.u_icg", GATE, (0.04, 0.02, 0.001)),
    ("sram_clock_buffer_0", BUFFER, (0.03, 0.01, 0.001)),
    ("hclk_delay0", BUFFER, (0.01, 0.01, 0.001)),
    ("u_sweep.a_reg", FLOP, (0.2, 0.01, 0.002)),
    ("u_sweep.e_reg", FLOP, (0.2, 0.01, 0.002)),
    ("u_sweep.c_reg", FLOP, (0.1, 0.01, 0.002)),
    ("u_cross.b_reg", FLOP, (0.2, 0.01, 0.002)),
    ("u_csr.d_reg", FLOP, (0.05, 0.0, 0.002)),
    ("spare_csr_1_flop1", FLOP, (0.03, 0.0, 0.002)),
    ("_10_", AND, (0.02, 0.03, 0.001)),
    (MACRO, RAM, (2.1, 0.05, 0.1)),
    ("FILLER_0_1", FILL, (0.0, 0.0, 0.0)),
]

NETS = [
    ("clk", ["PIN clk", "clkbuf_0_clk A"]),
    ("c0", ["clkbuf_0_clk Y", "clkbuf_leaf_1_clk A", "u_sweep.u_gate.u_icg CLK", "sram_clock_buffer_0 A"]),
    ("c1", ["clkbuf_leaf_1_clk Y", "u_sweep.a_reg CLK", "u_sweep.e_reg CLK", "u_cross.b_reg CLK",
            "spare_csr_1_flop1 CLK"]),
    ("g", ["u_sweep.u_gate.u_icg GCLK", "u_sweep.c_reg CLK"]),
    ("m", ["sram_clock_buffer_0 Y", f"{MACRO} clk"]),
    ("hclk", ["PIN hclk", "hclk_delay0 A"]),
    ("h", ["hclk_delay0 Y", "u_csr.d_reg CLK"]),
    ("qa", ["u_sweep.a_reg QN", "_10_ A"]),
    ("qe", ["u_sweep.e_reg QN", "_10_ B"]),
    ("x", ["_10_ Y", "u_cross.b_reg D"]),
    ("ce", ["u_cross.b_reg QN", f"{MACRO} ce_in"]),
]

LIBERTY = r"""library(small_ram) {
    time_unit : "1ns";
    voltage_unit : "1V";
    capacitive_load_unit (1,pf);
    /* one cell, its clock pin 1 pJ at each edge */
    cell(fakeram_256x64) {
        pin(clk) {
            direction : input;
            clock : true;
            internal_power(){
                rise_power(energy) {
                    index_1 ("0.009, 0.227");
                    values ("1.0, 1.0")
                }
                fall_power(energy) {
                    index_1 ("0.009, 0.227");
                    values ( \
                      "1.0, 1.0" \
                    )
                }
            }
        }
        pin(ce_in) {
            direction : input;
        }
        cell_leakage_power : 100.0;
    }
}
"""

# The clk pin toggles twice a nanosecond, and ce_in is high a quarter of the time
ACTIVITY = [
    'set "::so::activity(clk)" {2e+09 0.5}',
    f'set "::so::activity({MACRO}.clk)" {{2e+09 0.5}}',
    f'set "::so::activity({MACRO}.ce_in)" {{1.5e+08 0.25}}',
    'set "::so::activity(u_cross.b_reg.QN)" {1.5e+08 0.25}',
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {",
    "    foreach object $objects { }",
    "}",
]

SETTINGS = """set unit_prefixes {
    sweep   {u_sweep.}
    cross   {u_cross. u_syn_mem.}
    control {u_csr.}
}
"""

FIGURES = {"power_mw": 6.208, "macro_power_mw": 4.75, "clock_power_mw": 0.575, "sequential_power_mw": 0.832,
           "period_ns": 1.0, "period_clk_ns": 1.0, "period_hclk_ns": 2.5}


def layout(cells, nets):
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(cells)} ;"]
    lines += [f"    - {name} {cell} + PLACED ( {index * 540} 0 ) N ;"
              for index, (name, cell, power) in enumerate(cells)]
    lines += ["END COMPONENTS", "PINS 2 ;", "    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;",
              "    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK ;", "END PINS", f"NETS {len(nets)} ;"]
    for name, pins in nets:
        members = " ".join(f"( {pin} )" for pin in pins)
        lines.append(f"    - {name} {members} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def power_table(cells):
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, cell, power in cells:
        watts = [value * 1e-3 for value in power]
        lines.append("\t".join([name.replace("\\", ""), cell] + [repr(value) for value in watts + [sum(watts)]]))
    return "\n".join(lines) + "\n"


def build(tmp_path, cells=CELLS, activity=ACTIVITY, figures=None, liberty=LIBERTY):
    folder = tmp_path / "so"
    (folder / "power").mkdir(parents=True)
    (folder / "activity").mkdir()
    (tmp_path / "signoff").mkdir()
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "settings.tcl").write_text(SETTINGS)
    (tmp_path / "signoff" / "small.toml").write_text('include = ["signoff/small.limits.toml"]\n')
    (tmp_path / "signoff" / "small.limits.toml").write_text("[power]\nmacro_mw = { fakeram_256x64 = 2.5 }\n")
    (tmp_path / "final.def").write_text(layout(cells, NETS))
    (folder / "power" / "instances.tsv").write_text(power_table(cells))
    (folder / "activity" / "activity.tcl").write_text("\n".join(activity) + "\n")
    if liberty:
        (folder / "power" / "macro0.lib").write_text(liberty)
    digest = hashlib.sha256((tmp_path / "final.def").read_bytes()).hexdigest()
    report = {"name": "small", "figures": dict(FIGURES, **(figures or {})), "inputs": {"final.def": digest}}
    (folder / "report.json").write_text(json.dumps(report))
    return folder


def run(tmp_path, *options):
    command = [sys.executable, str(SCRIPT), str(tmp_path / "so"), str(tmp_path / "final.def"),
               "--lef", str(tmp_path / "cells.lef"), "--settings", str(tmp_path / "settings.tcl"),
               "--config", str(tmp_path / "signoff" / "small.toml")] + list(options)
    return subprocess.run(command, capture_output=True, text=True, cwd=tmp_path)


def rows(output):
    """Numbers of the table lines by their leading words, the first table's where a label repeats."""
    found = {}
    for line in output.splitlines():
        words = line.split()
        numbers = []
        while words and words[-1].replace(".", "", 1).isdigit():
            numbers.insert(0, float(words.pop()))
        if words and numbers:
            found.setdefault(" ".join(words), numbers)
    return found


def levels(output):
    """Gates, buffers, inverters and mW of the clock tree table by clock and level."""
    found = {}
    for line in output.split("Clock trees by level")[1].split("\n\n")[0].splitlines()[2:]:
        words = line.split()
        label = ("total",) if words[0] == "total" else tuple(words[:2])
        found[label] = [float(word) for word in words[len(label):]]
    return found


def test_table(tmp_path):
    build(tmp_path)
    result = run(tmp_path, "--csv", str(tmp_path / "tables"))
    assert result.returncode == 0, result.stdout + result.stderr
    table = rows(result.stdout)

    # macro fixed, clock, other, leakage, registers, clock tree, logic, leakage, total
    assert table["sweep"] == [0, 0, 0, 0, 0.5, 0.51, 0.03, 0.009, 1.049]
    assert table["cross"] == [2.5, 2.0, 0.15, 0.1, 0.2, 0.04, 0.06, 0.004, 5.054]
    assert table["control"] == [0, 0, 0, 0, 0.05, 0.02, 0, 0.003, 0.073]
    assert table["spare"] == [0, 0, 0, 0, 0.03, 0, 0, 0.002, 0.032]
    assert table["total"][-1] == 6.208

    # Selected a quarter of the cycles, running every cycle
    assert table["u_syn_mem.g_side[0].u_macro cross clk"] == [0.25, 1.0, 2.0, 1.5]
    tree = levels(result.stdout)
    assert tree[("clk", "1")] == [0, 1, 0, 0.3]
    assert tree[("clk", "2")] == [1, 2, 0, 0.25]
    assert tree[("hclk", "1")] == [0, 1, 0, 0.02]
    assert tree[("total",)] == [1, 4, 0, 0.57]

    with open(tmp_path / "tables" / "power_by_unit.csv") as handle:
        units = {row["unit"]: row for row in csv.DictReader(handle)}
    assert float(units["cross"]["macro_clock"]) == 2.0
    assert float(units["total"]["total"]) == 6.208
    assert (tmp_path / "tables" / "macro_clocks.csv").exists()
    assert (tmp_path / "tables" / "clock_tree.csv").exists()


def test_period_given(tmp_path):
    build(tmp_path)
    result = run(tmp_path, "--period-ns", "0.5")
    assert result.returncode == 0, result.stdout + result.stderr
    assert rows(result.stdout)["u_syn_mem.g_side[0].u_macro cross clk"] == [0.25, 0.5, 2.0, 1.5]


def test_total_off_fails(tmp_path):
    build(tmp_path, figures={"power_mw": 6.5})
    result = run(tmp_path)
    assert result.returncode == 1
    assert "power_table: power_mw is 6.208 mW here and 6.500 mW in the report" in result.stdout


def test_missing_macro_pin_fails(tmp_path):
    build(tmp_path, activity=[line for line in ACTIVITY if "ce_in" not in line])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "the activity has no pin u_syn_mem.g_side[0].u_macro.ce_in" in result.stdout


def test_unparsed_activity_fails(tmp_path):
    build(tmp_path, activity=ACTIVITY[:2] + ['set "::so::activity(x)" {1e+08}'] + ACTIVITY[2:])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "activity.tcl line 3 is unparsed" in result.stdout


def test_cut_activity_fails(tmp_path):
    build(tmp_path, activity=ACTIVITY[:3])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "ends before the code that applies it" in result.stdout


def test_cut_power_table_fails(tmp_path):
    folder = build(tmp_path)
    text = (folder / "power" / "instances.tsv").read_text()
    (folder / "power" / "instances.tsv").write_text(text[:len(text) // 2])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "is cut off or unparsed" in result.stdout


def test_power_table_short_of_a_cell_fails(tmp_path):
    folder = build(tmp_path)
    lines = (folder / "power" / "instances.tsv").read_text().splitlines(keepends=True)
    (folder / "power" / "instances.tsv").write_text("".join(lines[:-1]))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "the power table lists 13 instances and the DEF 14" in result.stdout


def test_missing_macro_view_fails(tmp_path):
    build(tmp_path, liberty=None)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "holds no macro*.lib" in result.stdout


def test_other_layout_fails(tmp_path):
    build(tmp_path)
    with open(tmp_path / "final.def", "a") as handle:
        handle.write("\n")
    result = run(tmp_path)
    assert result.returncode == 1
    assert "is not among the inputs of the sign-off report" in result.stdout
