#!/usr/bin/env python3
"""Prints the [power] sources of one regular bump array of each net, or checks a configuration's sources against it."""

import argparse
import itertools
import math
import re
import sys
import tomllib

PHY = "ddr5_phy"
EDGE = 0.75          # half a bump's footprint on a 1.5 um strap
GRID = 0.001


class ArrayError(Exception):
    pass


def read_layout(path, phy_lef):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups()]
    straps = {"VDD": [], "VSS": []}
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        if net in straps:
            for wide, x1, y1, x2, y2 in re.findall(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
                if x1 == x2:
                    half = float(wide) / units / 2
                    straps[net].append((float(x1) / units - half, float(y1) / units, float(x1) / units + half, float(y2) / units))
    if not straps["VDD"] or not straps["VSS"]:
        raise ArrayError("%s has no vertical M9 straps of both nets" % path)
    placed = re.search(r"- \S+ %s \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)" % PHY, text)
    if not placed:
        raise ArrayError("no %s in %s" % (PHY, path))
    with open(phy_lef) as handle:
        size = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % PHY, handle.read(), re.DOTALL)
    x, y = (float(value) / units for value in placed.groups())
    phy = (x, y, x + float(size.group(1)), y + float(size.group(2)))
    return die, straps, phy


def array(die, phy, pitch, origin, offset):
    """Every point of each net's lattice inside the die, less those over the PHY's footprint."""
    points = {}
    for net, (shift_x, shift_y) in (("VDD", (0.0, 0.0)), ("VSS", offset)):
        start_x = (origin[0] + shift_x) % pitch
        start_y = (origin[1] + shift_y) % pitch
        xs = [start_x + pitch * index for index in range(int(die[0] / pitch) + 2)]
        ys = [start_y + pitch * index for index in range(int(die[1] / pitch) + 2)]
        points[net] = sorted((round(x, 3), round(y, 3)) for x, y in itertools.product(xs, ys)
                             if EDGE <= x <= die[0] - EDGE and EDGE <= y <= die[1] - EDGE
                             and not (phy[0] <= x <= phy[2] and phy[1] <= y <= phy[3]))
    return points


def faults(points, straps, minimum):
    found = []
    for net, sites in points.items():
        for x, y in sites:
            if not any(left + EDGE - GRID <= x <= right - EDGE + GRID and low <= y <= high
                       for left, low, right, high in straps[net]):
                found.append("%s site (%.3f, %.3f) is not on a %s strap with its whole footprint" % (net, x, y, net))
    every = [(net, site) for net, sites in points.items() for site in sites]
    closest = min(math.dist(a[1], b[1]) for a, b in itertools.combinations(every, 2))
    if closest < minimum - GRID:
        found.append("two sites stand %.3f um apart, closer than %.3f um" % (closest, minimum))
    return found, closest


def regular(points):
    """Pitch and VSS offset of a configuration's sites, if they form one regular array of each net."""
    def lattice(sites):
        xs = sorted({x for x, _ in sites})
        ys = sorted({y for _, y in sites})
        if len(xs) < 2 or len(ys) < 2:
            raise ArrayError("fewer than two columns or rows")
        steps = {round(b - a, 3) for a, b in zip(xs, xs[1:])} | {round(b - a, 3) for a, b in zip(ys, ys[1:])}
        pitch = min(steps)
        for step in steps:
            if abs(step / pitch - round(step / pitch)) > GRID:
                raise ArrayError("steps of %.3f and %.3f um are not one pitch" % (pitch, step))
        return pitch, (xs[0], ys[0])

    vdd_pitch, vdd_origin = lattice(points["VDD"])
    vss_pitch, vss_origin = lattice(points["VSS"])
    if abs(vdd_pitch - vss_pitch) > GRID:
        raise ArrayError("VDD pitch %.3f um and VSS pitch %.3f um differ" % (vdd_pitch, vss_pitch))
    return vdd_pitch, vdd_origin, vss_origin


def sources(points):
    return {net: [["M9", x, y] for x, y in sites] for net, sites in points.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--phy-lef", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="the array's pitch in x and in y, um")
    parser.add_argument("--origin", type=float, nargs=2, required=True, metavar=("X", "Y"), help="one VDD site")
    parser.add_argument("--offset", type=float, nargs=2, required=True, metavar=("DX", "DY"),
                        help="the VSS array from the VDD array")
    parser.add_argument("--min-spacing", type=float, default=9.0, help="closest two sites of either net, um")
    parser.add_argument("--check", metavar="TOML", help="compare with the sources that this configuration holds")
    arguments = parser.parse_args()

    try:
        die, straps, phy = read_layout(arguments.def_file, arguments.phy_lef)
        points = array(die, phy, arguments.pitch, arguments.origin, arguments.offset)
        problems, closest = faults(points, straps, arguments.min_spacing)
        if arguments.check:
            with open(arguments.check, "rb") as handle:
                held = tomllib.load(handle).get("power", {}).get("sources", {})
            held_points = {net: sorted((round(x, 3), round(y, 3)) for _, x, y in held.get(net, [])) for net in ("VDD", "VSS")}
            pitch, vdd_origin, vss_origin = regular(held_points)
            if abs(pitch - arguments.pitch) > GRID:
                problems.append("%s holds an array of pitch %.3f um, not %.3f" % (arguments.check, pitch, arguments.pitch))
            for net in ("VDD", "VSS"):
                missing = sorted(set(points[net]) - set(held_points[net]))
                extra = sorted(set(held_points[net]) - set(points[net]))
                if missing or extra:
                    problems.append("%s: %s sites differ from the array, missing %s, not on it %s"
                                    % (arguments.check, net, missing[:3], extra[:3]))
    except (ArrayError, OSError, ValueError, AttributeError, tomllib.TOMLDecodeError) as error:
        sys.exit("bump array: %s" % error)

    if problems:
        sys.exit("bump array: " + "\n".join(problems))
    summary = ("pitch %.3f um, VDD from (%.3f, %.3f), VSS offset (%.3f, %.3f), %d VDD and %d VSS sites, closest two %.2f um apart"
               % (arguments.pitch, *arguments.origin, *arguments.offset, len(points["VDD"]), len(points["VSS"]), closest))
    if arguments.check:
        print("bump array: %s matches this layout: %s" % (arguments.check, summary))
        return
    print("# %s" % summary)
    print("[power]")
    for net, entries in sources(points).items():
        print("sources.%s = [%s]" % (net, ", ".join('["M9", %.3f, %.3f]' % (x, y) for _, x, y in entries)))


if __name__ == "__main__":
    main()
