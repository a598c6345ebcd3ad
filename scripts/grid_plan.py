#!/usr/bin/env python3
"""Plans release 1.2's supply grid from the mesh that the grid stage has just drawn.

The plans are those of the two grid ECOs (grid_eco.py and grid_eco2.py), made
here from the floorplan's DEF in place of a routed one and written as one list
of shapes to take out and to add, which flow/pdn.tcl applies. The bridges are
planned on the mesh after its rail lines are in, as the second ECO was.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import grid_eco  # noqa: E402
import grid_eco2  # noqa: E402
from bump_array import ArrayError  # noqa: E402


class PlanError(Exception):
    pass


def rail_lines(def_file, sram_lef, phy_lef, halo, height):
    text = Path(def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(value) for value in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
    sizes = {grid_eco.SRAM: grid_eco.lef_size(sram_lef, grid_eco.SRAM, units),
             grid_eco.PHY: grid_eco.lef_size(phy_lef, grid_eco.PHY, units)}
    vias = grid_eco.parse_vias(text)
    halo, height = round(halo * units), round(height * units)
    lines, joins, removals, left_out, floating, stubs, stub_joins = grid_eco.plan(
        text, vias, sizes, halo, height, die, phy_lef)

    # The gap straps go by their exact shape, so that the stage can count them off.
    gap_straps = grid_eco.read_supplies(text, vias, grid_eco.macro_boxes(text, sizes, halo))[5]
    if not gap_straps:
        raise PlanError("the mesh has no M8 gap straps to replace")

    plan = [("unwire", net, "M8", *box) for net, box in gap_straps]
    plan += [("unvia", net, name, x, y) for net, name, x, y in removals]
    plan += [("wire", net, "M8", *box) for net, box in stubs]
    plan += [("via", net, grid_eco.line_via(vias), x, y) for net, x, y in stub_joins]
    plan += [("wire", net, "M8", left, max(0, y - height // 2), right, min(die[1], y + height // 2))
             for net, y, left, right in lines]
    plan += [("via", net, grid_eco.line_via(vias), x, y) for net, x, y in joins]
    summary = ("rail lines: remove %d M8 gap straps and %d V8 vias; keep %d stubs under the edge pins; "
               "add %d M8 lines and %d V8 arrays (%d crossings beside kept cuts, %d pieces that meet no strap left out)"
               % (len(gap_straps), len(removals), len(stubs), len(lines), len(joins) + len(stub_joins),
                  left_out, floating))
    return plan, summary


def bump_bridges(def_file, phy_lef, pitch, origin, offset, span, height):
    if not 0 < height <= 2.0:
        raise PlanError("a bridge may be 2 um tall at most (M9.W.5)")
    changes, _ = grid_eco2.plan(def_file, phy_lef, pitch, origin, offset, span, height)
    plan = [("unwire", net, layer, *box) for net, layer, box in changes["unwire"]]
    plan += [("unvia", net, name, x, y) for net, name, x, y in changes["unvia"]]
    plan += [("wire", net, layer, *box) for net, layer, box in changes["wire"]]
    plan += [("wire", net, "M9", *box) for net, box in changes["bridge"]]
    notes = ["keep-out of the PHY's %s site (%.3f, %.3f): %d %d %d %d" % (net, x, y, *box)
             for net, x, y, box in changes["keepouts"]]
    notes += ["no %s bridge at %d %d %d %d, whose cuts would cut off a region of the other net" % (net, *box)
              for net, box in changes["dropped"]]
    notes += ["%s bridge at %d %d %d %d narrowed to one side of its site, whose cuts would cut off a region of "
              "the other net" % (net, *box) for net, box in changes["narrowed"]]
    summary = ("bump bridges: %d PHY site keep-outs, %d M9 bridges (%d dropped%s); remove %d wires and %d vias, "
               "add %d pieces" % (len(changes["keepouts"]), len(changes["bridge"]), len(changes["dropped"]),
                                  ", %d narrowed" % len(changes["narrowed"]) if changes["narrowed"] else "",
                                  len(changes["unwire"]), len(changes["unvia"]), len(changes["wire"])))
    return plan, summary, notes


def write_plan(path, source, plan, notes=()):
    with open(path, "w") as out:
        out.write("# written by scripts/grid_plan.py from %s\n" % source)
        for note in notes:
            out.write("# %s\n" % note)
        for entry in plan:
            out.write(" ".join(str(value) for value in entry) + "\n")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    lines = steps.add_parser("lines", help="M8 lines on the rails in place of the gap straps")
    lines.add_argument("--def", dest="def_file", required=True, help="the grid stage's mesh")
    lines.add_argument("--sram-lef", required=True)
    lines.add_argument("--phy-lef", required=True)
    lines.add_argument("--halo", type=float, required=True, help="the PHY's halo in um")
    lines.add_argument("--height", type=float, default=0.18, help="height of the M8 lines in um")
    lines.add_argument("--out", required=True)

    bridges = steps.add_parser("bridges", help="keep-outs at the PHY's bump sites and M9 bars through ours")
    bridges.add_argument("--def", dest="def_file", required=True, help="the mesh with its rail lines")
    bridges.add_argument("--phy-lef", required=True)
    bridges.add_argument("--pitch", type=float, required=True)
    bridges.add_argument("--origin", type=float, nargs=2, required=True, metavar=("X", "Y"))
    bridges.add_argument("--offset", type=float, nargs=2, required=True, metavar=("DX", "DY"))
    bridges.add_argument("--span", type=int, default=1, help="straps of the site's net joined on each side of a site")
    bridges.add_argument("--height", type=float, default=2.0, help="a bridge's height in um")
    bridges.add_argument("--out", required=True)
    arguments = parser.parse_args()

    failures = (PlanError, grid_eco.PlanError, grid_eco2.PlanError, ArrayError, ValueError, AttributeError, OSError)
    notes = []
    try:
        if arguments.step == "lines":
            plan, summary = rail_lines(arguments.def_file, arguments.sram_lef, arguments.phy_lef,
                                       arguments.halo, arguments.height)
        else:
            plan, summary, notes = bump_bridges(arguments.def_file, arguments.phy_lef, arguments.pitch,
                                                tuple(arguments.origin), tuple(arguments.offset), arguments.span,
                                                arguments.height)
    except failures as error:
        sys.exit("grid plan: %s" % error)
    write_plan(arguments.out, arguments.def_file, plan, notes)
    print("grid plan: %s" % summary)


if __name__ == "__main__":
    main()
