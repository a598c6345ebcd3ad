"""The pin check must pass a small abstract and fail a pin on the wrong edge, layer or half, and a gap in the abstract."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def check(lef, rtl=CASES / "pins_small.sv"):
    command = [sys.executable, str(ROOT / "scripts" / "pin_table.py"), "--lef", str(lef), "--rtl", str(rtl)]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=60)
    return result.returncode, result.stdout + result.stderr


def edited(tmp_path, old, new):
    text = (CASES / "pins_small.lef").read_text()
    assert old in text
    copy = tmp_path / "pins.lef"
    copy.write_text(text.replace(old, new, 1))
    return copy


def test_small_abstract_passes():
    code, output = check(CASES / "pins_small.lef")
    assert code == 0, output
    assert "pin check: PASS" in output
    assert "y = 5.0 to 5.0" in output and "x = 20.0 to 21.0" in output


def test_host_pin_on_the_north_edge_fails(tmp_path):
    code, output = check(edited(tmp_path, "RECT 39.916 25.000 40.000 25.024 ;", "RECT 30.000 29.916 30.024 30.000 ;"))
    assert code == 1
    assert "FAIL host read on the east edge" in output


def test_host_write_pin_in_the_north_half_fails(tmp_path):
    code, output = check(edited(tmp_path, "RECT 39.930 5.000 40.000 5.032 ;", "RECT 39.930 20.000 40.000 20.032 ;"))
    assert code == 1
    assert "FAIL host write, persist status on the east edge" in output


def test_metadata_pin_on_the_wrong_layer_fails(tmp_path):
    code, output = check(edited(tmp_path, "      LAYER M5 ;\n        RECT 20.000", "      LAYER M7 ;\n        RECT 20.000"))
    assert code == 1
    assert "FAIL metadata on the north edge" in output


def test_open_signal_layer_fails(tmp_path):
    code, output = check(edited(tmp_path, "      LAYER M3 ;\n        RECT 0.000 0.000 40.000 30.000 ;\n", ""))
    assert code == 1
    assert "FAIL M3 obstructed across the block" in output


def test_supply_pin_below_the_top_layer_fails(tmp_path):
    code, output = check(edited(tmp_path, "      LAYER M9 ;\n        RECT 14.250", "      LAYER M8 ;\n        RECT 14.250"))
    assert code == 1
    assert "FAIL VSS pins are squares on M9" in output


def test_port_without_pin_fails(tmp_path):
    rtl = tmp_path / "top.sv"
    rtl.write_text((CASES / "pins_small.sv").read_text().replace("input  logic        scan_en,",
                                                                    "input  logic        scan_en,\n  input  logic        test_mode,"))
    code, output = check(CASES / "pins_small.lef", rtl)
    assert code == 1
    assert "FAIL every RTL port has a pin" in output


def test_unread_lef_line_fails(tmp_path):
    code, output = check(edited(tmp_path, "    USE GROUND ;\n", "    USE GROUND ;\n    ANTENNAGATEAREA 0.1 ;\n"))
    assert code == 1
    assert "unread line in VSS" in output
