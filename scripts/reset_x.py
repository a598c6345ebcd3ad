#!/usr/bin/env python3
"""Four-state simulation of the kokopu_pfp RTL: no control output may be unknown after its reset ends."""

import argparse
import re
import sys
from pathlib import Path

from simulation import ROOT, CheckError, design_files, run, tool_command, write_cell_models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description with the RTL files")
    parser.add_argument("--rtl", nargs="+", help="RTL files in place of the design description's")
    parser.add_argument("--work", required=True, help="folder for the models and the log")
    parser.add_argument("--simulator", help="simulator command, by default SIMULATE of tools/tools.mk")
    parser.add_argument("--sram-gates", action="store_true",
                        help="also require each SRAM port clock gate's enable and macro clock to be known")
    parser.add_argument("--sram-banks", action="store_true",
                        help="with --sram-gates, the metadata cache's macros are two banks a way")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    failures = []

    def report(name, ok, detail=""):
        print(f"PASS {name}" if ok else f"FAIL {name}: {detail}")
        if not ok:
            failures.append(name)
        return ok

    try:
        rtl = [Path(name).resolve() for name in args.rtl] if args.rtl else design_files(args.design)
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        write_cell_models(work / "cells.v")
        files = [work / "cells.v", ROOT / "views" / "fakeregfile_128x64.sv", ROOT / "scripts" / "ddr5_phy_stub.sv",
                 *rtl, ROOT / "scripts" / "reset_x_tb.sv"]
        defines = ["+define+RESET_X_SRAM_GATES\n"] if args.sram_gates else []
        defines += ["+define+RESET_X_SRAM_BANKS\n"] if args.sram_gates and args.sram_banks else []
        (work / "files.f").write_text("".join(defines) + "".join(f"{file}\n" for file in files))
        simulator = args.simulator.split() if args.simulator else tool_command("SIMULATE")
        code, log = run(simulator + ["-f", str(work / "files.f"), "--top", "reset_x_tb", "--seed", "1"],
                        work / "simulation.log", args.timeout)
        unknowns = [line[line.index("UNKNOWN ") + 8:] for line in log.splitlines() if "UNKNOWN " in line]
        moves = [line[line.index("MOVES ") + 6:] for line in log.splitlines() if "MOVES " in line]
        errors = [line for line in log.splitlines() if re.match(r"\s*error\b", line, re.IGNORECASE)
                  or ": error:" in line.lower()]
        verdict = re.search(r"^RESET X (PASS|FAIL), (\d+) unknown values", log, re.MULTILINE)
        report("the simulation ran to its end", verdict is not None, f"exit {code}, see {work / 'simulation.log'}")
        report("the simulator reported no other error", (code == 0 or unknowns or moves)
               and all("UNKNOWN " in line or "MOVES " in line for line in errors),
               f"exit {code}, see {work / 'simulation.log'}")
        report("every control output is 0 or 1 after its reset", verdict is not None and not unknowns
               and (verdict[1] == "PASS" or moves), "; ".join(unknowns) or "no verdict")
        if args.sram_gates:
            report("no macro clock moves behind a closed gate", verdict is not None and verdict[1] == "PASS"
                   and not moves, "; ".join(moves) or "no verdict")
    except (CheckError, OSError, KeyError, ValueError) as error:
        report("the check could run", False, str(error))

    print(f"reset X: {'FAIL' if failures else 'PASS'}, {len(failures)} items failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
