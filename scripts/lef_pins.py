#!/usr/bin/env python3
"""Pin table of the block's abstract LEF, and its comparison with a release's table.

    lef_pins.py table --lef views/kokopu_pfp.lef --release 1.3 --out views/release_1_3_pins.csv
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
    table.add_argument("--lef", required=True)
    table.add_argument("--release", required=True, help="the release whose LEF this is, for the header")
    table.add_argument("--out", required=True)
    check = sub.add_parser("compare")
    check.add_argument("--lef", required=True)
    check.add_argument("--reference", required=True, help="a release's pin table")
    args = parser.parse_args()

    try:
        outline, rows = read_lef(args.lef)
        if args.command == "table":
            write_table(outline, rows, args.out, f"release {args.release}'s abstract LEF")
            print(f"lef_pins: {len(set(row[0] for row in rows))} pins, {len(rows)} shapes written to {args.out}")
            return 0
        ref_outline, ref_rows = read_table(args.reference)
    except (OSError, LefError, ValueError) as error:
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
