"""The floorplan check passes a small legal DEF and fails it once a pin moves."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
SETTINGS = ROOT / "flow" / "settings.tcl"

# Die of 100 x 60 um with one pin of each prefix on its own edge
PINS = [
    ("upd_valid", "M4", 0, 40000),
    ("pass_in_data[0]", "M6", 0, 10000),
    ("pub_valid", "M4", 100000, 40000),
    ("pass_out_data[0]", "M6", 100000, 10000),
    ("ahb_hsel", "M5", 60000, 60000),
    ("clk", "M5", 50000, 60000),
    ("scan_en", "M5", 20000, 60000),
]


def small_def(pins):
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 100000 60000 ) ;", f"PINS {len(pins)} ;"]
    for name, layer, x, y in pins:
        lines += [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL",
                  f"      + PORT + LAYER {layer} ( -16 -100 ) ( 16 100 ) + PLACED ( {x} {y} ) N ;"]
    lines += ["END PINS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def run(tmp_path, pins):
    path = tmp_path / "small.def"
    path.write_text(small_def(pins))
    return subprocess.run([sys.executable, str(SCRIPT), str(path), str(SETTINGS), "--only", "pins"],
                          capture_output=True, text=True)


def test_pins_on_their_edges_pass(tmp_path):
    result = run(tmp_path, PINS)
    assert result.returncode == 0, result.stdout


def test_pin_on_the_wrong_edge_fails(tmp_path):
    broken = [("upd_valid", "M4", 100000, 40000) if pin[0] == "upd_valid" else pin for pin in PINS]
    result = run(tmp_path, broken)
    assert result.returncode == 1
    assert "upd_valid is on the east edge, wanted west" in result.stdout


def test_pass_bus_pin_off_its_layer_fails(tmp_path):
    broken = [("pass_in_data[0]", "M4", 0, 10000) if pin[0] == "pass_in_data[0]" else pin for pin in PINS]
    result = run(tmp_path, broken)
    assert result.returncode == 1
    assert "pass bus pin pass_in_data[0] is on M4" in result.stdout
