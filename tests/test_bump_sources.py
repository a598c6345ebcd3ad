"""The bump points: one of each net over every SRAM, and a configuration that differs from the layout fails."""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run(*extra, layout=CASES / "bumps_small.def"):
    command = [sys.executable, str(ROOT / "scripts" / "bump_sources.py"), "--def", str(layout),
               "--sram-lef", str(CASES / "bumps_sram.lef"), *extra]
    return subprocess.run(command, capture_output=True, text=True, check=False, timeout=60)


def points(text):
    found = {}
    for net, body in re.findall(r"^sources\.(\w+) = \[(.*)\]$", text, re.M):
        found[net] = [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', body)]
    return found


def test_each_sram_has_both_nets():
    result = run()
    assert result.returncode == 0
    found = points(result.stdout)
    for west in (70.0, 78.36):
        for net in ("VDD", "VSS"):
            over = [(x, y) for x, y in found[net] if west + 0.75 <= x <= west + 8.36 - 0.75 and 2.16 <= y <= 35.76]
            assert len(over) == 1, (net, west, over)
    assert not any(x < 60.0 and y < 40.0 for net in found for x, y in found[net])


def test_matching_configuration_passes(tmp_path):
    held = tmp_path / "held.toml"
    held.write_text(run().stdout)
    result = run("--check", str(held))
    assert result.returncode == 0
    assert "matches this layout" in result.stdout


def test_moved_point_fails(tmp_path):
    held = tmp_path / "held.toml"
    held.write_text(run().stdout.replace('["M9", 72.500, 10.560]', '["M9", 72.500, 18.000]'))
    result = run("--check", str(held))
    assert result.returncode != 0
    assert "differs from the points of this layout" in result.stderr


def test_layout_without_srams_fails(tmp_path):
    layout = tmp_path / "bare.def"
    layout.write_text(re.sub(r"COMPONENTS.*END COMPONENTS\n", "", (CASES / "bumps_small.def").read_text(), flags=re.S))
    result = run(layout=layout)
    assert result.returncode != 0
    assert "no fakeregfile_128x64 in the DEF" in result.stderr
