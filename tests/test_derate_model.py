"""The model's delay arcs must take the constraints' derates and the guard, and nothing else may change."""

import math
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
MODEL = CASES / "timing_model_SS.lib"
SDC = CASES / "timing_model_func.sdc"

sys.path.insert(0, str(ROOT / "scripts"))

import liberty  # noqa: E402


def run(tmp_path, model=MODEL, sdc=(SDC,), guard="1.5", more=()):
    out = tmp_path / "out_SS.lib"
    command = [sys.executable, str(ROOT / "scripts" / "derate_model.py"), "--model", str(model),
               "--sdc", *[str(path) for path in sdc], "--guard", guard, *more, "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=60)
    return result.returncode, result.stdout + result.stderr, out


def edited(tmp_path, source, old, new):
    text = source.read_text()
    assert old in text
    copy = tmp_path / ("edited_" + source.name)
    copy.write_text(text.replace(old, new, 1))
    return copy


def tables(path):
    """{(pin, related pin, early, table kind): [values]} of every timing table of a model."""
    found = {}
    cell = liberty.read(path).find("cell")[0]
    pins = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
    for pin in pins:
        for timing in pin.find("timing"):
            for table in timing.groups:
                key = (pin.args[0], timing.attributes.get("related_pin"), timing.attributes.get("timing_type"),
                       "sdf_cond" in timing.attributes, table.kind)
                found[key] = [value for row in table.complex["values"] for value in liberty.numbers(row)]
    return found


def test_delay_arcs_are_derated_and_the_rest_is_kept(tmp_path):
    code, output, out = run(tmp_path)
    assert code == 0, output
    assert "10 delay tables scaled by 1.05 late and 0.95 early, guard 1.5 ps" in output
    before, after = tables(MODEL), tables(out)
    assert before.keys() == after.keys()
    for key, values in before.items():
        pin, related, kind, early, table = key
        if kind == "rising_edge" and table in ("cell_rise", "cell_fall"):
            if early:
                expected = [math.floor((value * 0.95 - 1.5) * 100 + 1e-6) / 100 for value in values]
            else:
                expected = [math.ceil((value * 1.05 + 1.5) * 100 - 1e-6) / 100 for value in values]
            assert after[key] == expected, key
        else:
            assert after[key] == values, key
    assert after[("host_rd_valid", "ref_clk", "rising_edge", False, "cell_rise")] == [631.5, 673.5, 642.0, 684.0]
    assert after[("host_rd_valid", "ref_clk", "rising_edge", True, "cell_fall")] == [464.0, 502.0, 473.5, 511.5]


def test_only_the_delay_values_change(tmp_path):
    code, output, out = run(tmp_path)
    assert code == 0, output
    written = out.read_text().splitlines()
    assert written[0].startswith("/* Written by scripts/derate_model.py from ")
    assert "(late 1.05, early 0.95) and moved 1.5 ps away from flat timing." in written[0]
    source = MODEL.read_text().splitlines()
    assert len(written) == len(source) + 1
    changed = [(old, new) for old, new in zip(source, written[1:]) if old != new]
    assert len(changed) == 20
    assert all(re.fullmatch(r' (values\()?"[-\d.,]+"(,\\|\);)', new) for old, new in changed)


def test_constraints_without_early_derate_fail(tmp_path):
    sdc = edited(tmp_path, SDC, "set_timing_derate -early 0.95\n", "")
    code, output, out = run(tmp_path, sdc=(sdc,))
    assert code == 1
    assert "no design-wide early derate" in output
    assert not out.exists()


def test_derate_limited_to_cells_fails(tmp_path):
    sdc = edited(tmp_path, SDC, "set_timing_derate -late 1.05", "set_timing_derate -late 1.05 -cell_delay")
    code, output, _ = run(tmp_path, sdc=(sdc,))
    assert code == 1
    assert "cannot scale whole arcs by 'set_timing_derate -late 1.05 -cell_delay'" in output


def test_two_late_derates_fail(tmp_path):
    second = tmp_path / "second.sdc"
    second.write_text("set_timing_derate -late 1.08\n")
    code, output, _ = run(tmp_path, sdc=(SDC, second))
    assert code == 1
    assert "a late derate of 1.08, after 1.05" in output


def test_derate_by_variable_fails(tmp_path):
    sdc = edited(tmp_path, SDC, "set_timing_derate -late 1.05", "set_timing_derate -late $late_derate")
    code, output, _ = run(tmp_path, sdc=(sdc,))
    assert code == 1
    assert "the derate $late_derate is no number" in output


def test_output_arc_without_early_partner_fails(tmp_path):
    model = edited(tmp_path, MODEL, '        timing_type : rising_edge;\n        sdf_cond : "1\'b1";\n',
                   "        timing_type : rising_edge;\n")
    code, output, _ = run(tmp_path, model=model)
    assert code == 1
    assert "pin host_rd_valid has 0 early and 2 late rising_edge arcs from ref_clk, not one of each" in output


def test_unknown_arc_type_fails(tmp_path):
    model = edited(tmp_path, MODEL, "timing_type : min_pulse_width;", "timing_type : three_state_enable;")
    code, output, _ = run(tmp_path, model=model)
    assert code == 1
    assert "pin ref_clk has a three_state_enable arc, which this script does not know" in output


def test_unread_model_fails(tmp_path):
    model = edited(tmp_path, MODEL, "capacitance : 0.7;", "capacitance @ 0.7;")
    code, output, _ = run(tmp_path, model=model)
    assert code == 1
    assert "unread character" in output


def test_spans_point_at_the_values_in_the_text():
    text = MODEL.read_text()
    library = liberty.parse(text, str(MODEL))
    pin = [pin for pin in library.find("cell")[0].find("pin") if pin.args[0] == "host_rd_valid"][0]
    table = pin.find("timing")[1].find("cell_fall")[0]
    start, end = table.spans["values"]
    assert text[start:end] == '("590,630",\\\n "600,640")'


def test_check_guard_raises_setup_and_hold_alone(tmp_path):
    plain_code, plain_output, plain_out = run(tmp_path)
    assert plain_code == 0, plain_output
    plain = tables(plain_out)
    (tmp_path / "guarded").mkdir()
    code, output, out = run(tmp_path / "guarded", more=("--check-guard", "2.5"))
    assert code == 0, output
    assert "setup and hold requirements raised 2.5 ps" in out.read_text().splitlines()[0]
    after = tables(out)
    raised = 0
    for key, values in plain.items():
        kind = key[2]
        if kind.startswith("setup_") or kind.startswith("hold_"):
            assert after[key] == [math.ceil((value + 2.5) * 100 - 1e-6) / 100 for value in values], key
            raised += 1
        else:
            assert after[key] == values, key
    assert raised > 0
