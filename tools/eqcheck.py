#!/usr/bin/env python3
"""Proves a netlist of kokopu_pfp equal to the RTL with eqcheck; only a proof passes."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path
from string import Template

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
TOP = "kokopu_pfp"


def kit_libraries():
    """The slow-corner cells that synthesis and layout may use, and the SRAM, whose ns units must come last."""
    names = [f"asap7sc7p5t_{group}_{vt}_SS_nldm_{stamp}.lib.gz" for vt in ("LVT", "RVT", "SLVT")
             for group, stamp in (("INVBUF", "220122"), ("AO", "211120"), ("OA", "211120"), ("SIMPLE", "211120"))]
    names += ["asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "fakeregfile_128x64.lib"]
    return [KIT / name for name in names]


def sources(rtl):
    first = rtl / "hsiao_pkg.sv"
    return [first] + sorted(path for path in rtl.glob("*.sv") if path != first)


def without_scan_outputs(text):
    """The netlist with scan_out turned from a port into a wire, since the RTL's scan_out stays 0."""
    header = re.search(rf"module\s+{TOP}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module {TOP} in the netlist")
    ports = [port.strip() for port in header[1].split(",") if port.strip() not in ("scan_out", "\\scan_out")]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[15:0\]\s*)scan_out\s*;", r"wire\1scan_out;", text)
    if count != 1:
        sys.exit("the netlist does not declare output [15:0] scan_out")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--stages", type=Path, help="the synthesis run's stages folder, as hints")
    parser.add_argument("--work", type=Path, required=True, help="a folder of its own for the check")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="the RTL folder, or a patched copy of it")
    parser.add_argument("--golden", type=Path, help="a synthesized netlist to compare with, register by register, "
                        "in place of the RTL")
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its working folder.
    work = args.work.resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    for stale in ("job.yaml", "report.json", "eqcheck.log"):
        (work / stale).unlink(missing_ok=True)
    libraries = kit_libraries()

    if args.golden:
        (inputs / "ref.v").write_text(without_scan_outputs(args.golden.resolve().read_text()))
    reference = ["gatesyn", "ref", "--top", TOP, "--blackbox", "ddr5_phy", "--remove-port", "scan_out",
                 "--threads", "4", "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings")]
    reference += [word for library in libraries for word in ("--lib", str(library))]
    if not args.golden:
        if subprocess.run(reference + [str(path) for path in sources(args.rtl.resolve())]).returncode != 0:
            sys.exit("eqcheck: the reference could not be written")

        # An undriven net of the RTL reads as x, which the proof may not settle; name them up front.
        open_nets = [line.split(None, 1)[1] for line in (inputs / "ref.findings").read_text().splitlines()
                     if line.startswith("undriven ")]
        if open_nets:
            print(f"eqcheck: the RTL leaves {len(open_nets)} nets undriven: {', '.join(open_nets[:8])}")

    (inputs / "net.v").write_text(without_scan_outputs(args.netlist.resolve().read_text()))
    hints = ""
    if args.stages:
        shutil.copytree(args.stages.resolve(), inputs / "stages")
        hints = "'in/stages'"
    # The PHY is a cell of its Liberty in both designs and in the stages alike.
    job_libraries = libraries[:-1] + [ROOT / "views" / "ddr5_phy_SS.lib", libraries[-1]]
    # Two netlists of one synthesis keep every register's name, so they are paired one to one.
    template = "eqcheck_netlists.yaml" if args.golden else "eqcheck_job.yaml"
    job = Template((ROOT / "tools" / template).read_text()).substitute(
        liberty_files=", ".join(f"'{library}'" for library in job_libraries), hints=hints, budget=args.budget)
    (work / "job.yaml").write_text(job)

    start = time.monotonic()
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    minutes = (time.monotonic() - start) / 60
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "did not run")
    print(f"eqcheck: {verdict} (exit {result.returncode}) in {minutes:.1f} min; report in {work / 'report.json'}")
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()
