"""The spare cell check must pass a sound pool, and fail on a broken one for each fault it plants."""

import csv
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run_check(def_name, spec_name="spare_spec.rst", settings=("spare_settings.tcl",), out=None, used=None):
    command = [sys.executable, str(ROOT / "scripts" / "spare_cells.py"),
               "--def", str(CASES / def_name),
               "--settings", str(ROOT / "flow" / "settings.tcl"), *[str(CASES / name) for name in settings],
               "--lef", str(CASES / "spare_cells.lef"),
               "--spec", str(CASES / spec_name)]
    if out:
        command += ["--out", str(out)]
    if used:
        command += ["--used", str(CASES / used)]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    return result.returncode, result.stdout.splitlines()


def test_sound_pool_passes_and_is_listed(tmp_path):
    listing = tmp_path / "spares.csv"
    code, lines = run_check("spare_good.def", out=listing)
    assert code == 0, lines
    assert "10 passed, 0 failed" in lines
    rows = list(csv.DictReader(listing.open()))
    assert [row["name"] for row in rows] == ["spare_00_INVx1_0", "spare_00_NAND2x1_0", "spare_00_SDFHx1_0",
                                             "spare_00_tie_high", "spare_00_tie_low"]
    assert rows[1] == {"name": "spare_00_NAND2x1_0", "type": "NAND2x1_ASAP7_75t_L",
                       "x_um": "8.162", "y_um": "2.430", "orientation": "FS"}


def test_broken_pool_fails():
    code, lines = run_check("spare_bad.def")
    assert code == 1
    assert any(line.startswith("FAIL no spare outside the pool") and "spare_01_INVx1_0" in line for line in lines)
    assert any(line.startswith("FAIL spare inputs tied") and "spare_00_NAND2x1_0/B" in line for line in lines)
    assert any(line.startswith("FAIL spare outputs open") and "spare_00_INVx1_0/Y" in line for line in lines)
    assert any(line.startswith("FAIL spare flops on a clock leaf") and "spare_00_low" in line for line in lines)
    assert "PASS every spare present" in lines


def test_count_against_the_table_fails():
    code, lines = run_check("spare_good.def", spec_name="spare_spec_more.rst")
    assert code == 1
    assert any(line.startswith("FAIL spare counts as the specification's table") and "NAND2x1" in line
               for line in lines)


def test_settings_without_a_pool_fail():
    code, lines = run_check("spare_good.def", settings=())
    assert code == 1
    assert any(line.startswith("FAIL inputs readable") and "spare_grid" in line for line in lines)


def test_used_spare_on_its_listed_nets_passes(tmp_path):
    listing = tmp_path / "spares.csv"
    code, lines = run_check("spare_used.def", out=listing, used="spare_used.tsv")
    assert code == 0, lines
    assert "13 passed, 0 failed" in lines
    rows = {row["name"]: row for row in csv.DictReader(listing.open())}
    assert rows["spare_00_NAND2x1_0"]["use"] == "used"
    assert rows["spare_00_NAND2x1_0"]["endpoint"] == "count_q/D"
    assert rows["spare_00_INVx1_0"]["use"] == "free" and rows["spare_00_INVx1_0"]["endpoint"] == ""
    assert "Pool remaining: 2 of 3 cells free, 1 used" in lines
    assert "  NAND2x1_ASAP7_75t_L 0 of 1" in lines


def test_used_spare_still_tied_fails():
    code, lines = run_check("spare_used_tied.def", used="spare_used.tsv")
    assert code == 1
    assert any(line.startswith("FAIL used spare pins on the listed nets")
               and "spare_00_NAND2x1_0/B still on the tie net spare_00_high, wants count_n_out" in line
               for line in lines)
    assert "PASS spare inputs tied" in lines


def test_used_spare_on_another_net_or_place_fails():
    code, lines = run_check("spare_used.def", used="spare_used_wrong.tsv")
    assert code == 1
    assert any(line.startswith("FAIL used spare pins on the listed nets")
               and "spare_00_NAND2x1_0/B on count_n_out, wants count_q_n" in line for line in lines)
    assert any(line.startswith("FAIL used spares of the listed type and place") and "8.162 2.430" in line
               for line in lines)


def test_used_spare_with_a_floating_pin_fails(tmp_path):
    layout = tmp_path / "floating.def"
    layout.write_text((CASES / "spare_used.def").read_text().replace("( spare_00_NAND2x1_0 Y ) ( count_q D )",
                                                                      "( spare_00_NAND2x1_0 Y )"))
    code, lines = run_check(layout, used="spare_used.tsv")
    assert code == 1
    assert any(line.startswith("FAIL used spare pins on the listed nets")
               and "spare_00_NAND2x1_0/Y floats, wants count_d" in line for line in lines)


def test_used_spare_is_no_longer_held_to_its_tie_only_with_the_list():
    code, lines = run_check("spare_used.def")
    assert code == 1
    assert any(line.startswith("FAIL spare inputs tied") and "spare_00_NAND2x1_0/A" in line for line in lines)


def test_unread_used_list_fails(tmp_path):
    broken = tmp_path / "used.tsv"
    broken.write_text((CASES / "spare_used.tsv").read_text().replace("A=count_q_n", "A count_q_n"))
    code, lines = run_check("spare_used.def", used=broken)
    assert code == 1
    assert any(line.startswith("FAIL inputs readable") and "PIN=NET" in line for line in lines)
