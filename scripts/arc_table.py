#!/usr/bin/env python3
"""Checks the port arcs of the block's Liberty models and compares the worst of them with flat routed timing."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict

import liberty
from pin_table import rtl_ports
from rst_table import list_table, replace_block

# Each interface's ports are timed against one clock port.
INTERFACES = [("host", "ref_clk"), ("md", "ref_clk"), ("ahb", "hclk")]
INPUT_ARCS = ("setup_rising", "hold_rising")
OUTPUT_ARC = "rising_edge"


class ReportError(Exception):
    pass


def interface_of(name):
    for interface, clock in INTERFACES:
        if name.startswith(interface + "_"):
            return interface, clock
    return None, None


def exempt_ports(config):
    """Inputs that nothing reads and constant outputs, which have no arcs, from the sign-off's [[allow]] lists."""
    with open(config, "rb") as handle:
        allowed = tomllib.load(handle).get("allow", [])
    names = {"unread_input": [], "constant_output": []}
    for entry in allowed:
        if entry.get("what") in names:
            names[entry["what"]] += entry.get("names", [])
    return names


def is_named(pin, names):
    return any(pin == name or re.sub(r"\[\d+\]$", "", pin) == name for name in names)


def pins_of(library):
    cells = library.find("cell")
    if len(cells) != 1:
        raise liberty.LibertyError("library %s holds %d cells, not one" % (library.args, len(cells)))
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            if group.find("timing"):
                raise liberty.LibertyError("bus %s carries its own timing, which this script does not read" % group.args)
            for pin in group.find("pin"):
                pin.attributes.setdefault("direction", group.attributes.get("direction"))
                pins.append(pin)
    for pin in pins:
        if interface_of(pin.args[0])[0] and pin.attributes.get("direction") not in ("input", "output"):
            raise liberty.LibertyError("pin %s has no direction" % pin.args[0])
    return pins


def arcs(pin, clock, kind):
    return [timing for timing in pin.find("timing")
            if timing.attributes.get("related_pin") == clock and timing.attributes.get("timing_type") == kind]


def check_library(library, exempt, ports):
    """Names of the interface ports that lack an arc they need."""
    missing = []
    pins = {pin.args[0]: pin for pin in pins_of(library)}
    for name in ports or []:
        if interface_of(name)[0] and name not in pins:
            missing.append("%s (no pin)" % name)
    for name, pin in sorted(pins.items()):
        interface, clock = interface_of(name)
        direction = pin.attributes.get("direction")
        if interface is None:
            continue
        if direction == "input" and not is_named(name, exempt["unread_input"]):
            missing += ["%s %s" % (name, kind) for kind in INPUT_ARCS if not arcs(pin, clock, kind)]
        elif direction == "output" and not is_named(name, exempt["constant_output"]):
            if not arcs(pin, clock, OUTPUT_ARC):
                missing.append("%s %s" % (name, OUTPUT_ARC))
    return missing


def model_worst(library, loads):
    """Worst setup of each interface's inputs and worst clock to output of its outputs, at ideal slews."""
    worst = {}
    for pin in pins_of(library):
        name = pin.args[0]
        interface, clock = interface_of(name)
        if interface is None:
            continue
        direction = pin.attributes.get("direction")
        values = []
        if direction == "input":
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
            for timing in arcs(pin, clock, "setup_rising"):
                values += [liberty.lookup(library, table, point) for table in timing.groups
                           if table.kind in ("rise_constraint", "fall_constraint")]
        elif direction == "output":
            timings = arcs(pin, clock, OUTPUT_ARC)
            if timings and name not in loads:
                raise liberty.LibertyError("the constraints set no load on %s" % name)
            # A timer adds the model pin's own capacitance, its inner net, to the load.
            load = loads.get(name, 0.0) + float(pin.attributes.get("capacitance", 0.0))
            point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
            for timing in timings:
                values += [liberty.lookup(library, table, point) for table in timing.groups
                           if table.kind in ("cell_rise", "cell_fall")]
        if values and ((interface, direction) not in worst or max(values) > worst[(interface, direction)][1]):
            worst[(interface, direction)] = (name, max(values))
    return worst


def clock_tree_paths(library):
    """Latest and earliest clock tree path of ref_clk and the latest of hclk, at an ideal clock slew."""
    pins = {pin.args[0]: pin for pin in pins_of(library)}
    figures = []
    for clock, kind, pick in (("ref_clk", "max_clock_tree_path", max), ("ref_clk", "min_clock_tree_path", min),
                              ("hclk", "max_clock_tree_path", max)):
        timings = [timing for timing in pins[clock].find("timing") if timing.attributes.get("timing_type") == kind] \
            if clock in pins else []
        values = [liberty.lookup(library, table, {"input_net_transition": 0.0}) for timing in timings
                  for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
        if not values:
            raise liberty.LibertyError("library %s has no %s at %s" % (library.args[0], kind, clock))
        figures.append(pick(values))
    return figures


def read_loads(path):
    loads = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"set_load\s+(?:-pin_load\s+)?([\d.]+)\s+\[get_ports (?:\{([^{}]+)\}|(\S+))\]\s*$", line)
            if found:
                loads[found.group(2) or found.group(3)] = float(found.group(1))
    if not loads:
        raise ReportError("%s sets no load on any port" % path)
    return loads


NUMBER = r"-?\d+(?:\.\d+)?"
PATH_LINE = re.compile(r"^\s*(?:(%s)\s+)?(%s)\s+(?:[\^v]\s+)?(\S.*?)\s*$" % (NUMBER, NUMBER))
HEADER_LINES = [r"Startpoint: .*", r"Endpoint: .*", r"\(.*\)", r"Path Group: .*", r"Path Type: max", r"Corner: .*",
                r"Delay\s+Time\s+Description", r"-+", r"No paths found\."]


def read_report(path):
    """{(interface, direction): (port, figure)} from the flat port timing of views.tcl, and its corner."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not re.fullmatch(r"corner (\w+)", lines[0]):
        raise ReportError("%s does not begin with its corner" % path)
    corner = lines[0].split()[1]
    sections = defaultdict(list)
    key = None
    for number, line in enumerate(lines[1:], 2):
        found = re.fullmatch(r"interface (\w+) (input|output)", line)
        if found:
            key = (found.group(1), found.group(2))
            sections[key].append([])
            continue
        text = line.strip()
        if not text:
            continue
        if key is None:
            raise ReportError("%s:%d: a line before the first interface" % (path, number))
        if text.startswith("Startpoint:"):
            sections[key][-1].append([])
        if not sections[key][-1] and not re.fullmatch(r"No paths found\.", text):
            raise ReportError("%s:%d: a line outside a path: %s" % (path, number, text))
        if not PATH_LINE.match(line) and not any(re.fullmatch(pattern, text) for pattern in HEADER_LINES):
            raise ReportError("%s:%d: unread line: %s" % (path, number, text))
        if sections[key][-1]:
            sections[key][-1][-1].append(text)
    figures = {}
    for (interface, direction), runs in sections.items():
        if len(runs) != 1:
            raise ReportError("%s: interface %s %s reported %d times" % (path, interface, direction, len(runs)))
        paths = [path_figure(block, direction, path) for block in runs[0]]
        if not paths:
            raise ReportError("%s: no path for the %s %ss" % (path, interface, direction))
        figures[(interface, direction)] = max(paths, key=lambda item: item[1])
    for interface, _ in INTERFACES:
        for direction in ("input", "output"):
            if (interface, direction) not in figures:
                raise ReportError("%s: no section for the %s %ss" % (path, interface, direction))
    return corner, figures


def path_figure(block, direction, path):
    """(port, figure): setup as the model counts it for an input path, the arrival for an output path."""
    point = "Startpoint" if direction == "input" else "Endpoint"
    line = next((line for line in block if line.startswith(point + ":")), "")
    port = re.match(r"%s: (\S+) \(%s port clocked by \w+\)" % (point, direction), line)
    if not port:
        raise ReportError("%s: a %s path that does not %s at a port: %s" % (path, direction,
                          "start" if direction == "input" else "end", line))
    values = defaultdict(list)
    for line in block:
        found = PATH_LINE.match(line)
        if found:
            values[found.group(3)].append((found.group(1), found.group(2)))
    try:
        arrival = float(values["data arrival time"][0][1])
        if direction == "output":
            return port.group(1), arrival
        # Capture side: the second clock network delay, and the check's own time.
        capture = float(values["clock network delay (propagated)"][1][0])
        setup = -float(values["library setup time"][0][0])
    except (IndexError, TypeError) as error:
        raise ReportError("%s: a path of %s lacks a figure (%s)" % (path, port.group(1), error))
    return port.group(1), arrival - capture + setup


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", nargs="+", required=True, help="the block's Liberty models")
    parser.add_argument("--config", help="sign-off configuration, whose [[allow]] lists name ports without arcs")
    parser.add_argument("--rtl", help="the top module, so that a port missing from a model is found")
    parser.add_argument("--report", nargs="+", help="flat port timing, one file a corner, written by flow/views.tcl")
    parser.add_argument("--sdc", help="the mode's constraints view, for the load on each output")
    parser.add_argument("--run", default="this build", help="the run the figures come from, for the table title")
    parser.add_argument("--update", help="document whose arc_table and model_clock_table blocks are rewritten")
    args = parser.parse_args()

    failed = False
    try:
        exempt = exempt_ports(args.config) if args.config else {"unread_input": [], "constant_output": []}
        ports = rtl_ports(args.rtl) if args.rtl else None
        libraries = {}
        for path in args.lib:
            library = liberty.read(path)
            corner = library.args[0].rsplit("_", 1)[-1]
            libraries[corner] = library
            missing = check_library(library, exempt, ports)
            if missing:
                failed = True
                print("FAIL %s: %d port arcs missing, such as %s" % (path, len(missing), ", ".join(missing[:4])))
            else:
                print("PASS %s: setup and hold at every input, clock to output at every output" % path)
        if failed:
            sys.exit("arc check: FAIL")
        if not args.report:
            return
        if not args.sdc:
            sys.exit("FAIL: --report needs --sdc for the output loads")
        loads = read_loads(args.sdc)
        rows = []
        for report in args.report:
            corner, flat = read_report(report)
            if corner not in libraries:
                sys.exit("FAIL: %s is of corner %s, and no model of that corner was given" % (report, corner))
            model = model_worst(libraries[corner], loads)
            for interface, clock in INTERFACES:
                for direction, arc in (("input", "setup"), ("output", "clock to output")):
                    if (interface, direction) not in model:
                        sys.exit("FAIL: the %s model has no %s arc at any %s %s" % (corner, arc, interface, direction))
                    model_port, model_value = model[(interface, direction)]
                    flat_port, flat_value = flat[(interface, direction)]
                    difference = round(model_value - flat_value, 1)
                    rows.append([corner, "%s (%s)" % (interface, clock), arc, "%s: %.1f" % (model_port, model_value),
                                 "%s: %.1f" % (flat_port, flat_value), "%+.1f" % difference if difference else "0.0"])
        clock_rows = [[corner] + ["%.1f" % value for value in clock_tree_paths(library)]
                      for corner, library in libraries.items()]
    except (OSError, ValueError, liberty.LibertyError, ReportError) as error:
        sys.exit("FAIL: %s" % error)

    arc_text = list_table("Worst port arcs (ps), model against flat timing, %s" % args.run,
                          ["Corner", "Ports (clock)", "Arc", "Model: port, ps", "Flat: port, ps", "Model less flat"],
                          rows, [8, 14, 14, 26, 26, 12])
    clock_text = list_table("Clock tree paths of the models (ps), %s" % args.run,
                            ["Corner", "ref_clk, latest", "ref_clk, earliest", "hclk, latest"], clock_rows,
                            [16, 28, 28, 28])
    print(arc_text)
    print(clock_text)
    if args.update:
        replace_block(args.update, "arc_table", arc_text)
        replace_block(args.update, "model_clock_table", clock_text)
        print("updated %s" % args.update)


if __name__ == "__main__":
    main()
