"""The targets check passes a small set of good inputs and fails each target on a bad one."""
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_targets.py"
SETTINGS = ROOT / "flow" / "settings.tcl"

# A die of 38.07 x 25.38 um (1.5:1) round a core of 605 sites by 74 rows
# (32.67 x 19.98 um), and ten blocks of 30.03 um2, which fill the core to 46%
SITES, ROWS = 605, 74
BLOCK = (3.003, 10.0)

def lef(blocks):
    text = ""
    for name, (width, height) in blocks.items():
        text += f"MACRO {name}\n  CLASS CORE ;\n  SIZE {width} BY {height} ;\nEND {name}\n\n"
    return text


def floorplan(rows=ROWS, sites=SITES, blocks=10):
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {sites * 54 + 5400} {rows * 270 + 5400} ) ;"]
    for row in range(rows):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 2700 {2700 + 270 * row} N DO {sites} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {blocks + 1} ;")
    lines += [f"    - block{index} BLOCKx1_ASAP7_75t_L ;" for index in range(blocks)]
    lines += ["    - tap0 TAPCELL_ASAP7_75t_L ;", "END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def netlist(slvt, total=100):
    lines = ["module small (a, y);", " input a;", " output y;"]
    for index in range(total):
        flavor = "SL" if index < slvt else "L"
        lines.append(f" INVx1_ASAP7_75t_{flavor} u{index} (.A(a), .Y(n{index}));")
    lines.append(" TAPCELL_ASAP7_75t_L tap0 ();")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def clock_report(clk=(250.0, 30.0), hclk=(240.0, 4.0), sram_ahead=(45.0, 50.0)):
    """Arrivals of one corner: each clock's latest register and its spread, and
    the SRAM pins' lead on the clk registers' mean."""
    lines = ["clock,class,pin,arrival_ps"]
    for name, (late, skew) in (("clk", clk), ("hclk", hclk)):
        if late is None:
            continue
        lines.append(f"{name},register,u_{name}_early/CLK,{late - skew:.2f}")
        lines.append(f"{name},gated,u_{name}_late/CLK,{late:.2f}")
        if name == "clk" and sram_ahead is not None:
            mean = late - skew / 2
            for index, ahead in enumerate(sram_ahead):
                lines.append(f"clk,sram,u_sram{index}/clk,{mean - ahead:.2f}")
    return "\n".join(lines) + "\n"


def overflow_report(arrays=0, pass_bus=0):
    return (f"area          overflow  gcells\ndie                  {arrays + pass_bus}      12\n"
            f"bid_array            0       3\nask_array     {arrays:>10}       3\n"
            f"pass_bus      {pass_bus:>10}       4\n"
            "pass bus band: y 40.12 to 80.50 um, with pass_stage1 and pass_stage2\n")


@pytest.fixture
def inputs(tmp_path):
    platform = tmp_path / "platform"
    (platform / "lef").mkdir(parents=True)
    (platform / "lef" / "asap7sc7p5t_28_L_1x_small.lef").write_text(lef({
        "BLOCKx1_ASAP7_75t_L": BLOCK, "TAPCELL_ASAP7_75t_L": (0.108, 0.27)}))
    files = {
        "floorplan": floorplan(),
        "cells": netlist(slvt=20),
        "clock_final_ss": clock_report(),
        "clock_final_ff": clock_report(clk=(160.0, 25.0), hclk=(150.0, 4.0)),
        "overflow": overflow_report(),
    }
    return tmp_path, platform, files


def settings(folder, die=(38.07, 25.38)):
    """The flow's settings with the small die of these inputs as the fixed outline."""
    text = SETTINGS.read_text()
    text = re.sub(r"^set die_width .*$", f"set die_width {die[0]}", text, flags=re.M)
    text = re.sub(r"^set die_height .*$", f"set die_height {die[1]}", text, flags=re.M)
    path = folder / "settings.tcl"
    path.write_text(text)
    return path


def run(inputs, period_ns=0.943, die=(38.07, 25.38), extra=(), **changes):
    folder, platform, files = inputs
    files = dict(files, **changes)
    paths = {}
    for name, text in files.items():
        if text is not None:
            paths[name] = folder / (f"{name}.csv" if name.startswith("clock") else f"{name}.txt")
            paths[name].write_text(text)
    command = [sys.executable, str(SCRIPT), "--period-ns", str(period_ns),
               "--platform", str(platform), "--settings", str(settings(folder, die)),
               "--floorplan", str(paths.get("floorplan", folder / "absent.def")),
               "--cells", str(paths.get("cells", folder / "absent.v"))]
    for corner in ("ss", "ff"):
        if f"clock_final_{corner}" in paths:
            command += ["--clock-arrivals", str(paths[f"clock_final_{corner}"])]
    command += ["--overflow-report", str(paths.get("overflow", folder / "absent.rpt"))] + list(extra)
    result = subprocess.run(command, capture_output=True, text=True, cwd=folder)
    verdicts = {line.split()[0]: line.split()[-1] if "FAIL" not in line else "FAIL"
                for line in result.stdout.splitlines() if not line.startswith("check_targets")}
    return result, verdicts


def test_good_inputs_pass(inputs):
    result, verdicts = run(inputs)
    assert result.returncode == 0, result.stdout
    assert set(verdicts) == {"utilization", "aspect_ratio", "die", "slvt_share", "clk_skew_ss", "clk_insertion_ss",
                             "sram_clock_ss", "hclk_skew_ss", "hclk_insertion_ss", "clk_skew_ff", "hclk_skew_ff",
                             "overflow_arrays", "overflow_pass_bus"}
    assert set(verdicts.values()) == {"PASS"}


@pytest.mark.parametrize("target, changes", [
    ("utilization", {"floorplan": floorplan(blocks=12)}),
    ("aspect_ratio", {"floorplan": floorplan(rows=100, sites=448), "die": (29.592, 32.4)}),
    ("slvt_share", {"cells": netlist(slvt=33)}),
    ("clk_skew_ss", {"clock_final_ss": clock_report(clk=(250.0, 45.0))}),
    ("clk_insertion_ss", {"clock_final_ss": clock_report(clk=(400.0, 30.0))}),
    ("hclk_skew_ss", {"clock_final_ss": clock_report(hclk=(240.0, 60.0))}),
    ("hclk_insertion_ss", {"clock_final_ss": clock_report(hclk=(360.0, 4.0))}),
    ("clk_skew_ff", {"clock_final_ff": clock_report(clk=(160.0, 41.0), hclk=(150.0, 4.0))}),
    ("sram_clock_ss", {"clock_final_ss": clock_report(sram_ahead=(10.0, 50.0))}),
    ("sram_clock_ss", {"clock_final_ss": clock_report(sram_ahead=(30.0, 80.0))}),
    ("overflow_arrays", {"overflow": overflow_report(arrays=7)}),
    ("overflow_pass_bus", {"overflow": overflow_report(pass_bus=2)}),
    ("overflow_arrays", {"overflow": "region bid_array overflow 3 in 12 gcells\nregion pass_bus overflow 0\n"}),
    ("overflow_pass_bus", {"overflow": "region bid_array overflow 0\n"}),
])
def test_bad_target_fails(inputs, target, changes):
    result, verdicts = run(inputs, **changes)
    assert result.returncode == 1, result.stdout
    assert verdicts[target] == "FAIL", result.stdout
    others = {name: verdict for name, verdict in verdicts.items() if name != target}
    assert set(others.values()) == {"PASS"}, result.stdout


@pytest.mark.parametrize("missing, line", [
    ("floorplan", "outline"),
    ("cells", "slvt_share"),
    ("clock_final_ss", "clocks"),
    ("overflow", "overflow"),
])
def test_missing_input_fails(inputs, missing, line):
    result, verdicts = run(inputs, **{missing: None})
    assert result.returncode == 1, result.stdout
    assert verdicts[line] == "FAIL", result.stdout
    assert "missing" in result.stdout or "no " in result.stdout


def test_clock_missing_from_report_fails(inputs):
    result, verdicts = run(inputs, clock_final_ss=clock_report(hclk=(None, None)))
    assert result.returncode == 1, result.stdout
    assert verdicts["hclk_skew_ss"] == "FAIL"
    assert verdicts["clk_skew_ss"] == verdicts["clk_insertion_ss"] == "PASS"


def test_sram_pins_missing_fail(inputs):
    result, verdicts = run(inputs, clock_final_ss=clock_report(sram_ahead=None))
    assert result.returncode == 1, result.stdout
    assert verdicts["sram_clock_ss"] == "FAIL"


def test_unreadable_arrival_line_fails(inputs):
    result, verdicts = run(inputs, clock_final_ss=clock_report() + "clk,register,u_odd/CLK,abc\n")
    assert result.returncode == 1, result.stdout
    assert "cannot be read" in result.stdout


def test_insertion_follows_the_grades_period(inputs):
    """A tree of 290 ps is inside a third of 0.943 ns (314 ps) and over a
    third of 0.833 ns (278 ps), so it passes in dba and fails in dba_1200."""
    report = clock_report(clk=(290.0, 30.0))
    result, verdicts = run(inputs, clock_final_ss=report)
    assert result.returncode == 0, result.stdout
    assert verdicts["clk_insertion_ss"] == "PASS"
    result, verdicts = run(inputs, period_ns=0.833, clock_final_ss=report)
    assert result.returncode == 1, result.stdout
    assert verdicts["clk_insertion_ss"] == "FAIL", result.stdout
    assert "<= 278 ps" in result.stdout


def test_period_is_required(inputs):
    folder, platform, files = inputs
    result = subprocess.run([sys.executable, str(SCRIPT), "--floorplan", "a", "--cells", "b",
                             "--overflow-report", "c"], capture_output=True, text=True, cwd=folder)
    assert result.returncode == 2
    assert "--period-ns" in result.stderr


def test_die_off_the_fixed_outline_fails(inputs):
    result, verdicts = run(inputs, die=(38.61, 25.38))
    assert result.returncode == 1, result.stdout
    assert verdicts["die"] == "FAIL", result.stdout


def misses_table(folder, rows):
    path = folder / "misses.csv"
    path.write_text("# listed misses\nconfig,target,figure,reason\n" + "".join(row + "\n" for row in rows))
    return path


def run_listed(inputs, rows, config="small", **changes):
    folder, platform, files = inputs
    table = misses_table(folder, rows)
    return run(inputs, extra=["--misses", str(table), "--config", config], **changes)


def test_listed_miss_within_its_figure_is_a_miss_not_a_failure(inputs):
    report = clock_report(clk=(200.0, 44.6))
    result, verdicts = run_listed(inputs, ["small,clk_skew_ss,44.6,tree evening stopped on overflow"],
                                  clock_final_ss=report)
    assert result.returncode == 0, result.stdout
    assert re.search(r"^clk_skew_ss +44\.6 ps .* MISS  listed", result.stdout, re.M), result.stdout
    assert "listed miss of small (released 44.6): tree evening stopped on overflow" in result.stdout
    assert "check_targets: 0 failures; 1 listed miss (clk_skew_ss 44.6 ps), not met" in result.stdout


def test_listed_miss_worse_than_its_figure_fails(inputs):
    report = clock_report(clk=(200.0, 44.7))
    result, verdicts = run_listed(inputs, ["small,clk_skew_ss,44.6,tree evening stopped on overflow"],
                                  clock_final_ss=report)
    assert result.returncode == 1, result.stdout
    assert verdicts["clk_skew_ss"] == "FAIL", result.stdout
    assert "worse than the listed miss" in result.stdout


def test_listed_miss_of_another_configuration_does_not_apply(inputs):
    report = clock_report(clk=(200.0, 44.6))
    result, verdicts = run_listed(inputs, ["other,clk_skew_ss,44.6,its own miss"], clock_final_ss=report)
    assert result.returncode == 1, result.stdout
    assert verdicts["clk_skew_ss"] == "FAIL", result.stdout


def test_listed_miss_that_is_met_passes_with_a_note(inputs):
    result, verdicts = run_listed(inputs, ["small,clk_skew_ss,44.6,tree evening stopped on overflow"])
    assert result.returncode == 0, result.stdout
    assert "now met" in result.stdout
    assert "check_targets: pass" in result.stdout


@pytest.mark.parametrize("row", ["small,clk_skew_ss,44.6,", "small,clk_skew_ss,wide,a reason", "small,clk_skew_ss"])
def test_unreadable_listed_miss_fails(inputs, row):
    result, verdicts = run_listed(inputs, [row])
    assert result.returncode == 1, result.stdout
    assert verdicts["listed_misses"] == "FAIL", result.stdout


def test_misses_need_a_configuration(inputs):
    folder, platform, files = inputs
    result = subprocess.run([sys.executable, str(SCRIPT), "--period-ns", "0.943", "--floorplan", "a",
                             "--cells", "b", "--overflow-report", "c", "--misses", "m.csv"],
                            capture_output=True, text=True, cwd=folder)
    assert result.returncode == 2
    assert "go together" in result.stderr
