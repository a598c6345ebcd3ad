"""The mask comparison must pass a metal-only change and fail a changed base layer, an unread file and a lost layer."""

import csv
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parent.parent

LAYERS = {"well": (1, 0), "Gate": (7, 0), "V0": (18, 0), "M1": (19, 0), "M1 pin": (19, 251), "M2": (20, 0),
          "V1": (21, 0), "TEXT": (101, 0)}


def write_kit(folder):
    """A layer properties file and a technology file with the few layers of the cases."""
    kit = folder / "kit"
    (kit / "KLayout").mkdir(parents=True)
    entries = "".join(f"<properties><name>{name if ' ' in name else name + ' drawing'}</name>"
                      f"<source>{layer}/{datatype}@1</source></properties>"
                      for name, (layer, datatype) in LAYERS.items() if name != "TEXT")
    (kit / "KLayout" / "asap7.lyp").write_text(f"<?xml version=\"1.0\"?><layer-properties>{entries}</layer-properties>")
    (kit / "KLayout" / "asap7.lyt").write_text(
        "<?xml version=\"1.0\"?><technology><reader-options><lefdef>"
        "<layer-map>layer_map('M1 : 19/0';'TEXT : 101/0')</layer-map>"
        "</lefdef></reader-options></technology>")
    return kit


def write_gds(path, gate_width=20, wire_end=400, extra_via=False, drop_well=False, label="A"):
    """An inverter-like cell placed twice, with an M2 wire and a via between its pins."""
    layout = db.Layout()
    layout.dbu = 0.001
    index = {name: layout.layer(*numbers) for name, numbers in LAYERS.items()}
    cell = layout.create_cell("INV")
    if not drop_well:
        cell.shapes(index["well"]).insert(db.Box(0, 0, 200, 270))
    cell.shapes(index["Gate"]).insert(db.Box(90, 0, 90 + gate_width, 270))
    cell.shapes(index["V0"]).insert(db.Box(40, 120, 60, 140))
    cell.shapes(index["M1"]).insert(db.Box(30, 20, 70, 250))
    cell.shapes(index["M1 pin"]).insert(db.Text(label, db.Trans(50, 130)))
    top = layout.create_cell("top")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(300, 0)))
    top.shapes(index["M2"]).insert(db.Box(40, 120, wire_end, 140))
    top.shapes(index["V1"]).insert(db.Box(45, 125, 55, 135))
    if extra_via:
        top.shapes(index["V1"]).insert(db.Box(345, 125, 355, 135))
    top.shapes(index["TEXT"]).insert(db.Box(0, 0, 10, 10))
    layout.write(str(path))
    return path


def run_check(tmp_path, start, final, base=("well", "Gate", "V0")):
    out = tmp_path / "masks.tsv"
    kit = tmp_path / "kit" if (tmp_path / "kit").exists() else write_kit(tmp_path)
    command = [sys.executable, str(ROOT / "scripts" / "gds_xor.py"), str(start), str(final),
               "--kit", str(kit), "--out", str(out), "--base", *base]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=120)
    rows = list(csv.DictReader(out.open(), delimiter="\t")) if out.exists() else None
    return result.returncode, result.stdout.splitlines(), rows


@pytest.fixture
def start(tmp_path):
    return write_gds(tmp_path / "start.gds")


def test_same_layout_passes(tmp_path, start):
    code, lines, rows = run_check(tmp_path, start, start)
    assert code == 0, lines
    assert rows == []
    assert "8 layers compared, 0 differ" in lines


def test_metal_change_passes_and_is_listed(tmp_path, start):
    final = write_gds(tmp_path / "final.gds", wire_end=600, extra_via=True)
    code, lines, rows = run_check(tmp_path, start, final)
    assert code == 0, lines
    assert rows == [
        {"layer": "M2", "purpose": "drawing", "gds": "20/0", "class": "metal", "start": "1", "final": "1",
         "differing": "1"},
        {"layer": "V1", "purpose": "drawing", "gds": "21/0", "class": "metal", "start": "1", "final": "2",
         "differing": "1"},
    ]
    assert "PASS base layers unchanged" in lines


def test_changed_gate_fails(tmp_path, start):
    final = write_gds(tmp_path / "final.gds", gate_width=30, wire_end=600)
    code, lines, rows = run_check(tmp_path, start, final)
    assert code == 1
    assert any(line.startswith("FAIL base layers unchanged") and "Gate drawing (7/0) 2" in line for line in lines)
    assert {row["layer"] for row in rows} == {"Gate", "M2"}


def test_moved_pin_label_is_a_metal_change(tmp_path, start):
    final = write_gds(tmp_path / "final.gds", label="B")
    code, lines, rows = run_check(tmp_path, start, final)
    assert code == 0, lines
    assert rows == [{"layer": "M1", "purpose": "pin", "gds": "19/251", "class": "metal", "start": "2",
                     "final": "2", "differing": "4"}]


def test_layer_in_one_file_fails(tmp_path, start):
    final = write_gds(tmp_path / "final.gds", drop_well=True)
    code, lines, rows = run_check(tmp_path, start, final)
    assert code == 1
    assert any(line.startswith("FAIL every layer in both files") and "well drawing (1/0) only in the start" in line
               for line in lines)
    assert rows[0]["final"] == "0"


def test_unreadable_file_fails(tmp_path, start):
    broken = tmp_path / "broken.gds"
    broken.write_text("not a layout\n")
    code, lines, _ = run_check(tmp_path, start, broken)
    assert code == 1
    assert any(line.startswith("FAIL the comparison could run") for line in lines)
    code, lines, _ = run_check(tmp_path, start, tmp_path / "absent.gds")
    assert code == 1


def test_two_top_cells_fail(tmp_path, start):
    layout = db.Layout()
    layout.read(str(start))
    layout.create_cell("other").shapes(layout.layer(20, 0)).insert(db.Box(0, 0, 10, 10))
    layout.write(str(tmp_path / "two_tops.gds"))
    code, lines, _ = run_check(tmp_path, start, tmp_path / "two_tops.gds")
    assert code == 1
    assert any(line.startswith("FAIL the comparison could run") and "2 top cells" in line for line in lines)


def test_unknown_base_layer_fails(tmp_path, start):
    code, lines, _ = run_check(tmp_path, start, start, base=("well", "Poly"))
    assert code == 1
    assert any(line.startswith("FAIL base layers named by the kit") and "Poly" in line for line in lines)
