"""The regular bump array: sites on their straps, none over the PHY, and a configuration off the array fails."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
ARRAY = ["--pitch", "10", "--origin", "2.5", "2.5", "--offset", "2.5", "5", "--min-spacing", "5"]


def run(*extra, array=ARRAY, layout=CASES / "array_small.def"):
    command = [sys.executable, str(ROOT / "scripts" / "bump_array.py"), "--def", str(layout),
               "--phy-lef", str(CASES / "array_phy.lef"), *array, *extra]
    return subprocess.run(command, capture_output=True, text=True, check=False, timeout=60)


def held(tmp_path, text):
    path = tmp_path / "held.toml"
    path.write_text(text)
    return path


def test_array_leaves_out_the_phy():
    result = run()
    assert result.returncode == 0, result.stderr
    assert '["M9", 22.500, 2.500]' in result.stdout
    assert '["M9", 12.500, 12.500]' not in result.stdout
    assert "26 VDD and 28 VSS sites, closest two 5.59 um apart" in result.stdout


def test_matching_configuration_passes(tmp_path):
    result = run("--check", str(held(tmp_path, run().stdout)))
    assert result.returncode == 0, result.stderr
    assert "matches this layout" in result.stdout


def test_moved_site_fails(tmp_path):
    text = run().stdout.replace('["M9", 32.500, 22.500]', '["M9", 32.500, 24.000]')
    result = run("--check", str(held(tmp_path, text)))
    assert result.returncode != 0
    assert "not one pitch" in result.stderr or "differ from the array" in result.stderr


def test_extra_site_fails(tmp_path):
    text = run().stdout.replace('["M9", 22.500, 2.500]', '["M9", 22.500, 2.500], ["M9", 12.500, 12.500]')
    result = run("--check", str(held(tmp_path, text)))
    assert result.returncode != 0
    assert "not on it [(12.5, 12.5)]" in result.stderr


def test_sites_closer_than_the_minimum_fail():
    result = run(array=ARRAY[:-1] + ["9"])
    assert result.returncode != 0
    assert "closer than 9.000 um" in result.stderr


def test_site_off_its_strap_fails():
    result = run(array=["--pitch", "10", "--origin", "3.5", "2.5", "--offset", "2.5", "5", "--min-spacing", "5"])
    assert result.returncode != 0
    assert "is not on a VDD strap" in result.stderr
