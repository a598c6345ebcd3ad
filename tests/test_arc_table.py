"""The arc check must pass a model that is no less pessimistic than flat timing, and fail on any arc that is."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
MODEL = CASES / "timing_model_SS.lib"
FLAT = CASES / "timing_model_SS.rpt"
SDC = CASES / "timing_model_func.sdc"


def derated(tmp_path, model=MODEL):
    out = tmp_path / "derated_SS.lib"
    command = [sys.executable, str(ROOT / "scripts" / "derate_model.py"), "--model", str(model), "--sdc", str(SDC),
               "--guard", "1.5", "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    return out


def run(library, report=FLAT, sdc=SDC, extra=()):
    command = [sys.executable, str(ROOT / "scripts" / "arc_table.py"), "--lib", str(library)]
    if report:
        command += ["--report", str(report), "--sdc", str(sdc)]
    result = subprocess.run(command + list(extra), capture_output=True, text=True, check=False, timeout=60)
    return result.returncode, result.stdout + result.stderr


def edited(tmp_path, source, old, new, name=None):
    text = source.read_text()
    assert old in text
    copy = tmp_path / (name or source.name)
    copy.write_text(text.replace(old, new, 1))
    return copy


def test_derated_model_passes_and_gives_the_table(tmp_path):
    code, output = run(derated(tmp_path))
    assert code == 0, output
    assert "PASS SS: 26 arcs no less pessimistic than flat timing" in output
    assert "rst_n setup from ref_clk not compared" in output
    rows = output.split("* - ")
    assert any("host_wr_valid: 21.4" in row and "setup" in row and "\n     - 0.0" in row for row in rows)
    assert any("host_rd_valid: 652.5" in row and "host_rd_valid: 651.0" in row and "+1.5" in row for row in rows)
    assert any("host_rd_valid: 483.0" in row and "host_rd_valid: 484.5" in row and "+1.5" in row for row in rows)
    assert any("ahb (hclk)" in row and "ahb_hrdata: 169.5" in row and "ahb_hrdata: 171.0" in row for row in rows)
    assert "   * - SS\n     - 388.8\n     - 16.5\n     - 57.0" in output


def test_model_without_derates_fails(tmp_path):
    code, output = run(MODEL)
    assert code == 1
    assert "host_rd_valid clock to output, max from ref_clk at 5 fF is optimistic, model 620.00 ps against flat " \
           "651.00 ps" in output
    assert "16 faults against flat timing" in output


def test_one_optimistic_setup_fails(tmp_path):
    report = edited(tmp_path, FLAT, "md_fill_addr[1] ref_clk setup - 2.500", "md_fill_addr[1] ref_clk setup - 2.520")
    code, output = run(derated(tmp_path), report)
    assert code == 1
    assert "md_fill_addr[1] setup from ref_clk is optimistic" in output


def test_rounding_of_the_model_passes(tmp_path):
    report = edited(tmp_path, FLAT, "md_fill_addr[1] ref_clk setup - 2.500", "md_fill_addr[1] ref_clk setup - 2.505")
    code, output = run(derated(tmp_path), report)
    assert code == 0, output


def test_optimistic_hold_fails(tmp_path):
    report = edited(tmp_path, FLAT, "ahb_hsel hclk hold - 50.000", "ahb_hsel hclk hold - 50.200")
    code, output = run(derated(tmp_path), report)
    assert code == 1
    assert "ahb_hsel hold from hclk is optimistic" in output


def test_late_min_clock_to_output_fails(tmp_path):
    report = edited(tmp_path, FLAT, "md_req_valid ref_clk min_clock_to_output 0 456.000",
                    "md_req_valid ref_clk min_clock_to_output 0 452.000")
    code, output = run(derated(tmp_path), report)
    assert code == 1
    assert "md_req_valid clock to output, min from ref_clk at 0 fF is optimistic" in output


def test_worst_arc_far_from_flat_fails(tmp_path):
    report = edited(tmp_path, FLAT, "host_rd_valid ref_clk max_clock_to_output 5 651.000",
                    "host_rd_valid ref_clk max_clock_to_output 5 640.000")
    code, output = run(derated(tmp_path), report)
    assert code == 1
    assert "the worst clock to output, max of the host ports is 12.50 ps more pessimistic" in output


def test_arc_missing_from_flat_timing_fails(tmp_path):
    report = edited(tmp_path, FLAT, "ahb_hrdata ref_clk max_clock_to_output 0 651.000\n", "")
    code, output = run(derated(tmp_path), report)
    assert code == 1
    assert "ahb_hrdata clock to output, max from ref_clk at 0 fF is in the model and not in flat timing" in output


def test_arc_missing_from_model_fails(tmp_path):
    report = edited(tmp_path, FLAT, "ahb_hsel hclk hold - 50.000\n",
                    "ahb_hsel hclk hold - 50.000\nahb_hsel ref_clk setup - 100.000\n")
    code, output = run(derated(tmp_path), report)
    assert code == 1
    assert "ahb_hsel setup from ref_clk is in flat timing and not in the model" in output


def test_flat_timing_of_another_corner_fails(tmp_path):
    report = edited(tmp_path, FLAT, "corner SS", "corner FF")
    code, output = run(derated(tmp_path), report)
    assert code == 1
    assert "is of corner FF, and no model of that corner was given" in output


def test_unread_flat_line_fails(tmp_path):
    report = edited(tmp_path, FLAT, "ahb_hsel hclk hold - 50.000\n",
                    "ahb_hsel hclk hold - 50.000\n[INFO EST-0332] estimates follow\n")
    code, output = run(derated(tmp_path), report)
    assert code == 1
    assert "unread line: [INFO EST-0332]" in output


def test_input_figure_with_a_load_fails(tmp_path):
    report = edited(tmp_path, FLAT, "ahb_hsel hclk hold - 50.000", "ahb_hsel hclk hold 5 50.000")
    code, output = run(derated(tmp_path), report)
    assert code == 1
    assert "a hold figure with a load" in output


def test_figure_reported_twice_fails(tmp_path):
    report = edited(tmp_path, FLAT, "ahb_hsel hclk hold - 50.000\n",
                    "ahb_hsel hclk hold - 50.000\nahb_hsel hclk hold - 49.000\n")
    code, output = run(derated(tmp_path), report)
    assert code == 1
    assert "reported twice" in output


def test_missing_hold_arc_fails(tmp_path):
    library = edited(tmp_path, MODEL, "timing_type : hold_rising;", "timing_type : min_pulse_width;")
    code, output = run(library, report=None)
    assert code == 1
    assert "host_wr_valid hold_rising" in output


def test_missing_arc_on_a_bus_bit_fails(tmp_path):
    library = edited(tmp_path, MODEL, 'timing_type : hold_rising;\n          rise_constraint(scalar) {\n values("206");',
                     'timing_type : min_pulse_width;\n          rise_constraint(scalar) {\n values("206");')
    code, output = run(library, report=None)
    assert code == 1
    assert "md_fill_addr[1] hold_rising" in output


def test_arc_of_unknown_type_fails(tmp_path):
    library = edited(tmp_path, derated(tmp_path), 'timing_type : setup_rising;\n        rise_constraint(constraint_2x2) {\n'
                     ' values("-263.67', 'timing_type : removal_rising;\n        rise_constraint(constraint_2x2) {\n'
                     ' values("-263.67', name="unknown_SS.lib")
    code, output = run(library)
    assert code == 1
    assert "has a removal_rising arc, which this script does not compare" in output


def test_model_without_clock_tree_path_fails(tmp_path):
    library = edited(tmp_path, derated(tmp_path), "timing_type : max_clock_tree_path;",
                     "timing_type : min_clock_tree_path;", name="no_tree_SS.lib")
    code, output = run(library)
    assert code == 1
    assert "no max_clock_tree_path at ref_clk" in output


def test_unread_liberty_character_fails(tmp_path):
    library = edited(tmp_path, MODEL, "capacitance : 0.7;", "capacitance @ 0.7;")
    code, output = run(library, report=None)
    assert code == 1
    assert "unread character" in output


def test_output_without_load_fails(tmp_path):
    sdc = edited(tmp_path, SDC, "set_load -pin_load 5.0000 [get_ports {md_req_valid}]\n", "")
    code, output = run(derated(tmp_path), sdc=sdc)
    assert code == 1
    assert "the constraints set no load on md_req_valid" in output


def test_output_without_flat_figure_at_its_load_fails(tmp_path):
    sdc = edited(tmp_path, SDC, "set_load -pin_load 5.0000 [get_ports {md_req_valid}]",
                 "set_load -pin_load 2.0000 [get_ports {md_req_valid}]")
    code, output = run(derated(tmp_path), sdc=sdc)
    assert code == 1
    assert "no flat figure of md_req_valid at the load of the constraints" in output


def test_table_goes_into_the_document(tmp_path):
    document = tmp_path / "integration.rst"
    document.write_text("Timing\n======\n\n.. begin arc_table\n\nSTALE\n\n.. end arc_table\n\n"
                        ".. begin model_clock_table\n\nSTALE\n\n.. end model_clock_table\n")
    code, output = run(derated(tmp_path), extra=["--run", "the layout of commit 0000000", "--update", str(document)])
    assert code == 0, output
    text = document.read_text()
    assert "STALE" not in text
    assert ".. list-table:: Worst port arcs (ps), model against flat timing, the layout of commit 0000000" in text
    assert text.count("   * - SS\n") == 13
