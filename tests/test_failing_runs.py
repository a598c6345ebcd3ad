import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "failing_runs"
SCRIPT = ROOT / "scripts" / "failing_runs.py"
SIMULATOR = f"{sys.executable} {CASE / 'simulator.py'}"


def run(tmp_path, *runs, design=CASE / "design.json"):
    out = tmp_path / "failures.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--design", str(design), "--runs", *runs,
                             "--work", str(tmp_path / "work"), "--out", str(out), "--simulator", SIMULATOR],
                            capture_output=True, text=True, cwd=ROOT)
    return result, out.read_text() if out.exists() else ""


def test_runs_that_fail_pass_the_check(tmp_path):
    result, text = run(tmp_path, "ack_hold_command", "ack_hold_inject")
    assert result.returncode == 0, result.stdout + result.stderr
    assert text.splitlines() == [
        "ack_hold_command: fails: ERROR cycle 120: ack_hold_command: 1 flips counted after the reset, expected 0",
        "ack_hold_inject: fails: ERROR cycle 120: ack_hold_inject: 1 flips counted after the reset, expected 0"]
    assert (tmp_path / "work" / "ack_hold_inject.log").is_file()


def test_a_run_that_passes_fails_the_check(tmp_path):
    result, text = run(tmp_path, "ack_hold_command", "runs_and_passes")
    assert result.returncode == 1
    assert "runs_and_passes: PASSES" in text
    assert "1 of 2 runs fail as required" in result.stdout


def test_a_run_without_verdict_fails_the_check(tmp_path):
    result, text = run(tmp_path, "build_crash")
    assert result.returncode == 1
    assert text.startswith("build_crash: no verdict")


def test_a_missing_file_fails_the_check(tmp_path):
    design = tmp_path / "design.json"
    design.write_text((CASE / "design.json").read_text().replace("rtl/reset_sync.sv", "rtl/no_such_file.sv"))
    result, text = run(tmp_path, "ack_hold_command", design=design)
    assert result.returncode == 1
    assert "no_such_file.sv" in result.stderr
    assert text == ""


def passing(tmp_path, *runs):
    out = tmp_path / "figures.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--design", str(CASE / "design.json"), "--runs", *runs,
                             "--plusargs", "+allow_fills", "--passing", "--figure", "md_fills_warm", "--above", "0",
                             "--work", str(tmp_path / "work"), "--out", str(out), "--simulator", SIMULATOR],
                            capture_output=True, text=True, cwd=ROOT)
    return result, out.read_text() if out.exists() else ""


def test_a_passing_run_with_its_figure_passes(tmp_path):
    result, text = passing(tmp_path, "figure_and_pass")
    assert result.returncode == 0, result.stdout + result.stderr
    assert text == "figure_and_pass: passes with md_fills_warm 696\n"


def test_a_passing_run_without_its_figure_or_a_failing_run_fails(tmp_path):
    result, text = passing(tmp_path, "runs_and_passes", "figure_but_fails")
    assert result.returncode == 1
    lines = text.splitlines()
    assert lines[0].startswith("runs_and_passes: pass, md_fills_warm not printed")
    assert lines[1].startswith("figure_but_fails: fail, md_fills_warm 696")


def plain(tmp_path, *runs, extra=()):
    out = tmp_path / "passes.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--design", str(CASE / "design.json"), "--runs", *runs,
                             "--passing", *(["--extra", *extra] if extra else []),
                             "--work", str(tmp_path / "work"), "--out", str(out), "--simulator", SIMULATOR],
                            capture_output=True, text=True, cwd=ROOT)
    return result, out.read_text() if out.exists() else ""


def test_passing_without_a_figure_needs_the_bench_pass(tmp_path):
    result, text = plain(tmp_path, "runs_and_passes")
    assert result.returncode == 0, result.stdout + result.stderr
    assert text == "runs_and_passes: passes\n"
    (tmp_path / "failing").mkdir()
    result, text = plain(tmp_path / "failing", "figure_but_fails", "build_crash")
    assert result.returncode == 1
    lines = text.splitlines()
    assert lines[0].startswith("figure_but_fails: fail, needs a pass")
    assert lines[1].startswith("build_crash: none, needs a pass")


def test_an_extra_bench_file_is_compiled_and_must_exist(tmp_path):
    result, _ = plain(tmp_path, "runs_and_passes", extra=["tb/kokopu_pfp_tb.sv"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "tb/kokopu_pfp_tb.sv" in (tmp_path / "work" / "files.f").read_text().splitlines()[-1]
    (tmp_path / "missing").mkdir()
    result, text = plain(tmp_path / "missing", "runs_and_passes", extra=["tb/no_such_check.sv"])
    assert result.returncode == 1
    assert "no_such_check.sv" in result.stderr and text == ""
