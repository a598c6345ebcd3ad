"""A metal-only ECO keeps every cell and every signal net's wiring, and may rewrite only the supply nets."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run(final, start=CASES / "eco_nets_start.def"):
    command = [sys.executable, str(ROOT / "scripts" / "eco_nets.py"), "--start", str(start), "--final", str(final)]
    return subprocess.run(command, capture_output=True, text=True, check=False, timeout=60)


def edited(tmp_path, old, new):
    text = (CASES / "eco_nets_final.def").read_text()
    assert old in text
    copy = tmp_path / "final.def"
    copy.write_text(text.replace(old, new))
    return copy


def test_supply_change_alone_passes():
    result = run(CASES / "eco_nets_final.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS 2 signal nets, 0 with changed wiring" in result.stdout
    assert "PASS supply nets rewritten: VDD" in result.stdout


def test_rerouted_signal_net_fails(tmp_path):
    result = run(edited(tmp_path, "( 3300 1200 ) ( 4000 * )", "( 3300 1200 ) ( 4200 * )"))
    assert result.returncode != 0
    assert "FAIL 2 signal nets, 1 with changed wiring, such as n_b" in result.stdout


def test_moved_cell_fails(tmp_path):
    result = run(edited(tmp_path, "u_b INVx1_ASAP7_75t_L + PLACED ( 3000 1080 )", "u_b INVx1_ASAP7_75t_L + PLACED ( 3054 1080 )"))
    assert result.returncode != 0
    assert "FAIL 2 cells, 1 changed" in result.stdout


def test_missing_section_fails(tmp_path):
    text = (CASES / "eco_nets_final.def").read_text()
    copy = tmp_path / "final.def"
    copy.write_text(text[:text.index("NETS 2 ;")] + text[text.index("SPECIALNETS"):])
    result = run(copy)
    assert result.returncode != 0
    assert "has no NETS section" in result.stderr
