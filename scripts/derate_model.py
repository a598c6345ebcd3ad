#!/usr/bin/env python3
"""Scales the delay arcs of the router's timing model by the constraints' on-chip variation derates."""

import argparse
import math
import sys

import liberty

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational"}
KEPT_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising", "recovery_falling",
              "removal_rising", "removal_falling", "min_pulse_width", "minimum_period", "max_clock_tree_path",
              "min_clock_tree_path"}
DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
CHECK_TABLES = ("rise_constraint", "fall_constraint")


class DerateError(Exception):
    pass


def design_derates(paths):
    """{'early': factor, 'late': factor} from the design-wide set_timing_derate lines of the constraints."""
    found = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].split()
                if not words or words[0] != "set_timing_derate":
                    continue
                flags = [word for word in words[1:] if word.startswith("-")]
                others = [word for word in words[1:] if not word.startswith("-")]
                # a derate on named cells, nets or instances
                if len(others) > 1 or any(word.startswith("[") for word in others):
                    continue
                where = "%s:%d" % (path, number)
                if len(others) != 1 or len(flags) != 1 or flags[0] not in ("-early", "-late"):
                    raise DerateError("%s: cannot scale whole arcs by '%s'" % (where, line.strip()))
                try:
                    factor = float(others[0])
                except ValueError:
                    raise DerateError("%s: the derate %s is no number" % (where, others[0]))
                side = flags[0][1:]
                if side in found and found[side][0] != factor:
                    raise DerateError("%s: a %s derate of %g, after %g at %s" % (where, side, factor, *found[side]))
                found[side] = (factor, where)
    for side in ("early", "late"):
        if side not in found:
            raise DerateError("no design-wide %s derate in %s" % (side, ", ".join(paths)))
    return {side: value[0] for side, value in found.items()}


def pins_of(cell):
    for group in cell.groups:
        if group.kind == "pin":
            yield group
        elif group.kind == "bus":
            yield from group.find("pin")


def delay_tables(library):
    """(table, is_early) for each delay table of the model. Early times stand in the groups with an sdf_cond,
    and each late group must have its early partner, or the sides cannot be told apart."""
    cells = library.find("cell")
    if len(cells) != 1:
        raise DerateError("the model holds %d cells, not one" % len(cells))
    tables = []
    for pin in pins_of(cells[0]):
        sides = {}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in KEPT_TYPES:
                continue
            if kind not in DELAY_TYPES:
                raise DerateError("pin %s has a %s arc, which this script does not know" % (pin.args[0], kind))
            early = "sdf_cond" in timing.attributes
            key = (timing.attributes.get("related_pin"), kind)
            sides.setdefault(key, []).append(early)
            for table in timing.groups:
                if table.kind in DELAY_TABLES:
                    if "values" not in table.spans:
                        raise DerateError("a %s table of pin %s has no values" % (table.kind, pin.args[0]))
                    tables.append((table, early))
        for (related, kind), found in sides.items():
            if sorted(found) != [False, True]:
                raise DerateError("pin %s has %d early and %d late %s arcs from %s, not one of each"
                                  % (pin.args[0], found.count(True), found.count(False), kind, related))
    return tables


def check_tables(library):
    """Each setup and hold table of the model's inputs."""
    tables = []
    for pin in pins_of(library.find("cell")[0]):
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type") in CHECK_TYPES:
                for table in timing.groups:
                    if table.kind in CHECK_TABLES:
                        if "values" not in table.spans:
                            raise DerateError("a %s table of pin %s has no values" % (table.kind, pin.args[0]))
                        tables.append(table)
    return tables


def number(value):
    text = "%.2f" % value
    text = text.rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def scaled(table, factor, guard, early):
    """The table's values list, scaled and moved by the guard, each value rounded away from flat timing."""
    rows = []
    for row in table.complex["values"]:
        values = []
        for value in liberty.numbers(row):
            if early:
                values.append(math.floor((value * factor - guard) * 100 + 1e-6) / 100)
            else:
                values.append(math.ceil((value * factor + guard) * 100 - 1e-6) / 100)
        rows.append('"%s"' % ",".join(number(value) for value in values))
    return "(" + ",\\\n ".join(rows) + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="Liberty model as the router wrote it")
    parser.add_argument("--sdc", nargs="+", required=True, help="the constraints that hold the derates")
    parser.add_argument("--guard", type=float, required=True,
                        help="ps added to late and taken off early delays, for the error of the model's tables")
    parser.add_argument("--check-guard", type=float, default=0.0,
                        help="ps added to every setup and hold requirement at the inputs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        derates = design_derates(args.sdc)
        with open(args.model) as handle:
            text = handle.read()
        library = liberty.parse(text, args.model)
        tables = delay_tables(library)
        if not tables:
            raise DerateError("%s has no delay arc" % args.model)
        edits = []
        for table, early in tables:
            factor = derates["early" if early else "late"]
            start, end = table.spans["values"]
            edits.append((start, end, scaled(table, factor, args.guard, early)))
        checks = check_tables(library) if args.check_guard else []
        for table in checks:
            start, end = table.spans["values"]
            edits.append((start, end, scaled(table, 1.0, args.check_guard, False)))
        for start, end, values in sorted(edits, reverse=True):
            text = text[:start] + values + text[end:]
        header = ("/* Written by scripts/derate_model.py from %s: delay arcs scaled by the constraints' derates "
                  "(late %g, early %g) and moved %g ps away from flat timing%s. */\n"
                  % (args.model, derates["late"], derates["early"], args.guard,
                     ", setup and hold requirements raised %g ps" % args.check_guard if checks else ""))
        text = header + text
        written = liberty.parse(text, args.out)
        if len(delay_tables(written)) != len(tables):
            raise DerateError("the written model lost delay tables")
    except (OSError, liberty.LibertyError, DerateError) as error:
        sys.exit("FAIL: %s" % error)
    with open(args.out, "w") as handle:
        handle.write(text)
    print("wrote %s: %d delay tables scaled by %g late and %g early, guard %g ps"
          % (args.out, len(tables), derates["late"], derates["early"], args.guard))


if __name__ == "__main__":
    main()
