"""The clock and scan tables must read the flow's records, and fail on a line they cannot read or a missing corner."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def tables(clock=CASES / "layout_clock.txt", chains=CASES / "layout_chains.txt"):
    command = [sys.executable, str(ROOT / "scripts" / "layout_figures.py"), "--clock", str(clock), "--chains", str(chains)]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_records_give_the_tables():
    code, output = tables()
    assert code == 0, output
    assert "   * - SS\n     - 316.4\n     - 253.6\n     - 62.8 over 17,463 sinks" in output
    assert "   * - 0 to 2\n     - clk\n     - 1,163\n     - inverted" in output
    assert "   * - 4\n     - hclk\n     - 46\n     - as shifted in" in output


def test_missing_corner_fails(tmp_path):
    clock = tmp_path / "clock.txt"
    clock.write_text("".join(line for line in (CASES / "layout_clock.txt").read_text().splitlines(True)
                             if not line.startswith("fast")))
    code, output = tables(clock=clock)
    assert code == 1
    assert "gives no insertion_ps at fast" in output


def test_unread_clock_line_fails(tmp_path):
    clock = tmp_path / "clock.txt"
    clock.write_text((CASES / "layout_clock.txt").read_text() + "typical insertion_ps 250.0 at x/CLK\n")
    code, output = tables(clock=clock)
    assert code == 1
    assert "unread line: typical insertion_ps" in output


def test_unread_chain_line_fails(tmp_path):
    chains = tmp_path / "chains.txt"
    chains.write_text((CASES / "layout_chains.txt").read_text() + "5 clk many 1 a b\n")
    code, output = tables(chains=chains)
    assert code == 1
    assert "unread line: 5 clk many" in output
