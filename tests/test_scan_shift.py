"""The scan shift check must pass a sound chain and fail a cut chain or a wrong order."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def shift(tmp_path, netlist="scan_small.v", order="scan_small_order.txt", spares=None):
    command = [sys.executable, str(ROOT / "scripts" / "scan_shift.py"), "--netlist", str(CASES / netlist),
               "--chains", str(CASES / "scan_small_chains.txt"), "--order", str(CASES / order),
               "--work", str(tmp_path)]
    if spares:
        command += ["--spares", str(CASES / spares)]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=120)
    return result.returncode, result.stdout.splitlines()


def test_sound_chains_pass(tmp_path):
    code, lines = shift(tmp_path)
    assert code == 0, lines
    assert "PASS chain 0 at scan_out[0]: 4 flops, not inverting" in lines
    assert "PASS chain 15 at scan_out[15]: 1 flops, inverting" in lines


def test_cut_chain_fails(tmp_path):
    code, lines = shift(tmp_path, netlist="scan_small_cut.v")
    assert code == 1
    assert any(line.startswith("FAIL chain 0 at scan_out[0]") for line in lines)
    assert any(line.startswith("FAIL chain 0 flops hold the shifted bits") and "position 2 " in line for line in lines)
    assert "PASS chain 15 at scan_out[15]: 1 flops, inverting" in lines


def test_swapped_order_fails(tmp_path):
    code, lines = shift(tmp_path, order="scan_small_swapped_order.txt")
    assert code == 1
    assert "PASS chain 0 record matches its order" in lines
    assert "PASS chain 0 at scan_out[0]: 4 flops, not inverting" in lines
    assert any(line.startswith("FAIL chain 0 flops hold the shifted bits") and "2 flops wrong" in line
               for line in lines)


def test_missing_order_fails(tmp_path):
    code, lines = shift(tmp_path, order="no_such_order.txt")
    assert code == 1
    assert any(line.startswith("FAIL the check could run") for line in lines)


def test_spare_flop_off_the_chains(tmp_path):
    code, lines = shift(tmp_path, netlist="scan_small_spare.v")
    assert code == 1
    assert any(line.startswith("FAIL every scan flop of the netlist is on exactly one chain: 1 on no chain")
               for line in lines)
    code, lines = shift(tmp_path, netlist="scan_small_spare.v", spares="scan_small_spares.csv")
    assert code == 0, lines
    assert "PASS 1 spare flops of the hand-off list in the netlist, left off the chains" in lines


def test_spare_list_naming_an_absent_flop_fails(tmp_path):
    code, lines = shift(tmp_path, netlist="scan_small_spare.v", spares="scan_small_spares_extra.csv")
    assert code == 1
    assert any(line.startswith("FAIL 2 spare flops of the hand-off list in the netlist") for line in lines)
