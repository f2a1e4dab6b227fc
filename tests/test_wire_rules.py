# ──────────────────────────────────────────────────────────────────────
#  test_wire_rules.py · the wire rule measurement passes clean wires and
#  fails each kind of bend and gap at a short edge
# ──────────────────────────────────────────────────────────────────────

import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/wire_rules.py"

# Wires that keep every measured rule, on each layer that the check reads;
# boxes in nm as (GDS layer, x0, y0, x1, y1).
CLEAN = [
    (20, 0, 0, 2000, 18), (20, 0, 36, 2000, 54),
    (30, 0, 0, 18, 2000), (30, 36, 0, 54, 2000),
    (40, 0, 0, 2000, 24), (40, 0, 48, 2000, 72),
    (50, 0, 0, 24, 2000), (50, 48, 0, 72, 2000),
    (60, 0, 0, 2000, 32), (60, 0, 64, 2000, 96), (60, 2100, 0, 3000, 32),
    (70, 0, 0, 32, 2000), (70, 64, 0, 96, 2000),
]

# Each bad input adds shapes that break one rule, named as the check
# prints it.
BAD = {
    # A V5 and a V6 landing of different sizes, crossed: M6 bends.
    "M6.AUX.3 bends": [(60, 5000, 0, 5054, 522), (60, 5004, -11, 5050, 533)],
    # Two M2 ends 20 nm apart (31 nm for 18 nm ends).
    "M2.S.4": [(20, 3000, 0, 4000, 18), (20, 4020, 0, 5000, 18)],
    # Two 30 nm M2 ends 26 nm apart (27 nm).
    "M2.S.3": [(20, 3000, 0, 4000, 30), (20, 4026, 0, 5000, 30)],
    # An M3 end 20 nm from a long edge (25 nm).
    "M3.S.2": [(30, 3000, 0, 3018, 1000), (30, 2900, 1020, 3200, 1038)],
    # M6 ends on adjacent tracks 30 nm apart (40 nm).
    "M6.S.3/S.4": [(60, 5000, 0, 6000, 32), (60, 6030, 64, 7000, 96)],
    # M7 ends on one track 35 nm apart (40 nm).
    "M7.S.2": [(70, 5000, 0, 5032, 1000), (70, 5000, 1035, 5032, 2000)],
}


def write(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("TOP")
    for layer, x0, y0, x1, y1 in boxes:
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))
    layout.write(str(path))
    return path


def run(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_clean_wires_pass(tmp_path):
    result = run(write(tmp_path / "clean.gds", CLEAN))
    assert result.returncode == 0, result.stdout
    assert "wire_rules: PASS" in result.stdout


@pytest.mark.parametrize("rule", sorted(BAD))
def test_each_bad_input_fails(tmp_path, rule):
    result = run(write(tmp_path / "bad.gds", CLEAN + BAD[rule]))
    assert result.returncode == 1, result.stdout
    missed = [line for line in result.stdout.splitlines() if "MISS" in line]
    assert len(missed) == 1 and missed[0].startswith(rule + ":"), result.stdout


def test_unreadable_file_fails(tmp_path):
    bad = tmp_path / "broken.gds"
    bad.write_text("not a stream")
    result = run(bad)
    assert result.returncode == 2
    assert "FAIL" in result.stdout


def test_missing_layer_fails(tmp_path):
    result = run(write(tmp_path / "no_m7.gds", [box for box in CLEAN if box[0] != 70]))
    assert result.returncode == 2
    assert "M7" in result.stdout and "FAIL" in result.stdout
