#!/usr/bin/env python3
"""Checks the spare cell pool of a layout and writes its hand-off list."""

import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

from check_floorplan import Results, kind, read_def, read_settings

TIE_OUTPUTS = {"H", "L"}


def read_lef_pins(paths):
    """Signal pin directions of every macro in the LEF files."""
    pins = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return pins


def read_spec_table(path):
    """Per-cluster and total counts from the list-table headed Cell, Per cluster, Total."""
    rows = []
    for line in Path(path).read_text().splitlines():
        first = re.match(r"\s*\* - (.*)$", line)
        other = re.match(r"\s+- (.*)$", line)
        if first:
            rows.append([first[1].strip()])
        elif other and rows:
            rows[-1].append(other[1].strip())
        elif line.strip() and not line.startswith(" "):
            if rows and [c.lower() for c in rows[0][:3]] == ["cell", "per cluster", "total"]:
                break
            rows = []
    if not rows or [c.lower() for c in rows[0][:3]] != ["cell", "per cluster", "total"]:
        raise ValueError(f"{path} has no table headed Cell, Per cluster, Total")
    table = {}
    for row in rows[1:]:
        table[row[0].strip("`")] = (int(row[1]), int(row[2]))
    return table


def expected_spares(settings):
    """Names and masters of every spare cell that the settings place, cluster by cluster."""
    grid = [int(v) for v in settings["spare_grid"]]
    units = settings.get("spare_units", [])
    clusters = grid[0] * grid[1] + sum(int(count) for count in units[1::2])
    high_tie, low_tie = settings["spare_tie_cells"]
    cells = settings["spare_cells"]
    expected = {}
    for cluster in range(clusters):
        prefix = f"spare_{cluster:02d}"
        expected[f"{prefix}_tie_high"] = (high_tie, cluster)
        expected[f"{prefix}_tie_low"] = (low_tie, cluster)
        for master, count in zip(cells[0::2], cells[1::2]):
            for k in range(int(count)):
                expected[f"{prefix}_{master.split('_')[0]}_{k}"] = (master, cluster)
    return expected, clusters


def check_pool(design, settings, lef_pins, table, results):
    components = design["components"]
    nets = design["nets"]
    net_of = {member: net for net, members in nets.items() for member in members}
    expected, clusters = expected_spares(settings)
    high_tie, low_tie = settings["spare_tie_cells"]
    tie_high_masters = set(settings.get("spare_tie_high", []))

    missing = [n for n, (m, _) in expected.items() if components.get(n, {}).get("master") != m]
    results.check("every spare present", not missing, f"{len(missing)} missing or of another type, such as {missing[:3]}")
    strays = [n for n in components if n.startswith("spare_") and n not in expected]
    results.check("no spare outside the pool", not strays, f"{len(strays)}, such as {strays[:3]}")
    unplaced = [n for n in expected if n in components and components[n]["status"] not in ("PLACED", "FIXED", "FIRM")]
    results.check("every spare placed", not unplaced, f"{len(unplaced)}, such as {unplaced[:3]}")

    present = {n: v for n, v in expected.items() if n in components and components[n]["master"] == v[0]}
    unknown = sorted({m for m, _ in present.values() if m not in lef_pins})
    if not results.check("spare masters in the LEF", not unknown, f"{unknown}"):
        return

    untied, driven, unclocked = [], [], []
    for name, (master, cluster) in present.items():
        prefix = f"spare_{cluster:02d}"
        for pin, direction in lef_pins[master].items():
            net = net_of.get((name, pin))
            if master in (high_tie, low_tie):
                if direction == "OUTPUT" and net is None:
                    untied.append(f"{name}/{pin} drives nothing")
                continue
            if direction == "OUTPUT":
                if net is not None and len(nets[net]) > 1:
                    driven.append(f"{name}/{pin} on {net}")
            elif pin == "CLK":
                driver = [c for c, p in nets.get(net, []) if c != "PIN" and p in ("Y", "GCLK")]
                if not driver or kind(components[driver[0]]["master"]) not in ("buffer", "inverter"):
                    unclocked.append(f"{name}/{pin} on {net}")
            else:
                tie = f"{prefix}_tie_high" if master in tie_high_masters else f"{prefix}_tie_low"
                tie_pin = "H" if tie.endswith("high") else "L"
                if net is None or net_of.get((tie, tie_pin)) != net:
                    untied.append(f"{name}/{pin} on {net}, wants {tie}")
    results.check("spare inputs tied", not untied, f"{len(untied)} pins, such as {untied[:3]}")
    results.check("spare outputs open", not driven, f"{len(driven)} pins, such as {driven[:3]}")
    results.check("spare flops on a clock leaf", not unclocked, f"{len(unclocked)} pins, such as {unclocked[:3]}")

    counts = Counter(components[n]["master"] for n in present)
    wrong = []
    for master in sorted(set(table) | set(counts)):
        per_cluster, total = table.get(master, (0, 0))
        if counts.get(master, 0) != total or per_cluster * clusters != total:
            wrong.append(f"{master}: {counts.get(master, 0)} placed, table {per_cluster} x {clusters} = {total}")
    results.check("spare counts as the specification's table", not wrong, "; ".join(wrong))
    return present


def write_list(design, present, path):
    units = design["units"]
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["name", "type", "x_um", "y_um", "orientation"])
        for name in sorted(present):
            entry = design["components"][name]
            x, y = entry["at"]
            writer.writerow([name, entry["master"], f"{x / units:.3f}", f"{y / units:.3f}", entry["orient"]])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--settings", required=True, nargs="+",
                        help="layout settings (flow/settings.tcl, then a speed grade's file, which overrides it)")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files of the spare cells' masters")
    parser.add_argument("--spec", required=True, help="specification with the pool's table")
    parser.add_argument("--out", help="hand-off list of the spare cells (CSV)")
    args = parser.parse_args()

    results = Results()
    try:
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path, results))
        table = read_spec_table(args.spec)
        lef_pins = read_lef_pins(args.lef)
        design = read_def(args.def_file)
        present = check_pool(design, settings, lef_pins, table, results)
        if present and args.out:
            write_list(design, present, args.out)
            print(f"Wrote {len(present)} spare cells to {args.out}")
    except (OSError, ValueError, IndexError, KeyError) as error:
        results.check("inputs readable", False, f"{type(error).__name__}: {error}")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
