#!/usr/bin/env python3
"""Checks the port arcs of the block's Liberty models, and holds every one of them to flat routed timing."""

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
CLOCK_PIN_ARCS = ("min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path")
ARCS = ("setup", "hold", "max_clock_to_output", "min_clock_to_output")
ARC_NAMES = {"setup": "setup", "hold": "hold", "max_clock_to_output": "clock to output, max",
             "min_clock_to_output": "clock to output, min"}

# The model's tables carry two decimals, so an arc may fall short of flat timing by one unit of the last.
TOLERANCE = 0.01
# The worst arc of each interface may be this much more pessimistic than flat timing.
WITHIN = 5.0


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


def model_arcs(library, load):
    """{(port, clock port, arc, load): ps} of every setup, hold and clock to output arc of the model, at ideal
    slews and with load fF outside each output (None for an input). A timer takes the latest table of an
    output for its late arrival and the earliest for its early one."""
    figures = {}
    for pin in pins_of(library):
        name = pin.args[0]
        direction = pin.attributes.get("direction")
        values = defaultdict(list)
        for timing in pin.find("timing"):
            clock = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type")
            if kind in CLOCK_PIN_ARCS:
                continue
            if direction == "input" and kind in INPUT_ARCS:
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                tables = [table for table in timing.groups if table.kind in ("rise_constraint", "fall_constraint")]
                keys = [(kind.split("_")[0], None)]
            elif direction == "output" and kind == OUTPUT_ARC:
                if load is None:
                    continue
                # A timer adds the model pin's own capacitance, its inner net, to the load.
                total = load + float(pin.attributes.get("capacitance", 0.0))
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": total}
                tables = [table for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
                keys = [("max_clock_to_output", load), ("min_clock_to_output", load)]
            else:
                raise liberty.LibertyError("pin %s has a %s arc, which this script does not compare" % (name, kind))
            if not tables:
                raise liberty.LibertyError("a %s arc of pin %s has no table" % (kind, name))
            for key in keys:
                values[(clock,) + key] += [liberty.lookup(library, table, point) for table in tables]
        for (clock, arc, at), found in values.items():
            figures[(name, clock, arc, at)] = min(found) if arc == "min_clock_to_output" else max(found)
    return figures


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


FLAT_LINE = re.compile(r"(\S+) (\w+) (%s) (-|\d+(?:\.\d+)?) (-?\d+(?:\.\d+)?|exception)" % "|".join(ARCS))


def read_flat(path):
    """The corner and {(port, clock port, arc, load): ps} of the flat port timing of views.tcl. The load is
    None at an input, and an input that only a path exception bounds has None for its figure."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not re.fullmatch(r"corner (\w+)", lines[0]):
        raise ReportError("%s does not begin with its corner" % path)
    figures = {}
    for number, line in enumerate(lines[1:], 2):
        found = FLAT_LINE.fullmatch(line)
        if not found:
            raise ReportError("%s:%d: unread line: %s" % (path, number, line))
        port, clock, arc, load, figure = found.groups()
        if (load == "-") != (arc in ("setup", "hold")):
            raise ReportError("%s:%d: a %s figure %s a load" % (path, number, arc,
                                                                  "with" if load != "-" else "without"))
        key = (port, clock, arc, None if load == "-" else float(load))
        if key in figures:
            raise ReportError("%s:%d: %s is reported twice" % (path, number, describe(key)))
        figures[key] = None if figure == "exception" else float(figure)
    if not figures:
        raise ReportError("%s holds no figure" % path)
    return lines[0].split()[1], figures


def describe(key):
    port, clock, arc, load = key
    return "%s %s from %s%s" % (port, ARC_NAMES[arc], clock, "" if load is None else " at %g fF" % load)


def in_order(key):
    return key[:3] + (-1.0 if key[3] is None else key[3],)


def compare(model, flat):
    """[(key, model, flat, pessimism)], the model arcs that an exception leaves uncompared, and the arcs
    that only one side has. Pessimism is positive where the model is on the safe side: later for the latest
    clock to output, earlier for the earliest, larger for setup and hold."""
    rows, skipped, faults = [], [], []
    for key in sorted(set(model) | set(flat), key=in_order):
        if key not in flat:
            faults.append("%s is in the model and not in flat timing" % describe(key))
        elif flat[key] is None:
            if key in model:
                skipped.append(key)
        elif key not in model:
            faults.append("%s is in flat timing and not in the model" % describe(key))
        else:
            sign = -1 if key[2] == "min_clock_to_output" else 1
            rows.append((key, model[key], flat[key], sign * (model[key] - flat[key])))
    return rows, skipped, faults


def worst_arcs(rows, interface, clock, arc, loads):
    """(model port, model ps, flat port, flat ps, pessimism) of the interface's worst arc on each side, with
    each output at the load of the constraints."""
    own = [row for row in rows if row[0][1] == clock and row[0][2] == arc
           and interface_of(row[0][0]) == (interface, clock) and row[0][3] == loads.get(row[0][0])]
    if not own:
        return None
    pick = min if arc == "min_clock_to_output" else max
    model_row = pick(own, key=lambda row: row[1])
    flat_row = pick(own, key=lambda row: row[2])
    sign = -1 if arc == "min_clock_to_output" else 1
    return model_row[0][0], model_row[1], flat_row[0][0], flat_row[2], sign * (model_row[1] - flat_row[2])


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
        faults = []
        for report in args.report:
            corner, flat = read_flat(report)
            if corner not in libraries:
                sys.exit("FAIL: %s is of corner %s, and no model of that corner was given" % (report, corner))
            model = {}
            for load in sorted({key[3] for key in flat if key[3] is not None}) or [None]:
                model.update(model_arcs(libraries[corner], load))
            compared, skipped, missing = compare(model, flat)
            faults += ["%s: %s" % (corner, text) for text in missing]
            for port in sorted({key[0] for key in model if key[3] is not None}):
                if port not in loads:
                    faults.append("%s: the constraints set no load on %s" % (corner, port))
                elif not any(key[0] == port and key[3] == loads[port] for key in flat):
                    faults.append("%s: no flat figure of %s at the load of the constraints" % (corner, port))
            faults += ["%s: %s is optimistic, model %.2f ps against flat %.2f ps"
                       % (corner, describe(key), mine, theirs)
                       for key, mine, theirs, pessimism in compared if pessimism < -TOLERANCE]
            for arc in ARCS:
                own = [row for row in compared if row[0][2] == arc]
                if own:
                    least = min(own, key=lambda row: row[3])
                    print("%s %s: %d arcs, pessimism %.3f ps (%s) to %.3f ps" % (
                        corner, ARC_NAMES[arc], len(own), least[3], describe(least[0]), max(row[3] for row in own)))
            for key in skipped:
                print("%s: %s not compared, as flat timing bounds it only by a path exception"
                      % (corner, describe(key)))
            for interface, clock in INTERFACES:
                for arc in ARCS:
                    found = worst_arcs(compared, interface, clock, arc, loads)
                    if found is None:
                        faults.append("%s: no %s arc at the %s ports" % (corner, ARC_NAMES[arc], interface))
                        continue
                    model_port, model_value, flat_port, flat_value, pessimism = found
                    if pessimism > WITHIN:
                        faults.append("%s: the worst %s of the %s ports is %.2f ps more pessimistic than flat "
                                      "timing, over %.1f ps" % (corner, ARC_NAMES[arc], interface, pessimism, WITHIN))
                    rows.append([corner, "%s (%s)" % (interface, clock), ARC_NAMES[arc],
                                 "%s: %.1f" % (model_port, model_value), "%s: %.1f" % (flat_port, flat_value),
                                 "%+.1f" % pessimism if round(pessimism, 1) else "0.0"])
            if not [text for text in faults if text.startswith(corner + ":")]:
                print("PASS %s: %d arcs no less pessimistic than flat timing, and each interface's worst arcs "
                      "within %.1f ps of it" % (corner, len(compared), WITHIN))
        if faults:
            for text in faults[:10]:
                print("FAIL %s" % text)
            sys.exit("arc check: FAIL, %d faults against flat timing" % len(faults))
        clock_rows = [[corner] + ["%.1f" % value for value in clock_tree_paths(library)]
                      for corner, library in libraries.items()]
    except (OSError, ValueError, liberty.LibertyError, ReportError) as error:
        sys.exit("FAIL: %s" % error)

    arc_text = list_table("Worst port arcs (ps), model against flat timing, %s" % args.run,
                          ["Corner", "Ports (clock)", "Arc", "Model: port, ps", "Flat: port, ps", "Pessimism"],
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
