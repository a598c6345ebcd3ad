#!/usr/bin/env python3
"""Finishes the block's abstract LEF from the final DEF and the bump points of the sign-off configuration."""

import argparse
import json
import re
import sys
import tomllib

SIGNAL_OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
GRID_LOW = "M8"
GRID_TOP = "M9"


class LefError(Exception):
    pass


def split_macro(text):
    """Header, macro name, statements, pin blocks and size of a one-macro LEF."""
    start = re.search(r"^MACRO (\S+)\s*$", text, re.MULTILINE)
    end = start and re.search(r"^END %s\s*$" % re.escape(start.group(1)), text, re.MULTILINE)
    if not end:
        raise LefError("the abstract holds no whole MACRO")
    body = text[start.end():end.start()]
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.MULTILINE | re.DOTALL)
    statements = [line for line in body.splitlines() if re.match(r"  (FOREIGN|CLASS|SIZE|ORIGIN|SYMMETRY|SITE) ", line)]
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", body, flags=re.MULTILINE | re.DOTALL)
    rest = re.sub(r"^  OBS\n.*?^  END\n", "", rest, flags=re.MULTILINE | re.DOTALL)
    leftover = [line for line in rest.splitlines() if line.strip() and line not in statements]
    if leftover:
        raise LefError("unread line in the abstract: %s" % leftover[0].strip())
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", "\n".join(statements))
    if not size:
        raise LefError("the abstract has no SIZE")
    return text[:start.start()], start.group(1), statements, pins, (float(size.group(1)), float(size.group(2)))


def grid_straps(def_text, layer):
    """Rectangles (x1, y1, x2, y2) in um of each supply net's wires on one layer."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    special = def_text[def_text.index("\nSPECIALNETS"):def_text.index("\nEND SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for width, x1, y1, x2, y2 in re.findall(
                r"%s (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\d+) (\d+) \)" % layer, block):
            half = float(width) / 2
            x1, x2 = sorted((float(x1), float(x2)))
            y1, y2 = sorted((float(y1), float(y2)))
            if x1 == x2:
                box = (x1 - half, y1, x2 + half, y2)
            else:
                box = (x1, y1 - half, x2, y2 + half)
            straps.setdefault(net, []).append(tuple(value / units for value in box))
    return straps


def bump_squares(sources, straps, layer):
    """A square as wide as its strap at each bump point, and the strap it sits on."""
    squares = {}
    for net, points in sorted(sources.items()):
        for point_layer, x, y in points:
            if point_layer != layer:
                raise LefError("bump point of %s at (%.3f, %.3f) is on %s, not %s" % (net, x, y, point_layer, layer))
            under = [box for box in straps.get(net, []) if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not under:
                raise LefError("bump point of %s at (%.3f, %.3f) lies on no %s strap of %s" % (net, x, y, layer, net))
            strap = min(under, key=lambda box: box[2] - box[0])
            half = (strap[2] - strap[0]) / 2
            square = (strap[0], y - half, strap[2], y + half)
            if square[1] < strap[1] or square[3] > strap[3]:
                raise LefError("bump square of %s at (%.3f, %.3f) runs off its strap" % (net, x, y))
            squares.setdefault(net, []).append((square, strap))
    return squares


def cut_out(strap, squares):
    """The parts of a vertical strap that the squares on it leave free."""
    pieces = []
    bottom = strap[1]
    for square in sorted(squares, key=lambda box: box[1]):
        if square[1] > bottom:
            pieces.append((strap[0], bottom, strap[2], square[1]))
        bottom = max(bottom, square[3])
    if bottom < strap[3]:
        pieces.append((strap[0], bottom, strap[2], strap[3]))
    return pieces


def rect(box):
    return "        RECT %.3f %.3f %.3f %.3f ;" % box


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="LEF as the router wrote it")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the supply straps")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--design", required=True, help="design.json, for the clock ports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.abstract) as handle:
            header, macro, statements, pins, (width, height) = split_macro(handle.read())
        with open(args.config, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
        if sorted(sources) != ["VDD", "VSS"]:
            raise LefError("the configuration gives bump points for %s, not VDD and VSS" % (sorted(sources) or "nothing"))
        with open(args.design) as handle:
            clocks = {clock["port"] for clock in json.load(handle)["clocks"]}
        with open(args.def_file) as handle:
            straps = grid_straps(handle.read(), GRID_TOP)
        squares = bump_squares(sources, straps, GRID_TOP)
    except (OSError, KeyError, ValueError, LefError) as error:
        sys.exit("FAIL abstract LEF: %s" % error)

    header = "\n".join(line for line in header.splitlines() if not line.startswith("#")).strip("\n")
    lines = [header, "", "MACRO %s" % macro, *statements]

    found = set()
    for name, block in pins:
        if re.search(r"USE (POWER|GROUND)", block):
            continue
        if name in clocks:
            block = block.replace("USE SIGNAL ;", "USE CLOCK ;")
            found.add(name)
        lines.append("  PIN %s\n%s\n  END %s" % (name, block.rstrip("\n"), name))
    if found != clocks:
        sys.exit("FAIL abstract LEF: no pin for the clock ports %s" % ", ".join(sorted(clocks - found)))

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += ["  PIN %s" % net, "    DIRECTION INOUT ;", "    USE %s ;" % use]
        for square, _ in squares[net]:
            lines += ["    PORT", "      LAYER %s ;" % GRID_TOP, rect(square), "    END"]
        lines.append("  END %s" % net)

    # The M8 straps and rails fill their layer, so it is taken whole. On M9 only
    # the straps are ours, less the squares that are the pins.
    lines.append("  OBS")
    for layer in SIGNAL_OBSTRUCTED + [GRID_LOW]:
        lines += ["      LAYER %s ;" % layer, rect((0.0, 0.0, width, height))]
    lines.append("      LAYER %s ;" % GRID_TOP)
    for net in sorted(straps):
        for strap in straps[net]:
            on_strap = [square for square, under in squares.get(net, []) if under == strap]
            lines += [rect(piece) for piece in cut_out(strap, on_strap)]
    lines += ["  END", "END %s" % macro, "", "END LIBRARY", ""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("wrote %s: %d signal pins, %d VDD and %d VSS squares on %s" % (
        args.out, len(pins) - sum(1 for _, block in pins if re.search(r"USE (POWER|GROUND)", block)),
        len(squares["VDD"]), len(squares["VSS"]), GRID_TOP))


if __name__ == "__main__":
    main()
