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
USED_COLUMNS = ["spare", "type", "x_um", "y_um", "endpoint", "pins"]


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


def read_used(path):
    """The ECO plan's spares: type, place in um, endpoint and the net of every pin, by name."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != USED_COLUMNS:
        raise ValueError(f"{path}: the header is not {' '.join(USED_COLUMNS)}")
    used = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        pairs = [word.split("=") for word in fields[-1].split()] if len(fields) == len(USED_COLUMNS) else []
        if not pairs or any(len(pair) != 2 or not all(pair) for pair in pairs):
            raise ValueError(f"{path} line {number} is not '{' '.join(USED_COLUMNS)}' with PIN=NET pins: {line}")
        name, master, x_um, y_um, endpoint = fields[:5]
        if name in used:
            raise ValueError(f"{path} line {number}: {name} is listed twice")
        used[name] = {"type": master, "at": (float(x_um), float(y_um)), "endpoint": endpoint,
                      "pins": dict(pairs)}
    if not used:
        raise ValueError(f"{path} lists no spare")
    return used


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


def check_pool(design, settings, lef_pins, table, results, used=None):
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
        if used and name in used:
            continue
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
    if used is not None:
        check_used(design, expected, present, lef_pins, (high_tie, low_tie), used, results)
    return present


def check_used(design, expected, present, lef_pins, tie_masters, used, results):
    components = design["components"]
    nets = design["nets"]
    units = design["units"]
    net_of = {member: net for net, members in nets.items() for member in members}
    tie_nets = {net for net, members in nets.items()
                if any(components.get(cell, {}).get("master") in tie_masters for cell, _ in members)}

    outside = sorted(name for name in used if name not in present or expected[name][0] in tie_masters)
    results.check("used spares in the pool", not outside, f"{len(outside)}, such as {outside[:3]}")

    moved = []
    for name, entry in sorted(used.items()):
        if name in outside:
            continue
        component = components[name]
        x, y = component["at"]
        if component["master"] != entry["type"] or \
                (f"{x / units:.3f}", f"{y / units:.3f}") != tuple(f"{value:.3f}" for value in entry["at"]):
            moved.append(f"{name} is {component['master']} at {x / units:.3f} {y / units:.3f}")
    results.check("used spares of the listed type and place", not moved, f"{len(moved)}, such as {moved[:3]}")

    wrong = []
    for name, entry in sorted(used.items()):
        if name in outside:
            continue
        pins = lef_pins[components[name]["master"]]
        for pin in sorted(set(entry["pins"]) - set(pins)):
            wrong.append(f"{name}/{pin} is not a pin of {components[name]['master']}")
        for pin, direction in sorted(pins.items()):
            net = net_of.get((name, pin))
            wanted = entry["pins"].get(pin)
            if net is None or len(nets[net]) < 2:
                wrong.append(f"{name}/{pin} floats, wants {wanted}")
            elif direction != "OUTPUT" and net in tie_nets:
                wrong.append(f"{name}/{pin} still on the tie net {net}, wants {wanted}")
            elif net != wanted:
                wrong.append(f"{name}/{pin} on {net}, wants {wanted}")
    results.check("used spare pins on the listed nets", not wrong, f"{len(wrong)} pins, such as {wrong[:3]}")


def write_list(design, present, path, used=None):
    units = design["units"]
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        columns = ["name", "type", "x_um", "y_um", "orientation"]
        writer.writerow(columns + ["use", "endpoint"] if used is not None else columns)
        for name in sorted(present):
            entry = design["components"][name]
            x, y = entry["at"]
            row = [name, entry["master"], f"{x / units:.3f}", f"{y / units:.3f}", entry["orient"]]
            if used is not None:
                row += ["used", used[name]["endpoint"]] if name in used else ["free", ""]
            writer.writerow(row)


def print_remaining(design, present, used):
    """Free cells of each type, tie cells left out."""
    masters = Counter(design["components"][name]["master"] for name in present
                      if not name.endswith(("_tie_high", "_tie_low")))
    free = Counter(design["components"][name]["master"] for name in present
                   if name not in used and not name.endswith(("_tie_high", "_tie_low")))
    print(f"Pool remaining: {sum(free.values())} of {sum(masters.values())} cells free, "
          f"{len(used)} used")
    for master in sorted(masters):
        print(f"  {master} {free[master]} of {masters[master]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--settings", required=True, nargs="+",
                        help="layout settings (flow/settings.tcl, then a speed grade's file, which overrides it)")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files of the spare cells' masters")
    parser.add_argument("--spec", required=True, help="specification with the pool's table")
    parser.add_argument("--out", help="hand-off list of the spare cells (CSV)")
    parser.add_argument("--used", help="the ECO plan's used spares (TSV: " + " ".join(USED_COLUMNS) + ")")
    args = parser.parse_args()

    results = Results()
    try:
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path, results))
        table = read_spec_table(args.spec)
        lef_pins = read_lef_pins(args.lef)
        used = read_used(args.used) if args.used else None
        design = read_def(args.def_file)
        present = check_pool(design, settings, lef_pins, table, results, used)
        if present and args.out:
            write_list(design, present, args.out, used)
            print(f"Wrote {len(present)} spare cells to {args.out}")
        if present and used is not None:
            print_remaining(design, present, used)
    except (OSError, ValueError, IndexError, KeyError) as error:
        results.check("inputs readable", False, f"{type(error).__name__}: {error}")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
