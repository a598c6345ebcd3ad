#!/usr/bin/env python3
"""Holds the abstract LEF's pins to the specification's edges and layers, and prints them by group."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

from rst_table import list_table, replace_block

# Edges and layers of the specification (section "Pin densities"). The east
# edge is split: host write and persist status take its south half, host read
# its north half.
GROUPS = [
    ("host write, persist status", ["host_wr_*", "host_epoch_done*"], "east", {"M4", "M6"}, "south"),
    ("host read", ["host_rd_*"], "east", {"M4", "M6"}, "north"),
    ("metadata", ["md_*"], "north", {"M5"}, None),
    ("AHB, hclk, hresetn, test_mode, scan_en", ["ahb_*", "hclk", "hresetn", "test_mode", "scan_en"], "north", {"M5"}, None),
    ("scan chains", ["scan_in", "scan_out"], "north", {"M7"}, None),
    ("ref_clk, rst_n", ["ref_clk", "rst_n"], "west", {"M4", "M6"}, None),
]
SIGNAL_OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"
SUPPLIES = ["VDD", "VSS"]


def read_lef(path):
    """Outline, pins {name: (use, [(layer, box)])} and obstructions {layer: [box]}."""
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.MULTILINE)
    if not size:
        raise ValueError("%s has no SIZE" % path)
    pins = {}
    for name, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.MULTILINE | re.DOTALL):
        use = re.search(r"USE (\w+) ;", block)
        pins[name] = (use.group(1) if use else "SIGNAL", shapes(block, path, name))
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.MULTILINE | re.DOTALL)
    obstructions = defaultdict(list)
    for layer, box in shapes(obstruction.group(1) if obstruction else "", path, "OBS"):
        obstructions[layer].append(box)
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def shapes(block, path, owner):
    found = []
    layer = None
    for line in block.splitlines():
        words = line.split()
        if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer and len(words) == 6:
            found.append((layer, tuple(float(word) for word in words[1:5])))
        else:
            raise ValueError("%s: unread line in %s: %s" % (path, owner, line.strip()))
    return found


def rtl_ports(path):
    """Every bit of the top module's ports, from its ANSI header."""
    with open(path) as handle:
        text = handle.read()
    header = text[text.index("module "):text.index(");")]
    bits = []
    for width, msb, lsb, name in re.findall(r"^\s*(?:input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", header,
                                           re.MULTILINE):
        if width:
            bits += ["%s[%d]" % (name, bit) for bit in range(int(lsb), int(msb) + 1)]
        else:
            bits.append(name)
    if not bits:
        raise ValueError("%s: no ports found" % path)
    return bits


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    touches = [edge for edge, on in (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0),
                                     ("north", y2 >= height)) if on]
    return touches[0] if len(touches) == 1 else None


def group_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for group in GROUPS:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in group[1]):
            return group
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--rtl", required=True, help="the top module, for its port list")
    parser.add_argument("--run", default="this build", help="the run the figures come from, for the table titles")
    parser.add_argument("--update", help="document whose pin_table and supply_table blocks are rewritten")
    parser.add_argument("--check-only", action="store_true", help="print the checks alone, without the tables")
    args = parser.parse_args()

    failures = []

    def report(name, ok, detail=""):
        print("PASS %s" % name if ok else "FAIL %s: %s" % (name, detail))
        if not ok:
            failures.append(name)

    try:
        (width, height), pins, obstructions = read_lef(args.lef)
        ports = rtl_ports(args.rtl)
    except (OSError, ValueError) as error:
        sys.exit("FAIL reading the views: %s" % error)

    signals = {name: boxes for name, (use, boxes) in pins.items() if use not in ("POWER", "GROUND")}
    missing = [port for port in ports if port not in signals]
    report("every RTL port has a pin", not missing, "%d without, such as %s" % (len(missing), missing[:3]))
    extra = sorted(set(signals) - set(ports))
    report("every signal pin is an RTL port", not extra, "%d others, such as %s" % (len(extra), extra[:3]))

    members = defaultdict(list)
    for name in ports:
        group = group_of(name)
        if group is None:
            report("port %s belongs to a group" % name, False, "no group of the specification names it")
            continue
        members[group[0]].append(name)

    rows = []
    for title, _, edge, layers, half in GROUPS:
        placed = [(name, layer, box) for name in members[title] for layer, box in signals.get(name, [])]
        wrong = [name for name, layer, box in placed if edge_of(box, width, height) != edge or layer not in layers]
        if half:
            middle = height / 2
            wrong += [name for name, _, box in placed if (box[3] > middle if half == "south" else box[1] < middle)]
        report("%s on the %s edge, %s" % (title, edge, " and ".join(sorted(layers))), not wrong and placed,
               "%d pins elsewhere, such as %s" % (len(wrong), sorted(set(wrong))[:3]) if placed else "no pins")
        if not placed:
            continue
        along = [coordinate for _, _, box in placed
                 for coordinate in ((box[1], box[3]) if edge in ("east", "west") else (box[0], box[2]))]
        axis = "y" if edge in ("east", "west") else "x"
        rows.append([title, "{:,}".format(len(members[title])), edge + ("" if half is None else ", %s half" % half),
                     ", ".join(sorted({layer for _, layer, _ in placed})),
                     "%s = %.1f to %.1f" % (axis, min(along), max(along))])

    for layer in SIGNAL_OBSTRUCTED:
        whole = any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height
                    for box in obstructions.get(layer, []))
        report("%s obstructed across the block" % layer, whole, "no obstruction covers the outline")

    supply_rows = []
    for net in SUPPLIES:
        boxes = pins.get(net, (None, []))[1]
        bad = [box for layer, box in boxes if layer != SUPPLY_LAYER
               or abs((box[2] - box[0]) - (box[3] - box[1])) > 0.001]
        report("%s pins are squares on %s" % (net, SUPPLY_LAYER), boxes and not bad,
               "%d shapes elsewhere or not square" % len(bad) if boxes else "no pin")
        by_row = defaultdict(list)
        for _, box in boxes:
            by_row[round((box[1] + box[3]) / 2, 3)].append((box[0] + box[2]) / 2)
        for y in sorted(by_row):
            supply_rows.append([net, "%.3f" % y, ", ".join("%.3f" % x for x in sorted(by_row[y]))])

    if failures:
        print("pin check: FAIL, %d items failed" % len(failures))
        sys.exit(1)
    print("pin check: PASS")
    if args.check_only:
        return

    side = {round(box[2] - box[0], 3) for net in SUPPLIES for _, box in pins[net][1]}
    pin_text = list_table("Signal pins of the abstract LEF, %s" % args.run,
                          ["Group", "Pins", "Edge", "Layers", "Span along the edge (um)"], rows, [34, 10, 18, 12, 26])
    supply_text = list_table("Supply pins, squares of %s um on %s at the bump points, %s" % (
        "/".join("%.2f" % value for value in sorted(side)), SUPPLY_LAYER, args.run),
        ["Net", "y (um)", "x of each square's centre (um)"], supply_rows, [10, 14, 76])
    print(pin_text)
    print(supply_text)
    if args.update:
        replace_block(args.update, "pin_table", pin_text)
        replace_block(args.update, "supply_table", supply_text)
        print("updated %s" % args.update)


if __name__ == "__main__":
    main()
