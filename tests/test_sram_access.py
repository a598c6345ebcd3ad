"""The SRAM clock gating estimate on small saved runs and Liberty files, and its failures on bad ones."""

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def estimate(tmp_path, **changed):
    inputs = {"log": CASES / "sram_access_workload.log", "record": CASES / "sram_access_record.txt",
              "reference": CASES / "sram_access_report.json", "macro_lib": CASES / "sram_access_macro.lib",
              "gate_lib": CASES / "sram_access_gate.lib"}
    for name, text in changed.items():
        path = tmp_path / inputs[name].name
        path.write_text(text(inputs[name].read_text()))
        inputs[name] = path
    out = tmp_path / "sram_access.json"
    command = [sys.executable, str(ROOT / "scripts" / "sram_access.py"), "--log", str(inputs["log"]),
               "--record", str(inputs["record"]), "--reference", str(inputs["reference"]),
               "--macro-lib", str(inputs["macro_lib"]), "--macro-cell", "small_regfile",
               "--gate-lib", str(inputs["gate_lib"]), "--gate-cell", "SMALL_ICG", "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=60)
    results = json.loads(out.read_text()) if out.exists() else None
    return result.returncode, result.stdout, results


def test_small_run_gives_the_hand_worked_figures(tmp_path):
    code, text, results = estimate(tmp_path)
    assert code == 0, text
    assert "sram access: PASS, 0 items failed" in text

    # 6 edges in the 6 ns window; rclk 1.5 pJ and wclk 3 pJ a cycle
    ports = {(row["macro"], row["port"]): row for row in results["ports"]}
    first = ports["u_write_queue.g_data[0].u_data", "read"]
    assert (first["enabled_cycles"], first["window_cycles"]) == (2, 6)
    assert first["removed_mw"] == pytest.approx(1.0)
    assert ports["u_write_queue.g_data[0].u_data", "write"]["removed_mw"] == pytest.approx(3.0)
    assert ports["u_metadata_cache.g_way[3].u_data", "write"]["removed_mw"] == pytest.approx(1.5)
    assert ports["u_metadata_cache.g_way[3].u_data", "read"]["removed_mw"] == pytest.approx(0.0)

    groups = {(row["group"], row["port"]): row for row in results["groups"]}
    assert groups["write queue data", "read"]["duty"] == pytest.approx(44 / 48)
    assert groups["metadata data", "write"]["removed_mw"] == pytest.approx(10.5)

    # Gates: 1.15 fJ enabled (0.6 on CLK, 0.55 on GCLK at 20 ps and 25 fF), 0.2 fJ disabled, 20 nW leakage,
    # over 101 enabled and 103 disabled port cycles
    assert results["inputs"]["gate_enabled_cycle_pj"] == pytest.approx(1.15e-3)
    assert results["inputs"]["gate_disabled_cycle_pj"] == pytest.approx(0.2e-3)
    gates = (101 * 1.15e-3 + 103 * 0.2e-3) / 6.0 + 34 * 20e-6
    assert results["power"]["removed_mw"] == pytest.approx(50.5)
    assert results["power"]["gates_mw"] == pytest.approx(gates)
    assert results["power"]["predicted_mw"] == pytest.approx(100.0 - 50.5 + gates)


def test_log_without_power_window_fails(tmp_path):
    code, text, _ = estimate(tmp_path, log=lambda text: text.replace("FIGURE power_", "FIGURE old_"))
    assert code == 1
    assert "FAIL the estimate could be made: FIGURE power_from_ns printed 0 times" in text


def test_failing_run_fails(tmp_path):
    code, text, _ = estimate(tmp_path, log=lambda text: text.replace("BENCH PASS", "BENCH FAIL 1 errors, first at: x"))
    assert code == 1
    assert "did not end in BENCH PASS" in text


def test_liberty_without_clock_energy_fails(tmp_path):
    def without_rclk_energy(text):
        start = text.index("pin(rclk)")
        return text[:start] + text[start:].replace("internal_power()", "timing_dummy()", 1)

    code, text, _ = estimate(tmp_path, macro_lib=without_rclk_energy)
    assert code == 1
    assert "pin rclk of small_regfile has no internal_power" in text


def test_unreadable_liberty_fails(tmp_path):
    code, text, _ = estimate(tmp_path, gate_lib=lambda text: text.replace('values ("0.1");', 'values ("0.1"); }', 1))
    assert code == 1
    assert "FAIL the estimate could be made" in text


def test_unknown_enable_in_window_fails(tmp_path):
    def unknown(text):
        return text.replace("4.500 11111111111111110", "4.500 1111111111111111x")

    code, text, _ = estimate(tmp_path, record=unknown)
    assert code == 1
    assert "read enable of u_write_queue.g_data[0].u_data is unknown at 1 edges" in text


def test_record_missing_a_macro_fails(tmp_path):
    code, text, _ = estimate(tmp_path, record=lambda text: text.replace("macro 8 u_write_queue.u_address\n", ""))
    assert code == 1
    assert "names macros" in text


def test_window_other_than_the_reference_fails(tmp_path):
    code, text, results = estimate(tmp_path, reference=lambda text: text.replace('"bench_power_to_ns": 8.0',
                                                                                 '"bench_power_to_ns": 9.0'))
    assert code == 1
    assert "FAIL the window span is the reference's" in text
    assert results["power"]["removed_mw"] == pytest.approx(50.5)


def test_base_without_its_power_fails(tmp_path):
    base = tmp_path / "base.json"
    base.write_text(json.dumps({"ports": [], "inputs": {"window_ns": 6.0}}))
    command = [sys.executable, str(ROOT / "scripts" / "sram_access.py"), "--log", str(CASES / "sram_access_workload.log"),
               "--record", str(CASES / "sram_access_record.txt"), "--macro-lib", str(CASES / "sram_access_macro.lib"),
               "--macro-cell", "small_regfile", "--gate-lib", str(CASES / "sram_access_gate.lib"),
               "--gate-cell", "SMALL_ICG", "--span", "run", "--base", str(base)]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=60)
    assert result.returncode == 1
    assert "FAIL the estimate could be made: --base needs --base-mw and --span run" in result.stdout
