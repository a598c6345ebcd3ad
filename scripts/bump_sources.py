#!/usr/bin/env python3
"""Prints the [power] sources of signoff/kokopu_pfp.toml: one point a bump, on an M9 strap of its net."""

import argparse
import re

PITCH = 36.0        # bump array of each net
VSS_SHIFT = 18.0    # VSS array east of the VDD array
PHY = (60.0, 40.0)  # the PHY's footprint from the die origin, whose bump sites are its own
HALO = 5.0
SRAM = "fakeregfile_128x64"

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--sram-lef", required=True)
parser.add_argument("--check", metavar="TOML", help="compare with the sources that this configuration holds")
arguments = parser.parse_args()

with open(arguments.def_file) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
width, height = die[2], die[3]

# Vertical M9 straps of each net, as x and the y span.
straps = {"VDD": [], "VSS": []}
special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    if net not in straps:
        continue
    for wide, x1, y1, x2, y2 in re.findall(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
        if x1 == x2:
            straps[net].append((float(x1) / units, float(y1) / units, float(y2) / units, float(wide) / units / 2))


def on_strap(net, x, y, west=-1.0, east=None):
    east = width + 1.0 if east is None else east
    candidates = [strap for strap in straps[net]
                  if strap[1] <= y <= strap[2] and west <= strap[0] - strap[3] and strap[0] + strap[3] <= east]
    return min(candidates, key=lambda strap: abs(strap[0] - x))[0]


# SRAM outlines, row by row from west to east.
with open(arguments.sram_lef) as handle:
    sram_width, sram_height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", handle.read()).groups())
components = re.findall(r"- \S+ %s \+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \)" % SRAM, text)
if not components:
    raise SystemExit("no %s in the DEF" % SRAM)
sram_rows = {}
for x, y in components:
    sram_rows.setdefault(float(y) / units, []).append(float(x) / units)


def over_phy(x, y):
    return x < PHY[0] and y < PHY[1]


def over_sram_row(x, y):
    return any(row <= y <= row + sram_height and min(xs) <= x <= max(xs) + sram_width
               for row, xs in sram_rows.items())


points = {"VDD": [], "VSS": []}
for net, shift in (("VDD", 0.0), ("VSS", VSS_SHIFT)):
    y = PITCH / 2
    while y < height:
        x = PITCH / 2 + shift
        while x < width:
            if not over_phy(x, y):
                strap = on_strap(net, x, y)
                if not over_sram_row(strap, y):
                    points[net].append((strap, y))
            x += PITCH
        y += PITCH

# Over the SRAM rows each macro has a bump of each net over its own straps,
# at a quarter and three quarters of its height, VDD and VSS changing places
# from one macro to the next.
for row, xs in sorted(sram_rows.items()):
    for index, x in enumerate(sorted(xs)):
        nets = ("VDD", "VSS") if index % 2 == 0 else ("VSS", "VDD")
        for quarter, net in zip((0.25, 0.75), nets):
            y = row + quarter * sram_height
            points[net].append((on_strap(net, x + sram_width / 2, y, x, x + sram_width), y))

# The PHY's own pairs: four along its north edge and three along its east
# edge, in our part of its halo, each near one of its supply strips.
for index in range(4):
    x = PHY[0] * (index + 0.5) / 4
    for net in ("VDD", "VSS"):
        points[net].append((on_strap(net, x, PHY[1] + HALO / 2), PHY[1] + HALO / 2))
for index in range(3):
    y = PHY[1] * (index + 0.5) / 3
    for net in ("VDD", "VSS"):
        points[net].append((on_strap(net, PHY[0] + HALO / 2, y), y))

lines = ["sources.%s = [%s]" % (net, ", ".join('["M9", %.3f, %.3f]' % point for point in points[net]))
         for net in ("VDD", "VSS")]
if arguments.check:
    with open(arguments.check) as handle:
        held = [line.strip() for line in handle if line.startswith("sources.")]
    if held != lines:
        raise SystemExit("bump sources: %s differs from the points of this layout" % arguments.check)
    print("bump sources: %s matches this layout (%d VDD and %d VSS points)"
          % (arguments.check, len(points["VDD"]), len(points["VSS"])))
else:
    print("[power]")
    print("\n".join(lines))
