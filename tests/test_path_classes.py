"""The path-class report sorts sign-off's slack rows and fails on a row it can't read."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "path_classes.py"

ROWS = [
    ("0.0094", "u_publish.sequence_number[14]$_SDFFE_PP0P_/D", "pub_ready"),
    ("0.4271", "u_reset_sync.sync_first$_DFF_P_/D", "rst_n"),
    ("0.3265", "scan_out[12]", "u_cfg.apply_ack$_DFF_P_/QN"),
    ("0.5695", "u_cfg.cfg_cross_changed[6]$_SDFF_PP0_/D", "u_csr.hold_cross[56]$_DFF_P_/QN"),
    ("0.0528", "u_sweep.recip_high[38]$_DFF_P_/D", "u_sweep.recip_selected[18]$_DFF_P_/QN"),
    ("0.0540", "u_front.g_array[0].u_array.g_cell[6].u_cell.g_entry[0].entry_size[23]$_DFF_P_/D",
     "u_front.g_array[0].u_array.g_cell[6].u_cell.held_size[8]$_DFF_P_/QN"),
]


def table(tmp_path, rows):
    path = tmp_path / "sta.tsv"
    path.write_text("sdc\tcreate_clock\t-name\tclk\n" + "".join(
        f"slack\tmax\tsetup\t0\t{slack}\t{end}\t{start}\n" for slack, end, start in rows))
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def worst(stdout, name):
    line = next(line for line in stdout.splitlines() if line.startswith(name))
    return line[42:].split()[1]


def test_rows_go_to_their_classes(tmp_path):
    result = table(tmp_path, ROWS)
    assert result.returncode == 0, result.stderr
    assert worst(result.stdout, "pub_ready to the publish registers") == "9.4"
    assert worst(result.stdout, "crossings") == "427.1"
    assert worst(result.stdout, "scan and reset ports") == "326.5"
    assert worst(result.stdout, "sweep products and dividers") == "52.8"
    assert worst(result.stdout, "insertion cell neighbor link") == "54.0"


def test_unreadable_slack_fails(tmp_path):
    result = table(tmp_path, ROWS + [("abc", "u_sweep.x/D", "u_sweep.y/QN")])
    assert result.returncode != 0
    assert "is no number" in result.stderr


def test_table_without_slack_rows_fails(tmp_path):
    result = table(tmp_path, [])
    assert result.returncode != 0
    assert "no setup slack rows" in result.stderr
