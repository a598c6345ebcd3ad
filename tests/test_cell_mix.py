"""The cell mix check must fail a netlist over the SLVT limit (which taps would hide) and a DEF without a core."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEFS = [*(Path(os.environ.get("FLOW_HOME", "/no/flow/home")) / "platforms" / "asap7" / "lef" /
          f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")), ROOT / "views" / "ddr5_phy.lef"]


def check(*arguments):
    command = [sys.executable, str(ROOT / "scripts" / "cell_mix.py"), *arguments, "--lef", *map(str, LEFS)]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=60)
    return result.returncode, result.stdout.splitlines()


def test_slvt_share_over_limit_fails():
    code, lines = check("--netlist", str(ROOT / "tests" / "cases" / "cell_mix_slvt.v"))
    assert code == 1
    assert "PASS every cell has a LEF size and a known Vt" in lines
    assert "FAIL SLVT share 37.50% of 8 cells (fill, decap and taps left aside): over 25%" in lines


def test_def_without_rows_fails():
    code, lines = check("--def", str(ROOT / "tests" / "cases" / "clock_tree_small.def"))
    assert code == 1
    assert "PASS SLVT share 0.00% of 4 cells (fill, decap and taps left aside)" in lines
    assert any(line.startswith("FAIL the check could run") and "no rows" in line for line in lines)


def test_start_target_follows_the_limits():
    sys.path.insert(0, str(ROOT / "scripts"))
    from cell_mix import START_UTILIZATION, start_target
    assert start_target(None) == START_UTILIZATION
    assert start_target(ROOT / "signoff" / "kokopu_pfp_1200.limits.toml") == START_UTILIZATION
    assert start_target(ROOT / "signoff" / "kokopu_pfp_1200_compact.limits.toml") is None
