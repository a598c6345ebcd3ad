"""The PHY supply pin check must read the drop at the limits' corner, fail a drop over the limit,
an analysis run at another corner, and a voltage file it cannot read."""

import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def check(folder, *extra):
    command = [sys.executable, str(ROOT / "scripts" / "ir_phy.py"), "--ir", str(folder),
               "--report", str(Path(folder) / "report.json"), *extra]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=60)
    return result.returncode, result.stdout.splitlines()


def test_drop_over_limit_at_ss_fails():
    # 13.0 mV would pass at TT (14.0 mV), but the limits judge the drop at SS, 0.63 V.
    code, lines = check(CASES / "ir_phy_ss")
    assert code == 1
    assert "PASS the analysis ran at SS, the corner of the limits" in lines
    assert "limit 2.0% of 0.63 V (SS) = 12.6 mV" in lines
    assert "FAIL VDD at u_phy/VDD: 13.00 mV (2.06%): over 12.6 mV" in lines
    assert "PASS VSS at u_phy/VSS: 10.50 mV (1.67%)" in lines


def test_drop_over_limit_at_tt_fails():
    code, lines = check(CASES / "ir_phy_drop", "--limits", str(CASES / "ir_phy_drop" / "limits_tt.toml"))
    assert code == 1
    assert "limit 2.0% of 0.7 V (TT) = 14.0 mV" in lines
    assert "FAIL VDD at u_phy/VDD: 15.90 mV (2.27%): over 14.0 mV" in lines
    assert "PASS VSS at u_phy/VSS: 4.30 mV (0.61%)" in lines


def test_analysis_at_another_corner_fails(tmp_path):
    # A TT analysis read against the SS limits: the report's corner and the voltages both give it away.
    for name in ("VDD.voltage.csv", "VSS.voltage.csv", "report.json"):
        shutil.copy(CASES / "ir_phy_drop" / name, tmp_path / name)
    code, lines = check(tmp_path)
    assert code == 1
    assert "FAIL the analysis ran at SS, the corner of the limits: it ran at TT" in lines
    assert any(line.startswith("FAIL VDD voltages are at most 0.63 V") for line in lines)


def test_report_without_corner_fails(tmp_path):
    for name in ("VDD.voltage.csv", "VSS.voltage.csv"):
        shutil.copy(CASES / "ir_phy_ss" / name, tmp_path / name)
    (tmp_path / "report.json").write_text(json.dumps({"checks": [{"name": "power", "items": []}]}))
    code, lines = check(tmp_path)
    assert code == 1
    assert any(line.startswith("FAIL the check could run") and "names no corner" in line for line in lines)


def test_unread_columns_fail(tmp_path):
    shutil.copy(CASES / "ir_phy_ss" / "report.json", tmp_path / "report.json")
    for net in ("VDD", "VSS"):
        (tmp_path / f"{net}.voltage.csv").write_text("node,value\nn1,0.63\n")
    code, lines = check(tmp_path)
    assert code == 1
    assert any(line.startswith("FAIL the check could run") and "no instance, terminal or voltage column" in line
               for line in lines)
