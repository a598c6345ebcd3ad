#!/usr/bin/env python3
"""Static IR drop at the PHY's supply pins, read from the sign-off run's voltage files.

The supply is that of the corner at which the specification's limits judge
power and static drop ([power] corner, TT when the limits name none), and the
sign-off run's report must say that its power analysis ran at that corner."""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

from simulation import ROOT

NETS = {"VDD": "power", "VSS": "ground"}

# nom_voltage of the kit's Liberty at each corner
CORNER_VOLTS = {"SS": 0.63, "TT": 0.70, "FF": 0.77}


def column(header, *words):
    for index, name in enumerate(header):
        if any(word in name.strip().lower() for word in words):
            return index
    return None


def pin_voltages(path, instance):
    """Voltages at the instance's pins, found by the header's column names."""
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows:
        raise ValueError(f"{path} is empty")
    header = rows[0]
    columns = [column(header, "instance"), column(header, "terminal", "pin"), column(header, "voltage")]
    if None in columns:
        raise ValueError(f"{path}: no instance, terminal or voltage column in {header}")
    found = []
    everything = []
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        try:
            voltage = float(row[columns[2]])
        except (IndexError, ValueError) as error:
            raise ValueError(f"{path} line {number} is unread: {row}") from error
        everything.append(voltage)
        if row[columns[0]].replace("\\", "") == instance:
            found.append((row[columns[1]], voltage))
    return found, everything


def analysed_corner(report):
    """The corner that the sign-off run's power check names, from its report.json."""
    data = json.loads(Path(report).read_text())
    checks = data["checks"]
    if isinstance(checks, dict):
        checks = [dict(name=name, **check) for name, check in checks.items()]
    for check in checks:
        if check.get("name") != "power":
            continue
        for item in check.get("items", []):
            found = re.search(r"\bcorner (\w+)", item.get("text", ""))
            if item.get("name") == "total" and found:
                return found.group(1)
    raise ValueError(f"{report} names no corner in its power check's total")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv for VDD and VSS")
    parser.add_argument("--report", help="the sign-off run's report.json (default: beside the ir folder)")
    parser.add_argument("--instance", default="u_phy")
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "kokopu_pfp.limits.toml"),
                        help="the specification's limits, for ir_drop_pct")
    args = parser.parse_args()

    failures = []

    def report(name, ok, detail=""):
        print(f"PASS {name}" if ok else f"FAIL {name}: {detail}")
        if not ok:
            failures.append(name)
        return ok

    try:
        limits = tomllib.loads(Path(args.limits).read_text())
        limit_pct = float(limits["limits"]["ir_drop_pct"])
        corner = limits.get("power", {}).get("corner", "TT")
        if corner not in CORNER_VOLTS:
            raise ValueError(f"no supply is known for the corner {corner}")
        supply = CORNER_VOLTS[corner]
        report_path = args.report or str(Path(args.ir).parent / "report.json")
        ran = analysed_corner(report_path)
        report(f"the analysis ran at {corner}, the corner of the limits", ran == corner, f"it ran at {ran}")
        limit_mv = supply * limit_pct * 10
        print(f"limit {limit_pct}% of {supply} V ({corner}) = {limit_mv:.1f} mV")
        for net, kind in NETS.items():
            pins, everything = pin_voltages(Path(args.ir) / f"{net}.voltage.csv", args.instance)
            rail = supply if kind == "power" else 0.0
            outside = [voltage for voltage in everything if (voltage - rail) * (1 if kind == "power" else -1) > 1e-9]
            report(f"{net} voltages are {'at most' if kind == 'power' else 'at least'} {rail} V", not outside,
                   f"{len(outside)} do not, such as {outside[:1]}: is the supply right?")
            if not report(f"{net} pins of {args.instance} found", bool(pins), "no row names them"):
                continue
            drops = [(abs(rail - voltage) * 1000, pin) for pin, voltage in pins]
            worst, pin = max(drops)
            report(f"{net} at {args.instance}/{pin}: {worst:.2f} mV ({worst / (10 * supply):.2f}%)",
                   worst <= limit_mv, f"over {limit_mv:.1f} mV")
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        report("the check could run", False, str(error))

    print(f"IR at the PHY: {'FAIL' if failures else 'PASS'}, {len(failures)} items failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
