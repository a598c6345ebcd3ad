"""Each release's make target has a recipe that runs its own sign-off configuration and its own checks."""

import re
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent

TARGETS = {
    "signoff-2.2": ("$(CG22_CONFIG)", "checks"),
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


# Releases 2.3, 3.1 and 4.1 run an older release's recipe with folders and configurations of their own.
LATER = {
    "signoff": ("signoff-2.2", "R23_VARS", ["signoff/kokopu_pfp_2_3.toml"]),
    "signoff-3.1": ("signoff-3.0", "R31_VARS", ["signoff/kokopu_pfp_3_1.toml", "signoff/kokopu_pfp_3_1_write_phase.toml"]),
    "signoff-4.1": ("signoff-4.0", "R41_VARS", ["signoff/kokopu_pfp_4_1.toml", "signoff/kokopu_pfp_4_1_write_phase.toml"]),
}


@pytest.mark.parametrize("target", sorted(LATER))
def test_later_release_runs_its_own_configurations(target):
    older, variables, configs = LATER[target]
    text = (ROOT / "flow" / "release23.mk").read_text()
    lines = recipe(text, target)
    assert lines is not None, "%s has no recipe" % target
    assert "--no-print-directory %s $(%s)" % (older, variables) in lines
    definition = re.search(r"^%s := ((?:[^\n]*\\\n)*[^\n]*)" % variables, text, re.MULTILINE).group(1)
    if variables != "R23_VARS":
        definition += re.search(r"^R23_VARS := ((?:[^\n]*\\\n)*[^\n]*)", text, re.MULTILINE).group(1)
    for config in configs:
        assert config in definition
        assert (ROOT / config).is_file()
