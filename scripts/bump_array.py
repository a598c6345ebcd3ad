#!/usr/bin/env python3
"""Prints the [power] sources of one regular bump array of each net, or checks a configuration's sources against it.

The array's points over the PHY's footprint are the PHY's own supply sites.
With --keepout, no M8 or M9 of our supplies may come within a pad of our
sites' size and the given spacing around each of them.
"""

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


def phy_sites(die, phy, pitch, origin, offset):
    """The array's points over the PHY's footprint: the PHY's own supply sites."""
    everywhere = array(die, (-1.0, -1.0, -1.0, -1.0), pitch, origin, offset)
    return sorted((net, x, y) for net, sites in everywhere.items() for x, y in sites
                  if phy[0] <= x <= phy[2] and phy[1] <= y <= phy[3])


def supply_shapes(path):
    """Every VDD and VSS shape on M8 and M9, wires and the metal of vias alike, in um."""
    from grid_eco import parse_vias
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = parse_vias(text) if "\nVIAS" in text else {}
    shapes = []
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    wire = re.compile(r"(M\d) (\d+) \+ SHAPE (\w+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    via = re.compile(r"(M\d) 0 \+ SHAPE (\w+) \( (\d+) (\d+) \) (\S+)\s*;?\s*$")
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        if net not in ("VDD", "VSS"):
            continue
        for line in block.splitlines()[1:]:
            found = wire.search(line)
            if found:
                layer, width = found.group(1), int(found.group(2))
                x1, y1 = int(found.group(4)), int(found.group(5))
                x2 = x1 if found.group(6) == "*" else int(found.group(6))
                y2 = y1 if found.group(7) == "*" else int(found.group(7))
                if x1 == x2:
                    box = (x1 - width // 2, min(y1, y2), x1 + width // 2, max(y1, y2))
                else:
                    box = (min(x1, x2), y1 - width // 2, max(x1, x2), y1 + width // 2)
                if layer in ("M8", "M9"):
                    shapes.append((net, layer, tuple(value / units for value in box)))
                continue
            found = via.search(line)
            if found:
                name, x, y = found.group(5), int(found.group(3)), int(found.group(4))
                if name in vias:
                    layers = vias[name]
                else:
                    # a technology via, taken as a point on its two metals
                    technology = re.fullmatch(r"VIA(\d)(\d)", name)
                    if not technology:
                        raise ArrayError("via %s of %s is neither in the DEF's VIAS nor a technology via" % (name, net))
                    layers = {"M" + level: (0, 0, 0, 0) for level in technology.groups()}
                for layer, box in layers.items():
                    if layer in ("M8", "V8", "M9"):
                        shapes.append((net, layer, ((x + box[0]) / units, (y + box[1]) / units,
                                                    (x + box[2]) / units, (y + box[3]) / units)))
                continue
            if line.strip() not in ("", ";") and not line.strip().startswith(("- ", "+ USE", "( *")):
                raise ArrayError("cannot read this line of %s: %s" % (net, line.strip()))
    return shapes


def keepout_faults(sites, shapes, spacing):
    """Our M8, V8 and M9 inside a pad of our sites' size, grown by the spacing, at each PHY site."""
    found = []
    half = EDGE + spacing
    for net, x, y in sites:
        box = (x - half, y - half, x + half, y + half)
        inside = [(each, layer, shape) for each, layer, shape in shapes
                  if shape[0] < box[2] - GRID and box[0] + GRID < shape[2] and shape[1] < box[3] - GRID and box[1] + GRID < shape[3]]
        for each, layer, shape in inside[:3]:
            found.append("the PHY's %s site (%.3f, %.3f) has our %s %s (%.3f, %.3f, %.3f, %.3f) within %.2f um of its pad"
                         % (net, x, y, each, layer, *shape, spacing))
    return found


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
    parser.add_argument("--keepout", type=float, metavar="SPACING",
                        help="keep our M8 and M9 this far from a pad of our sites' size at each of the PHY's sites, um")
    arguments = parser.parse_args()

    try:
        die, straps, phy = read_layout(arguments.def_file, arguments.phy_lef)
        points = array(die, phy, arguments.pitch, arguments.origin, arguments.offset)
        problems, closest = faults(points, straps, arguments.min_spacing)
        phy_own = phy_sites(die, phy, arguments.pitch, arguments.origin, arguments.offset)
        if arguments.keepout is not None:
            problems += keepout_faults(phy_own, supply_shapes(arguments.def_file), arguments.keepout)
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
    summary += "; the PHY's own sites: %s" % (", ".join("%s (%.3f, %.3f)" % site for site in phy_own) or "none")
    if arguments.keepout is not None:
        summary += ", each clear of our M8 and M9 by %.2f um around a %.2f um pad" % (arguments.keepout, 2 * EDGE)
    if arguments.check:
        print("bump array: %s matches this layout: %s" % (arguments.check, summary))
        return
    print("# %s" % summary)
    print("[power]")
    for net, entries in sources(points).items():
        print("sources.%s = [%s]" % (net, ", ".join('["M9", %.3f, %.3f]' % (x, y) for _, x, y in entries)))


if __name__ == "__main__":
    main()
