#!/usr/bin/env python3
"""Writes a speed grade's design file from release 1.3's patched one.

The main clock's period and target come from the grade's limits (the first
[[timing.clock]] entry that names the functional mode and matches the clock's
port by its clock name), and the flow's constraints become the grade's.
Nothing else changes, so the grade keeps release 1.3's sources, bench and
model. The output is a generated file: make writes it, nobody types it.
"""
import argparse
import fnmatch
import json
import sys
import tomllib
from pathlib import Path


def clock_period(limits, clock, mode):
    for entry in limits.get("timing", {}).get("clock", []):
        if mode in entry.get("modes", []) and fnmatch.fnmatchcase(clock, entry["name"]):
            return float(entry["period_ns"])
    raise ValueError(f"the limits give no {mode} period for clock {clock}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="release 1.3's patched design file")
    parser.add_argument("--limits", required=True, help="the grade's limits (TOML)")
    parser.add_argument("--clock", default="clk", help="the main clock's name in the limits")
    parser.add_argument("--port", default="ref_clk", help="the main clock's port in the design file")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    limits = tomllib.loads(Path(args.limits).read_text())
    period = clock_period(limits, args.clock, "func")
    clocks = [c for c in design["clocks"] if c["port"] == args.port]
    if len(clocks) != 1:
        print(f"grade_design: the design file has {len(clocks)} clocks on port {args.port}", file=sys.stderr)
        return 1
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    if not Path(args.sdc).is_file():
        print(f"grade_design: no constraints file {args.sdc}", file=sys.stderr)
        return 1
    design["flow"]["sdc"] = [args.sdc]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade_design: {args.port} at {period} ns, constraints {args.sdc}, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
