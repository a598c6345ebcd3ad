#!/usr/bin/env python3
"""Compares two GDS files layer by layer and fails where a layer below the first routing metal differs."""

import argparse
import csv
import os
import re
import signal
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

METAL = re.compile(r"^[MV][1-9]$")
BASE_LAYERS = ["well", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect", "SDT", "LVT", "SLVT",
               "SRAMVT", "SRAMDRC", "LIG", "LISD", "V0", "BOUNDARY", "P_SUB"]
MAX_THREADS = 4
TILE_UM = 100

EPILOG = f"""\
Layer names come from the kit's KLayout layer properties (KLayout/asap7.lyp),
then from the LEF/DEF layer map of its technology file (KLayout/asap7.lyt).
A layer's class follows its name, whatever its datatype, so the pin (251),
label (2), net (3) and blockage (4) datatypes of a layer go with its drawing.

  metal   M1 to M9 and V1 to V9: the only layers a metal-only ECO may change.
  base    {' '.join(BASE_LAYERS)}
          (the default of --base): wells, fins, gates, active, implants,
          threshold-voltage layers, the middle-of-line layers and V0.
  other   any layer that is neither, such as TEXT, DIEAREA or a layer that
          the kit does not name.

V0 is base. It joins the local interconnect (LISD, LIG) to M1 and is drawn
only inside the cells' layouts, because the router's lowest layer is M1, so a
changed V0 means a changed cell. The well and P_SUB pins are texts of the
cells' layouts, so they are base with their layers. Texts are compared by
string and place along with the polygons.

The check fails if a file cannot be read or has no single top cell, if a
layer has shapes in one file only, or if a base or other layer differs.
Every differing layer is written to --out with its shape counts and the
number of polygons of the merged XOR (plus texts found in one file only).
"""


class Results:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail=""):
        print(f"PASS {name}" if ok else f"FAIL {name}: {detail}")
        self.failed += 0 if ok else 1
        return ok


def kit_layer_names(kit):
    """(layer, datatype) to (name, purpose) from the kit's layer properties, then its technology file."""
    names = {}
    properties = ElementTree.parse(Path(kit) / "KLayout" / "asap7.lyp").getroot()
    for entry in properties.iter("properties"):
        # The kit's names repeat the numbers ("19   / 251   M1 pin"), so they are dropped.
        text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
        words = text.split()
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if words and source:
            names.setdefault((int(source[1]), int(source[2])), (words[0], " ".join(words[1:]).lower() or "drawing"))

    technology = ElementTree.parse(Path(kit) / "KLayout" / "asap7.lyt").getroot()
    mapping = technology.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", mapping):
        base, _, purpose = name.partition(".")
        names.setdefault((int(layer), int(datatype)), (base, purpose.lower() or "drawing"))
    if not names:
        raise ValueError(f"no layer names in {kit}/KLayout")
    return names


def layer_class(name, base):
    if METAL.match(name):
        return "metal"
    return "base" if name.lower() in base else "other"


def read_layout(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells, not one: {[cell.name for cell in tops[:5]]}")
    return layout, tops[0]


def texts_of(cell, layer):
    """Flat texts of a layer as string and place, for a multiset comparison."""
    found = Counter()
    for text in db.Texts(cell.begin_shapes_rec(layer)).each():
        found[(text.string, text.x, text.y)] += 1
    return found


def xor_count(start, final, dbu, threads):
    """Polygons of the merged XOR of two flat layers, worked out tile by tile."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.input("start", start)
    processor.input("final", final)
    result = db.Region()
    processor.output("result", result)
    processor.queue("_output(result, start ^ final)")
    processor.execute("layer XOR")

    # A difference that crosses a tile border comes out in pieces, which the merge joins again.
    return result.merged().count()


def compare(start, final, names, base, threads):
    """One row for every layer with shapes in either file."""
    (start_layout, start_top), (final_layout, final_top) = start, final
    keys = {}
    for layout in (start_layout, final_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys[(info.layer, info.datatype)] = None

    rows = []
    for layer, datatype in sorted(keys):
        name, purpose = names.get((layer, datatype), (f"{layer}/{datatype}", "unnamed"))
        row = {"layer": name, "purpose": purpose, "gds": f"{layer}/{datatype}", "class": layer_class(name, base)}
        shapes, counts, texts = [], [], []
        for layout, top in ((start_layout, start_top), (final_layout, final_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                index = layout.layer(layer, datatype)
            shapes.append(top.begin_shapes_rec(index))
            counts.append(db.Region(top.begin_shapes_rec(index)).count())
            texts.append(texts_of(top, index))
        row["start"] = counts[0] + sum(texts[0].values())
        row["final"] = counts[1] + sum(texts[1].values())
        if row["start"] == 0 and row["final"] == 0:
            continue
        text_changes = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
        row["differing"] = xor_count(*shapes, start_layout.dbu, threads) + text_changes
        rows.append(row)
    return rows


def write_rows(rows, path):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["layer", "purpose", "gds", "class", "start", "final", "differing"],
                                delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def judge(rows, results):
    one_sided = [f"{row['layer']} {row['purpose']} ({row['gds']}) only in the "
                 f"{'start' if row['start'] else 'final'}" for row in rows if not (row["start"] and row["final"])]
    results.check("every layer in both files", not one_sided, "; ".join(one_sided))

    changed = [row for row in rows if row["differing"]]
    for kind in ("base", "other"):
        wrong = [f"{row['layer']} {row['purpose']} ({row['gds']}) {row['differing']}"
                 for row in changed if row["class"] == kind]
        results.check(f"{kind} layers unchanged", not wrong, "; ".join(wrong))

    metal = [f"{row['layer']} {row['purpose']} {row['differing']}" for row in changed if row["class"] == "metal"]
    print(f"{len(rows)} layers compared, {len(changed)} differ"
          + (f", metal and via: {', '.join(metal)}" if metal else ""))


def on_timeout(signum, frame):
    raise TimeoutError("the comparison ran out of time")


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("start", help="GDS of the layout the ECO starts from")
    parser.add_argument("final", help="GDS of the ECO's layout")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="platform folder with KLayout/asap7.lyp and asap7.lyt "
                             "(default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--base", nargs="+", default=BASE_LAYERS, help="names of the base layers")
    parser.add_argument("--out", help="list of the differing layers (TSV)")
    parser.add_argument("--threads", type=int, default=MAX_THREADS, help=f"at most {MAX_THREADS}")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    results = Results()
    started = time.monotonic()
    signal.signal(signal.SIGALRM, on_timeout)
    signal.alarm(args.timeout)
    try:
        names = kit_layer_names(args.kit)
        known = {name.lower() for name, _ in names.values()}
        unknown = [name for name in args.base if name.lower() not in known or METAL.match(name)]
        if not results.check("base layers named by the kit", not unknown, f"{unknown}"):
            return 1
        start = read_layout(args.start)
        final = read_layout(args.final)
        results.check("both files read, in the same database unit", start[0].dbu == final[0].dbu,
                      f"{start[0].dbu} and {final[0].dbu} um")

        threads = max(1, min(args.threads, MAX_THREADS))
        rows = compare(start, final, names, {name.lower() for name in args.base}, threads)
        signal.alarm(0)
        if args.out:
            write_rows([row for row in rows if row["differing"] or not (row["start"] and row["final"])], args.out)
        judge(rows, results)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError, TimeoutError) as error:
        results.check("the comparison could run", False, f"{type(error).__name__}: {error}")

    print(f"masks: {'FAIL' if results.failed else 'PASS'}, {time.monotonic() - started:.0f} s")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
