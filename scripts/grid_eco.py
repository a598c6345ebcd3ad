#!/usr/bin/env python3
"""Plans the metal-only ECO of the supply grid: M8 along every rail, joined to the M9 straps above it."""

import argparse
import collections
import re
import sys

SRAM = "fakeregfile_128x64"
PHY = "ddr5_phy"
GAP_STRAP_WIDTH = 130
CUT_SPACING = 57
MIN_SEGMENT = 1000
MIN_STEP = 40


class PlanError(Exception):
    pass


def parse_vias(text):
    """Each via's rectangles by layer, centred on its origin, in database units."""
    section = text[text.index("\nVIAS"):text.index("END VIAS")]
    vias = {}
    rule = re.compile(r"- (\S+) \+ VIARULE \S+ \+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+"
                      r"\+ CUTSPACING (\d+) (\d+)\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:\s+\+ ROWCOL (\d+) (\d+))?")
    for found in rule.finditer(section):
        name = found.group(1)
        cut_x, cut_y = int(found.group(2)), int(found.group(3))
        bottom, cut, top = found.group(4), found.group(5), found.group(6)
        space_x, space_y = int(found.group(7)), int(found.group(8))
        bottom_x, bottom_y, top_x, top_y = (int(found.group(index)) for index in range(9, 13))
        rows, columns = (int(found.group(13)), int(found.group(14))) if found.group(13) else (1, 1)
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        vias[name] = {
            bottom: (-(width // 2 + bottom_x), -(height // 2 + bottom_y), width // 2 + bottom_x, height // 2 + bottom_y),
            cut: (-(width // 2), -(height // 2), width // 2, height // 2),
            top: (-(width // 2 + top_x), -(height // 2 + top_y), width // 2 + top_x, height // 2 + top_y),
        }
    for found in re.finditer(r"- (\S+)((?:\s+\+ RECT \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)\s*;", section):
        layers = {}
        for layer, x1, y1, x2, y2 in re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", found.group(2)):
            box = (int(x1), int(y1), int(x2), int(y2))
            if layer in layers:
                box = (min(layers[layer][0], box[0]), min(layers[layer][1], box[1]),
                       max(layers[layer][2], box[2]), max(layers[layer][3], box[3]))
            layers[layer] = box
        vias[found.group(1)] = layers
    return vias


def macro_boxes(text, sizes, halo):
    srams, phys = [], []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (%s|%s) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)" % (SRAM, PHY), text):
        if orient not in ("N", "FN", "S", "FS"):
            raise PlanError("%s stands in %s, which this script does not turn" % (name, orient))
        x, y = int(x), int(y)
        if master == SRAM:
            srams.append((x, y, x + sizes[SRAM][0], y + sizes[SRAM][1]))
        else:
            phys.append((x - halo, y - halo, x + sizes[PHY][0] + halo, y + sizes[PHY][1] + halo))
    if not srams or len(phys) != 1:
        raise PlanError("found %d SRAMs and %d PHYs in the DEF" % (len(srams), len(phys)))
    return srams + phys


def lef_size(path, macro, units):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % macro, text, re.DOTALL)
    if not found:
        raise PlanError("no size of %s in %s" % (macro, path))
    return round(float(found.group(1)) * units), round(float(found.group(2)) * units)


def inside(x, y, boxes):
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)


def spacing(box):
    """Spacing that a line keeps to this shape: the technology's width table, and
    at least the 80 nm that the rules ask beside a step of 80 to 120 nm."""
    width = min(box[2] - box[0], box[3] - box[1])
    return 1000 if width >= 1000 else 500 if width >= 500 else 100


def read_supplies(text, vias, macros):
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    kept = {"VDD": [], "VSS": []}
    cuts = []
    rails = []
    straps = {"VDD": [], "VSS": []}
    gap_straps = []
    removals = []
    tops = {}
    removed = collections.Counter()
    wire = re.compile(r"(M\d) (\d+) \+ SHAPE (\w+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    placed = re.compile(r"(M\d) 0 \+ SHAPE (\w+) \( (\d+) (\d+) \) (\S+)\s*$")
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        if net not in kept:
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
                if layer == "M2" and shape == "FOLLOWPIN":
                    rails.append((net, y1, box[0], box[2]))
                elif layer == "M9":
                    straps[net].append(box)
                elif layer == "M8":
                    if shape == "STRIPE" and width == GAP_STRAP_WIDTH:
                        removed["gap straps"] += 1
                        gap_straps.append((net, box))
                    else:
                        kept[net].append(box)
                continue
            found = placed.search(line)
            if not found:
                raise PlanError("cannot read this line of %s: %s" % (net, line))
            x, y, name = int(found.group(3)), int(found.group(4)), found.group(5)
            layers = vias.get(name)
            if layers is None:
                # The technology's own vias, named by the metals they join, lie below M8.
                technology = re.fullmatch(r"VIA(\d)(\d)", name)
                if not technology or "8" in technology.groups():
                    raise PlanError("via %s is not in the DEF's VIAS" % name)
                continue
            if name.startswith("via8_9") and not inside(x, y, macros):
                pad = layers["M8"]
                if pad[3] - pad[1] == GAP_STRAP_WIDTH:
                    removals.append((net, name, x, y))
                    continue
                # The top of a rail's stack stays unless a line's V8 array takes its place.
                tops[(net, x, y)] = name
            if "M8" in layers:
                box = layers["M8"]
                kept[net].append((x + box[0], y + box[1], x + box[2], y + box[3]))
            if "V8" in layers:
                box = layers["V8"]
                cuts.append(((x + box[0], y + box[1], x + box[2], y + box[3]), (net, x, y)))
    if not rails or not straps["VDD"] or not straps["VSS"]:
        raise PlanError("the DEF has no M2 rails or no M9 straps")
    kept_pins(text, kept)
    return kept, cuts, rails, straps, removed, gap_straps, removals, tops


def kept_pins(text, kept):
    """The supply pins' M8 shapes, which stay as they are."""
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        if net not in kept:
            continue
        for port in block.split("+ PORT")[1:]:
            origin = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", port)
            if not origin:
                raise PlanError("a %s pin is not placed in N" % net)
            x, y = int(origin.group(1)), int(origin.group(2))
            for x1, y1, x2, y2 in re.findall(r"LAYER M8 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                kept[net].append((x + int(x1), y + int(y1), x + int(x2), y + int(y2)))


def edge_stubs(gap_straps, straps, die):
    """Pieces of the gap straps that stay under their pins on the die's edges,
    each out to the first M9 strap of its net, which a V8 array joins it to."""
    stubs, joins = [], []
    for net, box in gap_straps:
        centre = (box[1] + box[3]) // 2
        crossing = [strap for strap in straps[net] if strap[1] <= centre <= strap[3]
                    and box[0] <= strap[0] and strap[2] <= box[2]]
        if box[0] == 0 and crossing:
            strap = min(crossing, key=lambda strap: strap[0])
            stubs.append((net, (0, box[1], strap[2], box[3])))
            joins.append((net, (strap[0] + strap[2]) // 2, centre))
        if box[2] == die[0] and crossing:
            strap = max(crossing, key=lambda strap: strap[2])
            stubs.append((net, (strap[0], box[1], die[0], box[3])))
            joins.append((net, (strap[0] + strap[2]) // 2, centre))
        if (box[0] == 0 or box[2] == die[0]) and not crossing:
            raise PlanError("a %s gap strap on the die's edge at y %d crosses no M9 strap of its net" % (net, centre))
    return stubs, joins


def phy_pins(lef, origin, kept):
    with open(lef) as handle:
        text = handle.read()
    for net in kept:
        found = re.search(r"PIN %s\b(.*?)END %s" % (net, net), text, re.DOTALL)
        if not found:
            raise PlanError("the PHY's LEF has no pin %s" % net)
        for layer_block in re.split(r"LAYER ", found.group(1))[1:]:
            if layer_block.split()[0] != "M8":
                continue
            for x1, y1, x2, y2 in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", layer_block):
                kept[net].append((origin[0] + round(float(x1) * 1000), origin[1] + round(float(y1) * 1000),
                                  origin[0] + round(float(x2) * 1000), origin[1] + round(float(y2) * 1000)))


class Bins:
    """Rectangles binned by y, for the neighbours of a horizontal line."""

    def __init__(self, boxes, margin=lambda box: 0, size=1000):
        self.size = size
        self.bins = collections.defaultdict(list)
        for box in boxes:
            grow = margin(box)
            for key in range((box[1] - grow) // size, (box[3] + grow) // size + 1):
                self.bins[key].append((box, grow))

    def near(self, low, high):
        seen = set()
        for key in range(low // self.size, high // self.size + 1):
            for box, grow in self.bins[key]:
                if id(box) not in seen:
                    seen.add(id(box))
                    yield box, grow



def line_via(vias):
    """The V8 array that the grid builder put where a gap strap crosses a whole M9 strap."""
    found = []
    for name in vias:
        match = re.fullmatch(r"via8_9_(\d+)_%d_1_\d+_114_114" % GAP_STRAP_WIDTH, name)
        if match:
            found.append((int(match.group(1)), name))
    if not found:
        raise PlanError("the DEF has no V8 array of a gap strap on an M9 strap to join the lines to M9")
    return max(found)[1]

def plan(text, vias, sizes, halo, line_height, die, phy_lef):
    macros = macro_boxes(text, sizes, halo)
    kept, cuts, rails, straps, removed, gap_straps, removals, tops = read_supplies(text, vias, macros)
    phy_origin = macros[-1][0] + halo, macros[-1][1] + halo
    phy_pins(phy_lef, phy_origin, kept)
    stubs, stub_joins = edge_stubs(gap_straps, straps, die)
    for net, box in stubs:
        kept[net].append(box)
    line_via_name = line_via(vias)
    for net, x, y in stub_joins:
        box = vias[line_via_name]["V8"]
        cuts.append(((x + box[0], y + box[1], x + box[2], y + box[3]), None))
    blocking = {net: Bins(boxes, spacing) for net, boxes in kept.items()}
    line_pad = vias[line_via_name]["M8"]
    line_cut = vias[line_via_name]["V8"]
    cut_bins = Bins([cut for cut, _ in cuts])
    cut_owner = {id(cut): owner for cut, owner in cuts}
    lines = []
    joins = []
    left_out = 0
    floating = 0
    # Rails that a macro cuts give one line each: it runs the die's width and
    # stops only beside a shape of the other net.
    for net, y in sorted({(net, y) for net, y, _, _ in rails}, key=lambda rail: rail[1]):
        other = "VSS" if net == "VDD" else "VDD"
        low, high = max(0, y - line_height // 2), min(die[1], y + line_height // 2)
        spans = [(0, die[0])]
        # Shapes of the other net keep their spacing. A narrow shape of the
        # line's own net may merge with it where every step that the two leave
        # is either flush or at least the minimum step. Otherwise the line keeps
        # its spacing to it too, and to every wide shape, since a line merged
        # into one would need the wide shape's spacing to its neighbours.
        near = [(box, grow, False) for box, grow in blocking[other].near(low - 1000, high + 1000)]
        near += [(box, grow, True) for box, grow in blocking[net].near(low - 1000, high + 1000)]
        mergeable = []
        for box, grow, own in near:
            if own and grow < 500 and box[1] < high and box[3] > low and all(
                    step == 0 or step >= MIN_STEP for step in (abs(box[1] - low), abs(box[3] - high))):
                mergeable.append((box, grow))
                continue
            if box[1] - grow < high and box[3] + grow > low:
                start, end = box[0] - grow, box[2] + grow
                spans = [piece for left, right in spans
                         for piece in ((left, min(right, start)), (max(left, end), right)) if piece[1] > piece[0]]
        # A piece that ends short of a shape it could have taken in keeps its spacing from it.
        trimmed = []
        for left, right in spans:
            for box, grow in mergeable:
                if left < box[2] and right > box[0]:
                    continue
                if box[2] <= left < box[2] + grow:
                    left = box[2] + grow
                if box[0] - grow < right <= box[0]:
                    right = box[0] - grow
            if right > left:
                trimmed.append((left, right))
        spans = trimmed
        for left, right in spans:
            if right - left < MIN_SEGMENT:
                continue
            found = []
            for strap in straps[net]:
                centre = (strap[0] + strap[2]) // 2
                if not (left <= centre + line_pad[0] and centre + line_pad[2] <= right and strap[1] <= y <= strap[3]):
                    continue
                if y + line_pad[1] < low or y + line_pad[3] > high:
                    continue
                area = (centre + line_cut[0] - CUT_SPACING, y + line_cut[1] - CUT_SPACING,
                        centre + line_cut[2] + CUT_SPACING, y + line_cut[3] + CUT_SPACING)
                top = (net, centre, y) if (net, centre, y) in tops else None
                if any(cut[0] < area[2] and cut[2] > area[0] and cut[1] < area[3] and cut[3] > area[1]
                       and cut_owner[id(cut)] != top for cut, _ in cut_bins.near(area[1], area[3])):
                    left_out += 1
                    continue
                found.append((net, centre, y))
            # A piece that meets no strap of its net would float.
            if found:
                lines.append((net, y, left, right))
                joins += found
                removals += [(net, tops[join], join[1], join[2]) for join in found if join in tops]
            else:
                floating += 1
    return lines, joins, removals, left_out, floating, stubs, stub_joins


def gap_straps_of(text):
    return re.findall(r"M8 %d \+ SHAPE STRIPE" % GAP_STRAP_WIDTH, text[text.index("\nSPECIALNETS"):])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the ECO starts from")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--phy-lef", required=True)
    parser.add_argument("--halo", type=float, required=True, help="the PHY's halo in um")
    parser.add_argument("--line", type=float, default=0.18, help="height of the M8 lines in um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.def_file) as handle:
            text = handle.read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = tuple(int(value) for value in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
        sizes = {SRAM: lef_size(arguments.sram_lef, SRAM, units), PHY: lef_size(arguments.phy_lef, PHY, units)}
        lines, joins, removals, left_out, floating, stubs, stub_joins = plan(
            text, parse_vias(text), sizes, round(arguments.halo * units), round(arguments.line * units), die,
            arguments.phy_lef)
    except (PlanError, ValueError, AttributeError) as error:
        sys.exit("grid_eco: %s" % error)

    height = round(arguments.line * units)
    with open(arguments.out, "w") as out:
        out.write("# written by scripts/grid_eco.py from %s\n" % arguments.def_file)
        out.write("gap_straps %d\n" % len(gap_straps_of(text)))
        for net, name, x, y in removals:
            out.write("unvia %s %s %d %d\n" % (net, name, x, y))
        for net, box in stubs:
            out.write("wire %s M8 %d %d %d %d\n" % (net, *box))
        for net, x, y in stub_joins:
            out.write("via %s %s %d %d\n" % (net, line_via(parse_vias(text)), x, y))
        for net, y, left, right in lines:
            out.write("wire %s M8 %d %d %d %d\n" % (net, left, max(0, y - height // 2), right, min(die[1], y + height // 2)))
        for net, x, y in joins:
            out.write("via %s %s %d %d\n" % (net, line_via(parse_vias(text)), x, y))
    print("grid ECO: remove %d M8 gap straps and %d V8 vias; keep %d stubs under the edge pins; add %d M8 lines and "
          "%d V8 arrays (%d crossings beside kept cuts, %d pieces that meet no strap left out)"
          % (len(gap_straps_of(text)), len(removals), len(stubs), len(lines), len(joins), left_out, floating))


if __name__ == "__main__":
    main()
