"""The four-state reset check must fail a design whose control flop has no reset."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def test_unreset_control_flop_fails(tmp_path):
    command = [sys.executable, str(ROOT / "scripts" / "reset_x.py"),
               "--rtl", str(ROOT / "tests" / "cases" / "reset_x_unreset_ready.sv"), "--work", str(tmp_path)]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=120)
    lines = result.stdout.splitlines()
    assert result.returncode == 1
    assert "PASS the simulation ran to its end" in lines
    assert any(line.startswith("FAIL every control output is 0 or 1 after its reset: host_wr_ready in cycle 0")
               for line in lines)


def test_unknown_sram_gate_enable_fails(tmp_path):
    command = [sys.executable, str(ROOT / "scripts" / "reset_x.py"), "--sram-gates",
               "--rtl", str(ROOT / "tests" / "cases" / "reset_x_gate_unknown.sv"), "--work", str(tmp_path)]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=120)
    lines = result.stdout.splitlines()
    assert result.returncode == 1
    assert "PASS the simulation ran to its end" in lines
    failure = next(line for line in lines if line.startswith("FAIL every control output"))
    assert "u_write_queue.g_data[3] write gate enable in cycle 0" in failure
    assert "u_write_queue.u_address write gate macro clock in cycle 0" in failure
    assert "read gate" not in failure


def test_gate_held_open_fails(tmp_path):
    command = [sys.executable, str(ROOT / "scripts" / "reset_x.py"), "--sram-gates", "--sram-banks",
               "--rtl", str(ROOT / "tests" / "cases" / "reset_x_gate_open.sv"), "--work", str(tmp_path)]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=120)
    lines = result.stdout.splitlines()
    assert result.returncode == 1
    assert "PASS the simulation ran to its end" in lines
    assert "PASS every control output is 0 or 1 after its reset" in lines
    failure = next(line for line in lines if line.startswith("FAIL no macro clock moves behind a closed gate"))
    assert "u_metadata_cache.g_way[2].g_bank[1].u_tag write gate macro clock" in failure
    assert "u_data" not in failure
