"""The sign-off configurations of the releases repeat each other, apart from the layout, the frozen start, the goals and the bumps."""

import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OWN = {"frozen", "goal", "power"}


def differences(base_text, eco_text):
    base = tomllib.loads(base_text)
    eco = tomllib.loads(eco_text)
    found = []
    for key in sorted(set(base) | set(eco)):
        if key in OWN:
            continue
        if key == "files":
            if base["files"].get("synth") != eco["files"].get("synth"):
                found.append("files.synth")
            if eco["files"].get("def") == base["files"].get("def"):
                found.append("files.def names release 1.0's layout")
            continue
        if base.get(key) != eco.get(key):
            found.append(key)
    if "power" in base and "power" in eco and set(base["power"]) != set(eco["power"]):
        found.append("power keys")
    return found


def test_configurations_agree():
    base = (ROOT / "signoff" / "kokopu_pfp.toml").read_text()
    eco = (ROOT / "signoff" / "kokopu_pfp_eco.toml").read_text()
    assert differences(base, eco) == []
    assert tomllib.loads(eco)["frozen"]["start"] == tomllib.loads(base)["files"]["def"]


def test_a_changed_table_is_found():
    base = (ROOT / "signoff" / "kokopu_pfp.toml").read_text()
    eco = (ROOT / "signoff" / "kokopu_pfp_eco.toml").read_text()
    changed = eco.replace('name = "scan_*"\nmodes = ["shift"]\ninput_ns = [0.0, 2.0]',
                          'name = "scan_*"\nmodes = ["shift"]\ninput_ns = [0.0, 1.0]', 1)
    assert changed != eco
    assert differences(base, changed) == ["timing"]


def test_release_1_2_repeats_release_1_1():
    eco = tomllib.loads((ROOT / "signoff" / "kokopu_pfp_eco.toml").read_text())
    eco2 = tomllib.loads((ROOT / "signoff" / "kokopu_pfp_eco2.toml").read_text())
    for key in sorted(set(eco) | set(eco2)):
        if key not in ("files", "frozen"):
            assert eco.get(key) == eco2.get(key), key
    assert eco2["files"]["synth"] == eco["files"]["synth"]
    assert eco2["files"]["def"] != eco["files"]["def"]
    assert eco2["frozen"]["start"] == eco["files"]["def"]
    assert eco2["frozen"]["keep"] == eco["frozen"]["keep"]
    assert set(["M%d" % level for level in range(1, 8)] + ["V%d" % level for level in range(1, 8)]) <= set(eco2["frozen"]["layers"])


def test_release_1_3_repeats_release_1_2():
    eco2 = tomllib.loads((ROOT / "signoff" / "kokopu_pfp_eco2.toml").read_text())
    eco3 = tomllib.loads((ROOT / "signoff" / "kokopu_pfp_eco3.toml").read_text())
    for key in ("include", "patience", "mode", "macro", "rebuilt", "inserted", "timing", "power"):
        assert eco3.get(key) == eco2.get(key), key
    assert eco3["design"] == "build/eco3/src/design.json"
    assert eco3["frozen"]["start"] == eco2["files"]["def"]
    assert eco3["frozen"]["keep"] == ["ports", "pins", "pin_order", "outline"]
    assert eco3["frozen"]["layers"] == ["M8", "V8", "M9"]
    assert {goal["figure"] for goal in eco3["goal"]} >= {"cells_moved", "cells_added", "cells_removed", "nets_rerouted"}

    # revision 0x02 reads ahb_hwdata[18], and the held tag counter crosses like the other held copies
    unread = [name for entry in eco3["allow"] if entry["what"] == "unread_input" for name in entry["names"]]
    assert "ahb_hwdata[18]" not in unread
    assert "ahb_hwdata[18]" in [name for entry in eco2["allow"] for name in entry["names"]]
    assert any("u_error_log.held_tag_count_q" in entry["from"] for entry in eco3["crossing"])
