"""The floorplan check must fail, for the right reasons, on a broken layout and on broken settings."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

sys.path.insert(0, str(ROOT / "scripts"))
from check_floorplan import Results, check_pin_reference, check_scan, check_srams, read_def, read_settings  # noqa: E402


def run_check(settings):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
               "--def", str(CASES / "floorplan_bad.def"),
               "--settings", str(settings),
               "--limits", str(ROOT / "signoff" / "kokopu_pfp.limits.toml"),
               "--chains", str(CASES / "floorplan_bad_chains.txt"),
               "--floorplan", str(CASES / "floorplan_bad_report.txt")]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_broken_layout_fails():
    result = run_check(ROOT / "flow" / "settings.tcl")
    lines = result.stdout.splitlines()
    assert result.returncode == 1
    assert "PASS settings are plain assignments" in lines
    assert any(line.startswith("FAIL PHY at the die origin") for line in lines)
    assert any(line.startswith("FAIL no cell in the PHY keep-out: 1 cells") for line in lines)
    assert any(line.startswith("FAIL SRAMs upright and fixed") for line in lines)
    assert any(line.startswith("FAIL pin sides and layers") and "host_wr_data[0] on north edge" in line for line in lines)
    # The chain is traced whole, so it fails only for its last flop, a synchronizer's first stage.
    assert "PASS chain 0 from scan_in to scan_out" in lines
    assert "PASS chain 0 matches its record" in lines
    assert any(line.startswith("FAIL chain 0 does not end on a synchronizer") for line in lines)


def test_broken_settings_fail():
    result = run_check(CASES / "floorplan_bad_settings.tcl")
    lines = result.stdout.splitlines()
    assert result.returncode == 1
    assert any(line.startswith("FAIL settings are plain assignments") and "source more_settings.tcl" in line
               for line in lines)
    assert any(line.startswith("FAIL settings: utilization") for line in lines)
    assert any(line.startswith("FAIL settings: signal layers") for line in lines)
    assert "PASS settings: power layers" in lines


def test_missing_input_fails():
    result = run_check(CASES / "no_such_settings.tcl")
    assert result.returncode == 1
    assert any(line.startswith("FAIL inputs readable") for line in result.stdout.splitlines())


def scan_lines(capsys, settings_name, drop=()):
    results = Results()
    settings = read_settings(CASES / settings_name, results) if settings_name else {}
    design = read_def(CASES / "spare_chain.def")
    for name in drop:
        del design["components"][name]
    check_scan(design, CASES / "spare_chain_chains.txt", results, settings)
    return capsys.readouterr().out.splitlines()


def test_spare_flops_may_stay_off_the_chains(capsys):
    lines = scan_lines(capsys, "spare_settings.tcl", drop=["lost_q"])
    assert "PASS spare flops tied and off the chains" in lines
    assert "PASS every scan flop on a chain" in lines


def test_other_flops_off_the_chains_fail(capsys):
    lines = scan_lines(capsys, "spare_settings.tcl")
    assert "PASS spare flops tied and off the chains" in lines
    assert any(line.startswith("FAIL every scan flop on a chain: 1 scan flops on no chain") for line in lines)


def test_unplanned_spare_flops_fail(capsys):
    lines = scan_lines(capsys, None, drop=["lost_q"])
    assert any(line.startswith("FAIL spare flops tied and off the chains: 1 tied spare flops, 0 planned")
               for line in lines)


def pin_table(tmp_path, design, moved=None):
    """A release pin table of the design's own signal pins, with one pin shifted by a track if asked."""
    units = design["units"]
    lines = ["# pins of a test layout", "# outline 202.338 138.240", "pin,direction,use,layer,x1,y1,x2,y2"]
    for name, entry in sorted(design["pins"].items()):
        x, y = entry["at"]
        x1, y1, x2, y2 = entry["rect"]
        shift = 48 if name == moved else 0
        values = [f"{(v + shift if i % 2 == 0 else v) / units:.3f}" for i, v in
                  enumerate((x + x1, y + y1, x + x2, y + y2))]
        lines.append(",".join([name, entry["direction"], "SIGNAL", entry["layer"], *values]))
    lines.append("VDD,INOUT,POWER,M9,1.000,1.000,2.500,2.500")
    table = tmp_path / "pins.csv"
    table.write_text("\n".join(lines) + "\n")
    return table


def test_pins_against_a_release_table(tmp_path, capsys):
    design = read_def(CASES / "floorplan_bad.def")
    results = Results()
    check_pin_reference(design, pin_table(tmp_path, design), results)
    assert results.failed == 0
    check_pin_reference(design, pin_table(tmp_path, design, moved="hclk"), results)
    output = capsys.readouterr().out
    assert results.failed == 1
    assert "FAIL signal pins as in pins.csv: 1 moved, such as ['hclk']" in output


def test_turned_phy_fails(tmp_path, capsys):
    text = (CASES / "floorplan_bad.def").read_text().replace("- u_phy ddr5_phy + FIXED ( 10000 0 ) N ;",
                                                             "- u_phy ddr5_phy + FIXED ( 10000 0 ) S ;")
    turned = tmp_path / "turned.def"
    turned.write_text(text)
    results = Results()
    from check_floorplan import check_phy
    check_phy(read_def(CASES / "floorplan_bad.def"), results)
    assert "PASS PHY unturned" in capsys.readouterr().out
    check_phy(read_def(turned), results)
    assert any(line.startswith("FAIL PHY unturned") for line in capsys.readouterr().out.splitlines())



def test_compact_area_goal(capsys):
    import tomllib
    from check_floorplan import area_goal, check_floorplan_report
    limits = tomllib.loads((ROOT / "signoff" / "kokopu_pfp_1200_compact.limits.toml").read_text())
    assert area_goal(limits) == 24187.9
    grade = tomllib.loads((ROOT / "signoff" / "kokopu_pfp_1200.limits.toml").read_text())
    assert area_goal(grade) is None
    design = read_def(CASES / "floorplan_bad.def")
    check_floorplan_report(CASES / "floorplan_bad_report.txt", design, Results(), area_goal(limits))
    lines = capsys.readouterr().out.splitlines()
    assert any(line.startswith("FAIL die area at most 24187.9 um2: 205.362 x 138.24 um") for line in lines)
    assert not any("utilization at the floorplan:" in line for line in lines)
    check_floorplan_report(CASES / "floorplan_bad_report.txt", design, Results(), 30000.0)
    lines = capsys.readouterr().out.splitlines()
    assert "PASS die area at most 30000.0 um2" in lines
    assert any(line.strip().startswith("starting utilization") for line in lines)


def banked_design(drop_row=None):
    """Release 4.0's macro rows in DEF units: the write queue at the south core edge, two cache rows at the north."""
    units = 1000
    sram_w, sram_h = 8360, 33600
    components = {}
    x = 85000
    components["u_write_queue.u_address.u_macro"] = {"master": "fakeregfile_128x64", "at": (x, 2160), "orient": "N",
                                                     "status": "FIRM"}
    x += sram_w
    for pair in range(4):
        for lane, orient in ((2 * pair, "FN"), (2 * pair + 1, "N")):
            components[f"u_write_queue.g_data[{lane}].u_data.u_macro"] = {
                "master": "fakeregfile_128x64", "at": (x, 2160), "orient": orient, "status": "FIRM"}
            x += sram_w + (8370 if orient == "FN" else 0)
    top = 146880 - sram_h
    for bank in range(2):
        x = 93360
        y = top - bank * sram_h - (sram_h if bank == drop_row else 0)
        for way in range(4):
            for store, orient in (("tag", "FN"), ("data", "N")):
                components[f"u_metadata_cache.g_way[{way}].g_bank[{bank}].u_{store}.u_macro"] = {
                    "master": "fakeregfile_128x64", "at": (x, y), "orient": orient, "status": "FIRM"}
                x += sram_w + (8370 if store == "tag" else 0)
    return {"units": units, "components": components}


def test_banked_rows_pass_and_a_dropped_row_fails():
    settings = {"metadata_banks": "2", "metadata_rows": ["0.0,1.0,2.0,3.0", "0.1,1.1,2.1,3.1"]}
    die = (221508, 149040, (2.160, 146.880))
    results = Results()
    check_srams(banked_design(), die, results, settings)
    assert results.failed == 0

    results = Results()
    check_srams(banked_design(drop_row=1), die, results, settings)
    assert results.failed == 1

    # Release 2.2's settings expect one row of eight
    results = Results()
    check_srams(banked_design(), die, results, {})
    assert results.failed >= 1
