"""The floorplan check passes a small legal DEF and fails it once a pin or a macro moves."""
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


# Macro row as the floorplan builds it, in um: west to east, mirrored (FN)
# and plain (N) in turn, pin channels of 17 um, the synthetic pair stacked
LADDER = "u_front.u_ladder_mem.g_macro[{}].u_sram.u_macro"
MACROS = [
    (LADDER.format(0), "fakeram_256x128", 2.7, 2.7, "FN"),
    (LADDER.format(1), "fakeram_256x128", 36.42, 2.7, "N"),
    (LADDER.format(2), "fakeram_256x128", 53.14, 2.7, "FN"),
    (LADDER.format(3), "fakeram_256x128", 86.86, 2.7, "N"),
    ("u_book_mem.g_side[0].u_macro.u_macro", "fakeram_256x128", 103.58, 2.7, "FN"),
    ("u_book_mem.g_side[1].u_macro.u_macro", "fakeram_256x128", 137.3, 2.7, "N"),
    ("u_syn_mem.g_side[0].u_macro.u_macro", "fakeram_256x64", 154.02, 2.7, "FN"),
    ("u_syn_mem.g_side[1].u_macro.u_macro", "fakeram_256x64", 154.02, 44.796, "FN"),
]


def small_def(pins, macros=()):
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 100000 60000 ) ;", f"COMPONENTS {len(macros)} ;"]
    for name, master, x, y, orient in macros:
        lines.append(f"    - {name} {master} + FIXED ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for name, layer, x, y in pins:
        lines += [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL",
                  f"      + PORT + LAYER {layer} ( -16 -100 ) ( 16 100 ) + PLACED ( {x} {y} ) N ;"]
    lines += ["END PINS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def run(tmp_path, pins, macros=(), check="pins"):
    path = tmp_path / "small.def"
    path.write_text(small_def(pins, macros))
    return subprocess.run([sys.executable, str(SCRIPT), str(path), str(SETTINGS), "--only", check],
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


def test_macro_row_passes(tmp_path):
    result = run(tmp_path, PINS, MACROS, "macros")
    assert result.returncode == 0, result.stdout


def test_abutted_stacked_macros_fail(tmp_path):
    abutted = [macro[:3] + (44.7,) + macro[4:] if macro[0].startswith("u_syn_mem.g_side[1]") else macro
               for macro in MACROS]
    result = run(tmp_path, PINS, abutted, "macros")
    assert result.returncode == 1
    assert "u_syn_mem.g_side[1].u_macro.u_macro stands 0.000 um above" in result.stdout


def test_die_off_the_settings_fails(tmp_path):
    """The die of these inputs is 100 x 60 um, not the outline that the settings fix."""
    result = run(tmp_path, [], check="outline")
    assert result.returncode != 0
    assert "the settings fix 262.872 x 175.230 um" in result.stdout
