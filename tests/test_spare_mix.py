"""The spare mix check on small patches."""
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
import spare_mix  # noqa: E402

SPARES = os.path.join(os.path.dirname(__file__), "..", "flow", "spares.tcl")


def write_patch(tmp_path, masters, registers=0):
    path = tmp_path / "patch.json"
    path.write_text(json.dumps({"cells": [{"master": master} for master in masters],
                                "added_registers": [{}] * registers}))
    return str(path)


def test_mix_passes_patches_of_spare_kinds(tmp_path):
    path = write_patch(tmp_path, ["NAND2x1_ASAP7_75t_L", "OAI22x1_ASAP7_75t_L"], 1)
    assert spare_mix.main(["--spares", SPARES, "--patch", f"eco2={path}"]) == 0


def test_mix_fails_a_kind_that_no_spare_is(tmp_path):
    path = write_patch(tmp_path, ["NAND2x1_ASAP7_75t_L", "AOI211xp5_ASAP7_75t_L"])
    assert spare_mix.main(["--spares", SPARES, "--patch", f"eco1={path}"]) == 1
