"""The equivalence report check passes a full proof and fails every other report."""
import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "equivalence_report.py"

ASSUMES = ["inputs held at constants: scan_en=0", "the golden powers up in whatever state serves"]


def report(verdict="EQUIVALENT", exit_code=0, compared=20, differences=(), reasons=(), budget=None,
           hints="data only", open_points=0, diagnosis=None, wall=12.5):
    """A small report of a block with 4 outputs and 6 macro pins."""
    points = {"collected": 20, "top_outputs": 4, "sequential_inputs": 10, "other": 6, "common": 20,
              "one_sided": 0, "agreed_open": 0, "open": open_points, "broken": 0,
              "skipped": {"unconnected": 0, "no_driver": 0, "multi_driver": 0, "combinational_loop": 0},
              "cell_mismatch": 0}
    text = {
        "verdict": verdict, "exit_code": exit_code, "budget": budget, "hints": hints,
        "why": "" if verdict == "EQUIVALENT" else "no answer",
        "reasons": list(reasons),
        "claim": "mode replace, with registers free" if verdict == "EQUIVALENT" else "",
        "designs": [{"role": "golden", "compare_points": points}, {"role": "candidate", "compare_points": points}],
        "comparison": {"compare_points_comparable": 20, "compare_points_compared": compared,
                       "differences_found": len(differences), "differences_truncated": False,
                       "differences": list(differences)},
        "resources": {"wall_s": wall},
        "assumes": ASSUMES,
        "counted": {"outputs_compared": 4, "box_pins_compared": 6},
    }
    if diagnosis is not None:
        text["diagnosis"] = diagnosis
    return text


def run(tmp_path, content, *options):
    path = tmp_path / "report.json"
    if content is not None:
        path.write_text(content if isinstance(content, str) else json.dumps(content))
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), *options], capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def test_full_proof_passes(tmp_path):
    status, lines = run(tmp_path, report(), "--status", "0")
    assert status == 0
    assert lines[-1] == ("equivalence: pass, EQUIVALENT (exit 0): 10 of 10 outputs and macro pins proven "
                         "(4 outputs, 6 macro pins), 0 undecided, 0 different, 20 of 20 compare points compared, 12.5 s")
    assert "equivalence: proves: mode replace, with registers free" in lines


def test_time_out_fails(tmp_path):
    reasons = [{"code": "budget-exhausted", "detail": "the wall budget ran out", "objects": []}]
    hints = "data only. With them: ladder: budget-exhausted: 3 compare points are not decided: y[0], y[1], m[2]"
    status, lines = run(tmp_path, report("INCONCLUSIVE", 2, compared=0, reasons=reasons, budget="wall", hints=hints),
                        "--status", "2")
    assert status == 1
    assert "equivalence: time-out: the wall budget ran out" in lines
    assert "equivalence: undecided: ladder: budget-exhausted: 3 compare points are not decided: y[0], y[1], m[2]" in lines
    assert "equivalence: fails: verdict INCONCLUSIVE (exit 2)" in lines
    assert "0 of 10 outputs and macro pins proven" in lines[-1] and "10 undecided" in lines[-1]


def test_undecided_points_are_listed(tmp_path):
    diagnosis = {"checked": False, "failing_found": 3, "undecided": 0,
                 "failing": [{"golden": "y[0]", "candidate": "y[0]", "values": [0, 1]}]}
    status, lines = run(tmp_path, report("INCONCLUSIVE", 2, compared=0, diagnosis=diagnosis, open_points=2))
    assert status == 1
    assert "equivalence: undecided: y[0] (differs with registers paired by name, unchecked)" in lines
    assert "equivalence: undecided: 2 more points that differ with registers paired by name (unchecked)" in lines
    assert "equivalence: unproven: 2 compare points of the candidate are open" in lines


def test_difference_fails(tmp_path):
    difference = {"index": 0, "golden": "y[1]", "candidate": "y[1]", "frames": 7, "witness_complete": True,
                  "witness": {"a": 1}}
    status, lines = run(tmp_path, report("NOT-EQUIVALENT", 1, differences=[difference]), "--status", "1")
    assert status == 1
    assert "equivalence: different: y[1] in frame 7, with a trace in the report" in lines
    assert "equivalence: fails: the tool exited with status 1" in lines
    assert "1 different" in lines[-1] and "9 undecided" in lines[-1]


@pytest.mark.parametrize("content", ['{"verdict": "EQUIVALENT", "exit_code": 0', "", "[]", None])
def test_unreadable_report_fails(tmp_path, content):
    status, lines = run(tmp_path, content)
    assert status == 1
    assert lines and "fail" in lines[-1]


@pytest.mark.parametrize("change", [
    {"exit_code": 2},
    {"exit_code": False},
    {"verdict": "EQUIVALENT-WITH-ASSUMPTIONS"},
    {"verdict": None},
    {"comparison": {"compare_points_comparable": 20, "compare_points_compared": 18}},
    {"counted": {}},
])
def test_inconsistent_pass_fails(tmp_path, change):
    status, lines = run(tmp_path, {**report(), **change})
    assert status == 1
    assert lines[-1].startswith("equivalence: fail")


def test_proof_with_failed_run_fails(tmp_path):
    status, lines = run(tmp_path, report(), "--status", "5")
    assert status == 1
    assert "equivalence: fails: the tool exited with status 5" in lines


def test_open_points_fail_a_pass(tmp_path):
    status, lines = run(tmp_path, report(open_points=1))
    assert status == 1
    assert "equivalence: fails: 2 compare points open or skipped" in lines
