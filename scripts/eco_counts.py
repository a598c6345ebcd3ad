#!/usr/bin/env python3
"""The functional ECO's own counts of added and removed cells and rerouted nets, held against a configuration's goals."""

import argparse
import json
import sys
import tomllib
from pathlib import Path


def lines(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]


def counts(build):
    build = Path(build)
    changes = [line.split("\t") for line in lines(build / "plan" / "changes.tsv")]
    plan = json.loads((build / "plan" / "plan.json").read_text())
    if "spares_used" in plan:
        return metal_only_counts(build, changes, plan)
    planned = {fields[1] for fields in changes if fields[0] == "add"}
    removed_logic = set(json.loads((build / "plan" / "plan.json").read_text())["removed_logic"])
    if not removed_logic <= {fields[1] for fields in changes if fields[0] == "remove"}:
        raise SystemExit("eco_counts: the plan's removed logic is not in its changes")
    repair_added = set(lines(build / "repair_cells.txt"))
    repair_removed = set(lines(build / "repair_removed.txt"))
    if not repair_removed <= planned:
        raise SystemExit("eco_counts: the repair took out cells that the plan did not add")
    return {
        "cells_added": len(planned - repair_removed) + len(repair_added),
        "cells_removed": len(removed_logic),
        "cells_moved": 0,
        "nets_rerouted": len(lines(build / "route_nets.txt")) + len(lines(build / "plan" / "removed_nets.txt")),
    }


def metal_only_counts(build, changes, plan):
    """A spare-cell plan holds new nets and connections alone, and routes the nets whose pins change."""
    kinds = {fields[0] for fields in changes}
    if not kinds <= {"net", "connect"}:
        raise SystemExit(f"eco_counts: a metal-only plan holds {sorted(kinds - {'net', 'connect'})} lines")
    for figure in ("cells_added", "cells_removed", "cells_moved", "cells_resized"):
        if plan.get(figure) != 0:
            raise SystemExit(f"eco_counts: the plan gives {figure} {plan.get(figure)}")
    return {
        "cells_added": 0,
        "cells_removed": 0,
        "cells_resized": 0,
        "cells_moved": 0,
        "nets_rerouted": len(lines(build / "route_nets.txt")),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the ECO's build folder")
    parser.add_argument("--check", help="a configuration whose goals must equal the counts")
    args = parser.parse_args()
    found = counts(args.build)
    for figure, value in found.items():
        print(f"{figure} {value}")
    if not args.check:
        return 0
    goals = {goal["figure"]: goal.get("max") for goal in tomllib.loads(Path(args.check).read_text()).get("goal", [])}
    failed = 0
    for figure, value in found.items():
        if goals.get(figure) != value:
            print(f"FAIL {args.check}: goal {figure} is {goals.get(figure)}, the ECO's count is {value}")
            failed += 1
    print("eco counts: FAIL" if failed else "eco counts: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
