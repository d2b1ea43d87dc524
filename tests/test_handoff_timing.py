"""The hand-off check's comparison of the timing model with flat timing."""
import json
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))

import handoff_timing  # noqa: E402


def port(name, direction, side, slack, external, arrival):
    return {"port": name, "direction": direction, "side": side, "slack": slack, "external": external,
            "data_arrival_time": arrival, "source_clock": "clk", "target_clock": "clk", "crpr": 0.0,
            "macro": False}


def write_work(folder, chip_hold_slack, chip_output_arrival):
    layout = [port("pass_in_data[0]", "input", "min", 100.0, 190.0, 340.0),
              port("pass_in_data[0]", "input", "max", 180.0, 700.0, 880.0),
              port("pub_data[0]", "output", "max", 200.0, 0.0, 500.0)]
    chip = [port("pass_in_data[0]", "input", "min", chip_hold_slack, 190.0, 230.0),
            port("pass_in_data[0]", "input", "max", 180.0, 700.0, 750.0),
            port("pub_data[0]", "output", "max", 200.0, 0.0, chip_output_arrival)]
    for name, rows in (("layout_func_SS", layout), ("chip_func_SS", chip)):
        with open(folder / f"{name}.ports.json", "w") as handle:
            handle.write("\n".join(json.dumps(row) for row in rows) + "\n")
    with open(folder / "layout_func_SS.clocks.json", "w") as handle:
        json.dump([{"clock": "clk", "period": 943.0}], handle)


def test_exact_model_passes(tmp_path):
    write_work(tmp_path, 100.0, 500.0)
    failures = []
    compared = handoff_timing.compare_model(str(tmp_path), "SS", 1.0, 15.0, failures)
    assert failures == []
    assert len(compared) == 3


def test_hold_optimism_fails(tmp_path):
    # The model asks 1.5 ps less hold than the layout needs
    write_work(tmp_path, 101.5, 500.0)
    failures = []
    handoff_timing.compare_model(str(tmp_path), "SS", 1.0, 15.0, failures)
    assert len(failures) == 1 and "optimistic by 1.5 ps" in failures[0]


def test_hold_pessimism_within_bound_passes(tmp_path):
    write_work(tmp_path, 95.0, 500.0)
    failures = []
    compared = handoff_timing.compare_model(str(tmp_path), "SS", 1.0, 15.0, failures)
    assert failures == []
    assert max(row["pessimism"] for row in compared) == 5.0


def test_early_output_is_optimistic(tmp_path):
    write_work(tmp_path, 100.0, 498.5)
    failures = []
    handoff_timing.compare_model(str(tmp_path), "SS", 1.0, 15.0, failures)
    assert len(failures) == 1 and "pub_data[0] clock-to-output max" in failures[0]


ROOT = os.path.join(os.path.dirname(__file__), "..")


def settled(grade_period):
    with open(os.path.join(ROOT, "constraints", "dba_func.sdc")) as handle:
        return handoff_timing.settle(handle.read().splitlines(), {"CLK_PERIOD_NS": grade_period})


def test_handoff_constraints_hold_the_grades_numbers():
    for period, clock, budget in (("0.833", "833", "249.9"), ("0.943", "943", "282.9")):
        lines = settled(period)
        text = "\n".join(line for line in lines if not line.lstrip().startswith("#"))
        assert f"create_clock -name clk -period {clock} [get_ports clk]" in text
        assert f"-max {budget} [get_ports rst_n]" in text
        assert text.count("set_max_delay 750 ") == 7
        assert "::env" not in text and "$clk_period" not in text and "$crossing_bound" not in text


def test_handoff_constraints_need_the_period():
    import pytest
    with pytest.raises(SystemExit, match="CLK_PERIOD_NS is not set"):
        handoff_timing.settle(["set clk_period [expr {1000.0 * $::env(CLK_PERIOD_NS)}]"], {})


def test_setting_that_is_no_number_fails():
    import pytest
    with pytest.raises(SystemExit, match="does not work out to a number"):
        handoff_timing.settle(["set clk_period [expr {[get_property x period]}]"], {})


LIBERTY = """library(dba_SS) {
  time_unit : "1ps";
  cell(dba) {
    pin(a) {
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("1.5,2",\\
 "-3,4");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("10,20");
        }
      }
    }
  }
}
"""


def test_hold_margin_raises_hold_only():
    text, raised = handoff_timing.add_hold_margin(LIBERTY, 1.0)
    assert raised == 2
    assert '"2.5,3"' in text and '"-2,5"' in text
    assert '"10,20"' in text


OUTPUT_PIN = """    pin(q) {
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("30,40");
        }
        rise_transition(template_3) {
 values("5,6");
        }
      }
    }
"""


def test_margin_shifts_setup_and_output_tables_only(tmp_path):
    lib = tmp_path / "dba_FF.lib"
    lib.write_text(LIBERTY.replace("  }\n}\n", "  " + OUTPUT_PIN.strip() + "\n  }\n}\n"))
    handoff_timing.main(["margin", str(lib), "--setup-ps", "1", "--output-ps", "1"])
    text = lib.read_text()
    assert '"11,21"' in text and '"29,39"' in text
    assert '"1.5,2"' in text and '"5,6"' in text
    assert "every setup constraint carries 1 ps" in text and "every clock-to-output delay carries 1 ps" in text


def test_margin_needs_a_kind(tmp_path):
    lib = tmp_path / "dba_FF.lib"
    lib.write_text(LIBERTY)
    with pytest.raises(SystemExit):
        handoff_timing.main(["margin", str(lib)])
    with pytest.raises(SystemExit):
        handoff_timing.main(["margin", str(lib), "--output-ps", "1"])


def test_hold_margin_refuses_a_model_without_hold_or_in_ns():
    with pytest.raises(SystemExit):
        handoff_timing.add_hold_margin(LIBERTY.replace("hold_rising", "setup_falling"), 1.0)
    with pytest.raises(SystemExit):
        handoff_timing.add_hold_margin(LIBERTY.replace('"1ps"', '"1ns"'), 1.0)
