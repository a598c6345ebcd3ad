import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "eco3_counts"
SCRIPT = ROOT / "scripts" / "eco_counts.py"


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True)


def config(path, added, removed, rerouted):
    goals = "".join(f'[[goal]]\nfigure = "{figure}"\nmax = {value}\n\n' for figure, value in
                    (("cells_moved", 0), ("cells_added", added), ("cells_removed", removed),
                     ("nets_rerouted", rerouted)))
    path.write_text(goals)
    return path


def test_counts_of_the_case():
    result = run("--build", str(CASE))
    assert result.returncode == 0
    assert result.stdout.split("\n")[:4] == ["cells_added 4", "cells_removed 1", "cells_moved 0", "nets_rerouted 4"]


def test_goals_that_match_pass_and_others_fail(tmp_path):
    assert run("--build", str(CASE), "--check", str(config(tmp_path / "good.toml", 4, 1, 4))).returncode == 0
    result = run("--build", str(CASE), "--check", str(config(tmp_path / "bad.toml", 4, 1, 5)))
    assert result.returncode == 1
    assert "goal nets_rerouted is 5, the ECO's count is 4" in result.stdout


def test_a_repair_that_removed_an_unplanned_cell_fails(tmp_path):
    build = tmp_path / "build"
    shutil.copytree(CASE, build)
    (build / "repair_removed.txt").write_text("_999_\n")
    result = run("--build", str(build))
    assert result.returncode != 0
    assert "did not add" in result.stderr


METAL_ONLY = ROOT / "tests" / "cases" / "eco21_counts"


def test_metal_only_plan_counts_its_routed_nets(tmp_path):
    result = run("--build", str(METAL_ONLY))
    assert result.returncode == 0
    assert result.stdout.split("\n")[:5] == ["cells_added 0", "cells_removed 0", "cells_resized 0", "cells_moved 0",
                                            "nets_rerouted 5"]
    good = tmp_path / "good.toml"
    good.write_text("".join(f'[[goal]]\nfigure = "{figure}"\nmax = {value}\n\n' for figure, value in
                            (("cells_added", 0), ("cells_removed", 0), ("cells_resized", 0), ("cells_moved", 0),
                             ("nets_rerouted", 5))))
    assert run("--build", str(METAL_ONLY), "--check", str(good)).returncode == 0


def test_metal_only_plan_with_a_new_cell_fails(tmp_path):
    build = tmp_path / "build"
    shutil.copytree(METAL_ONLY, build)
    changes = build / "plan" / "changes.tsv"
    changes.write_text(changes.read_text() + "add\teco21_new\tINVx1_ASAP7_75t_L\t0\t0\tN\n")
    result = run("--build", str(build))
    assert result.returncode != 0
    assert "metal-only plan holds ['add']" in result.stderr
