"""The second grid ECO's plan on a small layout."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
ARRAY = ["--pitch", "20.072", "--origin", "2.509", "7.5", "--offset", "12.545", "10.036"]
ONE_ROW = ["--pitch", "25.09", "--origin", "22.581", "17.5", "--offset", "-12.545", "0", "--span", "2"]
KEEPOUT = 1750
SPACING = 1000
STRAP = 1500
TOP = 20000
VDD_BRIDGE = (16813, 6500, 28349, 8500)
VSS_BRIDGE = (9286, 16536, 20822, 18536)
WEST_HALF = (16813, 6500, 23331, 8500)


def plan(tmp_path, *extra, layout=CASES / "grid2_small.def", array=ARRAY):
    out = tmp_path / "changes.txt"
    command = [sys.executable, str(ROOT / "scripts" / "grid_eco2.py"), "--def", str(layout),
               "--phy-lef", str(CASES / "array_phy.lef"), *array, *extra, "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=60)
    lines = out.read_text().splitlines() if result.returncode == 0 else []
    return result, lines


def edited(tmp_path, old, new):
    text = (CASES / "grid2_small.def").read_text()
    assert old in text
    copy = tmp_path / "edited.def"
    copy.write_text(text.replace(old, new))
    return copy


def boxes(lines, verb, net, layer):
    found = []
    for line in lines:
        words = line.split()
        if words[:3] == [verb, net, layer]:
            found.append(tuple(int(value) for value in words[3:]))
    return sorted(found)


def strap_pieces(lines, net, left):
    return [box for box in boxes(lines, "wire", net, "M9") if box[0] == left and box[2] - box[0] == STRAP]


def apart(a, b):
    return (a[2] + SPACING <= b[0] or b[2] + SPACING <= a[0]
            or a[3] + SPACING <= b[1] or b[3] + SPACING <= a[1])


def test_keepout_cuts_the_strap_at_the_phy_site(tmp_path):
    result, lines = plan(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "# keep-out of the PHY's VDD site (2.509, 7.500): 759 5750 4259 9250" in lines
    assert (1759, 0, 3259, TOP) in boxes(lines, "unwire", "VDD", "M9")

    pieces = strap_pieces(lines, "VDD", 1759)
    assert pieces == [(1759, 0, 3259, 7500 - KEEPOUT), (1759, 7500 + KEEPOUT, 3259, TOP)]

    # The VSS strap east of the site stands 9 nm clear of the keep-out.
    assert not any(box[0] == 4268 for box in boxes(lines, "unwire", "VSS", "M9"))


def test_bridge_joins_its_straps_and_cuts_the_other_net(tmp_path):
    result, lines = plan(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "bridge at" not in result.stdout
    assert VDD_BRIDGE in boxes(lines, "wire", "VDD", "M9")
    assert VSS_BRIDGE in boxes(lines, "wire", "VSS", "M9")

    for left in (19322, 24340):
        assert (left, 0, left + STRAP, TOP) in boxes(lines, "unwire", "VSS", "M9")
        assert strap_pieces(lines, "VSS", left) == [(left, 0, left + STRAP, VDD_BRIDGE[1] - SPACING),
                                                    (left, VDD_BRIDGE[3] + SPACING, left + STRAP, TOP)]

    # The VSS strap west of the bar is 1.009 um from it.
    assert not any(box[0] == 14304 for box in boxes(lines, "unwire", "VSS", "M9"))


def test_vdd_straps_under_the_vss_bridge_keep_their_lower_pieces(tmp_path):
    _, lines = plan(tmp_path)
    for left in (11795, 16813):
        assert (left, 0, left + STRAP, TOP) in boxes(lines, "unwire", "VDD", "M9")
        assert strap_pieces(lines, "VDD", left) == [(left, 0, left + STRAP, VSS_BRIDGE[1] - SPACING)]


def test_piece_shorter_than_500_nm_is_dropped(tmp_path):
    # The keep-out leaves 400 nm of the first M8 wire, which still touches the fed one.
    line = "NEW M8 130 + SHAPE STRIPE ( 0 13000 ) ( 30000 13000 )"
    added = ["NEW M8 130 + SHAPE STRIPE ( 4000 7500 ) ( 4659 7500 )",
             "NEW M8 130 + SHAPE STRIPE ( 4659 7500 ) ( 8000 7500 )",
             "NEW M8 0 + SHAPE STRIPE ( 7527 7500 ) via8_9_1500_130_1_13_114_114"]
    layout = edited(tmp_path, line, "\n      ".join([line] + added))
    result, lines = plan(tmp_path, layout=layout)
    assert result.returncode == 0, result.stderr
    assert boxes(lines, "unwire", "VDD", "M8") == [(4000, 7435, 4659, 7565)]
    assert boxes(lines, "wire", "VDD", "M8") == []


def test_bridge_taller_than_two_um_is_refused(tmp_path):
    result, _ = plan(tmp_path, "--height", "2.5")
    assert result.returncode != 0
    assert "2 um tall at most" in result.stderr
    assert not (tmp_path / "changes.txt").exists()


def test_bridge_that_would_strand_a_rail_keeps_its_west_half(tmp_path):
    # Shortened, the VSS M8 line takes the rail's stack up only through the strap under the VDD bridge.
    layout = edited(tmp_path, "NEW M8 130 + SHAPE STRIPE ( 0 2160 ) ( 30000 2160 )",
                    "NEW M8 130 + SHAPE STRIPE ( 23000 2160 ) ( 30000 2160 )")
    result, lines = plan(tmp_path, layout=layout)
    assert result.returncode == 0, result.stderr
    assert "VDD bridge at (16813, 6500, 28349, 8500) narrowed to one side" in result.stdout
    assert VDD_BRIDGE not in boxes(lines, "wire", "VDD", "M9")
    assert WEST_HALF in boxes(lines, "wire", "VDD", "M9")
    # Only the VSS strap west of the site is cut; the one that takes the rail's stack up stays whole.
    assert boxes(lines, "unwire", "VSS", "M9") == [(19322, 0, 20822, 20000)]
    assert not any(line.startswith("unvia VSS") and int(line.split()[3]) > 23331 for line in lines)
    assert VSS_BRIDGE in boxes(lines, "wire", "VSS", "M9")


def test_m8_stub_that_loses_its_only_via_is_removed(tmp_path):
    _, lines = plan(tmp_path)
    assert "unvia VSS via8_9_1500_130_1_13_114_114 25090 7500" in lines
    assert boxes(lines, "unwire", "VSS", "M8") == [(24340, 7435, 25840, 7565)]
    assert boxes(lines, "wire", "VSS", "M8") == []


@pytest.mark.parametrize("array", [ARRAY, ONE_ROW], ids=["two rows", "one row"])
def test_new_wires_of_the_two_nets_keep_their_spacing(tmp_path, array):
    result, lines = plan(tmp_path, array=array)
    if result.returncode != 0:
        assert "bridge" in result.stderr
        return
    clashes = [(vdd, vss) for vdd in boxes(lines, "wire", "VDD", "M9")
               for vss in boxes(lines, "wire", "VSS", "M9") if not apart(vdd, vss)]
    assert clashes == []


def test_bridge_that_would_strand_an_edge_pin_stub_keeps_its_west_half(tmp_path):
    # Drawn out to the die's east edge, the stub stands under an edge supply pin, so the
    # VDD bridge that takes its only via must go rather than the stub.
    layout = edited(tmp_path, "NEW M8 130 + SHAPE STRIPE ( 24340 7500 ) ( 25840 7500 )",
                    "NEW M8 130 + SHAPE STRIPE ( 24340 7500 ) ( 30000 7500 )")
    result, lines = plan(tmp_path, layout=layout)
    assert result.returncode == 0, result.stderr
    assert "VDD bridge at (16813, 6500, 28349, 8500) narrowed to one side" in result.stdout
    assert VDD_BRIDGE not in boxes(lines, "wire", "VDD", "M9")
    assert WEST_HALF in boxes(lines, "wire", "VDD", "M9")
    assert "unvia VSS via8_9_1500_130_1_13_114_114 25090 7500" not in lines
