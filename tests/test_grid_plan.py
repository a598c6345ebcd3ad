"""The grid stage's planner: the two grid ECOs' plans, made from the mesh and written as one list of shapes."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
LINES = ["--sram-lef", str(CASES / "bumps_sram.lef"), "--phy-lef", str(CASES / "array_phy.lef"), "--halo", "5"]
BRIDGES = ["--phy-lef", str(CASES / "array_phy.lef"), "--pitch", "20.072", "--origin", "2.509", "7.5",
           "--offset", "12.545", "10.036"]


def run(script, arguments, out):
    command = [sys.executable, str(ROOT / "scripts" / script), *arguments, "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=60)
    lines = [line for line in out.read_text().splitlines() if not line.startswith("#")] if result.returncode == 0 else []
    return result, lines


def edited(tmp_path, name, old, new):
    text = (CASES / name).read_text()
    assert old in text
    copy = tmp_path / name
    copy.write_text(text.replace(old, new))
    return copy


def test_rail_lines_repeat_the_first_grid_eco(tmp_path):
    layout = ["--def", str(CASES / "grid_small.def")]
    result, plan = run("grid_plan.py", ["lines", *layout, *LINES], tmp_path / "plan.txt")
    assert result.returncode == 0, result.stderr
    eco, changes = run("grid_eco.py", [*layout, *LINES], tmp_path / "eco.txt")
    assert eco.returncode == 0, eco.stderr
    assert sorted(line for line in plan if not line.startswith("unwire")) == \
        sorted(line for line in changes if not line.startswith("gap_straps"))
    assert [line for line in plan if line.startswith("unwire")] == ["unwire VDD M8 25000 17340 60000 17470"]
    assert "gap_straps 1" in changes


def test_bridges_repeat_the_second_grid_eco(tmp_path):
    layout = ["--def", str(CASES / "grid2_small.def")]
    result, plan = run("grid_plan.py", ["bridges", *layout, *BRIDGES], tmp_path / "plan.txt")
    assert result.returncode == 0, result.stderr
    eco, changes = run("grid_eco2.py", [*layout, *BRIDGES], tmp_path / "eco.txt")
    assert eco.returncode == 0, eco.stderr
    assert sorted(plan) == sorted(changes)
    assert "wire VDD M9 16813 6500 28349 8500" in plan
    assert "1 PHY site keep-outs, 2 M9 bridges (0 dropped)" in result.stdout


def test_mesh_without_gap_straps_fails(tmp_path):
    layout = edited(tmp_path, "grid_small.def", "NEW M8 130 + SHAPE STRIPE", "NEW M8 140 + SHAPE STRIPE")
    result, _ = run("grid_plan.py", ["lines", "--def", str(layout), *LINES], tmp_path / "plan.txt")
    assert result.returncode == 1
    assert "no M8 gap straps" in result.stderr


def test_bridge_taller_than_two_um_is_refused(tmp_path):
    layout = ["--def", str(CASES / "grid2_small.def")]
    result, _ = run("grid_plan.py", ["bridges", *layout, *BRIDGES, "--height", "2.5"], tmp_path / "plan.txt")
    assert result.returncode == 1
    assert "2 um tall at most" in result.stderr


def test_unknown_via_fails(tmp_path):
    layout = edited(tmp_path, "grid2_small.def", "( 25090 7500 ) via8_9_1500_130_1_13_114_114",
                    "( 25090 7500 ) via8_9_unknown")
    result, _ = run("grid_plan.py", ["bridges", "--def", str(layout), *BRIDGES], tmp_path / "plan.txt")
    assert result.returncode == 1
    assert "grid plan:" in result.stderr
