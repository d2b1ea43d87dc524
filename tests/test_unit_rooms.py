"""Unit rooms of a small layout, and the inputs that must stop the table."""
import csv
import io
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "unit_rooms.py"

BUFFER = "BUFx2_ASAP7_75t_L"
AND = "AND2x2_ASAP7_75t_L"
FLOP = "SDFHx1_ASAP7_75t_L"
FILL = "FILLER_ASAP7_75t_L"
TAP = "TAPCELL_ASAP7_75t_L"
RAM = "fakeram_256x64"


def master(name, pins, size="1 BY 1", kind="CORE"):
    lines = [f"MACRO {name}", f"  CLASS {kind} ;", f"  SIZE {size} ;"]
    for pin, direction in pins:
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
    return "\n".join(lines + [f"END {name}"])


LEF = "\n".join([
    master(BUFFER, [("A", "INPUT"), ("Y", "OUTPUT")]),
    master(AND, [("A", "INPUT"), ("B", "INPUT"), ("Y", "OUTPUT")]),
    master(FLOP, [("CLK", "INPUT"), ("D", "INPUT"), ("SE", "INPUT"), ("SI", "INPUT"), ("QN", "OUTPUT")], "2 BY 1"),
    master(FILL, [], kind="CORE SPACER"),
    master(TAP, [], kind="CORE WELLTAP"),
    master(RAM, [("clk", "INPUT"), ("ce_in", "INPUT")], "10 BY 20", "BLOCK"),
]) + "\n"

SETTINGS = """set unit_prefixes {
    sweep   {u_sweep.}
    cross   {u_cross. u_syn_mem.}
    control {u_csr.}
}
"""

# Sweep is fenced in one box, cross has two open boxes and control none
BOXES = [
    ("sweep", "unit_sweep", 1, 0, 0, 10, 10),
    ("cross", "unit_cross", 0, 20, 0, 30, 10),
    ("cross", "unit_cross", 0, 40, 0, 50, 10),
]

# Name, master, lower left corner in um
CELLS = [
    ("u_sweep.a_reg", FLOP, 1, 1),
    ("u_sweep.b_reg", FLOP, 4, 4),
    ("u_sweep.c_reg", FLOP, 21, 1),
    ("_10_", AND, 5, 8),
    ("u_cross.d_reg", FLOP, 41, 1),
    ("u_cross.e_reg", FLOP, 60, 5),
    ("rebuffer1", BUFFER, 45, 5),
    ("u_csr.f_reg", FLOP, 25, 5),
    ("spare_csr_1_flop1", FLOP, 70, 0),
    ("FILLER_0_1", FILL, 0, 0),
    ("TAP_TAPCELL_ROW_0_1", TAP, 9, 0),
    ("u_syn_mem.u_macro", RAM, 80, 0),
]

NETS = [
    ("n1", ["u_sweep.a_reg QN", "_10_ A"]),
    ("n2", ["_10_ Y", "u_sweep.b_reg D"]),
    ("n3", ["u_cross.d_reg QN", "rebuffer1 A"]),
    ("n4", ["rebuffer1 Y", "u_cross.e_reg D"]),
]


def layout(cells=CELLS, status="PLACED", end=True):
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 100000 30000 ) ;", f"COMPONENTS {len(cells)} ;"]
    for name, cell, x, y in cells:
        place = "+ UNPLACED" if status == "UNPLACED" else f"+ {status} ( {x * 1000} {y * 1000} ) N"
        lines.append(f"    - {name} {cell} {place} ;")
    lines += ["END COMPONENTS", f"NETS {len(NETS)} ;"]
    for name, pins in NETS:
        lines.append(f"    - {name} " + " ".join(f"( {pin} )" for pin in pins) + " + USE SIGNAL ;")
    lines.append("END NETS")
    if end:
        lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def build(tmp_path, boxes=BOXES, **options):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "settings.tcl").write_text(SETTINGS)
    (tmp_path / "boxes.tsv").write_text("".join("\t".join(str(field) for field in box) + "\n" for box in boxes))
    (tmp_path / "final.def").write_text(layout(**options))


def run(tmp_path, *options):
    command = [sys.executable, str(SCRIPT), str(tmp_path / "final.def"), str(tmp_path / "boxes.tsv"),
               str(tmp_path / "settings.tcl"), "--lef", str(tmp_path / "cells.lef")] + list(options)
    return subprocess.run(command, capture_output=True, text=True, cwd=tmp_path)


def table(output):
    return {row["unit"]: row for row in csv.DictReader(io.StringIO(output))}


def test_shares_and_extents(tmp_path):
    build(tmp_path)
    result = run(tmp_path, "--csv", "-")
    assert result.returncode == 0, result.stdout + result.stderr
    rows = table(result.stdout)
    assert list(rows) == ["sweep", "cross", "control", "spare", "physical", "macro"]

    # The flat AND goes with the flops around it, the repair buffer with the flop it drives
    sweep = rows["sweep"]
    assert (sweep["fenced"], sweep["cells"], sweep["area_um2"]) == ("yes", "4", "7.0")
    assert (sweep["own_cells_pct"], sweep["own_area_pct"]) == ("75.0", "71.429")
    assert (sweep["largest_other"], sweep["largest_other_cells_pct"], sweep["outside_cells_pct"]) == \
        ("cross", "25.0", "0.0")
    assert [sweep[f"extent_{axis}"] for axis in ("x1", "y1", "x2", "y2")] == ["1.0", "1.0", "23.0", "9.0"]
    assert [sweep[f"core_{axis}"] for axis in ("x1", "y1", "x2", "y2")] == ["2.0", "1.5", "22.0", "8.5"]
    assert [sweep[f"room_{axis}"] for axis in ("x1", "y1", "x2", "y2")] == ["0.0", "0.0", "10.0", "10.0"]

    cross = rows["cross"]
    assert (cross["fenced"], cross["cells"], cross["area_um2"], cross["room_boxes"]) == ("no", "3", "5.0", "2")
    assert (cross["own_cells_pct"], cross["own_area_pct"]) == ("66.667", "60.0")
    assert (cross["other_cells_pct"], cross["largest_other"], cross["outside_area_pct"]) == ("0.0", "", "40.0")
    assert cross["room_x2"] == "50.0"

    # A unit without a room has no own share
    control = rows["control"]
    assert (control["own_cells_pct"], control["other_cells_pct"], control["largest_other"]) == ("", "100.0", "cross")

    assert (rows["spare"]["cells"], rows["physical"]["cells"], rows["macro"]["cells"]) == ("1", "2", "1")
    assert rows["macro"]["area_um2"] == "200.0"


def test_text(tmp_path):
    build(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = {}
    for line in result.stdout.splitlines():
        if line.strip():
            lines.setdefault(line.split()[0], line.split()[1:])
    assert lines["sweep"][:8] == ["yes", "4", "7.0", "75.0", "71.4", "25.0", "28.6", "cross"]
    assert "left out: 1 spare cells, 2.0 um2 (1 by name, 0 buffers that serve spares alone)" in result.stdout
    assert "left out: 2 physical-only cells (fill, taps, end caps, decaps), 2.0 um2" in result.stdout
    assert "left out: 1 macros, 200.0 um2 (cross 1)" in result.stdout


def test_unknown_unit(tmp_path):
    build(tmp_path, boxes=BOXES + [("publish", "unit_publish", 0, 60, 0, 70, 10)])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "unit publish is not in the settings' unit_prefixes" in result.stderr


def test_nothing_placed(tmp_path):
    build(tmp_path, status="UNPLACED")
    result = run(tmp_path)
    assert result.returncode == 1
    assert "holds no placed cells" in result.stderr


def test_missing_boxes(tmp_path):
    build(tmp_path)
    (tmp_path / "boxes.tsv").unlink()
    result = run(tmp_path)
    assert result.returncode == 1
    assert "unit boxes" in result.stderr and "is missing" in result.stderr


def test_cut_off_def(tmp_path):
    build(tmp_path, end=False)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "cut off" in result.stderr


def test_bad_box(tmp_path):
    build(tmp_path, boxes=BOXES + [("cross", "unit_cross", 0, 60, 0, 55, 10)])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "empty or reversed" in result.stderr
