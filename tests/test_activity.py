"""The macro activity verdict passes clean runs, fails any miss, and passes a bad copy only when it is caught."""
import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "activity.py"
CLEAN = "workload: 3 books\nBENCH PASS\nactivity: every book and synthetic macro select was asked for\n"
CAUGHT = ("ERROR: tb.sv:9: activity: book macro 0 selected with no request at 254000\n"
          "BENCH PASS\nactivity: 1 selects with no request\n")


def folder_with(tmp_path, runs):
    (tmp_path / "runs").write_text("".join(args + "\n" for args, _, _ in runs))
    for number, (_, status, log) in enumerate(runs, 1):
        if status is not None:
            (tmp_path / f"run{number}.status").write_text(f"{status}\n")
        if log is not None:
            (tmp_path / f"run{number}.log").write_text(log)
    return tmp_path


def check(folder, expect="pass"):
    return subprocess.run([sys.executable, str(SCRIPT), "check", str(folder), "--expect", expect],
                          capture_output=True, text=True)


def test_clean_runs_pass(tmp_path):
    result = check(folder_with(tmp_path, [("+test=workload", 0, CLEAN), ("+test=latency", 0, CLEAN)]))
    assert result.returncode == 0, result.stdout
    assert "activity: pass, 2 of 2 runs" in result.stdout


@pytest.mark.parametrize("status, log", [
    (1, CLEAN),
    (0, CAUGHT),
    (0, "BENCH PASS\n"),
    (0, CLEAN.replace("BENCH PASS", "BENCH FAIL")),
])
def test_any_miss_fails(tmp_path, status, log):
    result = check(folder_with(tmp_path, [("+test=workload", 0, CLEAN), ("+test=latency", status, log)]))
    assert result.returncode == 1, result.stdout
    assert "activity: fail, 1 of 2 runs failed" in result.stdout


def test_missing_log_fails(tmp_path):
    result = check(folder_with(tmp_path, [("+test=workload", 0, None)]))
    assert result.returncode == 1
    assert "no status or log" in result.stdout


def test_bad_copy_passes_only_when_caught(tmp_path):
    (tmp_path / "caught").mkdir()
    (tmp_path / "missed").mkdir()
    caught = check(folder_with(tmp_path / "caught", [("+test=workload", 1, CAUGHT)]), "fail")
    assert caught.returncode == 0, caught.stdout
    assert "failed as expected" in caught.stdout
    missed = check(folder_with(tmp_path / "missed", [("+test=workload", 0, CLEAN)]), "fail")
    assert missed.returncode == 1, missed.stdout
    assert "the bad copy was not caught" in missed.stdout


def test_runs_come_from_the_design_file(tmp_path):
    design = tmp_path / "design.json"
    design.write_text(json.dumps({"bench": {"plusargs": ["+test=workload", "+test=latency"]}}))
    config = tmp_path / "config.toml"
    config.write_text(f'design = "{design}"\n')
    result = subprocess.run([sys.executable, str(SCRIPT), "runs", str(config)], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines() == ["+test=workload", "+test=latency"]
    config.write_text('include = []\n')
    result = subprocess.run([sys.executable, str(SCRIPT), "runs", str(config)], capture_output=True, text=True)
    assert result.returncode == 1
