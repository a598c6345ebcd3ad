"""Moving the ECO's cells off sites that held wiring shuts in, on a small layout."""

import shutil
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
LAYOUT = CASES / "eco3_place.def"
CELL_LEF = CASES / "eco3_cells.lef"
CELLS = [CASES / "eco3_place_changes.tsv", CASES / "eco3_place_repair.txt"]
FLOP = "u_ctl.seen_q[0]$_DFF_P_"

# Held wiring of eco3_place.def by row, as x ranges widened by the 20 nm that a cell must keep clear.
HELD_M1 = {0: [(1250, 1290)]}
HELD_M2 = {0: [(1250, 1290)], 270: [(280, 920)]}

sys.path.insert(0, str(ROOT / "scripts"))

import eco_patch  # noqa: E402
import eco_place  # noqa: E402


def kit(tmp_path):
    """A kit folder whose three cell LEFs are the case's own."""
    folder = tmp_path / "kit"
    (folder / "lef").mkdir(parents=True, exist_ok=True)
    for threshold in ("L", "R", "SL"):
        shutil.copy(CELL_LEF, folder / "lef" / f"asap7sc7p5t_28_{threshold}_1x_220121a.lef")
    return folder


def place(monkeypatch, tmp_path, layout=LAYOUT, cells=CELLS):
    out = tmp_path / "moves.tsv"
    monkeypatch.setattr(sys, "argv", ["eco_place.py", "--def", str(layout), "--cells", *[str(path) for path in cells],
                                      "--kit", str(kit(tmp_path)), "--out", str(out)])
    eco_place.main()
    return [line.split("\t") for line in out.read_text().splitlines()]


def edited(tmp_path, old, new):
    text = LAYOUT.read_text()
    assert old in text
    copy = tmp_path / "edited.def"
    copy.write_text(text.replace(old, new))
    return copy


def overlaps(first, second):
    return first[0] < second[1] and second[0] < first[1]


def check_moves(lines):
    plan = eco_patch.Layout(LAYOUT, [CELL_LEF])
    moves = {fields[1]: (int(fields[2]), int(fields[3]), fields[4]) for fields in lines if fields[0] == "move"}
    assert moves == {FLOP: (1188, 270, "FS"), "eco3_inverter0": (1350, 0, "N")}

    placed = {name: (master, x, y) for name, (master, x, y, _) in plan.components.items()}
    for name, (x, y, _) in moves.items():
        placed[name] = (plan.components[name][0], x, y)
    removed = {fields[1] for fields in lines if fields[0] == "remove"}
    for name, (x, y, _) in moves.items():
        master = plan.components[name][0]
        span = (x, x + plan.width(master))
        for other, (other_master, other_x, other_y) in placed.items():
            if other != name and other_y == y and overlaps(span, (other_x, other_x + plan.width(other_master))):
                assert other in removed and other_master.startswith(("DECAP", "FILLER")), (name, other)
        assert not any(overlaps(span, wire) for wire in HELD_M1.get(y, []))
        assert not any(overlaps(span, wire) for wire in HELD_M2.get(y, []))
    assert removed == {"decap_0_0", "decap_1_0", "decap_1_1", "decap_1_2", "decap_1_3"}


def test_shut_in_cells_move_and_clear_ones_stay(monkeypatch, tmp_path, capsys):
    check_moves(place(monkeypatch, tmp_path))
    assert "eco_place: 2 of 4 cells moved, 5 fill cells taken" in capsys.readouterr().out

    unheld = edited(tmp_path, "      + ROUTED M1 ( 1270 60 ) ( * 210 )\n      NEW M1 ( 1270 210 ) VIA12 ;", " ;")
    with pytest.raises(AssertionError):
        check_moves(place(monkeypatch, tmp_path, layout=unheld))


def test_flop_leaves_a_site_under_held_m2(monkeypatch, tmp_path):
    # n_m2 crosses seen_q[0] on M2 alone, and a scan flop takes no site under held M2.
    lines = place(monkeypatch, tmp_path)
    assert ["move", FLOP, "1188", "270", "FS"] in lines

    monkeypatch.setattr(eco_place, "allowed_tracks", lambda master: 1)
    with pytest.raises(AssertionError):
        check_moves(place(monkeypatch, tmp_path))


def test_cells_missing_from_the_def_are_refused(monkeypatch, tmp_path):
    listed = tmp_path / "cells.txt"
    listed.write_text("eco3_21_\neco3_gone\n")
    with pytest.raises(eco_patch.PatchError, match="the DEF lacks 1 of the ECO's cells"):
        place(monkeypatch, tmp_path, cells=[listed])

    listed.write_text("eco3_21_\n")
    with pytest.raises(pytest.fail.Exception):
        with pytest.raises(eco_patch.PatchError):
            place(monkeypatch, tmp_path, cells=[listed])
