#!/usr/bin/env python3
"""Runs bench runs that must fail on a design, and writes the failing line of each.

A run counts as failed only when the bench itself says BENCH FAIL. A run that
passes, or that ends without a verdict (a build error, a crash, a time-out),
fails this check. With --passing the runs must pass instead, and print the
figure that --figure names above --above where --figure is given.
"""

import argparse
import json
import re
import shlex
import sys
from pathlib import Path

from simulation import ROOT, CheckError, design_files, run, tool_command

MODELS = ("views/fakeregfile_128x64.sv", "tb/asap7_cells.sv", "tb/ddr5_phy_model.sv")


def verdict(text):
    """The bench's own verdict and the first line it printed for an error."""
    lines = text.splitlines()
    failing = next((line for line in lines if line.startswith("ERROR")), None)
    if any(line.startswith("BENCH FAIL") for line in lines):
        first = next(line for line in lines if line.startswith("BENCH FAIL"))
        return "fail", failing or first
    if any(line.startswith("BENCH PASS") for line in lines):
        return "pass", None
    return "none", None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="design.json whose RTL and bench are simulated")
    parser.add_argument("--runs", nargs="+", required=True, help="names given to +test=")
    parser.add_argument("--work", required=True, help="folder for file lists and logs")
    parser.add_argument("--out", required=True, help="file that gets one line for each run")
    parser.add_argument("--simulator", help="simulator command, by default SIMULATE of tools/tools.mk")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs for every run")
    parser.add_argument("--extra", nargs="*", default=[], help="more bench files, compiled after the design's")
    parser.add_argument("--passing", action="store_true", help="the runs must pass, and print --figure if given")
    parser.add_argument("--figure", help="with --passing, a FIGURE that each run must print")
    parser.add_argument("--above", type=float, default=0.0, help="with --passing, the figure must exceed this")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads(Path(args.design).read_text())
        simulator = shlex.split(args.simulator) if args.simulator else tool_command("SIMULATE")
        files = [ROOT / name for name in MODELS] + design_files(args.design) + \
            [ROOT / name for name in design["bench"]["files"]] + [ROOT / name for name in args.extra]
        missing = [str(path) for path in files if not path.is_file()]
        if missing:
            raise CheckError(f"missing files: {', '.join(missing)}")
        period = design["clocks"][0]["period_ns"]
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"failing_runs: {error}", file=sys.stderr)
        return 1

    listing = work / "files.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    lines = []
    bad = 0
    for name in args.runs:
        log = work / f"{name}.log"
        command = simulator + ["-f", str(listing), "--top", design["bench"]["top"], "--seed", "1",
                               f"+test={name}", *args.plusargs, f"+period_ns={period}"]
        try:
            _, text = run(command, log, args.timeout)
            state, line = verdict(text)
        except CheckError as error:
            state, line = "none", str(error)
        if args.passing and not args.figure:
            if state == "pass":
                lines.append(f"{name}: passes")
            else:
                bad += 1
                lines.append(f"{name}: {state}, needs a pass, see {log}" + (f" ({line})" if line else ""))
        elif args.passing:
            values = re.findall(rf"^\s*FIGURE {re.escape(args.figure)} (\S+)\s*$", text if state != "none" else "",
                                re.MULTILINE)
            try:
                value = float(values[-1]) if values else None
            except ValueError:
                value = None
            if state == "pass" and value is not None and value > args.above:
                lines.append(f"{name}: passes with {args.figure} {values[-1]}")
            else:
                bad += 1
                lines.append(f"{name}: {state}, {args.figure} {values[-1] if values else 'not printed'}, "
                             f"needs a pass with more than {args.above:g}, see {log}")
        elif state == "fail":
            lines.append(f"{name}: fails: {line}")
        elif state == "pass":
            bad += 1
            lines.append(f"{name}: PASSES, so it does not tell the designs apart")
        else:
            bad += 1
            lines.append(f"{name}: no verdict, see {log}" + (f" ({line})" if line else ""))
        print(lines[-1])

    Path(args.out).write_text("".join(f"{line}\n" for line in lines))
    print(f"failing_runs: {len(args.runs) - bad} of {len(args.runs)} runs "
          f"{'pass' if args.passing else 'fail'} as required, written to {args.out}")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
