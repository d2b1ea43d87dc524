"""The four-state reset check passes the RTL and fails a copy in which a control register lost its reset."""
import pathlib
import re
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent


def xcheck(rtl, work):
    files = " ".join(str(path) for path in sorted(rtl.glob("*.sv")))
    return subprocess.run(["make", "--no-print-directory", "xcheck", f"XCHECK_RTL={files}", f"XCHECK_DIR={work}"],
                          cwd=ROOT, capture_output=True, text=True, timeout=600)


def test_rtl_passes(tmp_path):
    result = xcheck(ROOT / "rtl", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "XCHECK PASS" in result.stdout


@pytest.mark.parametrize("module, register, output", [
    ("dba_publish", "pub_valid", "pub_valid"),
    ("dba_csr", "error_second", "ahb_hresp"),
])
def test_lost_reset_fails(tmp_path, module, register, output):
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    path = rtl / f"{module}.sv"
    reset = re.compile(rf"^\s*{register}\s*<= 1'b0;\n", re.M)
    text = path.read_text()
    assert len(reset.findall(text)) == 1
    path.write_text(reset.sub("", text))

    result = xcheck(rtl, tmp_path / "work")
    assert result.returncode != 0, result.stdout
    assert re.search(rf"{output} x", result.stdout), result.stdout
    assert "XCHECK FAIL" in result.stdout
