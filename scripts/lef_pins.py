#!/usr/bin/env python3
"""Pin table of the block's abstract LEF, and its comparison with a release's table.

    lef_pins.py table --lef views/kokopu_pfp.lef --release 1.3 --out views/release_1_3_pins.csv
    lef_pins.py table --def build/.../kokopu_pfp.placed.def --release 3.0 --out views/release_3_0_pins.csv
    lef_pins.py summary --table views/release_3_0_pins.csv --release 3.0 --update doc/specification.rst
    lef_pins.py compare --lef build/.../views/kokopu_pfp.lef --reference views/release_1_3_pins.csv

The table has one row for every port shape (pin, direction, use, layer, rectangle in um) and the
outline. compare fails on a pin or supply pin that is missing, new, moved, on another layer, of
another size or direction, on an outline of another size, or in another order along its edge.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

FIELDS = ["pin", "direction", "use", "layer", "x1", "y1", "x2", "y2"]


class LefError(Exception):
    pass


def read_lef(path):
    """Outline (width, height) and rows of (pin, direction, use, layer, x1, y1, x2, y2)."""
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO (\S+)\s*$", text, re.MULTILINE)
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, expected one")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    if not size:
        raise LefError(f"{path}: no SIZE")
    rows = []
    blocks = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.MULTILINE | re.DOTALL)
    if not blocks:
        raise LefError(f"{path}: no PIN")
    for name, body in blocks:
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        if not direction or not use:
            raise LefError(f"{path}: pin {name} lacks DIRECTION or USE")
        layer = None
        shapes = 0
        for line in body.splitlines():
            words = line.split()
            if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "ANTENNAGATEAREA",
                                         "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer and len(words) == 6 and words[5] == ";":
                x1, y1, x2, y2 = (f"{float(word):.3f}" for word in words[1:5])
                rows.append([name, direction[1], use[1], layer, x1, y1, x2, y2])
                shapes += 1
            else:
                raise LefError(f"{path}: unread line in pin {name}: {line.strip()}")
        if shapes == 0:
            raise LefError(f"{path}: pin {name} has no shape")
    return (f"{float(size[1]):.3f}", f"{float(size[2]):.3f}"), rows


def read_def_pins(path):
    """Outline and signal pin rows of a floorplan's DEF, in the table's form."""
    from check_floorplan import read_def
    design = read_def(path)
    if not design["die"] or design["die"][0] != (0, 0):
        raise LefError(f"{path}: no DIEAREA from the origin")
    units = design["units"]
    outline = tuple(f"{value / units:.3f}" for value in design["die"][1])
    rows = []
    for name, entry in design["pins"].items():
        if entry["at"] is None or entry["rect"] is None:
            raise LefError(f"{path}: pin {name} is not placed")
        x, y = entry["at"]
        x1, y1, x2, y2 = entry["rect"]
        rows.append([name.replace("\\", ""), entry["direction"], "SIGNAL", entry["layer"],
                     *(f"{value / units:.3f}" for value in (x + x1, y + y1, x + x2, y + y2))])
    if not rows:
        raise LefError(f"{path}: no signal pins")
    return outline, rows


# Tracks a um on each pin layer (ASAP7 pitches), of which half are counted as usable for pins
TRACKS_PER_UM = {"M4": 1 / 0.048, "M5": 1 / 0.048, "M6": 1 / 0.064, "M7": 1 / 0.064}


def summary(outline, rows, release):
    """The specification's table of pin groups: edge, layers, span, pitch on each layer and use."""
    from pin_table import GROUPS, group_of
    from rst_table import list_table
    width, height = float(outline[0]), float(outline[1])
    members = defaultdict(list)
    for pin, _direction, use, layer, x1, y1, x2, y2 in rows:
        if use in ("POWER", "GROUND"):
            continue
        group = group_of(pin)
        if group is None:
            raise LefError(f"pin {pin} belongs to no group")
        members[group[0]].append((layer, float(x1), float(y1), float(x2), float(y2)))
    table = []
    for title, _patterns, _edge, _layers, _half in GROUPS:
        pins = members.get(title, [])
        if not pins:
            raise LefError(f"no pins of the group {title}")
        edges = {"west" if x1 <= 0 else "east" if x2 >= width else "north" if y2 >= height else "south"
                 for _layer, x1, y1, x2, y2 in pins}
        if len(edges) != 1:
            raise LefError(f"the group {title} lies on the edges {sorted(edges)}")
        edge = edges.pop()
        along = [(y1 + y2) / 2 if edge in ("east", "west") else (x1 + x2) / 2 for _layer, x1, y1, x2, y2 in pins]
        low, high = min(along), max(along)
        length = max(high - low, 1.0)
        layers = sorted({layer for layer, *_ in pins})
        pitches = []
        capacity = 0.0
        for layer in layers:
            count = sum(1 for each in pins if each[0] == layer)
            pitches.append(f"{layer} {length / max(count - 1, 1):.3f}" if count > 1 else f"{layer} one pin")
            capacity += length * TRACKS_PER_UM[layer] / 2
        axis = "y" if edge in ("east", "west") else "x"
        table.append([title, "{:,}".format(len(pins)), edge, f"{axis} = {low:.3f} to {high:.3f}",
                      ", ".join(pitches), f"{100 * len(pins) / capacity:.0f}%"])
    return list_table(f"Signal pins of release {release}, from its floorplan",
                      ["Group", "Pins", "Edge", "Span (um)", "Pitch on each layer (um)", "Use of half the tracks"],
                      table, [30, 8, 8, 20, 20, 14])


def write_table(outline, rows, out, source):
    with open(out, "w", newline="") as handle:
        handle.write(f"# pins of {source}, written by scripts/lef_pins.py table\n")
        handle.write(f"# outline {outline[0]} {outline[1]}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(FIELDS)
        writer.writerows(sorted(rows))


def read_table(path):
    outline = None
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    body = []
    for line in lines:
        if line.startswith("# outline "):
            outline = tuple(line.split()[2:4])
        elif not line.startswith("#"):
            body.append(line)
    if outline is None:
        raise LefError(f"{path}: no outline line")
    reader = csv.reader(body)
    header = next(reader, None)
    if header != FIELDS:
        raise LefError(f"{path}: header is {header}, expected {FIELDS}")
    for row in reader:
        if len(row) != len(FIELDS):
            raise LefError(f"{path}: unread row {row}")
        rows.append(row)
    return outline, rows


def edge_order(rows, outline):
    """Signal pin names along each die edge, in order of position."""
    width, height = float(outline[0]), float(outline[1])
    edges = defaultdict(list)
    for pin, _direction, use, _layer, x1, y1, x2, y2 in rows:
        if use in ("POWER", "GROUND"):
            continue
        x1, y1, x2, y2 = float(x1), float(y1), float(x2), float(y2)
        if x1 <= 0.0:
            edges["west"].append((y1, pin))
        elif x2 >= width:
            edges["east"].append((y1, pin))
        elif y2 >= height:
            edges["north"].append((x1, pin))
        elif y1 <= 0.0:
            edges["south"].append((x1, pin))
        else:
            edges["inside"].append((x1, pin))
    return {edge: [pin for _place, pin in sorted(places)] for edge, places in edges.items()}


def compare(outline, rows, ref_outline, ref_rows):
    faults = []
    if outline != ref_outline:
        faults.append(f"outline {outline[0]} x {outline[1]}, release has {ref_outline[0]} x {ref_outline[1]}")
    shapes = defaultdict(set)
    ref_shapes = defaultdict(set)
    for row in rows:
        shapes[row[0]].add(tuple(row[1:]))
    for row in ref_rows:
        ref_shapes[row[0]].add(tuple(row[1:]))
    for pin in sorted(set(ref_shapes) - set(shapes)):
        faults.append(f"pin {pin} is missing")
    for pin in sorted(set(shapes) - set(ref_shapes)):
        faults.append(f"pin {pin} is new")
    for pin in sorted(set(shapes) & set(ref_shapes)):
        if shapes[pin] != ref_shapes[pin]:
            gone = sorted(ref_shapes[pin] - shapes[pin])
            new = sorted(shapes[pin] - ref_shapes[pin])
            faults.append(f"pin {pin} moved or changed: release {gone[:2]}, now {new[:2]}")
    order = edge_order(rows, outline)
    ref_order = edge_order(ref_rows, ref_outline)
    for edge in sorted(set(order) | set(ref_order)):
        if order.get(edge, []) != ref_order.get(edge, []):
            faults.append(f"pin order on the {edge} edge differs")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    table = sub.add_parser("table")
    source = table.add_mutually_exclusive_group(required=True)
    source.add_argument("--lef")
    source.add_argument("--def", dest="def_file", help="a floorplan's DEF, whose signal pins are taken")
    table.add_argument("--release", required=True, help="the release whose LEF this is, for the header")
    table.add_argument("--out", required=True)
    spec = sub.add_parser("summary")
    spec.add_argument("--table", required=True, help="a release's pin table")
    spec.add_argument("--release", required=True)
    spec.add_argument("--update", help="document whose pin table block is rewritten")
    spec.add_argument("--block", default="compact_pin_table", help="the block's name in that document")
    check = sub.add_parser("compare")
    check.add_argument("--lef", required=True)
    check.add_argument("--reference", required=True, help="a release's pin table")
    check.add_argument("--signals", action="store_true",
                       help="compare the signal pins alone, for a table written from a floorplan")
    args = parser.parse_args()

    try:
        if args.command == "summary":
            text = summary(*read_table(args.table), args.release)
            print(text)
            if args.update:
                from rst_table import replace_block
                replace_block(args.update, args.block, text)
                print(f"updated {args.update}")
            return 0
        if args.command == "table" and args.def_file:
            outline, rows = read_def_pins(args.def_file)
            write_table(outline, rows, args.out, f"release {args.release}'s floorplan")
            print(f"lef_pins: {len(rows)} signal pins written to {args.out}")
            return 0
        outline, rows = read_lef(args.lef)
        if args.command == "table":
            write_table(outline, rows, args.out, f"release {args.release}'s abstract LEF")
            print(f"lef_pins: {len(set(row[0] for row in rows))} pins, {len(rows)} shapes written to {args.out}")
            return 0
        ref_outline, ref_rows = read_table(args.reference)
        if args.signals:
            # A floorplan marks no port as a clock, which the abstract does.
            rows = [row[:2] + ["SIGNAL"] + row[3:] for row in rows if row[2] not in ("POWER", "GROUND")]
            if any(row[2] in ("POWER", "GROUND") for row in ref_rows):
                raise LefError(f"{args.reference} holds supply pins, which --signals leaves out")
    except (OSError, LefError, ValueError, KeyError) as error:
        print(f"FAIL inputs: {error}")
        return 1
    faults = compare(outline, rows, ref_outline, ref_rows)
    for fault in faults:
        print(f"FAIL {fault}")
    pins = len(set(row[0] for row in ref_rows))
    if faults:
        print(f"lef_pins: {len(faults)} differences from {args.reference} ({pins} pins)")
        return 1
    print(f"PASS {pins} pins and {len(ref_rows)} shapes, the outline and the order on every edge "
          f"as in {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
