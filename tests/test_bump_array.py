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


KEEPOUT = CASES / "array_keepout.def"
PHY_SITES = ("the PHY's own sites: VDD (2.500, 2.500), VDD (2.500, 12.500), VDD (12.500, 2.500), "
             "VDD (12.500, 12.500), VSS (5.000, 7.500), VSS (15.000, 7.500)")


def keepout_layout(tmp_path, net, line):
    text = KEEPOUT.read_text()
    end = text.index("\n    ;", text.index("- %s ( * %s )" % (net, net)))
    copy = tmp_path / "keepout.def"
    copy.write_text(text[:end] + "\n      " + line + text[end:])
    return copy


def test_keepout_finds_straps_on_the_phy_sites():
    result = run("--keepout", "1.0")
    assert result.returncode != 0
    fault = "the PHY's VDD site (2.500, 2.500) has our VDD M9 (1.750, 0.000, 3.250, 50.000) within 1.00 um"
    assert fault in result.stderr


def test_keepout_reads_a_layout_without_vias(tmp_path):
    text = KEEPOUT.read_text()
    copy = tmp_path / "no_vias.def"
    copy.write_text(text[:text.index("VIAS 1 ;")] + text[text.index("END VIAS\n") + len("END VIAS\n"):])
    result = run("--keepout", "1.0", layout=copy)
    assert result.returncode == 0, result.stderr


def test_cut_straps_clear_the_keepout():
    result = run("--keepout", "1.0", layout=KEEPOUT)
    assert result.returncode == 0, result.stderr
    assert PHY_SITES + ", each clear of our M8 and M9 by 1.00 um around a 1.50 um pad" in result.stdout


def test_m8_wire_in_a_keepout_fails(tmp_path):
    line = "NEW M8 1600 + SHAPE STRIPE ( 0 7500 ) ( 20000 7500 )"
    result = run("--keepout", "1.0", layout=keepout_layout(tmp_path, "VDD", line))
    assert result.returncode != 0
    assert "the PHY's VSS site (5.000, 7.500) has our VDD M8 (0.000, 6.700, 20.000, 8.300)" in result.stderr
    assert "M9" not in result.stderr


def test_via_enclosure_in_a_keepout_fails(tmp_path):
    # The V8's M8 enclosure reaches 20 nm into the keep-out, and its M9 stays 5 nm out of it.
    line = "NEW M8 0 + SHAPE STRIPE ( 2500 10705 ) via8_9_1500_130_1_13_114_114"
    result = run("--keepout", "1.0", layout=keepout_layout(tmp_path, "VDD", line))
    assert result.returncode != 0
    assert "the PHY's VDD site (2.500, 12.500) has our VDD M8 (1.796, 10.640, 3.204, 10.770)" in result.stderr
    assert "M9" not in result.stderr


def test_smaller_spacing_passes():
    result = run("--keepout", "0.5", layout=KEEPOUT)
    assert result.returncode == 0, result.stderr
    assert "each clear of our M8 and M9 by 0.50 um" in result.stdout


def test_wider_spacing_reaches_the_next_straps():
    result = run("--keepout", "1.25", layout=KEEPOUT)
    assert result.returncode != 0
    fault = "the PHY's VDD site (12.500, 2.500) has our VSS M9 (9.250, 0.000, 10.750, 50.000) within 1.25 um"
    assert fault in result.stderr


def test_wire_touching_a_keepout_passes(tmp_path):
    line = "NEW M8 500 + SHAPE STRIPE ( 0 500 ) ( 20000 500 )"
    result = run("--keepout", "1.0", layout=keepout_layout(tmp_path, "VSS", line))
    assert result.returncode == 0, result.stderr


def test_wire_ten_nm_inside_a_keepout_fails(tmp_path):
    line = "NEW M8 500 + SHAPE STRIPE ( 0 510 ) ( 20000 510 )"
    result = run("--keepout", "1.0", layout=keepout_layout(tmp_path, "VSS", line))
    assert result.returncode != 0
    assert "our VSS M8 (0.000, 0.260, 20.000, 0.760)" in result.stderr


def unread_line(tmp_path, line):
    return run("--keepout", "1.0", layout=keepout_layout(tmp_path, "VDD", line))


def test_via_missing_from_vias_fails(tmp_path):
    result = unread_line(tmp_path, "NEW M8 0 + SHAPE STRIPE ( 2500 2500 ) via8_9_240_130_1_2_114_114")
    assert result.returncode != 0


def test_technology_via_in_a_keepout_fails(tmp_path):
    result = unread_line(tmp_path, "NEW M8 0 + SHAPE STRIPE ( 2500 2500 ) VIA89")
    assert result.returncode != 0


def test_wire_without_a_shape_fails(tmp_path):
    result = unread_line(tmp_path, "NEW M8 1600 ( 0 2500 ) ( 20000 2500 )")
    assert result.returncode != 0
