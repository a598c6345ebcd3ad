#!/usr/bin/env python3
"""SRAM clock power that gating each macro port with its own enable would remove over the workload's power window."""

import argparse
import json
import os
import re
import sys
import tomllib
from pathlib import Path

import liberty
from latency import bench_command
from simulation import ROOT, CheckError, run, tool_command

MACROS = 17
PORTS = (("read", "rclk"), ("write", "wclk"))
GROUPS = (
    ("write queue data", r"u_write_queue\.g_data\[\d+\]\.u_data", 8),
    ("write queue address", r"u_write_queue\.u_address", 1),
    ("metadata tag", r"u_metadata_cache\.g_way\[\d+\]\.u_tag", 4),
    ("metadata data", r"u_metadata_cache\.g_way\[\d+\]\.u_data", 4),
)
BENCH_TOP = "sram_access_tb"

# The derivative with two banks a way
BANKED_MACROS = 25
BANKED_GROUPS = (
    ("write queue data", r"u_write_queue\.g_data\[\d+\]\.u_data", 8),
    ("write queue address", r"u_write_queue\.u_address", 1),
    ("metadata tag", r"u_metadata_cache\.g_way\[\d+\]\.g_bank\[\d+\]\.u_tag", 8),
    ("metadata data", r"u_metadata_cache\.g_way\[\d+\]\.g_bank\[\d+\]\.u_data", 8),
)
BANKED_BENCH_TOP = "sram_access_banks_tb"
UNITS = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


# Workload log

def window(log):
    """(from, to) in ns of the power window that the workload prints, after checking that the run passed."""
    lines = [line.strip() for line in log.splitlines()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        raise CheckError(f"the run did not end in BENCH PASS (verdicts: {verdicts or 'none'})")
    edges = []
    for figure in ("power_from_ns", "power_to_ns"):
        values = re.findall(rf"^\s*FIGURE {figure} (\S+)\s*$", log, re.MULTILINE)
        if len(values) != 1:
            raise CheckError(f"FIGURE {figure} printed {len(values)} times, not once")
        try:
            edges.append(float(values[0]))
        except ValueError as error:
            raise CheckError(f"FIGURE {figure} is not a number: {values[0]}") from error
    if edges[1] <= edges[0]:
        raise CheckError(f"the power window ends at {edges[1]} ns, before it starts at {edges[0]} ns")
    return edges[0], edges[1]


# Enable record

def read_record(path):
    """The macro names in bit order and, for every rising clk edge, (time ns, read bits, write bits)."""
    names = {}
    edges = []
    with open(path) as record:
        for number, line in enumerate(record, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "macro" and len(words) == 3 and words[1].isdigit():
                names[int(words[1])] = words[2]
                continue
            if len(words) != 3 or not re.fullmatch(r"[\d.]+", words[0]) \
                    or any(len(word) != MACROS or not re.fullmatch(r"[01xXzZ]+", word) for word in words[1:]):
                raise CheckError(f"{path}:{number}: unread line: {line.strip()}")
            # The simulator prints bit 0 last.
            edges.append((float(words[0]), words[1][::-1], words[2][::-1]))
    if sorted(names) != list(range(MACROS)):
        raise CheckError(f"{path} names macros {sorted(names)}, not 0 to {MACROS - 1}")
    if not edges:
        raise CheckError(f"{path} holds no clock edge")
    return [names[bit] for bit in range(MACROS)], edges


def group_of(name):
    for group, pattern, _ in GROUPS:
        if re.fullmatch(pattern, name):
            return group
    raise CheckError(f"macro {name} belongs to no group of the write queue or the metadata cache")


def count(names, edges, start, end, unknown_enabled=False):
    """Window cycles and the enabled cycles of each (macro, port), over the edges at start <= t < end.

    With unknown_enabled an unknown enable counts as enabled rather than failing.
    """
    for group, _, size in GROUPS:
        found = [name for name in names if group_of(name) == group]
        if len(found) != size:
            raise CheckError(f"the record has {len(found)} {group} macros, not {size}")
    inside = [edge for edge in edges if start <= edge[0] < end]
    if not inside:
        raise CheckError(f"no clk edge between {start} and {end} ns")
    if edges[-1][0] < end:
        raise CheckError(f"the record ends at {edges[-1][0]} ns, inside the window")
    enabled = {}
    for bit, name in enumerate(names):
        for column, (port, _) in enumerate(PORTS, 1):
            values = [edge[column][bit] for edge in inside]
            unknown = [edge[0] for edge, value in zip(inside, values) if value not in "01"]
            if unknown and not unknown_enabled:
                raise CheckError(f"{port} enable of {name} is unknown at {len(unknown)} edges, first at "
                                 f"{unknown[0]} ns")
            enabled[name, port] = values.count("1") + len(unknown)
    return len(inside), enabled


# Liberty

def unit(text, kind):
    """The value in SI units of a unit attribute such as 1ns, 1pW or (1, ff)."""
    found = re.fullmatch(rf"\s*([\d.e+-]+)\s*,?\s*([fpnum]?){kind}\s*", text, re.IGNORECASE)
    if not found:
        raise liberty.LibertyError(f"unread unit {text!r}")
    return float(found[1]) * UNITS[found[2].lower()]


def library_units(library):
    """Time (s), capacitance (F), energy (J) and leakage power (W) of one unit of the library's tables."""
    try:
        time = unit(library.attributes["time_unit"], "s")
        capacitance = unit(",".join(library.complex["capacitive_load_unit"]), "f")
        voltage = unit(library.attributes["voltage_unit"], "v")
    except KeyError as error:
        raise liberty.LibertyError(f"library {library.args} has no {error.args[0]}") from error
    leakage = library.attributes.get("leakage_power_unit")
    return {"time": time, "capacitance": capacitance, "energy": capacitance * voltage ** 2,
            "leakage": unit(leakage, "w") if leakage else None}


def read_library(path):
    # The kit's macro Liberty leaves out the semicolon after some values lists, so one is put back before parsing.
    text = re.sub(r"\)(\s*)(?=\})", r");\1", Path(path).read_text())
    return liberty.parse(text, str(path))


def cell_of(library, name):
    cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == name]
    if len(cells) != 1:
        raise liberty.LibertyError(f"library {library.args} holds {len(cells)} cells named {name}")
    return cells[0]


def pin_of(cell, name):
    pins = [pin for pin in cell.find("pin") if name in pin.args]
    if len(pins) != 1:
        raise liberty.LibertyError(f"cell {cell.args[0]} has {len(pins)} pins named {name}")
    return pins[0]


def transition_energy(library, group, point):
    """Rise plus fall energy of one internal_power group, in the library's unit."""
    tables = group.find("rise_power") + group.find("fall_power")
    if not tables:
        raise liberty.LibertyError(f"an internal_power group in {library.args} has no rise_power or fall_power")
    return sum(liberty.lookup(library, table, point) for table in tables)


def holds(when, state):
    """Whether a Liberty when expression holds for a state of the cell's pins."""
    words = []
    for token in re.findall(r"[A-Za-z_]\w*|[!*+&|()]|\S", when):
        if token in ("!",):
            words.append(" not ")
        elif token in ("*", "&"):
            words.append(" and ")
        elif token in ("+", "|"):
            words.append(" or ")
        elif token in ("(", ")"):
            words.append(token)
        elif token in ("0", "1"):
            words.append(str(token == "1"))
        elif token in state:
            words.append(str(bool(state[token])))
        else:
            raise liberty.LibertyError(f"when {when!r} names {token}, which has no state here")
    return eval("".join(words), {"__builtins__": {}})


def macro_clock_energy(path, cell_name, slew_ps):
    """Rise plus fall internal energy in pJ of each clock pin of the macro, and the clock pin load in F."""
    library = read_library(path)
    units = library_units(library)
    cell = cell_of(library, cell_name)
    energy = {}
    load = {}
    for port, pin_name in PORTS:
        pin = pin_of(cell, pin_name)
        groups = pin.find("internal_power")
        if not groups:
            raise liberty.LibertyError(f"pin {pin_name} of {cell_name} has no internal_power")
        if any("when" in group.attributes for group in groups):
            raise liberty.LibertyError(f"pin {pin_name} of {cell_name} has conditional internal power")
        point = {"input_transition_time": slew_ps * 1e-12 / units["time"],
                 "input_net_transition": slew_ps * 1e-12 / units["time"]}
        energy[port] = sum(transition_energy(library, group, point) for group in groups) * units["energy"] / 1e-12
        if "capacitance" not in pin.attributes:
            raise liberty.LibertyError(f"pin {pin_name} of {cell_name} has no capacitance")
        load[port] = float(pin.attributes["capacitance"]) * units["capacitance"]
    return energy, load


def gate_energy(path, cell_name, slew_ps, load_farad):
    """Energy in pJ of one clock gate in a cycle with its enable high and in one with it low, and its leakage in mW.

    The scan enable (SE) is held at 0, and the VDD and VSS groups of a pin are added.
    """
    library = read_library(path)
    units = library_units(library)
    cell = cell_of(library, cell_name)
    point = {"input_transition_time": slew_ps * 1e-12 / units["time"],
             "total_output_net_capacitance": load_farad / units["capacitance"]}
    clock = pin_of(cell, "CLK").find("internal_power")
    gated = [group for group in pin_of(cell, "GCLK").find("internal_power")
             if group.attributes.get("related_pin", "CLK") == "CLK"]
    if not clock or not gated:
        raise liberty.LibertyError(f"{cell_name} has no internal_power on CLK or on GCLK from CLK")
    cycle = {}
    for enable in (1, 0):
        state = {"ENA": enable, "SE": 0, "GCLK": 0}
        total = sum(transition_energy(library, group, point) for group in clock
                    if holds(group.attributes.get("when", "1"), state))
        # GCLK moves only while the enable is high.
        if enable:
            total += sum(transition_energy(library, group, point) for group in gated
                         if holds(group.attributes.get("when", "1"), state))
        cycle[enable] = total * units["energy"] / 1e-12
    leakage = [float(group.attributes["value"]) for group in cell.find("leakage_power") if "value" in group.attributes]
    if "cell_leakage_power" in cell.attributes:
        average = float(cell.attributes["cell_leakage_power"])
    elif leakage:
        average = sum(leakage) / len(leakage)
    else:
        raise liberty.LibertyError(f"{cell_name} has no leakage power")
    if units["leakage"] is None:
        raise liberty.LibertyError(f"library {library.args} has no leakage_power_unit")
    return cycle[1], cycle[0], average * units["leakage"] / 1e-3


def macro_leakage_mw(path, cell_name):
    """The macro's leakage power in mW."""
    library = read_library(path)
    units = library_units(library)
    cell = cell_of(library, cell_name)
    if "cell_leakage_power" not in cell.attributes or units["leakage"] is None:
        raise liberty.LibertyError(f"{cell_name} has no cell_leakage_power with a unit")
    return float(cell.attributes["cell_leakage_power"]) * units["leakage"] / 1e-3


# Reference

def reference_power(path, span):
    """Sign-off power in mW and the (from, to) in ns that its figures give for the span."""
    report = json.loads(Path(path).read_text())
    figures = report.get("figures", {})
    if span == "window":
        names = ("power_mw", "bench_power_from_ns", "bench_power_to_ns")
        found = {name: figures.get(name) for name in names}
    else:
        names = ("power_mw", "workload_ns")
        found = {"power_mw": figures.get("power_mw"),
                 "workload_ns": report.get("checks", {}).get("power", {}).get("figures", {})
                 .get("workload_ns", {}).get("value")}
    missing = [name for name in names if found[name] is None]
    if missing:
        raise CheckError(f"{path} has no {', '.join(missing)}")
    if span == "window":
        return float(found["power_mw"]), float(found["bench_power_from_ns"]), float(found["bench_power_to_ns"])
    return float(found["power_mw"]), 0.0, float(found["workload_ns"])


# Output

def write_results(path, results):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    if path.suffix == ".json":
        path.write_text(json.dumps(results, indent=2) + "\n")
        return
    lines = ["kind\tname\tport\tenabled_cycles\twindow_cycles\tduty\tremoved_mw\tgate_mw"]
    for row in results["ports"]:
        lines.append(f"port\t{row['macro']}\t{row['port']}\t{row['enabled_cycles']}\t{row['window_cycles']}\t"
                     f"{row['duty']:.6f}\t{row['removed_mw']:.6f}\t{row['gate_mw']:.6f}")
    for row in results["groups"]:
        lines.append(f"group\t{row['group']}\t{row['port']}\t{row['enabled_cycles']}\t{row['window_cycles']}\t"
                     f"{row['duty']:.6f}\t{row['removed_mw']:.6f}\t{row['gate_mw']:.6f}")
    for name, value in results["inputs"].items():
        lines.append(f"input\t{name}\t\t\t\t\t{value}\t")
    for name, value in results["power"].items():
        lines.append(f"power\t{name}\t\t\t\t\t{value:.6f}\t")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--work", help="folder to run the workload in")
    source.add_argument("--log", help="saved log of the workload run, read with --record")
    parser.add_argument("--record", help="saved enable record of that run")
    parser.add_argument("--design", default=str(ROOT / "build" / "kokopu_pfp_1200_eco" / "src" / "design.json"),
                        help="design file of the release, as make eco21-design writes it")
    parser.add_argument("--config", default=str(ROOT / "signoff" / "kokopu_pfp_1200_eco.toml"),
                        help="sign-off configuration, for the macro models")
    parser.add_argument("--reference", default=str(ROOT / "build" / "signoff" / "kokopu_pfp_1200_eco" / "report.json"),
                        help="sign-off report with the power to start from")
    parser.add_argument("--reference-mw", type=float,
                        help="the sign-off's power in mW, in place of a report (with --reference-ns)")
    parser.add_argument("--reference-ns", type=float, help="the sign-off's workload_ns for --reference-mw")
    parser.add_argument("--macro-lib", help="by default the kit's fakeregfile_128x64.lib under FLOW_HOME")
    parser.add_argument("--macro-cell", default="fakeregfile_128x64")
    parser.add_argument("--gate-lib", help="by default the kit's asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")
    parser.add_argument("--gate-cell", default="ICGx2_ASAP7_75t_L")
    parser.add_argument("--span", choices=("window", "run"), default="window",
                        help="the workload's power window, or the whole run up to its last clk edge, where an "
                        "enable still unknown before the reset counts as enabled")
    parser.add_argument("--clock-slew-ps", type=float, default=20.0, help="clock transition at the gates and macros")
    parser.add_argument("--out", help="results as JSON (.json) or TSV")
    parser.add_argument("--simulator", help="simulator command, by default SIMULATE of tools/tools.mk")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("--banks", action="store_true", help="the derivative whose cache has two banks a way")
    parser.add_argument("--base", help="results (.json) of this script on the release that the derivative starts "
                        "from, over the whole run; the prediction then starts from that release's sign-off power")
    parser.add_argument("--base-mw", type=float, help="that release's sign-off power in mW, with --base")
    parser.add_argument("--added-macros", type=int, default=0,
                        help="macros that the derivative adds, each at --macro-mw plus its leakage")
    parser.add_argument("--macro-mw", type=float, default=1.8, help="the specification's power of each SRAM macro")
    args = parser.parse_args()
    global MACROS, GROUPS, BENCH_TOP
    if args.banks:
        MACROS, GROUPS, BENCH_TOP = BANKED_MACROS, BANKED_GROUPS, BANKED_BENCH_TOP

    failures = []

    def report(name, ok, detail=""):
        print(f"PASS {name}" if ok else f"FAIL {name}: {detail}")
        if not ok:
            failures.append(name)
        return ok

    try:
        if not (args.macro_lib and args.gate_lib):
            if "FLOW_HOME" not in os.environ:
                raise CheckError("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
            kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
            args.macro_lib = args.macro_lib or str(kit / "fakeregfile_128x64.lib")
            args.gate_lib = args.gate_lib or str(kit / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")
        if args.log:
            if not args.record:
                raise CheckError("--log needs --record")
            log = Path(args.log).read_text(errors="replace")
            record = Path(args.record)
        else:
            work = Path(args.work).resolve()
            work.mkdir(parents=True, exist_ok=True)
            record = work / "sram_access.txt"
            record.unlink(missing_ok=True)
            simulator = args.simulator.split() if args.simulator else tool_command("SIMULATE")
            command = bench_command(args.design, args.config, work, simulator)
            command[command.index("--top") + 1] = BENCH_TOP
            with open(work / "files.f", "a") as files:
                files.write(f"{ROOT / 'scripts' / (BENCH_TOP + '.sv')}\n")
            code, log = run(command + [f"+sram_access_file={record}"], work / "workload.log", args.timeout)
            errors = [line.strip() for line in log.splitlines() if re.search(r"\berror\b", line, re.IGNORECASE)]
            report("the simulator ran the workload", code == 0,
                   f"exit {code}, {errors[0] if errors else 'no error line'}, see {work / 'workload.log'}")

        start, end = window(log)
        report("the workload ended in BENCH PASS and printed its power window", True)
        names, edges = read_record(record)
        if args.span == "run":
            start, end = 0.0, edges[-1][0]
        window_cycles, enabled = count(names, edges, start, end, unknown_enabled=args.span == "run")
        if args.span == "window":
            report(f"every enable of the {MACROS} macros is 0 or 1 at each clk edge of the window", True)
        window_ns = end - start

        if args.base:
            if args.base_mw is None or args.span != "run":
                raise CheckError("--base needs --base-mw and --span run")
            base = json.loads(Path(args.base).read_text())
            reference_mw, reference_from, reference_to = args.base_mw, start, end
        elif args.reference_mw is not None:
            if args.reference_ns is None or args.span != "run":
                raise CheckError("--reference-mw needs --reference-ns and --span run")
            reference_mw, reference_from, reference_to = args.reference_mw, 0.0, args.reference_ns
        else:
            reference_mw, reference_from, reference_to = reference_power(args.reference, args.span)
        same = abs(reference_from - start) < 1e-6 and abs(reference_to - end) < 1e-6
        report(f"the {args.span} span is the reference's", same,
               f"run {start} to {end} ns, reference {reference_from} to {reference_to} ns")

        port_energy, port_load = macro_clock_energy(args.macro_lib, args.macro_cell, args.clock_slew_ps)
        report(f"rclk and wclk energies read from {Path(args.macro_lib).name}", True)
        if port_load["read"] != port_load["write"]:
            raise CheckError("rclk and wclk differ in capacitance, which one gate size does not cover")
        gate_on, gate_off, gate_leakage = gate_energy(args.gate_lib, args.gate_cell, args.clock_slew_ps,
                                                      port_load["read"])
        report(f"{args.gate_cell} energies read from {Path(args.gate_lib).name}", True)
        macro_leakage = macro_leakage_mw(args.macro_lib, args.macro_cell) if args.added_macros else 0.0
    except (CheckError, OSError, KeyError, ValueError, liberty.LibertyError, json.JSONDecodeError,
            tomllib.TOMLDecodeError) as error:
        report("the estimate could be made", False, str(error))
        print(f"sram access: FAIL, {len(failures)} items failed")
        return 1

    # Per port
    ports = []
    for name in names:
        for port, pin in PORTS:
            cycles = enabled[name, port]
            removed = (window_cycles - cycles) * port_energy[port] / window_ns
            gate = (cycles * gate_on + (window_cycles - cycles) * gate_off) / window_ns + gate_leakage
            ports.append({"macro": name, "group": group_of(name), "port": port, "pin": pin,
                          "enabled_cycles": cycles, "window_cycles": window_cycles,
                          "duty": cycles / window_cycles, "removed_mw": removed, "gate_mw": gate})

    print()
    print(f"{'macro':34} {'port':6} {'enabled':>8} {'window':>8} {'duty':>7} {'removed mW':>11}")
    for row in ports:
        print(f"{row['macro']:34} {row['port']:6} {row['enabled_cycles']:8d} {row['window_cycles']:8d} "
              f"{row['duty']:7.4f} {row['removed_mw']:11.3f}")

    # Per group and port
    groups = []
    for group, _, size in GROUPS:
        for port, _ in PORTS:
            rows = [row for row in ports if row["group"] == group and row["port"] == port]
            cycles = sum(row["enabled_cycles"] for row in rows)
            groups.append({"group": group, "port": port, "macros": size, "enabled_cycles": cycles,
                           "window_cycles": window_cycles * size, "duty": cycles / (window_cycles * size),
                           "removed_mw": sum(row["removed_mw"] for row in rows),
                           "gate_mw": sum(row["gate_mw"] for row in rows)})
    print()
    print(f"{'group':20} {'port':6} {'macros':>6} {'duty':>7} {'removed mW':>11} {'gates mW':>9}")
    for row in groups:
        print(f"{row['group']:20} {row['port']:6} {row['macros']:6d} {row['duty']:7.4f} {row['removed_mw']:11.3f} "
              f"{row['gate_mw']:9.4f}")

    removed = sum(row["removed_mw"] for row in ports)
    gates = sum(row["gate_mw"] for row in ports)
    predicted = reference_mw - removed + gates
    # A derivative: the base release's sign-off power, changed by the macro clock and gate power of the
    # enabled cycles of each release over its own run, plus the added macros' own figure and leakage.
    clocked = sum(row["enabled_cycles"] * port_energy[row["port"]] for row in ports) / window_ns
    derivative = None
    if args.base:
        base_ports = base["ports"]
        base_ns = base["inputs"]["window_ns"]
        base_clocked = sum(row["enabled_cycles"] * port_energy[row["port"]] for row in base_ports) / base_ns
        base_gates = sum(row["gate_mw"] for row in base_ports)
        added = args.added_macros * (args.macro_mw + macro_leakage)
        predicted = args.base_mw + (clocked - base_clocked) + (gates - base_gates) + added
        derivative = {"base_mw": args.base_mw, "base_run_ns": base_ns, "run_ns": window_ns,
                      "base_clocked_mw": base_clocked, "clocked_mw": clocked, "base_gates_mw": base_gates,
                      "gates_mw": gates, "added_macros": args.added_macros, "macro_mw": args.macro_mw,
                      "macro_leakage_mw": macro_leakage, "added_mw": added}
    inputs = {"power_from_ns": start, "power_to_ns": end, "window_ns": window_ns, "window_cycles": window_cycles,
              "span": args.span, "rclk_energy_pj": port_energy["read"], "wclk_energy_pj": port_energy["write"],
              "clock_pin_load_ff": port_load["read"] / 1e-15, "clock_slew_ps": args.clock_slew_ps,
              "gate_cell": args.gate_cell, "gates": len(ports), "gate_enabled_cycle_pj": gate_on,
              "gate_disabled_cycle_pj": gate_off, "gate_leakage_mw": gate_leakage,
              "macro_lib": str(args.macro_lib), "gate_lib": str(args.gate_lib), "reference": str(args.reference)}
    power = {"reference_mw": reference_mw, "removed_mw": removed, "gates_mw": gates, "predicted_mw": predicted}
    if derivative:
        power["derivative"] = derivative
    print()
    print(f"window {start} to {end} ns, {window_ns:.1f} ns, {window_cycles} clk cycles")
    print(f"rclk {port_energy['read']:.4f} pJ and wclk {port_energy['write']:.4f} pJ a cycle (rise plus fall)")
    print(f"{args.gate_cell} at {args.clock_slew_ps:g} ps and {port_load['read'] / 1e-15:g} fF: "
          f"{gate_on * 1e3:.4f} fJ enabled, {gate_off * 1e3:.4f} fJ disabled a cycle, "
          f"{gate_leakage * 1e6:.4f} nW leakage")
    if derivative:
        print(f"base release's sign-off power {args.base_mw:.3f} mW over {derivative['base_run_ns']:.1f} ns")
        print(f"macro clocks {derivative['base_clocked_mw']:.3f} -> {clocked:.3f} mW, "
              f"gates {derivative['base_gates_mw']:.4f} -> {gates:.4f} mW")
        print(f"{args.added_macros} added macros at {args.macro_mw:g} mW and {macro_leakage:.4f} mW leakage each: "
              f"{derivative['added_mw']:.3f} mW")
    else:
        print(f"reference power {reference_mw:.3f} mW")
        print(f"removed by gating {removed:.3f} mW")
        print(f"added by {len(ports)} gates {gates:.4f} mW")
    print(f"predicted power at SS {predicted:.3f} mW")

    if args.out:
        write_results(args.out, {"ports": ports, "groups": groups, "inputs": inputs, "power": power})
        print(f"results in {args.out}")

    print(f"sram access: {'FAIL' if failures else 'PASS'}, {len(failures)} items failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
