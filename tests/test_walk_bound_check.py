"""The walk bound verdict passes clean runs and fails a violation, a missing summary or a missing run."""
import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "walk_bound_check.py"
SUMMARY = ("walk bound summary: DEPTH 12, 2825 walks checked, 256 skipped, 0 cleared without a walk, "
           "lone longest 47 of 256, with others longest {longest} with m 3 of 1088, {violations} violations\n")
CLEAN = "cross_busy_pair: worst delay 238 cycles\nBENCH PASS\n" + SUMMARY.format(longest=206, violations=0)
VIOLATION = ("ERROR: eco/eco3_walk_bound.sv:92: walk bound: cross-side 0 has waited 1089 cycles for its walk, "
             "m 3, limit 1088 (with others)\n       Time: 7769592  Scope: dba_tb.dut.u_walk_bound\n"
             "walk bound: cross-side 0 walked after 1356 cycles, m 3, limit 1088\n")


def folder_with(tmp_path, runs):
    (tmp_path / "runs").write_text("".join(f"12 {name} +test={name} +period_ns=0.943\n" for name, _, _ in runs))
    for name, status, log in runs:
        if status is not None:
            (tmp_path / f"{name}.status").write_text(f"{status}\n")
        if log is not None:
            (tmp_path / f"{name}.log").write_text(log)
    return tmp_path


def check(folder):
    return subprocess.run([sys.executable, str(SCRIPT), "check", str(folder)], capture_output=True, text=True)


def test_clean_runs_pass(tmp_path):
    result = check(folder_with(tmp_path, [("workload", 0, CLEAN), ("cross_busy_pair", 0, CLEAN)]))
    assert result.returncode == 0, result.stdout
    assert "with others longest 206 (m 3) of 1088, 0 violations: pass" in result.stdout
    assert "walk bound: pass, 2 of 2 runs" in result.stdout


@pytest.mark.parametrize("status, log", [
    (1, VIOLATION + "BENCH PASS\n" + SUMMARY.format(longest=1356, violations=1)),
    (0, VIOLATION + "BENCH PASS\n" + SUMMARY.format(longest=1356, violations=0)),
    (0, "BENCH PASS\n" + SUMMARY.format(longest=1356, violations=1)),
    (0, "cross_busy_pair: worst delay 238 cycles\nBENCH PASS\n"),
    (0, CLEAN + CLEAN),
    (1, CLEAN),
    (0, CLEAN.replace("BENCH PASS", "BENCH FAIL: 1 errors")),
])
def test_a_bad_run_fails(tmp_path, status, log):
    result = check(folder_with(tmp_path, [("workload", 0, CLEAN), ("cross_busy_pair", status, log)]))
    assert result.returncode == 1, result.stdout
    assert "walk bound: fail, 1 of 2 runs failed" in result.stdout


def test_missing_run_fails(tmp_path):
    result = check(folder_with(tmp_path, [("workload", 0, CLEAN), ("cross_busy_pair", None, None)]))
    assert result.returncode == 1
    assert "no status or log" in result.stdout


def test_runs_take_the_design_file_and_the_deeper_runs(tmp_path):
    design = tmp_path / "design.json"
    design.write_text(json.dumps({"clocks": [{"port": "hclk", "period_ns": 2.5}, {"port": "clk", "period_ns": 0.943}],
                                  "bench": {"plusargs": ["+test=workload,exclude_provider", "+test=latency"]}}))
    result = subprocess.run([sys.executable, str(SCRIPT), "runs", "--depth", "16", str(design), "workload"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines() == [
        "12 d12-workload +test=workload,exclude_provider +period_ns=0.943",
        "12 d12-latency +test=latency +period_ns=0.943",
        "16 d16-workload +test=workload +period_ns=0.943",
    ]
    design.write_text(json.dumps({"clocks": [], "bench": {"plusargs": []}}))
    result = subprocess.run([sys.executable, str(SCRIPT), "runs", str(design)], capture_output=True, text=True)
    assert result.returncode == 1
