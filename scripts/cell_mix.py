#!/usr/bin/env python3
"""SLVT share of the cells of kokopu_pfp and its core utilization, from the final DEF or a netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MAX_SLVT_SHARE = 0.25
START_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
THRESHOLD = re.compile(r"_ASAP7_75t_(\w+)$")
THRESHOLD_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


class CheckError(Exception):
    pass


def read_lefs(paths):
    """Class and size of every macro, and the size of every site."""
    masters = {}
    sites = {}
    for path in paths:
        kind = name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) > 1:
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    masters[name] = {"class": None, "size": None}
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                kind = name = None
            elif kind == "MACRO" and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:])
            elif kind and words[:1] == ["SIZE"] and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name]["size"] = size
                else:
                    sites[name] = size
    return masters, sites


def netlist_cells(path):
    return [master for master, _ in INSTANCE.findall(Path(path).read_text()) if master not in KEYWORDS]


def read_def(path):
    """Masters of the components, the core as the rows' bounding box in um, and the DEF units."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    masters = []
    for statement in section[1].split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters.append(words[2])
        elif words:
            raise CheckError(f"{path}: unread component statement '{' '.join(words[:6])}'")
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.MULTILINE)
    return masters, rows, int(units[1])


def core_area(rows, sites, units):
    if not rows:
        raise CheckError("the DEF has no rows, so it has no core")
    boxes = []
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"site {site} is in no LEF")
        width, height = sites[site]
        x, y = int(x) / units, int(y) / units
        boxes.append((x, y, x + (int(across) - 1) * int(step_x) / units + width,
                      y + (int(up) - 1) * int(step_y) / units + height))
    left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
    right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
    return (right - left) * (top - bottom)


def classify(cells, masters):
    """Counts standard cells by Vt, leaving out fill, decap and taps, and adds up areas."""
    counts = Counter()
    areas = Counter()
    unknown = Counter()
    for master in cells:
        lef = masters.get(master)
        if lef is None or lef["size"] is None:
            unknown[master] += 1
            continue
        area = lef["size"][0] * lef["size"][1]
        kind = lef["class"] or ""
        if kind.startswith("BLOCK"):
            areas["macro"] += area
        elif kind.startswith("CORE SPACER"):
            areas["fill"] += area
        elif kind.startswith("CORE WELLTAP"):
            areas["tap"] += area
        elif kind.startswith("CORE"):
            match = THRESHOLD.search(master)
            threshold = THRESHOLD_NAMES.get(match[1]) if match else None
            if threshold is None:
                unknown[master] += 1
                continue
            counts[threshold] += 1
            areas["cell"] += area
        else:
            unknown[master] += 1
    return counts, areas, unknown


def start_target(limits_path):
    """The starting utilization to hold, or None where the limits set a die area ceiling instead."""
    if limits_path is None:
        return START_UTILIZATION
    import tomllib
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    # A fixed outline's area goal also has a floor; only a bare ceiling replaces the target.
    if any(goal.get("figure") == "die_area_um2" and "min" not in goal for goal in limits.get("goal", [])):
        return None
    return START_UTILIZATION


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="final DEF: Vt share and utilization")
    source.add_argument("--netlist", help="netlist: Vt share only")
    parser.add_argument("--synth", help="synthesized netlist, whose cells set the starting utilization")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells, the SRAM and the PHY")
    parser.add_argument("--max-slvt-share", type=float, default=MAX_SLVT_SHARE)
    parser.add_argument("--limits", help="the specification's limits; an outline under a die area goal has its "
                                         "starting utilization reported rather than held to 53%%")
    args = parser.parse_args()

    failures = []

    def report(name, ok, detail=""):
        print(f"PASS {name}" if ok else f"FAIL {name}: {detail}")
        if not ok:
            failures.append(name)
        return ok

    try:
        masters, sites = read_lefs(args.lef)
        if args.def_file:
            cells, rows, units = read_def(args.def_file)
        else:
            cells = netlist_cells(args.netlist)
        counts, areas, unknown = classify(cells, masters)
        report("every cell has a LEF size and a known Vt", not unknown,
               ", ".join(f"{count} {name}" for name, count in unknown.most_common(5)))

        total = sum(counts.values())
        if report("standard cells found", total > 0, "none, fill, decap and taps left aside"):
            for name in ("LVT", "RVT", "SLVT"):
                print(f"{name:5} {counts[name]:7} {100 * counts[name] / total:6.2f}%")
            share = counts["SLVT"] / total
            report(f"SLVT share {100 * share:.2f}% of {total} cells (fill, decap and taps left aside)",
                   share <= args.max_slvt_share, f"over {100 * args.max_slvt_share:.0f}%")

        if args.def_file:
            core = core_area(rows, sites, units)
            final = (areas["cell"] + areas["tap"] + areas["macro"]) / core
            print(f"core {core:.1f} um2, cells {areas['cell']:.1f} um2, taps {areas['tap']:.1f} um2, "
                  f"macros {areas['macro']:.1f} um2, fill and decap {areas['fill']:.1f} um2")
            print(f"final utilization {100 * final:.2f}% (cells, taps and macros over the core)")
            if report("synthesized netlist given", args.synth is not None, "--synth is needed for the utilization"):
                _, synth_areas, synth_unknown = classify(netlist_cells(args.synth), masters)
                report("every synthesized cell has a LEF size", not synth_unknown,
                       ", ".join(f"{count} {name}" for name, count in synth_unknown.most_common(5)))
                start = (synth_areas["cell"] + areas["macro"]) / core
                target = start_target(args.limits)
                if target is None:
                    print(f"starting utilization {100 * start:.2f}% (synthesized cells and macros over the final core), "
                          f"reported: the limits hold the die to an area goal instead")
                else:
                    report(f"starting utilization {100 * start:.2f}% (synthesized cells and macros over the final core)",
                           abs(start - target) <= UTILIZATION_TOLERANCE,
                           f"the target is {100 * target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.1f}%")
    except (CheckError, OSError, ValueError) as error:
        report("the check could run", False, str(error))

    print(f"cell mix: {'FAIL' if failures else 'PASS'}, {len(failures)} items failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
