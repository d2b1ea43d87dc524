"""The memory-aware judge schedule, with short fake judges in place of make."""
import csv
import os
import sys
import textwrap

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
import judge_schedule  # noqa: E402

# A fake judge: it notes when it starts and ends, holds some memory for a
# while, prints a verdict and exits as its configuration name says.
JUDGE = textwrap.dedent("""
    import sys, time
    config, folder = sys.argv[1], sys.argv[2]
    with open(f"{folder}/{config}.times", "w") as handle:
        handle.write(f"{time.time()}\\n")
        held = b"j" * (30 << 20)
        time.sleep(0.6)
        print("SIGNOFF FAIL" if config.startswith("bad") else "SIGNOFF PASS", config)
        handle.write(f"{time.time()}\\n")
    sys.exit(1 if config.startswith("bad") else 0)
""")

TABLE = """# figures of a test
config,peak_gb,source
big,0.30,test
middle,0.20,test
small_a,0.10,test
small_b,0.10,test
bad,0.10,test
"""


@pytest.fixture
def setup(tmp_path):
    (tmp_path / "judge.py").write_text(JUDGE)
    (tmp_path / "table.csv").write_text(TABLE)
    return tmp_path


def run(folder, configs, budget, jobs):
    return judge_schedule.main([*configs, "--table", str(folder / "table.csv"), "--budget", str(budget),
                                "--jobs", str(jobs), "--logs", str(folder), "--out", str(folder / "memory.csv"),
                                "--interval", "0.05",
                                "--command", f"{sys.executable} {folder / 'judge.py'} {{config}} {folder}"])


def intervals(folder, configs):
    spans = {}
    for config in configs:
        start, end = (float(line) for line in (folder / f"{config}.times").read_text().split())
        spans[config] = (start, end)
    return spans


def test_running_estimates_stay_within_the_budget(setup, capsys):
    configs = ["small_a", "big", "unlisted", "middle", "small_b"]
    assert run(setup, configs, budget=0.45, jobs=3) == 0
    spans = intervals(setup, configs)
    estimates = judge_schedule.read_table(setup / "table.csv")
    estimates["unlisted"] = 0.30
    most = 0
    for config, (start, _) in spans.items():
        together = [other for other, (begin, end) in spans.items() if begin <= start < end]
        assert sum(estimates[other] for other in together) <= 0.45
        most = max(most, len(together))
    assert most >= 2
    # Largest first: the two 0.30 GB judges never overlap and start before the rest
    assert spans["big"][0] < spans["middle"][0] and spans["unlisted"][0] < spans["middle"][0]
    output = capsys.readouterr().out
    assert "unlisted is not in the table, estimated at the largest peak, 0.3 GB" in output
    assert "SIGNOFF PASS big" in output
    with open(setup / "memory.csv") as handle:
        rows = {row["config"]: row for row in csv.DictReader(handle)}
    assert set(rows) == set(configs)
    assert all(float(row["peak_gb"]) * 1024 >= 25 and row["exit"] == "0" for row in rows.values())


def test_a_failed_judge_fails_the_schedule(setup, capsys):
    assert run(setup, ["small_a", "bad", "small_b"], budget=1.0, jobs=2) == 1
    with open(setup / "memory.csv") as handle:
        rows = {row["config"]: row["exit"] for row in csv.DictReader(handle)}
    assert rows == {"small_a": "0", "bad": "1", "small_b": "0"}
    output = capsys.readouterr().out
    assert "SIGNOFF FAIL bad" in output
    assert "signoff: failed bad" in output


def test_choice_of_the_next_judge():
    judges = judge_schedule.order(judge_schedule.Judge(name, gb) for name, gb in
                                  [("c", 10.0), ("a", 25.0), ("d", 8.0), ("b", 20.0)])
    assert [judge.config for judge in judges] == ["a", "b", "c", "d"]
    running = [judges[0]]
    pending = judges[1:]
    assert judge_schedule.next_judge(pending, running, 41.0, 2).config == "c"
    assert judge_schedule.next_judge(pending, running, 30.0, 2) is None
    assert judge_schedule.next_judge(pending, running, 41.0, 1) is None
    # Alone, a judge over the budget still runs
    assert judge_schedule.next_judge(judges, [], 20.0, 2).config == "a"


def test_a_running_judge_counts_at_its_measured_peak_once_over_its_estimate():
    running = judge_schedule.Judge("a", 10.0)

    class Sampled:
        peak_bytes = 30 * judge_schedule.GB
        samples = 1
    running.peak = Sampled()
    assert running.committed() == 30.0
    pending = [judge_schedule.Judge("b", 15.0)]
    assert judge_schedule.next_judge(pending, [running], 41.0, 2) is None


def test_a_bad_table_is_refused(tmp_path, capsys):
    table = tmp_path / "table.csv"
    table.write_text("config,peak_gb,source\ndba,n/a,test\n")
    with pytest.raises(judge_schedule.Failure, match="no peak in the row"):
        judge_schedule.read_table(table)
    assert judge_schedule.main(["dba", "--table", str(tmp_path / "missing.csv"), "--budget", "40"]) == 1
    assert "missing.csv" in capsys.readouterr().out
