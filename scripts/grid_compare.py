#!/usr/bin/env python3
"""Compares the VDD and VSS shapes on M8, V8 and M9 of two layouts, special wiring and supply pins alike."""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from grid_eco2 import NETS, PlanError, Supplies  # noqa: E402

LAYERS = ("M8", "V8", "M9")
SHOWN = 10
POINT = r"\( -?\d+ -?\d+ \)"
WIRING_LINE = re.compile(r"(?:\+ ROUTED |NEW )?M\d+ \d+ \+ SHAPE \w+ %s (?:\( (?:-?\d+|\*) (?:-?\d+|\*) \)|\S+)(?: ;)?" % POINT)


class CompareError(Exception):
    pass


def units_and_outline(text):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    outline = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not outline:
        raise CompareError("no units or no die area")
    return int(units.group(1)), tuple(int(value) for value in outline.groups())


def wiring(text):
    # The wiring parser reads the first shape of a line and skips the rest,
    # so every line of the supply nets is held to the forms that it reads whole.
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        for line in block.splitlines()[1:] if net in NETS else ():
            line = line.strip()
            if line not in ("", ";") and not line.startswith("+ USE") and not WIRING_LINE.fullmatch(line):
                raise CompareError("cannot read this line of %s: %s" % (net, line))
    supplies = Supplies(text)
    shapes = collections.Counter()
    for net in NETS:
        for layer, box, _ in supplies.wires[net]:
            if layer in LAYERS:
                shapes[(net, "wire", layer, box)] += 1
        for name, x, y in supplies.placed[net]:
            for layer, box in supplies.via_boxes(name, x, y).items():
                if layer in LAYERS:
                    shapes[(net, "via", layer, box)] += 1
    return shapes


def pins(text):
    if "\nPINS" not in text:
        raise CompareError("no PINS section")
    section = text[text.index("\nPINS"):text.index("END PINS")]
    shapes = collections.Counter()
    rectangle = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = re.search(r"\+ NET (\S+)", block)
        if not net or net.group(1) not in NETS:
            continue
        for port in block.split("+ PORT")[1:]:
            origin = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not origin:
                raise CompareError("a %s pin has no placement" % net.group(1))
            if origin.group(3) != "N":
                raise CompareError("a %s pin stands in %s, which this script does not turn" % (net.group(1), origin.group(3)))
            found = rectangle.findall(port)
            if len(found) != port.count("+ LAYER"):
                raise CompareError("cannot read every layer of a %s pin" % net.group(1))
            x, y = int(origin.group(1)), int(origin.group(2))
            for layer, x1, y1, x2, y2 in found:
                if layer in LAYERS:
                    shapes[(net.group(1), "pin", layer, (x + int(x1), y + int(y1), x + int(x2), y + int(y2)))] += 1
    return shapes


def read(path):
    text = Path(path).read_text()
    units, outline = units_and_outline(text)
    if "\nSPECIALNETS" not in text:
        raise CompareError("%s has no SPECIALNETS section" % path)
    return units, outline, wiring(text) + pins(text)


def describe(shape, units):
    net, kind, layer, box = shape
    return "%s %s %s (%s)" % (net, layer, kind, ", ".join("%.3f" % (value / units) for value in box))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the layout to check")
    parser.add_argument("--reference", required=True, help="the layout whose grid it must repeat")
    arguments = parser.parse_args()

    try:
        units, outline, shapes = read(arguments.def_file)
        reference_units, reference_outline, reference = read(arguments.reference)
    except (CompareError, PlanError, ValueError, OSError) as error:
        sys.exit("grid compare: %s" % error)
    if units != reference_units or outline != reference_outline:
        sys.exit("grid compare: the outlines differ, %s at %d units against %s at %d"
                 % (outline, units, reference_outline, reference_units))

    counts = collections.Counter((net, layer) for net, _, layer, _ in shapes.elements())
    reference_counts = collections.Counter((net, layer) for net, _, layer, _ in reference.elements())
    for key in sorted(set(counts) | set(reference_counts)):
        print("grid compare: %s %s: %d shapes, %d in the reference" % (*key, counts[key], reference_counts[key]))

    extra = sorted((shapes - reference).elements())
    missing = sorted((reference - shapes).elements())
    for title, found in (("not in the reference", extra), ("missing", missing)):
        for shape in found[:SHOWN]:
            print("grid compare: %s: %s" % (title, describe(shape, units)))
        if len(found) > SHOWN:
            print("grid compare: %s: %d more" % (title, len(found) - SHOWN))
    if extra or missing:
        sys.exit("grid compare: %d shapes not in the reference and %d missing" % (len(extra), len(missing)))
    print("grid compare: %d M8, V8 and M9 shapes of VDD and VSS match the reference" % sum(shapes.values()))


if __name__ == "__main__":
    main()
