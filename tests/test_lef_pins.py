"""The pin comparison passes on the LEF its table came from and fails on any pin or supply pin that moved."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "lef_pins.py"
BLOCK = CASES / "lef_pins_block.lef"


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True,
                            check=False, timeout=60)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture
def table(tmp_path):
    out = tmp_path / "pins.csv"
    code, output = run("table", "--lef", BLOCK, "--release", "test", "--out", out)
    assert code == 0, output
    return out


def changed(tmp_path, old, new):
    lef = tmp_path / "changed.lef"
    text = BLOCK.read_text()
    assert old in text
    lef.write_text(text.replace(old, new, 1))
    return lef


def test_same_lef_passes(table):
    code, output = run("compare", "--lef", BLOCK, "--reference", table)
    assert code == 0, output
    assert "PASS 4 pins" in output


@pytest.mark.parametrize("old, new, fault", [
    ("RECT  2.000 29.916 2.024 30.000", "RECT  2.048 29.916 2.072 30.000", "pin a[0] moved"),
    ("LAYER M4 ;\n        RECT  39.916", "LAYER M6 ;\n        RECT  39.916", "pin y moved"),
    ("RECT 4.250 9.250 5.750 10.750", "RECT 4.250 9.250 5.750 10.000", "pin VDD moved"),
    ("DIRECTION OUTPUT", "DIRECTION INOUT", "pin y moved"),
    ("SIZE 40.000 BY 30.000", "SIZE 40.000 BY 30.024", "outline"),
])
def test_a_changed_pin_fails(tmp_path, table, old, new, fault):
    code, output = run("compare", "--lef", changed(tmp_path, old, new), "--reference", table)
    assert code == 1, output
    assert fault in output


def test_swapped_pins_fail_on_order(tmp_path, table):
    lef = changed(tmp_path, "RECT  2.000 29.916 2.024 30.000", "RECT  4.000 29.916 4.024 30.000")
    lef.write_text(lef.read_text().replace("PIN a[1]\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n"
                                           "      LAYER M5 ;\n        RECT  4.000", "PIN a[1]\n    DIRECTION INPUT ;\n"
                                           "    USE SIGNAL ;\n    PORT\n      LAYER M5 ;\n        RECT  2.000"))
    code, output = run("compare", "--lef", lef, "--reference", table)
    assert code == 1, output
    assert "order on the north edge" in output


def test_missing_pin_and_unread_line_fail(tmp_path, table):
    text = BLOCK.read_text()
    start, end = text.index("  PIN a[1]"), text.index("  END a[1]\n") + len("  END a[1]\n")
    lef = tmp_path / "missing.lef"
    lef.write_text(text[:start] + text[end:])
    code, output = run("compare", "--lef", lef, "--reference", table)
    assert code == 1 and "pin a[1] is missing" in output
    code, output = run("compare", "--lef", changed(tmp_path, "USE SIGNAL ;\n    PORT\n      LAYER M4",
                                                   "USE SIGNAL ;\n    PORT\n      CLASS CORE ;\n      LAYER M4"),
                       "--reference", table)
    assert code == 1 and "unread line" in output


def floorplan_table(tmp_path):
    out = tmp_path / "floorplan_pins.csv"
    code, output = run("table", "--def", CASES / "floorplan_bad.def", "--release", "test", "--out", out)
    assert code == 0, output
    return out


def test_floorplan_table_holds_signal_pins_alone(tmp_path):
    rows = [line.split(",") for line in floorplan_table(tmp_path).read_text().splitlines() if not line.startswith("#")]
    assert rows[0][0] == "pin"
    assert {row[2] for row in rows[1:]} == {"SIGNAL"}
    assert any(row[0] == "host_wr_data[0]" for row in rows[1:])


def test_signal_comparison_refuses_a_table_with_supply_pins(table):
    code, output = run("compare", "--lef", BLOCK, "--reference", table, "--signals")
    assert code == 1
    assert "holds supply pins" in output


def test_signal_comparison_ignores_supply_pins_and_clock_use(tmp_path, table):
    signals = tmp_path / "signals.csv"
    signals.write_text("".join(line + "\n" for line in table.read_text().splitlines()
                               if ",POWER," not in line and ",GROUND," not in line).replace(",CLOCK,", ",SIGNAL,"))
    code, output = run("compare", "--lef", BLOCK, "--reference", signals, "--signals")
    assert code == 0, output
    code, output = run("compare", "--lef", changed(tmp_path, "RECT  2.000 29.916 2.024 30.000",
                                                   "RECT  2.048 29.916 2.072 30.000"),
                       "--reference", signals, "--signals")
    assert code == 1 and "pin a[0] moved" in output


def test_summary_fails_on_a_group_without_pins(tmp_path):
    # The small floorplan has no host read pins.
    table = floorplan_table(tmp_path)
    code, output = run("summary", "--table", table, "--release", "test")
    assert code == 1
    assert "FAIL inputs: no pins of the group host read" in output


def test_summary_of_the_compact_table():
    code, output = run("summary", "--table", ROOT / "views" / "release_3_0_pins.csv", "--release", "3.0")
    assert code == 0, output
    assert "   * - host write, persist status\n     - 573\n     - east" in output
