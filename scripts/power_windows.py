#!/usr/bin/env python3
"""Power of final kokopu_pfp netlists with parasitics at SS over named windows of bench runs, from gate-level activity."""

import argparse
import concurrent.futures
import json
import re
import shlex
import sys
import tomllib
from pathlib import Path

from simulation import ROOT, CheckError, run, tool_command, write_cell_models

WRAPPER = "power_window_top"
BENCH_INSTANCE = "bench"
SRAM = "fakeregfile_128x64"
SRAM_CLOCK_PINS = ("rclk", "wclk")
MODELS = {"fakeregfile_128x64": "views/fakeregfile_128x64.sv", "ddr5_phy": "tb/ddr5_phy_model.sv"}
PERIOD_NS = "0.8333"
RANDOM_START = ("+verilator+seed+1", "+verilator+rand+reset+2")
VERILATE_OPTIONS = ("--binary", "--timing", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
                    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                    "--x-initial", "unique", "--x-assign", "unique", "-j", "4")

FIGURE = re.compile(r"^FIGURE\s+(\w+)\s+(-?\d+(?:\.\d+)?)\s*$")
WINDOW_MARK = re.compile(r"^WINDOW (FROM|TO|END) (\d+\.\d+)$", re.MULTILINE)
# FIGURE lines give times to 0.1 ns, so a window may end up to half of that after the run's end.
ROUNDING_NS = 0.05
INSTANCE_LINE = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
SAIF_HEADER = re.compile(r"^\s*\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION)\s+(.*?)\s*\)\s*$")
SAIF_OPEN = re.compile(r"^\s*\((SAIFILE|NET|INSTANCE\s+(\S+))\s*$")
ANNOTATION = re.compile(r"^\s*(\w+)\s+(\d+)\s*$")
MESSAGE_LINE = re.compile(r"^\[[A-Z]+ [A-Z]+-\d+\].*\n", re.MULTILINE)


# Inputs

def existing(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no {what} at {path}")
    return path


def read_macro_additions(limits):
    power = tomllib.loads(existing(limits, "limits file").read_text()).get("power")
    if not isinstance(power, dict) or not isinstance(power.get("macro_mw"), dict) or not power["macro_mw"]:
        raise CheckError(f"{limits} has no [power] macro_mw table")
    additions = {}
    for master, value in power["macro_mw"].items():
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise CheckError(f"{limits}: macro_mw.{master} is not a number")
        additions[master] = float(value)
    return additions


def read_netlist(path, top):
    """Instance names of each master in the top module, without the escape of escaped names."""
    text = existing(path, "netlist").read_text()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule\b", text, re.MULTILINE | re.DOTALL)
    if not module:
        raise CheckError(f"{path} has no module {top}")
    instances = {}
    for master, name in INSTANCE_LINE.findall(module[1]):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances.setdefault(master, []).append(name.lstrip("\\"))
    return instances


def read_bench(design_path):
    design = json.loads(existing(design_path, "design file").read_text())
    try:
        top = design["top"]
        bench = design["bench"]
        bench_top = bench["top"]
        bench_files = [existing(ROOT / name, "bench file") for name in bench["files"]]
        design_files = [existing(ROOT / name, "design file") for name in design["files"]]
    except KeyError as error:
        raise CheckError(f"{design_path} lacks {error}") from error
    packages = [path for path in design_files if re.search(r"^\s*package\s+\w+", path.read_text(), re.MULTILINE)]
    includes = [f"-I{ROOT / name}" for name in bench.get("inc", []) + design.get("inc", [])]
    dut = None
    for path in bench_files:
        found = re.search(rf"^\s*{re.escape(top)}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", path.read_text(),
                          re.MULTILINE | re.DOTALL)
        if found:
            dut = found[1]
    if not dut:
        raise CheckError(f"no bench file of {design_path} instantiates {top}")
    return {"top": top, "bench_top": bench_top, "files": packages + bench_files, "includes": includes, "dut": dut}


# Simulation

def write_wrapper(path, bench_top, dut):
    """A top that starts the SAIF trace at the window's start and ends the run at its end."""
    path.write_text(f"""`timescale 1ns/1ps

module {WRAPPER};

  {bench_top} {BENCH_INSTANCE} ();

  real from_ns;
  real to_ns;
  string saif;

  initial
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns)
        && $value$plusargs("window_saif=%s", saif)) begin
      #(from_ns);
      $dumpfile(saif);
      $dumpvars(0, {BENCH_INSTANCE}.{dut});
      $display("WINDOW FROM %0.3f", $realtime);
      #(to_ns - from_ns);
      $display("WINDOW TO %0.3f", $realtime);
      $finish;
    end

  final
    $display("WINDOW END %0.3f", $realtime);

endmodule
""")


def build(release, work, verilate, timeout):
    work.mkdir(parents=True, exist_ok=True)
    write_cell_models(work / "cells.v")
    write_wrapper(work / "window_top.sv", release["bench"]["bench_top"], release["bench"]["dut"])
    models = [ROOT / path for master, path in MODELS.items() if master in release["instances"]]
    files = [work / "cells.v", *models, release["netlist"].resolve(),
             *release["bench"]["files"], work / "window_top.sv"]
    (work / "files.f").write_text("".join(f"{file}\n" for file in files))
    command = verilate + [*VERILATE_OPTIONS, *release["bench"]["includes"], "--top-module", WRAPPER,
                          "--Mdir", str(work / "obj"), "-o", "simulation", "-f", str(work / "files.f")]
    code, log = run(command, work / "build.log", timeout)
    binary = work / "obj" / "simulation"
    if code != 0 or not binary.is_file():
        raise CheckError(f"the simulation of release {release['name']} did not build (exit {code}), "
                         f"see {work / 'build.log'}")
    return binary


def simulate(binary, plusargs, log, timeout, window=None):
    command = [str(binary), *RANDOM_START, *plusargs, f"+period_ns={PERIOD_NS}"]
    if window:
        from_ns, to_ns, saif = window
        command += [f"+window_from_ns={from_ns}", f"+window_to_ns={to_ns}", f"+window_saif={saif}"]
    code, text = run(command, log, timeout)
    if code != 0:
        raise CheckError(f"the run {' '.join(plusargs)} exited {code}, see {log}")
    if "BENCH FAIL" in text or re.search(r"^%Error", text, re.MULTILINE):
        raise CheckError(f"the bench failed in the run {' '.join(plusargs)}, see {log}")
    if window:
        marks = {key: float(value) for key, value in WINDOW_MARK.findall(text)}
        start_seen = abs(marks.get("FROM", -1) - from_ns) < 1e-3
        end_seen = abs(marks.get("TO", -1) - to_ns) < 1e-3 or to_ns - ROUNDING_NS <= marks.get("END", -1) < to_ns
        if not (start_seen and end_seen):
            raise CheckError(f"the run {' '.join(plusargs)} did not reach the window {from_ns} to {to_ns} ns, "
                             f"see {log}")
    elif "BENCH PASS" not in text:
        raise CheckError(f"the run {' '.join(plusargs)} did not end with BENCH PASS, see {log}")
    return text


def read_figures(text, log):
    figures = {}
    for line in text.splitlines():
        if line.startswith("FIGURE"):
            found = FIGURE.match(line)
            if not found:
                raise CheckError(f"{log}: unparsed figure line: {line}")
            figures[found[1]] = float(found[2])
    return figures


# Activity

def saif_lines(path):
    """The SAIF's lines as events (header, open, net, close). Any other line stops the check."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("//"):
                continue
            net = SAIF_NET.match(line)
            if net:
                yield "net", net[1], tuple(int(value) for value in net.groups()[1:])
                continue
            header = SAIF_HEADER.match(line)
            if header:
                yield "header", header[1], header[2]
                continue
            opening = SAIF_OPEN.match(line)
            if opening:
                yield "open", opening[1].split()[0], opening[2]
                continue
            if line.strip() == ")":
                yield "close", None, None
                continue
            raise CheckError(f"{path} line {number} is not understood: {line.strip()[:120]}")


def saif_duration(headers, path):
    if headers.get("TIMESCALE") != "1ps" or not headers.get("DURATION", "").isdigit():
        raise CheckError(f"{path}: no DURATION in a TIMESCALE of 1ps")
    return int(headers["DURATION"])


def saif_walk(path):
    """Each event of the SAIF with the instance path it stands in, checking that every block is closed."""
    stack = []
    for kind, name, value in saif_lines(path):
        instances = [entry for block, entry in stack if block == "INSTANCE"]
        if kind == "open":
            stack.append((name, value))
        elif kind == "close":
            if not stack:
                raise CheckError(f"{path} closes more than it opens")
            name, value = stack.pop()
        yield kind, name, value, instances, len(stack)
    if stack:
        raise CheckError(f"{path} ends inside {stack[-1][0]}")


def read_start(path, scope):
    """Counts of the trace that ends where the window starts, by instance path and net, within the scope."""
    counts, headers = {}, {}
    for kind, name, value, instances, _ in saif_walk(path):
        if kind == "header":
            headers[name] = value
        elif kind == "net" and instances[:len(scope)] == scope:
            counts[("/".join(instances[len(scope):]), name)] = value
    return counts, saif_duration(headers, path)


def write_window(start_path, end_path, scope, out_path, sram_instances):
    """Writes the window's SAIF, the run to the window's end less the run to its start, under the scope.

    The simulator's SAIF counts from time zero, as if every signal were low
    before the trace began, so a signal high at the start shows one rise too
    many. The trace that ends at the window's start holds exactly those rises
    and times, so subtracting it leaves the window alone.
    """
    start, start_duration = read_start(start_path, scope)
    headers, written = {}, []
    duration = None
    sram = {(name, pin): None for name in sram_instances for pin in SRAM_CLOCK_PINS}
    nets = 0
    with open(out_path, "w") as out:
        for kind, name, value, instances, depth in saif_walk(end_path):
            inside = instances[:len(scope)] == scope
            if kind == "header":
                headers[name] = value
                if name == "DURATION":
                    duration = saif_duration(headers, end_path) - start_duration
                    if duration <= 0:
                        raise CheckError(f"{end_path} ends before the window starts")
                    value = str(duration)
                out.write(f"({name} {value}{' ' if name == 'DIVIDER' else ''})\n")
            elif kind == "open":
                path = instances + [value]
                keep = (name == "SAIFILE" or (name == "NET" and inside) or
                        (name == "INSTANCE" and (path[:len(scope)] == scope or scope[:len(path)] == path)))
                written.append(keep)
                if keep:
                    out.write(f"{' ' * (depth - 1)}({name}{' ' + value if value else ''}\n")
            elif kind == "close":
                if written.pop():
                    out.write(f"{' ' * depth})\n")
            elif inside:
                if duration is None:
                    raise CheckError(f"{end_path} has nets before its DURATION")
                instance = "/".join(instances[len(scope):])
                before = start.get((instance, name))
                if before is None:
                    raise CheckError(f"{start_path} lacks {instance}/{name}")
                low, high, floating, unknown, contention, toggles = (now - then for now, then in zip(value, before))
                if min(low, high, floating, unknown, contention, toggles) < 0 or \
                        low + high + floating + unknown != duration:
                    raise CheckError(f"{end_path}: the window's times of {instance}/{name} do not add up")
                out.write(f"{' ' * depth}({name} (T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}) "
                          f"(TB {contention}) (TC {toggles}))\n")
                nets += 1
                if (instance, name) in sram:
                    sram[(instance, name)] = toggles
    if not nets:
        raise CheckError(f"{end_path} has no net under {'/'.join(scope)}")
    missing = [f"{instance}/{pin}" for (instance, pin), toggles in sram.items() if toggles is None]
    if missing:
        raise CheckError(f"{end_path} lacks the SRAM clock pins {', '.join(missing[:3])}")
    return duration, sram, nets


# Power

def power_script(release, saif, scope, sdc, masters):
    lines = [f"source {ROOT / 'flow' / 'settings.tcl'}", f"source {ROOT / 'flow' / 'common.tcl'}",
             "read_slow_libraries", f"read_verilog {release['netlist'].resolve()}",
             f"link_design {release['bench']['top']}", f"read_spef {release['spef'].resolve()}",
             f"read_sdc {sdc}", "set_propagated_clock [all_clocks]", "",
             "# Cells with pins but no Liberty view would draw no power",
             "set unlinked {}", "foreach cell [get_cells -hierarchical *] {",
             "  if {[get_lib_cells -quiet -of_objects $cell] eq \"\" && [llength [get_pins -quiet -of_objects $cell]]} {",
             "    lappend unlinked [get_full_name $cell]", "  }", "}",
             "puts \"POWER UNLINKED [llength $unlinked] [lrange $unlinked 0 4]\"", "",
             f"read_saif -scope {'/'.join(scope)} {saif}", "puts \"POWER ANNOTATION\"",
             "report_activity_annotation", "puts \"POWER TOTAL\"", "report_power -digits 9 -format json"]
    for master in masters:
        lines += [f"set cells [get_cells -hierarchical -filter \"ref_name == {master}\"]",
                  f"puts \"POWER MACRO {master} [llength $cells]\"",
                  "if {[llength $cells]} { report_power -instances $cells -digits 9 -format json }"]
    lines += ["puts \"POWER END\"", ""]
    return "\n".join(lines)


def json_after(text, mark, log):
    at = text.find(mark)
    if at < 0:
        raise CheckError(f"{log} has no {mark.strip()} section")
    body = MESSAGE_LINE.sub("", text[at + len(mark):]).lstrip()
    try:
        value, _ = json.JSONDecoder().raw_decode(body)
    except json.JSONDecodeError as error:
        raise CheckError(f"{log}: the {mark.strip()} section is not JSON: {error}") from error
    return value


def read_power(text, log, masters):
    if "POWER END" not in text:
        raise CheckError(f"the power script did not finish, see {log}")
    unlinked = re.search(r"^POWER UNLINKED (\d+)(.*)$", text, re.MULTILINE)
    if not unlinked or unlinked[1] != "0":
        raise CheckError(f"cells without a Liberty view: {unlinked[2].strip() if unlinked else 'unknown'}, see {log}")

    if "POWER ANNOTATION" not in text:
        raise CheckError(f"{log} has no activity annotation counts")
    section = text.split("POWER ANNOTATION", 1)[1].split("POWER TOTAL", 1)[0]
    sources = {}
    for line in section.splitlines():
        if not line.strip() or MESSAGE_LINE.match(line + "\n"):
            continue
        found = ANNOTATION.match(line)
        if not found:
            raise CheckError(f"{log}: unparsed activity annotation line: {line}")
        sources[found[1]] = int(found[2])
    if "unannotated" not in sources:
        raise CheckError(f"{log} has no activity annotation counts")
    annotated = sum(count for source, count in sources.items() if source != "unannotated")

    total = json_after(text, "POWER TOTAL", log)
    try:
        groups = {name: float(total[name]["total"]) * 1e3 for name in total}
        report_mw = groups["Total"]
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"{log}: the total power has no {error} entry") from error
    macros = {}
    for master in masters:
        count = re.search(rf"^POWER MACRO {re.escape(master)} (\d+)$", text, re.MULTILINE)
        if not count:
            raise CheckError(f"{log} has no power section of {master}")
        instances = json_after(text, f"POWER MACRO {master} {count[1]}\n", log) if int(count[1]) else []
        if len(instances) != int(count[1]):
            raise CheckError(f"{log}: {len(instances)} {master} power entries for {count[1]} instances")
        macros[master] = (int(count[1]), sum(float(entry["total"]) for entry in instances) * 1e3)
    return {"report_mw": report_mw, "groups": groups, "macros": macros, "annotated": annotated,
            "unannotated": sources["unannotated"]}


# Verdicts

def reference_power(path):
    report = json.loads(existing(path, "reference report").read_text())
    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise CheckError(f"{path} has no figures.power_mw")
    return float(value)


def judge(rows, args, report):
    table = {(row["release"], row["window"]): row for row in rows}
    if args.reference_report or args.reference_mw is not None:
        reference = args.reference_mw if args.reference_mw is not None else reference_power(args.reference_report)
        row = table[(args.reference_release, args.reference_window)]
        change = row["total_mw"] / reference - 1
        report(f"release {args.reference_release} {args.reference_window}: {row['total_mw']:.2f} mW against the "
               f"sign-off's {reference:.2f} mW, {change:+.1%} (at most {args.tolerance:.0%} apart)",
               abs(change) <= args.tolerance, f"{change:+.1%} is outside {args.tolerance:.0%}")
    for window in args.idle_windows:
        base = table[(args.base, window)]
        gated = table[(args.gated, window)]
        ratio = gated["total_mw"] / base["total_mw"]
        report(f"{window}: release {args.gated} draws {gated['total_mw']:.2f} mW, {ratio:.3f} of release "
               f"{args.base}'s {base['total_mw']:.2f} mW (at most {args.idle_ratio})", ratio <= args.idle_ratio,
               f"{ratio:.3f} is above {args.idle_ratio}")
        moving = [f"{pin} {count}" for pin, count in gated["sram_pin_transitions"].items() if count]
        report(f"{window}: the SRAM clock pins of release {args.gated} make no transition",
               gated["sram_clock_transitions"] == 0,
               f"{gated['sram_clock_transitions']} transitions on {len(moving)} pins, such as {', '.join(moving[:3])}")


# Output

COLUMNS = ("release", "window", "total_mw", "macro_mw", "macro_addition_mw", "cells_mw", "window_ns",
           "sram_clock_transitions", "sram_clock_pins", "annotated_pins", "unannotated_pins")


def write_table(rows, verdicts, path):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    if path.suffix == ".json":
        path.write_text(json.dumps({"rows": rows, "verdicts": verdicts}, indent=2) + "\n")
        return
    lines = ["\t".join(COLUMNS)]
    for row in rows:
        lines.append("\t".join(f"{row[name]:.3f}" if isinstance(row[name], float) else str(row[name])
                               for name in COLUMNS))
    path.write_text("\n".join(lines) + "\n")


def print_table(rows):
    print(f"{'release':<8} {'window':<14} {'total mW':>9} {'macro mW':>9} {'cells mW':>9} {'window ns':>10} "
          f"{'SRAM clock transitions':>23}")
    for row in rows:
        print(f"{row['release']:<8} {row['window']:<14} {row['total_mw']:9.2f} {row['macro_mw']:9.2f} "
              f"{row['cells_mw']:9.2f} {row['window_ns']:10.1f} {row['sram_clock_transitions']:23d}")


# Steps

def check_arguments(args):
    names = [release[0] for release in args.release]
    windows = [window[0] for window in args.window]
    if not names or not windows:
        raise CheckError("give at least one --release and one --window")
    if len(set(names)) != len(names) or len(set(windows)) != len(windows):
        raise CheckError("release and window names must differ")
    if args.reference_report and args.reference_mw is not None:
        raise CheckError("give the sign-off's power by --reference-report or by --reference-mw, not both")
    if (args.reference_report or args.reference_mw is not None) and (args.reference_release not in names or args.reference_window not in windows):
        raise CheckError("--reference-release and --reference-window must name a given release and window")
    if args.idle_windows and (args.base not in names or args.gated not in names
                              or not set(args.idle_windows) <= set(windows)):
        raise CheckError("--base, --gated and --idle-windows must name given releases and windows")


def trace_windows(releases, windows, jobs, timeout):
    """Whole runs for the window figures, then the traces to each window's start and to its end."""
    runs = sorted({tuple(window["plusargs"]) for window in windows})
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=jobs)
    try:
        first = {(release["name"], plusargs): pool.submit(
            simulate, release["binary"], list(plusargs), release["work"] / f"run{index}.log", timeout)
            for release in releases for index, plusargs in enumerate(runs)}
        traces = []
        for release in releases:
            for window in windows:
                log = release["work"] / f"run{runs.index(tuple(window['plusargs']))}.log"
                figures = read_figures(first[(release["name"], tuple(window["plusargs"]))].result(), log)
                for key in (window["from"], window["to"]):
                    if key not in figures:
                        raise CheckError(f"release {release['name']}: the run {' '.join(window['plusargs'])} "
                                         f"prints no FIGURE {key}, see {log}")
                start, end = figures[window["from"]], figures[window["to"]]
                if not 0 < start < end:
                    raise CheckError(f"release {release['name']}: the window {window['name']} runs from {start} "
                                     f"to {end} ns")
                folder = release["work"] / window["name"]
                folder.mkdir(parents=True, exist_ok=True)
                traces += [(pool.submit(simulate, release["binary"], window["plusargs"], folder / f"{part}.log",
                                        timeout, (start, stop, folder / f"{part}.saif")), folder / f"{part}.log",
                            figures) for part, stop in (("start", start), ("end", end))]

        # A traced run must repeat the first run up to its end, or the windows would not match.
        for trace, log, figures in traces:
            differing = [name for name, value in read_figures(trace.result(), log).items()
                         if figures.get(name) != value]
            if differing:
                raise CheckError(f"{log} prints other figures than the run without a trace: {', '.join(differing)}")
    finally:
        pool.shutdown(cancel_futures=True)


def measure(args, report):
    additions = read_macro_additions(args.limits)
    setup = {"additions": additions, "sdc": existing(args.sdc, "constraints file").resolve(),
             "phy_lib": existing(args.phy_lib, "PHY Liberty").resolve(), "timeout": args.timeout,
             "pnr": shlex.split(args.pnr) if args.pnr else tool_command("PNR")}
    verilate = shlex.split(args.verilate) if args.verilate else tool_command("VERILATE")
    work = Path(args.work).resolve()

    releases = []
    for name, netlist, spef, design in args.release:
        release = {"name": name, "netlist": existing(netlist, "netlist"), "spef": existing(spef, "SPEF"),
                   "bench": read_bench(design), "work": work / name}
        release["instances"] = read_netlist(netlist, release["bench"]["top"])
        for master in additions:
            if not release["instances"].get(master):
                raise CheckError(f"the limits add power to {master}, which the netlist of release {name} lacks")
        releases.append(release)
    windows = [{"name": name, "plusargs": shlex.split(plusargs), "from": start, "to": end}
               for name, plusargs, start, end in args.window]

    for release in releases:
        print(f"building the simulation of release {release['name']}", flush=True)
        release["binary"] = build(release, release["work"] / "simulation", verilate, args.timeout)

    trace_windows(releases, windows, args.jobs, args.timeout)

    rows = []
    for release in releases:
        scope = [WRAPPER, BENCH_INSTANCE, release["bench"]["dut"]]
        for window in windows:
            folder = release["work"] / window["name"]
            duration, sram, nets = write_window(folder / "start.saif", folder / "end.saif", scope,
                                                folder / "window.saif", release["instances"][SRAM])
            (folder / "start.saif").unlink()
            (folder / "end.saif").unlink()
            print(f"power of release {release['name']} over {window['name']}", flush=True)
            power = window_power(release, folder, scope, setup)
            coverage = power["annotated"] / max(1, power["annotated"] + power["unannotated"])
            report(f"release {release['name']} {window['name']}: {coverage:.2%} of "
                   f"{power['annotated'] + power['unannotated']} pins annotated from {nets} nets of the trace "
                   f"(at least {args.min_annotated:.0%})", coverage >= args.min_annotated,
                   "too few pins have activity of their own")
            addition = sum(setup["additions"][master] * count for master, (count, _) in power["macros"].items())
            macro = sum(value for _, value in power["macros"].values())
            rows.append({"release": release["name"], "window": window["name"],
                         "total_mw": power["report_mw"] + addition, "macro_mw": macro + addition,
                         "macro_addition_mw": addition, "cells_mw": power["report_mw"] - macro,
                         "window_ns": duration / 1000, "sram_clock_transitions": sum(sram.values()),
                         "sram_clock_pins": len(sram), "annotated_pins": power["annotated"],
                         "unannotated_pins": power["unannotated"],
                         "sram_pin_transitions": {f"{name}/{pin}": count for (name, pin), count in sram.items()}})
    return rows


def window_power(release, folder, scope, setup):
    script = folder / "power.tcl"
    script.write_text(power_script(release, folder / "window.saif", scope, setup["sdc"], setup["additions"]))
    code, text = run(setup["pnr"] + [str(script)], folder / "power.log", setup["timeout"],
                     variables={"FLOW_BUILD": str(folder), "FLOW_PHY_LIB": str(setup["phy_lib"]),
                                "FLOW_SETTINGS": ""})
    if code != 0:
        raise CheckError(f"the power run exited {code}, see {folder / 'power.log'}")
    power = read_power(text, folder / "power.log", setup["additions"])
    for master, (count, _) in power["macros"].items():
        if count != len(release["instances"][master]):
            raise CheckError(f"{folder / 'power.log'}: {count} {master} instances, the netlist has "
                             f"{len(release['instances'][master])}")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", nargs=4, action="append", default=[],
                        metavar=("NAME", "NETLIST", "SPEF", "DESIGN_JSON"), help="final netlist, its SPEF and the "
                        "design file whose bench runs it")
    parser.add_argument("--window", nargs=4, action="append", default=[],
                        metavar=("NAME", "RUN_PLUSARGS", "FROM_FIGURE", "TO_FIGURE"),
                        help="a window of a bench run, between the times of two of its FIGURE lines")
    parser.add_argument("--reference-report", help="sign-off report.json whose figures.power_mw is compared")
    parser.add_argument("--reference-mw", type=float, help="the sign-off's power_mw, in place of its report")
    parser.add_argument("--reference-release")
    parser.add_argument("--reference-window")
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--idle-windows", type=lambda text: [name for name in text.split(",") if name], default=[])
    parser.add_argument("--base", help="release without gated SRAM clocks")
    parser.add_argument("--gated", help="release with gated SRAM clocks")
    parser.add_argument("--idle-ratio", type=float, default=0.5)
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "kokopu_pfp_1200.limits.toml"),
                        help="limits file with the [power] macro_mw table")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "func_1200.sdc"))
    parser.add_argument("--phy-lib", default=str(ROOT / "views" / "ddr5_phy_SS.lib"))
    parser.add_argument("--min-annotated", type=float, default=0.95, help="share of pins with their own activity")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="table, TSV or .json")
    parser.add_argument("--verilate", help="simulator command, by default VERILATE of tools/tools.mk")
    parser.add_argument("--pnr", help="place-and-route command, by default PNR of tools/tools.mk")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once, each on one thread")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each build, run or power step")
    args = parser.parse_args()

    failures = []

    def report(name, ok, detail=""):
        print(f"PASS {name}" if ok else f"FAIL {name}: {detail}", flush=True)
        if not ok:
            failures.append(name)
        return ok

    try:
        check_arguments(args)
        rows = measure(args, report)
    except (CheckError, OSError, ValueError, KeyError) as error:
        report("the measurement could run", False, str(error))
        print("power windows: FAIL, no figures")
        return 1

    print_table(rows)
    try:
        judge(rows, args, report)
    except (CheckError, OSError, ValueError, ZeroDivisionError) as error:
        report("the verdicts could be judged", False, str(error))
    write_table(rows, failures, args.out)
    print(f"power windows: {'FAIL' if failures else 'PASS'}, {len(rows)} rows, {len(failures)} items failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
