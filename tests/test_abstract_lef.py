"""The abstract must get its supply pins at the bump points, and fail where a bump point is on no strap of its net."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def finish(tmp_path, config=CASES / "abstract_small.toml", abstract=CASES / "abstract_small.lef"):
    out = tmp_path / "block.lef"
    command = [sys.executable, str(ROOT / "scripts" / "abstract_lef.py"), "--abstract", str(abstract),
               "--def", str(CASES / "abstract_small.def"), "--config", str(config),
               "--design", str(CASES / "abstract_small.json"), "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=60)
    return result.returncode, result.stdout + result.stderr, out


def test_supply_pins_are_squares_at_the_bumps(tmp_path):
    code, output, out = finish(tmp_path)
    assert code == 0, output
    lef = out.read_text()
    vdd = lef[lef.index("PIN VDD"):lef.index("END VDD")]
    assert vdd.count("PORT") == 2 and "LAYER M8" not in vdd
    assert "RECT 4.250 9.250 5.750 10.750 ;" in vdd and "RECT 24.250 19.250 25.750 20.750 ;" in vdd
    assert "USE CLOCK ;" in lef[lef.index("PIN ref_clk"):lef.index("END ref_clk")]
    obstruction = lef[lef.index("  OBS"):]
    assert "LVTN" not in obstruction
    assert obstruction.count("RECT 0.000 0.000 40.000 30.000 ;") == 8
    assert "RECT 14.250 0.000 15.750 14.250 ;" in obstruction and "RECT 14.250 15.750 15.750 30.000 ;" in obstruction


def test_bump_point_off_its_straps_fails(tmp_path):
    config = tmp_path / "power.toml"
    config.write_text((CASES / "abstract_small.toml").read_text().replace('["M9", 15.0, 15.0]', '["M9", 5.0, 15.0]'))
    code, output, out = finish(tmp_path, config)
    assert code == 1
    assert "bump point of VSS at (5.000, 15.000) lies on no M9 strap of VSS" in output
    assert not out.exists()


def test_bump_square_past_the_strap_end_fails(tmp_path):
    config = tmp_path / "power.toml"
    config.write_text((CASES / "abstract_small.toml").read_text().replace('["M9", 5.0, 10.0]', '["M9", 5.0, 29.9]'))
    code, output, _ = finish(tmp_path, config)
    assert code == 1
    assert "runs off its strap" in output


def test_unknown_statement_in_the_abstract_fails(tmp_path):
    abstract = tmp_path / "raw.lef"
    abstract.write_text((CASES / "abstract_small.lef").read_text().replace("  CLASS BLOCK ;\n",
                                                                           "  CLASS BLOCK ;\n  DENSITY M1 0.5 ;\n"))
    code, output, _ = finish(tmp_path, abstract=abstract)
    assert code == 1
    assert "unread line in the abstract: DENSITY" in output
