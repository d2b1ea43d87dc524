"""The process tree sampler on small commands that hold known amounts of memory."""
import os
import subprocess
import sys
import textwrap

import pytest

SCRIPTS = os.path.join(os.path.dirname(__file__), "..", "scripts")
sys.path.insert(0, SCRIPTS)
import peak_memory  # noqa: E402

MB = 1 << 20

# A parent that holds 40 MB and starts a child that holds 160 MB, both for a second
TREE = textwrap.dedent("""
    import subprocess, sys, time
    held = b"p" * (40 << 20)
    child = subprocess.Popen([sys.executable, "-c",
                              "import time; held = b'c' * (160 << 20); time.sleep(1.0)", "child_marker"])
    child.wait()
""")


def unused_pid():
    with open("/proc/sys/kernel/pid_max") as handle:
        pid = int(handle.read()) - 1
    while os.path.exists(f"/proc/{pid}"):
        pid -= 1
    return pid


def test_peak_covers_the_whole_tree(tmp_path):
    out = tmp_path / "peak.txt"
    status = peak_memory.main(["--out", str(out), "--interval", "0.05", "--", sys.executable, "-c", TREE])
    record = peak_memory.read(out)
    assert status == 0
    assert record["exit"] == "0"
    assert float(record["peak_gb"]) * 1024 >= 190
    assert float(record["single_peak_gb"]) * 1024 >= 155
    assert float(record["single_peak_gb"]) < float(record["peak_gb"])
    assert "child_marker" in record["largest_at_peak_command"]
    assert record["largest_at_peak_chain"].count(">") == 1
    assert float(record["next_at_peak"].split(" GB ")[0]) * 1024 >= 35


def test_output_and_exit_status_pass_through(tmp_path):
    out = tmp_path / "peak.txt"
    command = "import sys; print('SIGNOFF FAIL x'); print('to stderr', file=sys.stderr); sys.exit(3)"
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "peak_memory.py"), "--out", str(out),
                             "--interval", "0.05", "--", sys.executable, "-c", command],
                            capture_output=True, text=True)
    assert result.returncode == 3
    assert result.stdout == "SIGNOFF FAIL x\n"
    assert result.stderr == "to stderr\n"
    assert peak_memory.read(out)["exit"] == "3"


def test_watch_follows_a_running_process(tmp_path):
    child = subprocess.Popen([sys.executable, "-c", "import time; held = b'w' * (100 << 20); time.sleep(0.8)"])
    peak = peak_memory.watch(child.pid, 0.05)
    child.wait()
    assert peak.peak_bytes >= 95 * MB
    assert peak.samples >= 5


def test_missing_pid_is_an_error(tmp_path, capsys):
    out = tmp_path / "peak.txt"
    out.write_text("peak_gb 1.00\n")
    assert peak_memory.main(["--out", str(out), "--pid", str(unused_pid())]) == 2
    assert not out.exists()
    assert "does not exist" in capsys.readouterr().err


def test_unreadable_status_is_an_error(tmp_path):
    proc = tmp_path / "proc"
    (proc / "4242").mkdir(parents=True)
    (proc / "4242" / "stat").write_text("4242 (judge x) S 1 4242 4242 0\n")
    # A folder where the status file belongs cannot be read, whoever runs the test
    (proc / "4242" / "status").mkdir()
    assert peak_memory.parents(str(proc)) == {4242: (1, 4242)}
    with pytest.raises(peak_memory.Failure, match="4242/status"):
        peak_memory.Peak(4242, proc=str(proc))


def test_a_record_without_samples_is_refused():
    peak = peak_memory.Peak(os.getpid())
    with pytest.raises(peak_memory.Failure, match="no resident memory"):
        peak.record()
