"""The arc table must read a small model and report, and fail on a missing arc or a line it cannot read."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run(library, report=None, sdc=CASES / "arc_small_func.sdc"):
    command = [sys.executable, str(ROOT / "scripts" / "arc_table.py"), "--lib", str(library)]
    if report:
        command += ["--report", str(report), "--sdc", str(sdc)]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=60)
    return result.returncode, result.stdout + result.stderr


def edited(tmp_path, source, old, new):
    text = source.read_text()
    assert old in text
    copy = tmp_path / source.name
    copy.write_text(text.replace(old, new, 1))
    return copy


def test_small_case_gives_the_table():
    code, output = run(CASES / "arc_small_SS.lib", CASES / "arc_small_SS.rpt")
    assert code == 0, output
    assert "PASS" in output
    rows = output.split("* - ")
    assert any("host_wr_valid: 21.4" in row and "\n     - 0.0" in row for row in rows)
    assert any("host_rd_valid: 630.0" in row and "host_rd_valid: 650.0" in row and "-20.0" in row for row in rows)
    assert any("md_req_valid: 600.0" in row and "-24.2" in row for row in rows)
    assert any("ahb_hsel: 310.6" in row for row in rows)
    assert any("ahb_hreadyout: 620.0" in row and "-30.6" in row for row in rows)
    assert "   * - SS\n     - 388.8\n     - 16.5\n     - 57.0" in output


def test_model_without_clock_tree_path_fails(tmp_path):
    library = edited(tmp_path, CASES / "arc_small_SS.lib", "timing_type : max_clock_tree_path;", "timing_type : combinational;")
    code, output = run(library, CASES / "arc_small_SS.rpt")
    assert code == 1
    assert "no max_clock_tree_path at ref_clk" in output


def test_missing_hold_arc_fails(tmp_path):
    library = edited(tmp_path, CASES / "arc_small_SS.lib", "timing_type : hold_rising;", "timing_type : min_pulse_width;")
    code, output = run(library)
    assert code == 1
    assert "host_wr_valid hold_rising" in output


def test_missing_arc_on_a_bus_bit_fails(tmp_path):
    library = edited(tmp_path, CASES / "arc_small_SS.lib", 'timing_type : hold_rising;\n          rise_constraint(scalar) {\n            values("206");',
                     'timing_type : min_pulse_width;\n          rise_constraint(scalar) {\n            values("206");')
    code, output = run(library)
    assert code == 1
    assert "md_fill_addr[1] hold_rising" in output


def test_output_without_arc_fails(tmp_path):
    library = edited(tmp_path, CASES / "arc_small_SS.lib", 'related_pin : "hclk";\n        timing_type : rising_edge;',
                     'related_pin : "ref_clk";\n        timing_type : rising_edge;')
    code, output = run(library)
    assert code == 1
    assert "ahb_hreadyout rising_edge" in output


def test_unread_report_line_fails(tmp_path):
    report = edited(tmp_path, CASES / "arc_small_SS.rpt", "Startpoint: md_req_ready (input port clocked by clk)\n",
                    "Startpoint: md_req_ready (input port clocked by clk)\n[INFO EST-0332] estimates follow\n")
    code, output = run(CASES / "arc_small_SS.lib", report)
    assert code == 1
    assert "unread line: [INFO EST-0332]" in output


def test_message_between_paths_fails(tmp_path):
    report = edited(tmp_path, CASES / "arc_small_SS.rpt", "interface md input\n",
                    "interface md input\n[INFO EST-0332] estimates follow\n")
    code, output = run(CASES / "arc_small_SS.lib", report)
    assert code == 1
    assert "a line outside a path" in output


def test_missing_setup_figure_fails_and_is_not_zero(tmp_path):
    report = edited(tmp_path, CASES / "arc_small_SS.rpt", " -11.40 1140.40   library setup time\n", "")
    code, output = run(CASES / "arc_small_SS.lib", report)
    assert code == 1
    assert "lacks a figure" in output


def test_interface_without_path_fails(tmp_path):
    text = (CASES / "arc_small_SS.rpt").read_text()
    start = text.index("interface ahb output\n")
    report = tmp_path / "flat.rpt"
    report.write_text(text[:start] + "interface ahb output\nNo paths found.\n")
    code, output = run(CASES / "arc_small_SS.lib", report)
    assert code == 1
    assert "no path for the ahb outputs" in output


def test_unread_liberty_character_fails(tmp_path):
    library = edited(tmp_path, CASES / "arc_small_SS.lib", "capacitance : 0.7;", "capacitance @ 0.7;")
    code, output = run(library)
    assert code == 1
    assert "unread character" in output


def test_output_without_load_fails(tmp_path):
    sdc = edited(tmp_path, CASES / "arc_small_func.sdc", "set_load -pin_load 5.0000 [get_ports {md_req_valid}]\n", "")
    code, output = run(CASES / "arc_small_SS.lib", CASES / "arc_small_SS.rpt", sdc)
    assert code == 1
    assert "no load on md_req_valid" in output
