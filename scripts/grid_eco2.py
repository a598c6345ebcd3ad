#!/usr/bin/env python3
"""Plans the second metal-only ECO of the supply grid, on release 1.1's routed layout.

Two changes, both on M8, V8 and M9 alone:

* Keep-outs for the PHY's own supply sites: the array's sites over the PHY's
  footprint belong to the PHY. Around each, over a pad of our own sites' size
  and the deck's spacing to it, no M8 or M9 of ours remains, and no V8 that
  lands there.
* M9 bridges at our own sites: a bar of the site's net through the site that
  joins the M9 straps of its net on either side, so that a bump feeds several
  straps on M9 and not only through the thin M8. The other net's straps give
  way to the bar, 1 um (the deck's M9 spacing beside long edges) above and below it.

Cutting shapes can leave pieces that reach neither a source nor the rails or
stacks below M8. Such pieces are taken out as well, so that nothing floats.
"""

import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from bump_array import array, phy_sites, read_layout  # noqa: E402
from grid_eco import parse_vias  # noqa: E402

NETS = ("VDD", "VSS")
PAD = 1.5            # our sites' footprint, um
PAD_SPACING = 1.0    # M8.S.8 and M9.S.8: spacing beside edges of 1 um or more
BRIDGE_SPACING = 1.0
MIN_PIECE = (100, 500)  # narrowest and shortest piece of a cut wire that stays, dbu


class PlanError(Exception):
    pass


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def subtract(box, hole):
    """The pieces of box outside hole."""
    if not overlaps(box, hole):
        return [box]
    pieces = []
    if box[1] < hole[1]:
        pieces.append((box[0], box[1], box[2], hole[1]))
    if box[3] > hole[3]:
        pieces.append((box[0], hole[3], box[2], box[3]))
    low, high = max(box[1], hole[1]), min(box[3], hole[3])
    if box[0] < hole[0]:
        pieces.append((box[0], low, hole[0], high))
    if box[2] > hole[2]:
        pieces.append((hole[2], low, box[2], high))
    return pieces


class Supplies:
    """VDD and VSS wires on M8 and M9 and the vias that touch those layers, in database units."""

    def __init__(self, text):
        self.vias = parse_vias(text)
        self.wires = {net: [] for net in NETS}      # (layer, box, shape)
        self.placed = {net: [] for net in NETS}     # (name, x, y)
        special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
        import re
        wire = re.compile(r"(M\d) (\d+) \+ SHAPE (\w+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
        via = re.compile(r"(M\d) 0 \+ SHAPE (\w+) \( (\d+) (\d+) \) (\S+)\s*;?\s*$")
        for block in re.split(r"\n\s*- ", special)[1:]:
            net = block.split()[0]
            if net not in NETS:
                continue
            for line in block.splitlines()[1:]:
                line = line.strip()
                if not line or line == ";":
                    continue
                found = wire.search(line)
                if found:
                    layer, width, shape = found.group(1), int(found.group(2)), found.group(3)
                    x1, y1 = int(found.group(4)), int(found.group(5))
                    x2 = x1 if found.group(6) == "*" else int(found.group(6))
                    y2 = y1 if found.group(7) == "*" else int(found.group(7))
                    if x1 == x2:
                        box = (x1 - width // 2, min(y1, y2), x1 + width // 2, max(y1, y2))
                    elif y1 == y2:
                        box = (min(x1, x2), y1 - width // 2, max(x1, x2), y1 + width // 2)
                    else:
                        raise PlanError("diagonal wire on %s: %s" % (net, line))
                    self.wires[net].append((layer, box, shape))
                    continue
                found = via.search(line)
                if not found:
                    raise PlanError("cannot read this line of %s: %s" % (net, line))
                self.placed[net].append((found.group(5), int(found.group(3)), int(found.group(4))))

    def via_boxes(self, name, x, y):
        """The via's shapes by layer. A technology via (VIAnm) is taken as a point on its two metals."""
        layers = self.vias.get(name)
        if layers is None:
            import re
            technology = re.fullmatch(r"VIA(\d)(\d)", name)
            if not technology:
                raise PlanError("via %s is neither in the DEF's VIAS nor a technology via" % name)
            point = (x - 10, y - 10, x + 10, y + 10)
            return {"M" + technology.group(1): point, "M" + technology.group(2): point}
        return {layer: (x + box[0], y + box[1], x + box[2], y + box[3]) for layer, box in layers.items()}


def plan(def_file, phy_lef, pitch, origin, offset, span, height):
    import re
    text = Path(def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_um, straps_um, phy_um = read_layout(def_file, phy_lef)
    points = array(die_um, phy_um, pitch, origin, offset)
    phy_own = phy_sites(die_um, phy_um, pitch, origin, offset)
    dbu = lambda value: round(value * units)  # noqa: E731
    die = (0, 0, dbu(die_um[0]), dbu(die_um[1]))
    supplies = Supplies(text)

    # holes by net and layer
    base_holes = {net: {"M8": [], "M9": []} for net in NETS}
    keepouts = []
    half = PAD / 2 + PAD_SPACING
    for net, x, y in phy_own:
        box = (dbu(x - half), dbu(y - half), dbu(x + half), dbu(y + half))
        keepouts.append((net, x, y, box))
        for each in NETS:
            base_holes[each]["M8"].append(box)
            base_holes[each]["M9"].append(box)

    # each net's M9 strap pitch, from its straps
    centres = sorted({round((s[0] + s[2]) / 2, 3) for s in straps_um["VDD"]})
    strap_pitch = min(b - a for a, b in zip(centres, centres[1:]))

    bridges = []
    site_boxes = {net: [(dbu(x - PAD / 2), dbu(y - PAD / 2), dbu(x + PAD / 2), dbu(y + PAD / 2)) for x, y in points[net]]
                  for net in NETS}
    for net in NETS:
        other = "VSS" if net == "VDD" else "VDD"
        for x, y in points[net]:
            joined = [s for s in straps_um[net]
                      if s[1] <= y - height / 2 and y + height / 2 <= s[3]
                      and abs((s[0] + s[2]) / 2 - x) <= span * strap_pitch + 0.01]
            if len(joined) < 2:
                continue

            def bar(straps):
                left = max(0.0, min(s[0] for s in straps))
                right = min(die_um[0], max(s[2] for s in straps))
                box = (dbu(left), dbu(y - height / 2), dbu(right), dbu(y + height / 2))
                return box, (box[0] - dbu(BRIDGE_SPACING), box[1] - dbu(BRIDGE_SPACING),
                             box[2] + dbu(BRIDGE_SPACING), box[3] + dbu(BRIDGE_SPACING))
            box, clear = bar(joined)
            # A bridge that must go is tried again as its west half, then its east half.
            halves = [bar(side) for side in ([s for s in joined if (s[0] + s[2]) / 2 <= x + 0.01],
                                             [s for s in joined if (s[0] + s[2]) / 2 >= x - 0.01])
                      if 2 <= len(side) < len(joined)]
            if any(overlaps(clear, site) for site in site_boxes[other]):
                raise PlanError("the %s bridge at (%.3f, %.3f) would cut a %s site" % (net, x, y, other))
            if any(overlaps(clear, keep[3]) for keep in keepouts):
                raise PlanError("the %s bridge at (%.3f, %.3f) reaches a PHY site's keep-out" % (net, x, y))
            bridges.append((net, box, clear, halves))
    for first in bridges:
        for second in bridges:
            if first[0] == "VDD" and second[0] == "VSS" and overlaps(first[2], second[1]):
                raise PlanError("the VDD bridge %s and the VSS bridge %s come closer than the spacing"
                                % (first[1], second[1]))

    # Bridges whose cuts would cut off a region of the other net are dropped, and the plan is made again.
    before = {net: unreached(supplies, net, site_boxes[net]) for net in NETS}
    dropped = []
    narrowed = []
    while True:
        changes = {"unwire": [], "wire": [], "unvia": [], "keepouts": keepouts}
        holes = {net: {"M8": list(base_holes[net]["M8"]), "M9": list(base_holes[net]["M9"])} for net in NETS}
        for net, box, clear, _ in bridges:
            holes["VSS" if net == "VDD" else "VDD"]["M9"].append(clear)
        lost = None
        for net in NETS:
            kept_wires, kept_vias = cut_net(supplies, net, holes[net], changes)
            kept_wires += [("M9", box, "STRIPE", "bridge") for each, box, _, _ in bridges if each == net]
            islands = prune(net, kept_wires, kept_vias, site_boxes[net], before[net], changes, die)
            if islands:
                lost = (net, islands[0])
                break
        if lost is None:
            break
        net, rail = lost
        suspects = [bridge for bridge in bridges if bridge[0] != net]
        if not suspects:
            raise PlanError("the keep-outs cut off the %s rail %s" % (net, rail))
        centre = ((rail[0] + rail[2]) / 2, (rail[1] + rail[3]) / 2)

        def distance(bridge):
            clear = bridge[2]
            return (max(clear[0] - centre[0], 0, centre[0] - clear[2]) + max(clear[1] - centre[1], 0, centre[1] - clear[3]))
        worst = min(suspects, key=distance)
        bridges.remove(worst)
        if worst[3]:
            narrowed.append(worst)
            bridges.append((worst[0], *worst[3][0], worst[3][1:]))
        else:
            dropped.append(worst)
    changes["bridge"] = [(net, box) for net, box, _, _ in bridges]
    changes["dropped"] = [(net, box) for net, box, _, _ in dropped]
    changes["narrowed"] = [(net, box) for net, box, _, _ in narrowed]
    changes["die"] = die
    return changes, points


def cut_net(supplies, net, holes, changes):
    """Cuts the net's M8 and M9 wires around the holes and drops the vias that land in them."""
    kept_wires = []
    for layer, box, shape in supplies.wires[net]:
        if layer not in holes:
            kept_wires.append((layer, box, shape, True))
            continue
        pieces = [box]
        for hole in holes[layer]:
            pieces = [piece for part in pieces for piece in subtract(part, hole)]
        if pieces == [box]:
            kept_wires.append((layer, box, shape, True))
            continue
        changes["unwire"].append((net, layer, box))
        # A sliver that a cut leaves is dropped: it would break the width and area rules.
        for piece in pieces:
            short, long = sorted((piece[2] - piece[0], piece[3] - piece[1]))
            if short >= MIN_PIECE[0] and long >= MIN_PIECE[1]:
                kept_wires.append((layer, piece, shape, False))
    kept_vias = []
    for name, x, y in supplies.placed[net]:
        boxes = supplies.via_boxes(name, x, y)
        if any(overlaps(boxes[layer], hole) for layer in ("M8", "M9") if layer in boxes for hole in holes[layer]):
            changes["unvia"].append((net, name, x, y))
            continue
        kept_vias.append((name, x, y, boxes))
    return [(layer, box, shape) if old else (layer, box, shape, "new") for layer, box, shape, old in kept_wires], kept_vias


def components(wires, vias, sources):
    """Connectivity of one net over every layer: the wires and vias that reach no source.
    A via's metal shapes join whatever they overlap, wires and other vias alike."""
    shapes = [(wire[0], wire[1]) for wire in wires]
    owner = list(range(len(wires)))
    for offset, (name, x, y, boxes) in enumerate(vias):
        for layer, box in boxes.items():
            if layer.startswith("M"):
                shapes.append((layer, box))
                owner.append(len(wires) + offset)
    parent = list(range(len(wires) + len(vias)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def union(a, b):
        a, b = find(a), find(b)
        if a != b:
            parent[a] = b

    size = 2000
    bins = collections.defaultdict(list)
    for index, (layer, box) in enumerate(shapes):
        for bx in range(box[0] // size, box[2] // size + 1):
            for by in range(box[1] // size, box[3] // size + 1):
                bins[(layer, bx, by)].append(index)

    def near(layer, box):
        seen = set()
        for bx in range(box[0] // size, box[2] // size + 1):
            for by in range(box[1] // size, box[3] // size + 1):
                for index in bins.get((layer, bx, by), ()):
                    if index not in seen:
                        seen.add(index)
                        yield index

    for index, (layer, box) in enumerate(shapes):
        for other in near(layer, box):
            if other > index and owner[other] != owner[index]:
                joined = touches if index < len(wires) and other < len(wires) else overlaps
                if joined(box, shapes[other][1]):
                    union(owner[index], owner[other])
    base = len(wires)
    roots = {find(index) for index, (layer, box) in enumerate(shapes[:len(wires)])
             if layer == "M9" and any(overlaps(box, source) for source in sources)}
    lost_wires = [index for index in range(len(wires)) if find(index) not in roots]
    lost_vias = [offset for offset in range(len(vias)) if find(base + offset) not in roots]
    # a lost group that holds anything below M8 hangs on a rail or a macro pin
    anchored = {find(index) for index in lost_wires if wires[index][0] not in ("M8", "M9")}
    anchored |= {find(base + offset) for offset in lost_vias if not set(vias[offset][3]) <= {"M8", "V8", "M9"}}
    floating_wires = [index for index in lost_wires if find(index) not in anchored]
    floating_vias = [offset for offset in lost_vias if find(base + offset) not in anchored]
    return lost_wires, lost_vias, floating_wires, floating_vias


def prune(net, wires, vias, sources, before, changes, die=None):
    """Takes out the M8 and M9 pieces that the cuts leave reaching no source.
    Shapes that reached none before the ECO (fill that only the layout's rules
    ask for) are left as they were. A rail that the cuts cut off means that a
    region has lost its supply, and a piece on the die's east or west edge
    that a supply pin stands on, that the pin has: its box is returned to the caller."""
    lost_wires, lost_vias, floating_wires, floating_vias = components(wires, vias, sources)
    lost_wires = [index for index in lost_wires if (wires[index][0], wires[index][1]) not in before]
    islands = [wires[index][1] for index in lost_wires if wires[index][2] == "FOLLOWPIN"
               or (die is not None and wires[index][0] == "M8" and wires[index][1][0] in (0, die[2]))
               or (die is not None and wires[index][0] == "M8" and wires[index][1][2] in (0, die[2]))]
    if islands:
        return islands
    # Only M8, V8 and M9 may change, so a stack that now ends under a cut strap
    # stays whole, with its fill on M8, joined to its macro pin alone. What
    # floats with nothing below is taken out.
    lost = {index for index in floating_wires if (wires[index][0], wires[index][1]) not in before}
    lost_vias = floating_vias
    for index, wire in enumerate(wires):
        if index in lost:
            if len(wire) == 3:
                changes["unwire"].append((net, wire[0], wire[1]))
        elif len(wire) == 4 and wire[3] == "new":
            changes["wire"].append((net, wire[0], wire[1]))
    for offset in lost_vias:
        name, x, y, boxes = vias[offset]
        if (name, x, y) not in before and set(boxes) <= {"M8", "V8", "M9"}:
            changes["unvia"].append((net, name, x, y))
    return []


def unreached(supplies, net, sources):
    """What reaches no source in the layout as it stands, before any cut."""
    wires = list(supplies.wires[net])
    vias = [(name, x, y, supplies.via_boxes(name, x, y)) for name, x, y in supplies.placed[net]]
    lost_wires, lost_vias, _, _ = components(wires, vias, sources)
    return {(wires[index][0], wires[index][1]) for index in lost_wires} | {vias[offset][:3] for offset in lost_vias}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the ECO starts from")
    parser.add_argument("--phy-lef", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--origin", type=float, nargs=2, required=True, metavar=("X", "Y"))
    parser.add_argument("--offset", type=float, nargs=2, required=True, metavar=("DX", "DY"))
    parser.add_argument("--span", type=int, default=1, help="straps of the site's net joined on each side of a site")
    parser.add_argument("--height", type=float, default=2.0, help="a bridge's height in um, 2 um at most (M9.W.5)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not 0 < arguments.height <= 2.0:
        sys.exit("grid_eco2: a bridge may be 2 um tall at most")
    try:
        changes, points = plan(arguments.def_file, arguments.phy_lef, arguments.pitch, tuple(arguments.origin),
                               tuple(arguments.offset), arguments.span, arguments.height)
    except (PlanError, ValueError, AttributeError, OSError) as error:
        sys.exit("grid_eco2: %s" % error)
    with open(arguments.out, "w") as out:
        out.write("# written by scripts/grid_eco2.py from %s\n" % arguments.def_file)
        for net, x, y, box in changes["keepouts"]:
            out.write("# keep-out of the PHY's %s site (%.3f, %.3f): %d %d %d %d\n" % (net, x, y, *box))
        for net, layer, box in changes["unwire"]:
            out.write("unwire %s %s %d %d %d %d\n" % (net, layer, *box))
        for net, name, x, y in changes["unvia"]:
            out.write("unvia %s %s %d %d\n" % (net, name, x, y))
        for net, layer, box in changes["wire"]:
            out.write("wire %s %s %d %d %d %d\n" % (net, layer, *box))
        for net, box in changes["bridge"]:
            out.write("wire %s M9 %d %d %d %d\n" % (net, *box))
    for net, box in changes["dropped"]:
        print("grid ECO 2: no %s bridge at %s, whose cuts would cut off a region of the other net" % (net, box))
    for net, box in changes["narrowed"]:
        print("grid ECO 2: %s bridge at %s narrowed to one side of its site, whose cuts would cut off a region "
              "of the other net" % (net, box))
    print("grid ECO 2: %d PHY site keep-outs, %d M9 bridges; remove %d wires and %d vias, add %d pieces"
          % (len(changes["keepouts"]), len(changes["bridge"]), len(changes["unwire"]), len(changes["unvia"]),
             len(changes["wire"])))


if __name__ == "__main__":
    main()
