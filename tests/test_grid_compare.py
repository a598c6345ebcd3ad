"""The grid comparison: a layout's M8, V8 and M9 supply shapes and pins against a reference layout's."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "grid_compare.def"


def compare(layout, reference=CASE):
    command = [sys.executable, str(ROOT / "scripts" / "grid_compare.py"), "--def", str(layout),
               "--reference", str(reference)]
    return subprocess.run(command, capture_output=True, text=True, check=False, timeout=60)


def edited(tmp_path, old, new):
    text = CASE.read_text()
    assert text.count(old) == 1
    copy = tmp_path / "edited.def"
    copy.write_text(text.replace(old, new))
    return copy


def test_same_layout_matches():
    result = compare(CASE)
    assert result.returncode == 0, result.stderr
    assert "13 M8, V8 and M9 shapes of VDD and VSS match the reference" in result.stdout


def test_moved_strap_fails(tmp_path):
    layout = edited(tmp_path, "( 15000 0 ) ( 15000 10000 )", "( 15010 0 ) ( 15010 10000 )")
    result = compare(layout)
    assert result.returncode == 1
    assert "not in the reference: VSS M9 wire (14.260, 0.000, 15.760, 10.000)" in result.stdout
    assert "missing: VSS M9 wire (14.250, 0.000, 15.750, 10.000)" in result.stdout


def test_missing_via_fails(tmp_path):
    layout = edited(tmp_path, "      NEW M8 0 + SHAPE STRIPE ( 5000 6000 ) via8_9_1500_130_1_13_114_114\n", "")
    result = compare(layout)
    assert result.returncode == 1
    assert "missing: VDD V8 via" in result.stdout
    assert "0 shapes not in the reference and 3 missing" in result.stderr


def test_narrower_line_fails(tmp_path):
    layout = edited(tmp_path, "M8 180 + SHAPE STRIPE ( 0 6000 )", "M8 130 + SHAPE STRIPE ( 0 6000 )")
    assert compare(layout).returncode == 1


def test_stack_pad_on_m8_counts(tmp_path):
    layout = edited(tmp_path, "( 13000 3000 ) via7_8", "( 13100 3000 ) via7_8")
    result = compare(layout)
    assert result.returncode == 1
    assert "VSS M8 via" in result.stdout


def test_cut_pin_fails(tmp_path):
    layout = edited(tmp_path, "+ LAYER M9 ( -750 0 ) ( 750 10000 )",
                    "+ LAYER M9 ( -750 0 ) ( 750 4000 )\n        + LAYER M9 ( -750 6000 ) ( 750 10000 )")
    result = compare(layout)
    assert result.returncode == 1
    assert "missing: VDD M9 pin (4.250, 0.000, 5.750, 10.000)" in result.stdout


def test_shapes_below_m8_are_not_compared(tmp_path):
    layout = edited(tmp_path, "M2 18 + SHAPE FOLLOWPIN ( 0 6000 ) ( 20000 6000 )",
                    "M2 18 + SHAPE FOLLOWPIN ( 0 6540 ) ( 20000 6540 )")
    assert compare(layout).returncode == 0


def test_other_outline_fails(tmp_path):
    layout = edited(tmp_path, "DIEAREA ( 0 0 ) ( 20000 10000 )", "DIEAREA ( 0 0 ) ( 20000 12000 )")
    result = compare(layout)
    assert result.returncode == 1
    assert "the outlines differ" in result.stderr


def test_unread_wiring_line_fails(tmp_path):
    layout = edited(tmp_path, "NEW M8 130 + SHAPE STRIPE ( 12000 3000 ) ( 20000 3000 )",
                    "NEW M8 130 + SHAPE STRIPE ( 12000 3000 ) ( 20000 3000 ) ( 20000 4000 )")
    result = compare(layout)
    assert result.returncode == 1
    assert "cannot read this line of VSS" in result.stderr


def test_turned_pin_fails(tmp_path):
    layout = edited(tmp_path, "+ FIXED ( 19980 3000 ) N ;", "+ FIXED ( 19980 3000 ) S ;")
    result = compare(layout)
    assert result.returncode == 1
    assert "stands in S" in result.stderr


def test_missing_layout_fails(tmp_path):
    result = compare(tmp_path / "absent.def")
    assert result.returncode == 1
    assert "grid compare:" in result.stderr
