#!/usr/bin/env python3
"""Holds the placed kokopu_pfp and the layout settings to the floorplan and scan targets."""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

# Targets of the specification
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.02
PHY = "u_phy"
PHY_MASTER = "ddr5_phy"
PHY_SIZE = (60.0, 40.0)
PHY_HALO = 5.0
SRAM_MASTER = "fakeregfile_128x64"
SRAM_SIZE = (8.36, 33.6)
WRITE_QUEUE_SRAMS = 9
METADATA_SRAMS = 8
HOST_PIN_LAYERS = {"M4", "M6"}
CLK_CHAINS = range(15)
HCLK_CHAIN = 15
CLK_ROOT = "u_phy/clk_out"
HCLK_ROOT = "hclk"
ASYNC_INPUTS = {"rst_n", "hresetn"}
NORTH_PORTS = ("md_", "ahb_", "scan_in", "scan_out", "scan_en", "test_mode", "hclk", "hresetn")
WEST_PORTS = ("ref_clk", "rst_n")

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "SN", "CON", "H", "L"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {name}")
        else:
            self.failed += 1
            print(f"FAIL {name}: {detail}")
        return ok


def read_settings(path, results):
    """The settings file holds only 'set NAME VALUE' lines, comments and blank lines."""
    settings = {}
    unparsed = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|\S+)", text)
        if not match:
            unparsed.append(f"line {number}: {text}")
            continue
        value = match[2]
        settings[match[1]] = value[1:-1].split() if value.startswith("{") else value
    results.check("settings are plain assignments", not unparsed, "; ".join(unparsed))
    return settings


def check_settings(settings, limits, results):
    def value(name):
        return settings.get(name, "missing")

    def number(name):
        try:
            return float(settings[name])
        except (KeyError, ValueError, TypeError):
            return None

    routing = limits.get("routing", {})
    results.check("settings: utilization", number("core_utilization") == UTILIZATION,
                  f"core_utilization is {value('core_utilization')}, the target is {UTILIZATION}")
    results.check("settings: aspect ratio", number("aspect_ratio") == ASPECT_RATIO,
                  f"aspect_ratio is {value('aspect_ratio')}, the target is {ASPECT_RATIO}")
    results.check("settings: PHY halo", number("phy_halo") == PHY_HALO,
                  f"phy_halo is {value('phy_halo')}, the target is {PHY_HALO}")
    order = [f"M{n}" for n in range(1, 10)]
    top = routing.get("top_layer")
    for name in ("signal_layers", "clock_layers"):
        layers = value(name)
        within = isinstance(layers, list) and len(layers) == 2 and top in order \
            and all(layer in order[:order.index(top) + 1] for layer in layers) and order.index(layers[0]) <= order.index(layers[1])
        results.check(f"settings: {name.replace('_', ' ')}", within, f"{name} is {layers}, the limits give M1 to {top}")
    power = value("power_layers")
    results.check("settings: power layers", power == ["M8", routing.get("top_supply_layer")],
                  f"power_layers is {power}, the limits give M8 to {routing.get('top_supply_layer')}")
    east = value("east_pin_layers")
    results.check("settings: host pin layers", isinstance(east, list) and set(east) == HOST_PIN_LAYERS,
                  f"east_pin_layers is {east}, the target is {sorted(HOST_PIN_LAYERS)}")
    results.check("settings: scan chains", number("scan_clk_chains") == len(CLK_CHAINS)
                  and number("scan_hclk_chain") == HCLK_CHAIN,
                  f"scan_clk_chains {value('scan_clk_chains')}, scan_hclk_chain {value('scan_hclk_chain')}")


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def read_def(path):
    """Die, components, pins, blockages, supply wiring and net members of a DEF."""
    design = {"die": None, "units": 1000, "rows": [], "components": {}, "pins": {}, "blockages": [],
              "supply_wires": [], "nets": {}}
    sections = {}
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                current = words[0]
                sections[current] = []
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y, _ in POINT.findall(line)]
                design["die"] = points
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4])))
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
        elif words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
        else:
            sections[current].extend(line.replace("(", " ( ").replace(")", " ) ").split())

    for statement in statements(sections.get("COMPONENTS", [])):
        if statement[:1] != ["-"]:
            continue
        name, master = unescape(statement[1]), statement[2]
        entry = {"master": master, "status": None, "at": None, "orient": None}
        for index, token in enumerate(statement):
            if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = token
                entry["at"] = (int(statement[index + 2]), int(statement[index + 3]))
                entry["orient"] = statement[index + 5]
        design["components"][name] = entry

    for statement in statements(sections.get("PINS", [])):
        if statement[:1] != ["-"]:
            continue
        entry = {"layer": None, "rect": None, "at": None, "direction": None}
        for index, token in enumerate(statement):
            if token == "DIRECTION":
                entry["direction"] = statement[index + 1]
            if token == "LAYER" and entry["layer"] is None:
                entry["layer"] = statement[index + 1]
                entry["rect"] = (int(statement[index + 3]), int(statement[index + 4]),
                                 int(statement[index + 7]), int(statement[index + 8]))
            elif token in ("PLACED", "FIXED", "COVER") and entry["at"] is None:
                entry["at"] = (int(statement[index + 2]), int(statement[index + 3]))
        if "USE" in statement and statement[statement.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        design["pins"][statement[1]] = entry

    for statement in statements(sections.get("BLOCKAGES", [])):
        if "PLACEMENT" in statement and "RECT" in statement:
            index = statement.index("RECT")
            design["blockages"].append(tuple(int(statement[index + offset]) for offset in (2, 3, 6, 7)))

    for statement in statements(sections.get("SPECIALNETS", [])):
        index = 0
        while index < len(statement):
            if statement[index] in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer, width = statement[index + 1], statement[index + 2]
                shape = None
                cursor = index + 3
                if statement[cursor:cursor + 2] == ["+", "SHAPE"]:
                    shape = statement[cursor + 2]
                    cursor += 3
                points = 0
                while cursor < len(statement) and statement[cursor] == "(":
                    points += 1
                    cursor = statement.index(")", cursor) + 1
                if points >= 2 and width.isdigit():
                    design["supply_wires"].append((layer, int(width), shape))
                index = cursor
            else:
                index += 1

    for statement in statements(sections.get("NETS", [])):
        if statement[:1] != ["-"]:
            continue
        members = []
        index = 2
        while index + 3 < len(statement) and statement[index] == "(":
            members.append((unescape(statement[index + 1]), unescape(statement[index + 2])))
            index += 4
        design["nets"][unescape(statement[1])] = members
    return design


def unescape(name):
    return name.replace("\\", "")


def area_goal(limits):
    """The largest die area that the limits allow, where they set only a ceiling (a compact outline).
    A fixed outline's goal, which also has a floor, keeps the 53% target."""
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2" and "max" in goal and "min" not in goal:
            return float(goal["max"])
    return None


def check_floorplan_report(report_path, design, results, max_area=None):
    report = {}
    for line in Path(report_path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            report[words[0]] = float(words[1])
    units = design["units"]
    utilization = report.get("utilization")
    die = design["die"]
    if not results.check("die area in the DEF", die is not None and len(die) == 2, "no rectangular DIEAREA"):
        return None
    (x0, y0), (x1, y1) = die
    width, height = (x1 - x0) / units, (y1 - y0) / units
    if max_area is None:
        results.check("utilization at the floorplan", utilization is not None
                      and abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                      f"{utilization} against {UTILIZATION} +- {UTILIZATION_TOLERANCE}")
    else:
        # A compact outline is sized by its area, and its starting utilization is reported.
        results.check(f"die area at most {max_area} um2", width * height <= max_area,
                      f"{width} x {height} um is {width * height:.1f} um2")
        if results.check("utilization at the floorplan reported", utilization is not None, "no utilization line"):
            print(f"     starting utilization {100 * utilization:.2f}% of a "
                  f"{width:.3f} x {height:.3f} um die ({width * height:.1f} um2)")
    results.check("die at the origin", (x0, y0) == (0, 0), f"die starts at {x0 / units}, {y0 / units} um")
    results.check("die matches the floorplan report",
                  abs(report.get("die_width_um", -1) - width) < 0.001 and abs(report.get("die_height_um", -1) - height) < 0.001,
                  f"DEF {width} x {height} um, report {report.get('die_width_um')} x {report.get('die_height_um')} um")
    results.check("aspect ratio 3:2, long side east-west", abs(width / height - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
                  f"{width} x {height} um is {width / height:.3f}")
    core = (report.get("core_bottom_um"), report.get("core_top_um"))
    rows = design["rows"]
    inside = core[0] is not None and core[1] is not None and rows and \
        min(y for _, y in rows) >= round(core[0] * units) and max(y for _, y in rows) < round(core[1] * units)
    results.check("rows inside the core", inside, f"core {core} um, {len(rows)} rows")
    return width, height, core


def check_phy(design, results):
    units = design["units"]
    phy = design["components"].get(PHY)
    placed = phy is not None and phy["master"] == PHY_MASTER and phy["at"] == (0, 0) and phy["status"] in ("FIXED", "FIRM")
    results.check("PHY at the die origin", placed, f"{PHY} is {phy}")
    results.check("PHY unturned", phy is not None and phy.get("orient") == "N", f"{PHY} is {phy}")
    keepout = (0, 0, round((PHY_SIZE[0] + PHY_HALO) * units), round((PHY_SIZE[1] + PHY_HALO) * units))
    covered = any(b[0] <= keepout[0] and b[1] <= keepout[1] and b[2] >= keepout[2] and b[3] >= keepout[3]
                  for b in design["blockages"])
    results.check("PHY keep-out blockage", covered, f"no placement blockage covers {[v / units for v in keepout]} um")
    intruders = [name for name, entry in design["components"].items()
                 if entry["master"] not in (PHY_MASTER, SRAM_MASTER) and entry["at"] is not None
                 and entry["at"][0] < keepout[2] and entry["at"][1] < keepout[3]]
    results.check("no cell in the PHY keep-out", not intruders, f"{len(intruders)} cells, such as {intruders[:3]}")


def check_srams(design, die, results, settings=None):
    settings = settings or {}
    banks = int(settings.get("metadata_banks", 1))
    rows = settings.get("metadata_rows", ["0.0,1.0,2.0,3.0"])
    rows = rows if isinstance(rows, list) else rows.split()
    units = design["units"]
    width, height, core = die
    sram_w, sram_h = (round(v * units) for v in SRAM_SIZE)
    srams = {name: entry for name, entry in design["components"].items() if entry["master"] == SRAM_MASTER}
    south = {n: e for n, e in srams.items() if "write_queue" in n}
    north = {n: e for n, e in srams.items() if "metadata_cache" in n}
    results.check("SRAM count", len(south) == WRITE_QUEUE_SRAMS and len(north) == METADATA_SRAMS * banks
                  and len(srams) == WRITE_QUEUE_SRAMS + METADATA_SRAMS * banks,
                  f"{len(south)} write queue, {len(north)} metadata, {len(srams)} in all")
    upright = [n for n, e in srams.items() if e["orient"] not in ("N", "FN") or e["status"] not in ("FIXED", "FIRM")]
    results.check("SRAMs upright and fixed", not upright, f"{upright[:4]}")
    bottom = round(core[0] * units) if core[0] is not None else None
    top = round(core[1] * units) - sram_h if core[1] is not None else None
    results.check("write queue row flush with the south core edge", all(e["at"] and e["at"][1] == bottom for e in south.values()),
                  str(sorted({e["at"] for e in south.values() if e["at"] and e["at"][1] != bottom})))
    tops = {top - row * sram_h for row in range(len(rows))} if top is not None else set()
    results.check("metadata rows stacked from the north core edge", all(e["at"] and e["at"][1] in tops for e in north.values()),
                  str(sorted({e["at"] for e in north.values() if e["at"] and e["at"][1] not in tops})))
    phy_east = round((PHY_SIZE[0] + PHY_HALO) * units)
    results.check("write queue row east of the PHY keep-out", all(e["at"] and e["at"][0] >= phy_east for e in south.values()),
                  "an SRAM reaches into the PHY's halo")

    # R0 (N) has its pins on the west edge and MY (FN) on the east edge. Each FN
    # macro faces the next N macro east of it in its row across a channel.
    unpaired = []
    north_rows = [{n: e for n, e in north.items() if e["at"] and e["at"][1] == y} for y in sorted(tops)]
    for row in [south] + north_rows:
        ordered = sorted((e["at"][0], n, e["orient"]) for n, e in row.items() if e["at"])
        for left, right in zip(ordered, ordered[1:]):
            if right[0] < left[0] + sram_w:
                unpaired.append(f"{left[1]} overlaps {right[1]}")
        partners = set()
        for index, (x, name, orient) in enumerate(ordered):
            if orient == "FN":
                following = ordered[index + 1] if index + 1 < len(ordered) else None
                if following is None or following[2] != "N" or following[0] <= x + sram_w:
                    unpaired.append(f"{name} faces no macro across a channel")
                else:
                    partners.update({name, following[1]})
        for x, name, orient in ordered:
            if name not in partners and not (row is south and "address" in name and orient == "N"):
                unpaired.append(f"{name} is in no mirrored pair")
    results.check("SRAMs in mirrored pairs facing shared channels", not unpaired, "; ".join(unpaired[:4]))


def pin_edge(entry, die, units):
    if entry["at"] is None or entry["rect"] is None:
        return None
    x, y = entry["at"]
    x0, y0, x1, y1 = entry["rect"]
    width, height = (round(v * units) for v in die[:2])
    if x + x0 <= 0:
        return "west"
    if x + x1 >= width:
        return "east"
    if y + y0 <= 0:
        return "south"
    if y + y1 >= height:
        return "north"
    return "inside"


def check_pins(design, die, settings, results):
    units = design["units"]
    height = round(die[1] * units)
    wrong = []
    for name, entry in design["pins"].items():
        edge = pin_edge(entry, die, units)
        y = entry["at"][1] if entry["at"] else None
        if name.startswith("host_"):
            half = "south" if name.startswith(("host_wr_", "host_epoch_done")) else "north"
            in_half = y is not None and ((y < height / 2) if half == "south" else (y > height / 2))
            if edge != "east" or entry["layer"] not in HOST_PIN_LAYERS or not in_half:
                wrong.append(f"{name} on {edge} edge, {entry['layer']}, y {y}, wants east {half} half on M4/M6")
        elif name.startswith(NORTH_PORTS):
            if edge != "north":
                wrong.append(f"{name} on {edge} edge, wants north")
        elif name.startswith(WEST_PORTS):
            above_phy = y is not None and y >= (PHY_SIZE[1] + PHY_HALO) * units
            if edge != "west" or not above_phy:
                wrong.append(f"{name} on {edge} edge at y {y}, wants west above the PHY")
        else:
            wrong.append(f"{name} has no planned edge")
    results.check("pin sides and layers", not wrong, f"{len(wrong)} pins, such as {wrong[:3]}")
    layers = settings.get("signal_layers", ["M1", "M7"])
    order = [f"M{n}" for n in range(1, 10)]
    allowed = order[order.index(layers[0]):order.index(layers[-1]) + 1] if all(l in order for l in layers) else []
    high = [n for n, e in design["pins"].items() if e["layer"] not in allowed]
    results.check("signal pins on signal layers", not high, f"{high[:3]}")


def check_pin_reference(design, path, results):
    """Every signal pin on the layer and rectangle of a release's pin table (scripts/lef_pins.py)."""
    units = design["units"]
    reference = {}
    with open(path) as handle:
        rows = [line for line in handle.read().splitlines() if not line.startswith("#")]
    for row in csv.DictReader(rows):
        if row["use"] not in ("POWER", "GROUND"):
            reference.setdefault(row["pin"], set()).add(
                (row["layer"], row["x1"], row["y1"], row["x2"], row["y2"]))
    placed = {}
    for name, entry in design["pins"].items():
        if entry["at"] is None or entry["rect"] is None:
            placed[name] = set()
            continue
        x, y = entry["at"]
        x1, y1, x2, y2 = entry["rect"]
        placed[name] = {(entry["layer"], *(f"{value / units:.3f}" for value in (x + x1, y + y1, x + x2, y + y2)))}
    missing = sorted(set(reference) - set(placed))
    new = sorted(set(placed) - set(reference))
    moved = sorted(name for name in set(reference) & set(placed) if reference[name] != placed[name])
    results.check(f"signal pins as in {Path(path).name}", not (missing or new or moved),
                  f"{len(moved)} moved, such as {moved[:3]}; {len(missing)} missing {missing[:3]}; "
                  f"{len(new)} new {new[:3]}")


def check_supply_layers(design, settings, results):
    power = set(settings.get("power_layers", []))
    straps = {layer for layer, width, shape in design["supply_wires"] if shape == "STRIPE"}
    rails = {layer for layer, width, shape in design["supply_wires"] if shape == "FOLLOWPIN"}
    other = {(layer, shape) for layer, width, shape in design["supply_wires"]
             if shape not in ("STRIPE", "FOLLOWPIN", "DRCFILL")}
    results.check("power straps on M8 and M9 only", straps and straps <= power, f"straps on {sorted(straps)}")
    results.check("rails on M1 and M2", rails and rails <= {"M1", "M2"}, f"rails on {sorted(rails)}")
    results.check("no other supply wiring", not other, f"{sorted(other)[:4]}")


def kind(master):
    if master.startswith("SDF"):
        return "scan"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith(("DFF", "DHL", "DLL")):
        return "register"
    return "logic"


class Netlist:
    def __init__(self, design):
        self.components = design["components"]
        self.pins = design["pins"]
        self.members = design["nets"]
        self.net_of = {}
        for net, members in self.members.items():
            for member in members:
                self.net_of[member] = net
        self.roots = {}

    def kind(self, component):
        if component == "PIN":
            return "port"
        return kind(self.components.get(component, {"master": ""})["master"])

    def driver(self, net):
        for component, pin in self.members.get(net, []):
            if component == "PIN":
                if self.pins.get(pin, {}).get("direction") == "INPUT":
                    return component, pin
            elif pin in OUTPUT_PINS or (self.components.get(component, {}).get("master") == PHY_MASTER and pin == "clk_out"):
                return component, pin
        return None

    def clock_root(self, net):
        if net in self.roots:
            return self.roots[net]
        self.roots[net] = None
        driver = self.driver(net)
        root = None
        if driver:
            component, pin = driver
            kind_of = self.kind(component)
            if component == "PIN":
                root = pin
            elif kind_of in ("buffer", "inverter"):
                root = self.clock_root(self.net_of.get((component, "A")))
            elif kind_of == "gate":
                root = self.clock_root(self.net_of.get((component, "CLK")))
            elif pin == "clk_out":
                root = f"{component}/{pin}"
        self.roots[net] = root
        return root

    def data_source(self, net):
        """What drives a net, through buffers and inverters: ('port', name), ('flop', clock root) or ('logic', None)."""
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return "none", None
            component, pin = driver
            if component == "PIN":
                return "port", pin
            kind_of = self.kind(component)
            if kind_of in ("buffer", "inverter"):
                net = self.net_of.get((component, "A"))
                continue
            if kind_of == "scan":
                return "flop", self.clock_root(self.net_of.get((component, "CLK")))
            return "logic", None
        return "logic", None

    def trace_chain(self, chain):
        """Flops of a chain from scan_in to scan_out, and the inversions on the way."""
        net = self.net_of.get(("PIN", f"scan_in[{chain}]"))
        end = ("PIN", f"scan_out[{chain}]")
        flops, inversions, seen = [], 0, set()
        while net is not None:
            frontier, found, visited = [(net, 0)], [], set()
            while frontier:
                current, inverted = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                for component, pin in self.members.get(current, []):
                    kind_of = self.kind(component)
                    if (component, pin) == end:
                        found.append((None, inverted))
                    elif kind_of == "scan" and pin == "SI":
                        found.append((component, inverted))
                    elif kind_of in ("buffer", "inverter") and pin == "A":
                        frontier.append((self.net_of.get((component, "Y")), inverted + (kind_of == "inverter")))
            if len(found) != 1:
                return flops, inversions, f"breaks after {len(flops)} flops at net {net} ({len(found)} next stages)"
            component, inverted = found[0]
            inversions += inverted
            if component is None:
                return flops, inversions, None
            if component in seen:
                return flops, inversions, f"loops at {component}"
            seen.add(component)
            flops.append(component)
            inversions += 1
            net = self.net_of.get((component, "QN"))
        return flops, inversions, f"has no net at scan_in[{chain}] or after {len(flops)} flops"


def read_chain_record(path):
    record = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        record[int(words[0])] = {"clock": words[1], "length": int(words[2]), "inverted": int(words[3])}
    return record


def spare_flops(design, netlist, settings):
    """Spare scan flops whose D, SI and SE are tied, and how many the settings place."""
    cells = settings.get("spare_cells", [])
    per_cluster = sum(int(count) for master, count in zip(cells[0::2], cells[1::2]) if kind(master) == "scan")
    grid = settings.get("spare_grid", ["0", "0"])
    units = settings.get("spare_units", [])
    clusters = int(grid[0]) * int(grid[1]) + sum(int(count) for count in units[1::2])
    tied = set()
    for name, entry in design["components"].items():
        if not name.startswith("spare_") or kind(entry["master"]) != "scan":
            continue
        drivers = [netlist.driver(netlist.net_of.get((name, pin))) for pin in ("D", "SI", "SE")]
        if all(d and d[0] != "PIN" and design["components"][d[0]]["master"].startswith("TIE") for d in drivers):
            tied.add(name)
    return tied, per_cluster * clusters


def check_scan(design, chain_path, results, settings=None):
    netlist = Netlist(design)
    plain = [n for n, e in design["components"].items() if kind(e["master"]) == "register"]
    results.check("every register is a scan flop", not plain, f"{len(plain)} plain registers, such as {plain[:3]}")
    record = read_chain_record(chain_path)
    lengths = {}
    chained = set()
    for chain in list(CLK_CHAINS) + [HCLK_CHAIN]:
        flops, inversions, problem = netlist.trace_chain(chain)
        if not results.check(f"chain {chain} from scan_in to scan_out", problem is None and flops, str(problem)):
            continue
        lengths[chain] = len(flops)
        chained.update(flops)
        want = CLK_ROOT if chain in CLK_CHAINS else HCLK_ROOT
        strangers = [f for f in flops if netlist.clock_root(netlist.net_of.get((f, "CLK"))) != want]
        results.check(f"chain {chain} on one clock", not strangers, f"{len(strangers)} flops not on {want}, such as {strangers[:2]}")
        kind_of, source = netlist.data_source(netlist.net_of.get((flops[-1], "D")))
        first_stage = (kind_of == "flop" and source != want) or (kind_of == "port" and source in ASYNC_INPUTS)
        results.check(f"chain {chain} does not end on a synchronizer", not first_stage,
                      f"last flop {flops[-1]} takes D from {kind_of} {source}")
        entry = record.get(chain)
        results.check(f"chain {chain} matches its record", entry is not None and entry["length"] == len(flops)
                      and entry["inverted"] == inversions % 2,
                      f"traced {len(flops)} flops, {inversions % 2} inverted; recorded {entry}")
    clk_lengths = [lengths[c] for c in CLK_CHAINS if c in lengths]
    results.check("clk chains balanced", len(clk_lengths) == len(CLK_CHAINS) and max(clk_lengths) - min(clk_lengths) <= 1,
                  f"lengths {clk_lengths}")
    scan_flops = {n for n, e in design["components"].items() if kind(e["master"]) == "scan"}
    spares, planned = spare_flops(design, netlist, settings or {})
    results.check("spare flops tied and off the chains", len(spares) == planned and not spares & chained,
                  f"{len(spares)} tied spare flops, {planned} planned, {len(spares & chained)} on a chain")
    results.check("every scan flop on a chain", scan_flops - spares == chained,
                  f"{len(scan_flops - spares - chained)} scan flops on no chain, {len(chained - scan_flops)} unknown")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, nargs="+",
                        help="layout settings (flow/settings.tcl, then a speed grade's file, which overrides it)")
    parser.add_argument("--limits", required=True, help="the specification's limits (TOML)")
    parser.add_argument("--chains", required=True, help="scan chain record of the stitch stage")
    parser.add_argument("--floorplan", required=True, help="floorplan report of the floorplan stage")
    parser.add_argument("--pins", help="a release's pin table, which every signal pin must match")
    args = parser.parse_args()

    results = Results()
    try:
        limits = tomllib.loads(Path(args.limits).read_text())
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path, results))
        check_settings(settings, limits, results)
        design = read_def(args.def_file)
        die = check_floorplan_report(args.floorplan, design, results, area_goal(limits))
        check_phy(design, results)
        if die:
            check_srams(design, die, results, settings)
            check_pins(design, die, settings, results)
        if args.pins:
            check_pin_reference(design, args.pins, results)
        check_supply_layers(design, settings, results)
        check_scan(design, args.chains, results, settings)
    except (OSError, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
        results.check("inputs readable", False, f"{type(error).__name__}: {error}")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
