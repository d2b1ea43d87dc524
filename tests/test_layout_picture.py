"""Layout picture of a small block: every cell gets a unit or a flow class, and a stray name fails."""
import pathlib
import struct
import subprocess
import sys
import zlib

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "layout_picture.py"
sys.path.insert(0, str(ROOT / "scripts"))

import cell_origins  # noqa: E402
import layout_picture  # noqa: E402


def master(name, size, pins, kind="CORE"):
    lines = [f"MACRO {name}", f"  CLASS {kind} ;", f"  SIZE {size} BY {size} ;"]
    for pin, direction in pins:
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
    return "\n".join(lines + [f"END {name}"])


LEF = "\n".join([
    master("BUFx2_ASAP7_75t_L", 1, [("A", "INPUT"), ("Y", "OUTPUT")]),
    master("INVx1_ASAP7_75t_L", 1, [("A", "INPUT"), ("Y", "OUTPUT")]),
    master("AND2x2_ASAP7_75t_L", 1, [("A", "INPUT"), ("B", "INPUT"), ("Y", "OUTPUT")]),
    master("DFFHQNx1_ASAP7_75t_L", 1, [("CLK", "INPUT"), ("D", "INPUT"), ("QN", "OUTPUT")]),
    master("TIELOx1_ASAP7_75t_L", 1, [("L", "OUTPUT")]),
    master("TAPCELL_ASAP7_75t_L", 1, [], "CORE WELLTAP"),
    master("FILLER_ASAP7_75t_L", 1, [], "CORE SPACER"),
    master("fakeram_256x64", 3, [("clk", "INPUT"), ("we_in", "INPUT"), ("rd_out[0]", "OUTPUT")], "BLOCK"),
]) + "\n"

FLOP = "DFFHQNx1_ASAP7_75t_L"
REGISTERS = {
    "S1": r"u_sweep.a$_DFF_P_", "S2": r"u_sweep.b$_DFF_P_", "S3": r"u_sweep.c$_DFF_P_",
    "C1": r"u_cross.a$_DFF_P_", "C2": r"u_cross.b$_DFF_P_", "P3": r"u_publish.c$_DFF_P_",
    "C4": r"u_cross.d$_DFF_P_", "P1": r"u_publish.a$_DFF_P_", "P2": r"u_publish.b$_DFF_P_",
    "Q1": r"u_pass.a$_DFF_P_", "F1": r"u_front.g_array\[1\].u_array.q$_DFF_P_",
}
MEMORY = r"u_book_mem.g_side\[0\].u_macro"
GATE = r"u_front.g_array\[1\].u_array.g1"

COMPONENTS = [(name, FLOP) for name in REGISTERS.values()] + [
    ("_10_", "AND2x2_ASAP7_75t_L"),
    ("_11_", "INVx1_ASAP7_75t_L"),
    ("_12_", "INVx1_ASAP7_75t_L"),
    ("_20_", "AND2x2_ASAP7_75t_L"),
    ("_20__1", "TIELOx1_ASAP7_75t_L"),
    ("_30_", "INVx1_ASAP7_75t_L"),
    ("_40_", "INVx1_ASAP7_75t_L"),
    ("_41_", "INVx1_ASAP7_75t_L"),
    ("_50_", "INVx1_ASAP7_75t_L"),
    ("_70_", "INVx1_ASAP7_75t_L"),
    ("_80_", "INVx1_ASAP7_75t_L"),
    (GATE, "AND2x2_ASAP7_75t_L"),
    ("clkbuf_0_clk", "BUFx2_ASAP7_75t_L"),
    ("rebuffer1", "BUFx2_ASAP7_75t_L"),
    ("hold1", "BUFx2_ASAP7_75t_L"),
    ("port_buffer_0", "BUFx2_ASAP7_75t_L"),
    ("TAP_TAPCELL_ROW_0_1", "TAPCELL_ASAP7_75t_L"),
    ("PHY_EDGE_ROW_0_Left_2", "TAPCELL_ASAP7_75t_L"),
    ("FILLER_0_3", "FILLER_ASAP7_75t_L"),
]

# _10_ feeds a sweep flop directly and a cross flop two gates on, _20_ one
# cross flop and two publisher flops, _30_ one sweep and one cross flop.
# _40_ reaches a publisher flop through a repair and a hold buffer and a
# sweep flop through one gate. _50_ drives only a port.
NETS = [
    ("clk", ["PIN clk", "clkbuf_0_clk A"]),
    ("clk_leaf", ["clkbuf_0_clk Y", f"{MEMORY} clk"] + [f"{name} CLK" for name in REGISTERS.values()]),
    ("in0", ["PIN in0", "_10_ A", "_10_ B", "_20_ A", "_30_ A", "_40_ A", "_70_ A", "_80_ A", f"{GATE} B"]),
    ("n10", ["_10_ Y", f"{REGISTERS['S1']} D", "_11_ A"]),
    ("n11", ["_11_ Y", "_12_ A"]),
    ("n12", ["_12_ Y", f"{REGISTERS['C1']} D"]),
    ("n20", ["_20_ Y", f"{REGISTERS['C2']} D", f"{REGISTERS['P1']} D", f"{REGISTERS['P3']} D"]),
    ("tie", ["_20__1 L", "_20_ B"]),
    ("n30", ["_30_ Y", f"{REGISTERS['S2']} D", f"{REGISTERS['C4']} D"]),
    ("n40", ["_40_ Y", "rebuffer1 A", "_41_ A"]),
    ("n40r", ["rebuffer1 Y", "hold1 A"]),
    ("n40h", ["hold1 Y", f"{REGISTERS['P2']} D"]),
    ("n41", ["_41_ Y", f"{REGISTERS['S3']} D"]),
    ("q1", [f"{REGISTERS['Q1']} QN", "_50_ A"]),
    ("n50", ["_50_ Y", "port_buffer_0 A"]),
    ("out0", ["port_buffer_0 Y", "PIN out0"]),
    ("n70", ["_70_ Y", f"{MEMORY} we_in"]),
    ("n80", ["_80_ Y", f"{GATE} A"]),
    ("n81", [f"{GATE} Y", f"{REGISTERS['F1']} D"]),
]

WIDTH = 200
DIE = 20


def place(index):
    """Lower left corner of a component in microns, eight to a row."""
    return 1 + 2 * (index % 8), 1 + 2 * (index // 8)


def layout(components, nets):
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {DIE * 1000} {DIE * 1000} ) ;", f"COMPONENTS {len(components) + 1} ;"]
    for index, (name, cell) in enumerate(components):
        x, y = place(index)
        lines.append(f"    - {name} {cell} + SOURCE NETLIST + PLACED ( {x * 1000} {y * 1000} ) N ;")
    lines += [f"    - {MEMORY} fakeram_256x64 + FIXED ( 16000 16000 ) N ;", "END COMPONENTS", f"NETS {len(nets)} ;"]
    for name, pins in nets:
        lines.append(f"    - {name} " + " ".join(f"( {pin} )" for pin in pins) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def write(tmp_path, components=COMPONENTS, nets=NETS):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "small.def").write_text(layout(components, nets))
    return tmp_path / "small.def", tmp_path / "cells.lef"


def run(tmp_path, components=COMPONENTS, nets=NETS):
    def_file, lef = write(tmp_path, components, nets)
    return subprocess.run([sys.executable, str(SCRIPT), str(def_file), str(tmp_path / "small.png"), "--lef", str(lef),
                           "--width", str(WIDTH)], capture_output=True, text=True)


def labels(tmp_path):
    def_file, lef = write(tmp_path)
    classes, pins, sizes = cell_origins.read_lefs([str(lef)])
    components, nets, die = cell_origins.read_def(str(def_file))
    masters = {name: component.master for name, component in components.items()}
    keys, attributed = layout_picture.classify(components, classes, sizes,
                                               cell_origins.Connections(nets, masters, classes, pins))
    assert keys is not None, attributed
    return {name: key[1] if key else None for name, key in keys.items()}, attributed


def read_png(path):
    data = path.read_bytes()
    width, height = struct.unpack(">II", data[16:24])
    position, chunks = 8, b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        if kind == b"IDAT":
            chunks += data[position + 8:position + 8 + length]
        position += 12 + length
    raw = zlib.decompress(chunks)
    stride = 1 + 3 * width
    return [[tuple(raw[row * stride + 1 + 3 * column:row * stride + 4 + 3 * column]) for column in range(width)]
            for row in range(height)]


def test_flat_cells_take_the_nearest_registers(tmp_path):
    label, attributed = labels(tmp_path)
    assert label["_10_"] == "sweep"
    assert label["_11_"] == "cross unit"
    assert label["_12_"] == "cross unit"
    assert label["_41_"] == "sweep"
    assert label["_80_"] == "ask array"
    assert label["_70_"] == "SRAM wrappers"
    assert attributed["_10_"][1] == "fan-out"


def test_majority_then_table_order_decide(tmp_path):
    label, attributed = labels(tmp_path)
    assert label["_20_"] == "publisher"
    assert label["_30_"] == "sweep"


def test_flow_buffers_add_no_length(tmp_path):
    label, attributed = labels(tmp_path)
    assert label["_40_"] == "publisher"


def test_port_logic_takes_its_driving_registers(tmp_path):
    label, attributed = labels(tmp_path)
    assert label["_50_"] == "pass bus"
    assert attributed["_50_"][1] == "fan-in"


def test_names_keep_their_units_and_flow_cells_their_classes(tmp_path):
    label, attributed = labels(tmp_path)
    assert label[REGISTERS["S1"].replace("\\", "")] == "sweep"
    assert label[REGISTERS["F1"].replace("\\", "")] == "ask array"
    assert label[GATE.replace("\\", "")] == "ask array"
    assert label[MEMORY.replace("\\", "")] == "SRAM macros"
    assert label["_20__1"] == "publisher"
    assert label["clkbuf_0_clk"] == "clock buffers"
    assert label["rebuffer1"] == "timing repair"
    assert label["hold1"] == "hold buffers"
    assert label["port_buffer_0"] == "port buffers"
    assert label["TAP_TAPCELL_ROW_0_1"] == label["PHY_EDGE_ROW_0_Left_2"] == "tap cells"
    assert label["FILLER_0_3"] is None


def test_table_and_picture(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = {}
    for line in result.stdout.splitlines():
        words = line.rsplit(None, 4)
        if len(words) == 5 and words[1].replace(",", "").isdigit():
            rows[words[0]] = (int(words[1].replace(",", "")), float(words[2]))
    assert rows["sweep"] == (6, round(100 * 6 / 27, 1))
    assert rows["cross unit"][0] == 5
    assert rows["publisher"][0] == 6
    assert rows["pass bus"][0] == 2
    assert rows["ask array"][0] == 3
    assert rows["SRAM wrappers"][0] == 1
    assert rows["placed cells"] == (27, 100.0)
    assert "flat synthesis cells attributed by the registers they drive: 9, by the registers that drive them: 1" \
        in result.stdout

    # Pixel at the middle of a component, ten pixels a micron
    pixels = read_png(tmp_path / "small.png")
    names = [name.replace("\\", "") for name, cell in COMPONENTS]

    def colour(name):
        x, y = place(names.index(name))
        return pixels[(DIE - y) * WIDTH // DIE - 5][x * WIDTH // DIE + 5]

    units = {label: rgb for prefix, rgb, label in layout_picture.UNITS}
    assert colour("_10_") == units["sweep"]
    assert colour("_20_") == units["publisher"]
    assert colour("hold1") == layout_picture.HOLD[0]
    assert colour("FILLER_0_3") == layout_picture.BACKGROUND


def test_cell_of_no_rule_fails(tmp_path):
    result = run(tmp_path, COMPONENTS + [("mystery_7", "BUFx2_ASAP7_75t_L")])
    assert result.returncode == 1
    assert "1 cells match no rule: mystery_7 (BUFx2_ASAP7_75t_L)" in result.stdout
    assert not (tmp_path / "small.png").exists()


def test_flat_cell_without_registers_fails(tmp_path):
    result = run(tmp_path, COMPONENTS + [("_90_", "INVx1_ASAP7_75t_L")],
                 NETS + [("in1", ["PIN in1", "_90_ A"]), ("out1", ["_90_ Y", "PIN out1"])])
    assert result.returncode == 1
    assert "_90_ (INVx1_ASAP7_75t_L) reaches no register" in result.stdout


def test_flow_name_on_wrong_master_fails(tmp_path):
    result = run(tmp_path, COMPONENTS + [("hold9", "AND2x2_ASAP7_75t_L")])
    assert result.returncode == 1
    assert "hold9 is named as a cell of class hold, but its master is AND2x2_ASAP7_75t_L" in result.stdout
