"""Each grade's compute period comes from its configuration, and the
configuration, its limits and its design description agree on it."""
import json
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "config.py"
GRADES = {"dba": ("design.json", "0.943"), "dba_1200": ("design_1200.json", "0.833")}


def period(config, cwd=ROOT):
    return subprocess.run([sys.executable, str(SCRIPT), config], capture_output=True, text=True, cwd=cwd)


@pytest.mark.parametrize("grade", sorted(GRADES))
def test_each_grade_gives_its_period(grade):
    result = period(f"signoff/{grade}.toml")
    assert result.returncode == 0, result.stderr
    assert result.stdout.strip() == GRADES[grade][1]


def test_design_descriptions_differ_only_in_the_compute_clock():
    base = json.loads((ROOT / "design.json").read_text())
    grade = json.loads((ROOT / "design_1200.json").read_text())
    for description in (base, grade):
        description["clocks"] = [clock for clock in description["clocks"] if clock["port"] != "clk"]
    assert base == grade


@pytest.fixture
def project(tmp_path):
    """A copy of the grade's configuration files, to be damaged one at a time."""
    (tmp_path / "signoff").mkdir()
    for name in ("dba_1200.toml", "dba_1200.limits.toml", "dba_common.toml"):
        shutil.copy(ROOT / "signoff" / name, tmp_path / "signoff" / name)
    shutil.copy(ROOT / "design_1200.json", tmp_path / "design_1200.json")
    return tmp_path


def test_copy_passes(project):
    result = period("signoff/dba_1200.toml", cwd=project)
    assert result.returncode == 0, result.stderr
    assert result.stdout.strip() == "0.833"


def test_mode_off_the_limits_fails(project):
    path = project / "signoff" / "dba_1200.toml"
    path.write_text(path.read_text().replace('CLK_PERIOD_NS = "0.833"', 'CLK_PERIOD_NS = "0.943"'))
    result = period("signoff/dba_1200.toml", cwd=project)
    assert result.returncode != 0
    assert "the limits give 0.833" in result.stderr


def test_modes_that_disagree_fail(project):
    path = project / "signoff" / "dba_1200.toml"
    text = path.read_text()
    at = text.rindex('CLK_PERIOD_NS = "0.833"')
    path.write_text(text[:at] + 'CLK_PERIOD_NS = "0.9"' + text[at + len('CLK_PERIOD_NS = "0.833"'):])
    result = period("signoff/dba_1200.toml", cwd=project)
    assert result.returncode != 0
    assert "different periods" in result.stderr


def test_design_description_off_the_limits_fails(project):
    path = project / "design_1200.json"
    description = json.loads(path.read_text())
    for clock in description["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = clock["target_ns"] = 0.943
    path.write_text(json.dumps(description))
    result = period("signoff/dba_1200.toml", cwd=project)
    assert result.returncode != 0
    assert "design description 0.943" in result.stderr


def test_missing_limits_fail(project):
    (project / "signoff" / "dba_1200.limits.toml").unlink()
    result = period("signoff/dba_1200.toml", cwd=project)
    assert result.returncode != 0
    assert "dba_1200.limits.toml" in result.stderr
