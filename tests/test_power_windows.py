"""The power window measurement must pass a release whose gated SRAM clocks rest when idle, and fail where they do not."""

import csv
import subprocess
import sys
from pathlib import Path

import pytest

import power_windows
from simulation import CheckError

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

SCOPE = ["power_window_top", "bench", "dut"]


# Parasitics of the two small netlists, written by each test so that no SPEF is committed
SPEF = """*SPEF "IEEE 1481-1998"
*DESIGN "power_small"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*D_NET clk 1.2
*CONN
*P clk I
*I {input} I
*I out_q\\$_DFF_P_:CLK I
*CAP
1 clk 0.4
2 {input} 0.4
3 out_q\\$_DFF_P_:CLK 0.4
*RES
1 clk {input} 0.02
2 clk out_q\\$_DFF_P_:CLK 0.02
*END

*D_NET sram_clk 1.5
*CONN
*I {output} O
*I u_ram\\.u_macro:rclk I
*I u_ram\\.u_macro:wclk I
*CAP
1 {output} 0.5
2 u_ram\\.u_macro:rclk 0.5
3 u_ram\\.u_macro:wclk 0.5
*RES
1 {output} u_ram\\.u_macro:rclk 0.03
2 {output} u_ram\\.u_macro:wclk 0.03
*END
"""
SRAM_CLOCK_DRIVER = {"free": ("sram_clock_buffer:A", "sram_clock_buffer:Y"), "gated": ("sram_gate:CLK", "sram_gate:GCLK")}


def release(tmp_path, name, kind):
    spef = tmp_path / f"power_small_{kind}.spef"
    driver_input, driver_output = SRAM_CLOCK_DRIVER[kind]
    spef.write_text(SPEF.format(input=driver_input, output=driver_output))
    return ["--release", name, str(CASES / f"power_small_{kind}.v"), str(spef), str(CASES / "power_small_design.json")]


def measure(tmp_path, *options, windows=(("busy", "+test=busy", "busy_from_ns", "busy_to_ns"),
                                         ("idle", "+test=busy", "idle_from_ns", "idle_to_ns"))):
    command = [sys.executable, str(ROOT / "scripts" / "power_windows.py"), *release(tmp_path, "free", "free"),
               *release(tmp_path, "gated", "gated"), "--limits", str(CASES / "power_small.limits.toml"),
               "--sdc", str(CASES / "power_small.sdc"), "--work", str(tmp_path / "work"),
               "--out", str(tmp_path / "power.tsv"), "--jobs", "2", *options]
    for window in windows:
        command += ["--window", *window]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=600, cwd=ROOT)
    return result.returncode, result.stdout.splitlines()


def table(tmp_path):
    with open(tmp_path / "power.tsv", newline="") as handle:
        return {(row["release"], row["window"]): row for row in csv.DictReader(handle, delimiter="\t")}


def test_gated_release_passes(tmp_path):
    code, lines = measure(tmp_path, "--reference-report", str(CASES / "power_report.json"),
                          "--reference-release", "free", "--reference-window", "busy",
                          "--idle-windows", "idle", "--base", "free", "--gated", "gated")
    assert code == 0, lines
    assert any(line.startswith("PASS release free busy: ") and "against the sign-off's 8.42 mW" in line
               for line in lines)
    assert "PASS idle: the SRAM clock pins of release gated make no transition" in lines
    rows = table(tmp_path)
    assert int(rows[("gated", "idle")]["sram_clock_transitions"]) == 0
    assert int(rows[("free", "idle")]["sram_clock_transitions"]) == 1600
    assert float(rows[("free", "busy")]["macro_addition_mw"]) == pytest.approx(1.8)
    assert int(rows[("free", "busy")]["unannotated_pins"]) == 0


def test_free_running_release_fails_as_gated(tmp_path):
    code, lines = measure(tmp_path, "--idle-windows", "idle", "--base", "gated", "--gated", "free")
    assert code == 1
    assert any(line.startswith("FAIL idle: release free draws") for line in lines)
    assert "FAIL idle: the SRAM clock pins of release free make no transition: 1600 transitions on 2 pins, " \
        "such as u_ram.u_macro/rclk 800, u_ram.u_macro/wclk 800" in lines


def test_far_reference_fails(tmp_path):
    code, lines = measure(tmp_path, "--reference-report", str(CASES / "power_report.json"),
                          "--reference-release", "gated", "--reference-window", "idle")
    assert code == 1
    assert any(line.startswith("FAIL release gated idle: ") and "is outside 5%" in line for line in lines)


def test_missing_figure_fails(tmp_path):
    code, lines = measure(tmp_path, windows=[("nap", "+test=busy", "idle_from_ns", "nap_to_ns")])
    assert code == 1
    assert any(line.startswith("FAIL the measurement could run: ") and "prints no FIGURE nap_to_ns" in line
               for line in lines)


def test_failing_bench_fails(tmp_path):
    code, lines = measure(tmp_path, windows=[("busy", "+test=broken", "busy_from_ns", "busy_to_ns")])
    assert code == 1
    assert any(line.startswith("FAIL the measurement could run: the bench failed") for line in lines)


def test_window_is_the_end_trace_less_the_start_trace(tmp_path):
    duration, sram, nets = power_windows.write_window(CASES / "power_start.saif", CASES / "power_end.saif", SCOPE,
                                                      tmp_path / "window.saif", ["u_ram.u_macro"])
    assert (duration, nets) == (600, 4)
    assert sram == {("u_ram.u_macro", "rclk"): 12, ("u_ram.u_macro", "wclk"): 0}
    text = (tmp_path / "window.saif").read_text()
    assert "(DURATION 600)" in text
    assert "(clk (T0 300) (T1 300) (TZ 0) (TX 0) (TB 0) (TC 12))" in text
    assert "(data\\[0\\] (T0 450) (T1 150) (TZ 0) (TX 0) (TB 0) (TC 3))" in text
    assert "from_ns" not in text


def test_unparsed_trace_line_fails(tmp_path):
    with pytest.raises(CheckError, match="line 20 is not understood"):
        power_windows.write_window(CASES / "power_start.saif", CASES / "power_end_unparsed.saif", SCOPE,
                                   tmp_path / "window.saif", ["u_ram.u_macro"])


def test_power_log_without_annotation_fails():
    text = (CASES / "power_no_annotation.log").read_text()
    with pytest.raises(CheckError, match="no activity annotation counts"):
        power_windows.read_power(text, "power_no_annotation.log", ["fakeregfile_128x64"])
