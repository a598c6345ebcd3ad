"""The bench runs that deposit values inside the block pass, and fail on the RTL faults they are written for."""

import pytest

from conftest import BENCH_TOP, INSIDE, ROOT, bench_files, passed, run, simulate, verilate

RUNS = ["counter_saturation", "east_word"]

# Each fault is one of the sign-off's surviving mutants, written into a copy of the RTL.
FAULTS = {
    "counter_wraps": ("error_log", "      end else if (sum[32]) begin\n", "      end else if (sum[32] && c != 1) begin\n",
                      "counter_saturation", "errors past the top: UNCORR_CW is 32, expected 4294967295"),
    "dropped_w_event_updates": ("metadata_cache", "assign m3_send = m3_valid & ~m3_replay & ~m3_error & ",
                                "assign m3_send = m3_valid & ~m3_replay & ", "east_word",
                                "the W event of an uncorrectable eastbound word sent 1 metadata updates"),
}


@pytest.fixture(scope="module")
def inside_binary(tmp_path_factory):
    return verilate(bench_files(extra=[INSIDE]), BENCH_TOP, tmp_path_factory.mktemp("inside"))


@pytest.mark.parametrize("name", RUNS)
def test_run_passes(name, tmp_path):
    code, log = simulate(bench_files(extra=[INSIDE]), BENCH_TOP, [f"+test={name}", "+period_ns=0.8888"],
                         tmp_path / f"{name}.log")
    assert passed(code, log), log[-3000:]


@pytest.mark.parametrize("name", RUNS)
def test_run_passes_in_verilator(name, inside_binary, tmp_path):
    code, log = run([inside_binary, "+verilator+seed+1", f"+test={name}", "+period_ns=0.8888"], tmp_path / f"{name}.log")
    assert passed(code, log), log[-3000:]


@pytest.mark.parametrize("name", RUNS)
def test_run_needs_the_deposits(name, tmp_path):
    code, log = simulate(bench_files(), BENCH_TOP, [f"+test={name}", "+period_ns=0.8888"], tmp_path / f"{name}.log")
    assert not passed(code, log)
    assert "needs tb/kokopu_pfp_inside.sv" in log


@pytest.mark.parametrize("fault", FAULTS)
def test_run_catches_fault(fault, tmp_path):
    module, old, new, name, message = FAULTS[fault]
    text = (ROOT / "rtl" / f"{module}.sv").read_text()
    assert text.count(old) == 1
    (tmp_path / f"{module}.sv").write_text(text.replace(old, new))
    code, log = simulate(bench_files([tmp_path / f"{module}.sv"], [INSIDE]), BENCH_TOP,
                         [f"+test={name}", "+period_ns=0.8888"], tmp_path / f"{name}.log")
    assert not passed(code, log)
    assert message in log
