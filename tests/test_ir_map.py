"""The drop map bins voltages, and an unread line or a missing column fails."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"


def run(path, rail="0.7"):
    command = [sys.executable, str(ROOT / "scripts" / "ir_map.py"), str(path), "--rail", rail, "--top", "2"]
    return subprocess.run(command, capture_output=True, text=True, check=False, timeout=60)


def test_worst_bins(tmp_path):
    path = tmp_path / "VDD.voltage.csv"
    path.write_text(HEADER + "a,VDD,M1,5.0,5.0,0.695\nb,VDD,M1,25.0,5.0,0.680\nc,VDD,M1,26.0,6.0,0.690\n")
    result = run(path)
    assert result.returncode == 0
    lines = result.stdout.splitlines()
    assert lines[1].split() == ["20-40", "0-14", "20.00", "b"]
    assert lines[2].split() == ["0-20", "0-14", "5.00", "a"]


def test_unread_line_fails(tmp_path):
    path = tmp_path / "VDD.voltage.csv"
    path.write_text(HEADER + "a,VDD,M1,5.0,5.0,0.695\nb,VDD,M1,25.0\n")
    result = run(path)
    assert result.returncode != 0
    assert "line 3 is unread" in result.stderr


def test_missing_column_fails(tmp_path):
    path = tmp_path / "VDD.voltage.csv"
    path.write_text("node,value\nn1,0.7\n")
    result = run(path)
    assert result.returncode != 0
    assert "no instance, location or voltage column" in result.stderr


def test_empty_map_fails(tmp_path):
    path = tmp_path / "VDD.voltage.csv"
    path.write_text(HEADER)
    assert run(path).returncode != 0
