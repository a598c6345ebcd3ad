"""Common to the simulation tests: file lists, the simulator commands and a Verilator build like the sign-off's."""

import json
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from simulation import design_files  # noqa: E402

BENCH_TOP = "kokopu_pfp_tb"
MODELS = ["views/fakeregfile_128x64.sv", "tb/asap7_cells.sv", "tb/ddr5_phy_model.sv"]
INSIDE = "tb/kokopu_pfp_inside.sv"
BUILD_JOBS = 4


def bench():
    return json.loads((ROOT / "design.json").read_text())["bench"]


def bench_runs():
    """The plusargs of every run that the sign-off gives the bench, split into words."""
    return [shlex.split(run) for run in bench()["plusargs"]]


def bench_files(rtl=None, extra=()):
    """Models, the RTL (less the macro stubs) and the bench, with any file of rtl put in place of its namesake."""
    replaced = {path.name: path for path in rtl or []}
    design = [replaced.get(path.name, path) for path in design_files(ROOT / "design.json")]
    return [ROOT / name for name in MODELS] + design + [ROOT / name for name in bench()["files"]] + \
        [ROOT / name for name in extra]


def tool(variable, **settings):
    """The command that tools/tools.mk gives a variable, with make variables set on the command line."""
    rule = f"print:\n\t@echo $({variable})\n"
    command = ["make", "-s", "--no-print-directory", "-f", str(ROOT / "tools" / "tools.mk"), "-f", "-", "print"]
    command += [f"{name}={value}" for name, value in settings.items()]
    result = subprocess.run(command, input=rule, capture_output=True, text=True, check=False)
    words = shlex.split(result.stdout.strip())
    assert result.returncode == 0 and words, f"tools/tools.mk gives no {variable}: {result.stderr.strip()}"
    return words


def run(command, log, timeout=120):
    """Runs from the project's root into a log. A time-out is an error, never a pass."""
    with open(log, "w") as output:
        result = subprocess.run([str(word) for word in command], stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                timeout=timeout, check=False)
    return result.returncode, Path(log).read_text(errors="replace")


def simulate(files, top, plusargs, log, variable="SIMULATE", **settings):
    listing = Path(log).with_suffix(".f")
    listing.write_text("".join(f"{path}\n" for path in files))
    return run(tool(variable, **settings) + ["-f", listing, "--top", top, "--seed", "1", *plusargs], log)


def verilate(files, top, folder):
    """A Verilator binary built with the sign-off's options: random starts, and warnings that stop nothing."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "--build-jobs", str(BUILD_JOBS),
               "--Mdir", folder / "obj", "--top-module", top, "-o", "simulation", *files]
    code, log = run(command, folder / "build.log", timeout=600)
    assert code == 0, f"the Verilator build failed, see {folder / 'build.log'}:\n{log[-2000:]}"
    return folder / "obj" / "simulation"


def passed(code, text):
    """A bench run passes as the sign-off judges it: BENCH PASS, no BENCH FAIL, no failed assertion."""
    return (code == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
            and "assertion failed" not in text.lower())
