"""The grid ECO's plan: M8 lines on the rails that keep clear of the other net, stubs under the edge pins, and V8 arrays."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def plan(tmp_path, layout=CASES / "grid_small.def"):
    out = tmp_path / "changes.txt"
    command = [sys.executable, str(ROOT / "scripts" / "grid_eco.py"), "--def", str(layout),
               "--sram-lef", str(CASES / "bumps_sram.lef"), "--phy-lef", str(CASES / "array_phy.lef"),
               "--halo", "5", "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=60)
    lines = out.read_text().splitlines() if result.returncode == 0 else []
    return result, lines


def edited(tmp_path, old, new):
    text = (CASES / "grid_small.def").read_text()
    assert old in text
    copy = tmp_path / "edited.def"
    copy.write_text(text.replace(old, new))
    return copy


def test_lines_keep_clear_of_the_other_net(tmp_path):
    result, lines = plan(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "wire VDD M8 0 16910 32500 17090" in lines
    assert "wire VDD M8 35500 16910 60000 17090" in lines
    # The VSS line ends short of its only strap, so it would float and is left out.
    assert not any(line.startswith("wire VSS") for line in lines)


def test_stack_top_gives_way_to_an_array(tmp_path):
    _, lines = plan(tmp_path)
    assert "unvia VDD via8_9_1500_80_1_2_100_100 30000 17000" in lines
    assert "via VDD via8_9_1500_130_1_13_114_114 30000 17000" in lines


def test_edge_pin_keeps_its_stub(tmp_path):
    _, lines = plan(tmp_path)
    assert "gap_straps 1" in lines
    assert "wire VDD M8 56750 17340 60000 17470" in lines
    assert "via VDD via8_9_1500_130_1_13_114_114 57500 17405" in lines


def test_unknown_via_fails(tmp_path):
    layout = edited(tmp_path, "( 30000 17000 ) via8_9_1500_80_1_2_100_100", "( 30000 17000 ) via8_9_9_9")
    result, _ = plan(tmp_path, layout)
    assert result.returncode != 0
    assert "via via8_9_9_9 is not in the DEF's VIAS" in result.stderr


def test_layout_without_straps_fails(tmp_path):
    layout = edited(tmp_path, "NEW M9 1500 + SHAPE STRIPE ( 32500 0 ) ( 32500 50000 )", "")
    result, _ = plan(tmp_path, layout)
    assert result.returncode != 0
    assert "no M2 rails or no M9 straps" in result.stderr


def test_unread_wiring_line_fails(tmp_path):
    layout = edited(tmp_path, "NEW M9 1500 + SHAPE STRIPE ( 57500 0 ) ( 57500 50000 )", "NEW M9 1500 + SHAPE STRIPE ( 57500 0 )")
    result, _ = plan(tmp_path, layout)
    assert result.returncode != 0
    assert "cannot read this line of VDD" in result.stderr
