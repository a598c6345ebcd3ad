"""The RTL assertions fire on a bad input, and stay quiet from random power-up states until the reset has acted."""

import pytest

from conftest import BENCH_TOP, ROOT, bench_files, bench_runs, passed, run, simulate, verilate

OVERFLOW_CASE = [ROOT / "tests" / "cases" / "metadata_port_overflow.sv", ROOT / "rtl" / "metadata_port.sv"]
OVERFLOW_TOP = "metadata_port_overflow"
RANDOM_STARTS = (1, 2, 3)


@pytest.fixture(scope="module")
def overflow_binary(tmp_path_factory):
    return verilate(OVERFLOW_CASE, OVERFLOW_TOP, tmp_path_factory.mktemp("overflow"))


def overflow(simulator, pushes, folder, request):
    log = folder / f"overflow_{pushes}.log"
    if simulator == "verilator":
        return run([request.getfixturevalue("overflow_binary"), f"+pushes={pushes}"], log)
    return simulate(OVERFLOW_CASE, OVERFLOW_TOP, [f"+pushes={pushes}"], log)


@pytest.mark.parametrize("simulator", ["simulator", "verilator"])
def test_overflow_fires(simulator, tmp_path, request):
    code, log = overflow(simulator, 10, tmp_path, request)
    assert code != 0
    failures = [line for line in log.splitlines() if "no_overflow" in line or "assertion failed" in line.lower()]
    assert any("assertion failed" in line.lower() for line in failures), log
    assert any("no_overflow" in line for line in failures), log


@pytest.mark.parametrize("simulator", ["simulator", "verilator"])
def test_full_queue_is_quiet(simulator, tmp_path, request):
    code, log = overflow(simulator, 9, tmp_path, request)
    assert code == 0, log
    assert "overflow case ran 9 pushes, 0 slots free" in log
    assert "assertion failed" not in log.lower()


@pytest.mark.parametrize("start", RANDOM_STARTS)
def test_random_start_is_clean(start, tmp_path):
    files = bench_files()
    for plusargs in bench_runs():
        name = "_".join(word.strip("+").replace("=", "-") for word in plusargs)
        code, log = simulate(files, BENCH_TOP, plusargs + ["+period_ns=0.8888"], tmp_path / f"{name}.log",
                             "SIMULATE_RANDOM_START", RANDOM_START=start)
        assert passed(code, log), f"{name} from random start {start}:\n{log[-2000:]}"


def test_random_start_is_clean_in_verilator(tmp_path):
    binary = verilate(bench_files(), BENCH_TOP, tmp_path / "build")
    for start in RANDOM_STARTS:
        for plusargs in bench_runs():
            name = "_".join(word.strip("+").replace("=", "-") for word in plusargs)
            code, log = run([binary, f"+verilator+seed+{start}", "+verilator+rand+reset+2", *plusargs,
                             "+period_ns=0.8888"], tmp_path / f"{name}_{start}.log")
            assert passed(code, log), f"{name} from random start {start}:\n{log[-2000:]}"


def test_random_start_fires_without_the_reset_flag(tmp_path):
    """With the disable condition as it was (reset alone), start 3 fires in the first cycle."""
    rtl = []
    for name in ("op_queue", "metadata_cache", "metadata_port", "return_buffer"):
        text = (ROOT / "rtl" / f"{name}.sv").read_text()
        assert " || !reset_done)" in text
        (tmp_path / f"{name}.sv").write_text(text.replace(" || !reset_done)", ")"))
        rtl.append(tmp_path / f"{name}.sv")
    code, log = simulate(bench_files(rtl), BENCH_TOP, ["+test=ahb", "+period_ns=0.8888"], tmp_path / "ahb.log",
                         "SIMULATE_RANDOM_START", RANDOM_START=3)
    assert code != 0
    assert "assertion failed" in log.lower()
