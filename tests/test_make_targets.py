"""Each release's make target has a recipe that runs its own sign-off configuration and its own checks."""

import re
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent

TARGETS = {
    "signoff": ("$(CG22_CONFIG)", "checks"),
    "signoff-2.1": ("$(ECO21_CONFIG)", "checks-2.1"),
    "signoff-2.0": ("$(GRADE_CONFIG)", "checks-2.0"),
    "signoff-1.3": ("$(ECO3_CONFIG)", "checks-1.3"),
    "signoff-1.2": ("$(ECO2_CONFIG)", "checks-1.2"),
    "signoff-1.1": ("$(ECO_CONFIG)", "checks-1.1"),
    "signoff-1.0": ("$(CONFIG)", "checks-1.0"),
}


def recipe(text, target):
    """The recipe lines of a rule, or None where the target has no rule with one."""
    found = re.search(r"^%s:[^\n]*\n((?:\t[^\n]*\n)+)" % re.escape(target), text, re.MULTILINE)
    return found.group(1) if found else None


@pytest.mark.parametrize("target", sorted(TARGETS))
def test_target_runs_its_configuration_and_checks(target):
    config, checks = TARGETS[target]
    lines = recipe((ROOT / "Makefile").read_text(), target)
    assert lines is not None, "%s has no recipe" % target
    assert "signoff run %s" % config in lines
    assert re.search(r"--no-print-directory %s \|\|" % re.escape(checks), lines)


def test_a_target_without_a_recipe_is_caught():
    text = (ROOT / "Makefile").read_text()
    broken = re.sub(r"^(signoff-1\.0:[^\n]*\n)(?:\t[^\n]*\n)+", r"\1", text, flags=re.MULTILINE)
    assert broken != text
    assert recipe(broken, "signoff-1.0") is None
