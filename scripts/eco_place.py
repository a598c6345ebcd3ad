#!/usr/bin/env python3
"""Moves the ECO's cells off sites whose held wiring would shut in their pins, to free sites nearby."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import Layout, PatchError, allowed_tracks, reach, take_site  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with the ECO's cells placed")
    parser.add_argument("--cells", required=True, nargs="+", help="files that list the ECO's cells")
    parser.add_argument("--kit", required=True, help="the platform folder of the kit")
    parser.add_argument("--repair-removed", help="the plan's cells that the repair took out, one a line")
    parser.add_argument("--max-rows", type=int, default=60)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    lefs = [Path(args.kit) / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    layout = Layout(args.def_path, lefs)
    layout.read_wiring(Path(args.def_path).read_text())
    names = []
    for path in args.cells:
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "add":
                names.append(fields[1])
            elif len(fields) == 1 and fields[0].strip():
                names.append(fields[0].strip())
    # The repair may take out a buffer of the plan; the repair's own list of such cells must name it.
    removed_by_repair = set()
    if args.repair_removed:
        removed_by_repair = set(Path(args.repair_removed).read_text().split())
    missing = [name for name in names if name not in layout.components and name not in removed_by_repair]
    if missing:
        raise PatchError(f"the DEF lacks {len(missing)} of the ECO's cells, such as {missing[:3]}")
    names = [name for name in names if name in layout.components]

    spans = layout.free_spans()
    free = {y: [[span[0], span[1]] for span in row_spans] for y, row_spans in spans.items()}
    fill_at = {y: [member for span in row_spans for member in span[2]] for y, row_spans in spans.items()}
    lines, removed = [], set()
    for name in sorted(names, key=lambda name: (-layout.width(layout.components[name][0]), name)):
        master, x, y, _ = layout.components[name]
        width = layout.width(master)
        tracks = layout.blocked(y, x, x + width, reach(master))
        if tracks is not None and tracks <= allowed_tracks(master):
            continue
        new_x, new_y = take_site(layout, free, width, (x, y), args.max_rows, allowed_tracks(master), reach(master))
        orient = next(row[2] for row in layout.rows[new_y] if row[0] <= new_x < row[1])
        lines.append(f"move\t{name}\t{new_x}\t{new_y}\t{orient}")
        for x1, x2, fill in fill_at.get(new_y, []):
            if x1 < new_x + width and x2 > new_x and fill not in removed:
                removed.add(fill)
                lines.append(f"remove\t{fill}")
    args.out.write_text("".join(line + "\n" for line in lines))
    print(f"eco_place: {sum(line.startswith('move') for line in lines)} of {len(names)} cells moved, "
          f"{len(removed)} fill cells taken")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        sys.exit(f"eco_place: {error}")
