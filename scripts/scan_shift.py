#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a kokopu_pfp netlist and checks each chain against the stitch record."""

import argparse
import csv
import random
import re
import sys
from pathlib import Path

from simulation import ROOT, CheckError, run, tool_command, write_cell_models

TOP = "kokopu_pfp"
SNAPSHOTS = 24
PERIOD_NS = 10
HELD_INPUTS = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "hresetn": 1}
CLOCKS = ("ref_clk", "hclk")
SCAN_FLOP = re.compile(r"^\s*SDF[HL]\w*_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.MULTILINE)


def data_lines(path):
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.strip() and not line.startswith("#"):
            yield number, line, line.split()


def read_chains(path):
    chains = {}
    for number, line, words in data_lines(path):
        if len(words) != 6 or not all(word.isdigit() for word in (words[0], words[2], words[3])):
            raise CheckError(f"{path} line {number} is not 'chain clock length inverted first last': {line}")
        chains[int(words[0])] = {"clock": words[1], "length": int(words[2]), "inverted": int(words[3]),
                                 "first": words[4], "last": words[5]}
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def read_order(path):
    entries = {}
    for number, line, words in data_lines(path):
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            raise CheckError(f"{path} line {number} is not 'chain position flop': {line}")
        entries.setdefault(int(words[0]), []).append((int(words[1]), words[2]))
    positions = {chain: [position for position, _ in sorted(pairs)] for chain, pairs in entries.items()}
    order = {chain: [name for _, name in sorted(pairs)] for chain, pairs in entries.items()}
    return order, positions


def read_netlist(path):
    module = re.search(rf"\bmodule\s+{TOP}\b(.*?)\bendmodule\b", Path(path).read_text(), re.DOTALL)
    if not module:
        raise CheckError(f"{path} has no module {TOP}")
    ports = {}
    for direction, msb, lsb, names in PORT.findall(module[1]):
        for name in names.split(","):
            ports[name.strip()] = (direction, (int(msb), int(lsb)) if msb else None)
    for bus in ("scan_in", "scan_out"):
        if bus not in ports or ports[bus][1] is None:
            raise CheckError(f"{path}: {TOP} has no {bus} bus")
    flops = [name.lstrip("\\") for name in SCAN_FLOP.findall(module[1])]
    return ports, flops


def leave_spares(flops, path, report):
    """The netlist's scan flops less the spare flops of the hand-off list, each of which must be in the netlist."""
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "name" not in rows[0] or "type" not in rows[0]:
        raise CheckError(f"{path}: no name and type columns")
    spares = {row["name"] for row in rows if row["type"].startswith("SDF")}
    absent = sorted(spares - set(flops))
    report(f"{len(spares)} spare flops of the hand-off list in the netlist, left off the chains", not absent,
           f"{len(absent)} not in the netlist, such as {absent[:2]}")
    return [name for name in flops if name not in spares]


def check_records(chains, order, positions, flops, report):
    for chain, record in sorted(chains.items()):
        names = order.get(chain, [])
        problems = []
        if positions.get(chain, []) != list(range(len(names))):
            problems.append("positions are not 0 to length - 1")
        if len(names) != record["length"]:
            problems.append(f"{len(names)} flops in the order, {record['length']} in the record")
        if names and (names[0] != record["first"] or names[-1] != record["last"]):
            problems.append("first or last flop differs from the record")
        if record["inverted"] != record["length"] % 2:
            problems.append(f"inverted is {record['inverted']} for {record['length']} inverting stages")
        report(f"chain {chain} record matches its order", not problems, "; ".join(problems))
    unrecorded = sorted(set(order) - set(chains))
    report("every ordered chain has a record", not unrecorded, f"chains {unrecorded} have none")

    ordered = [name for names in order.values() for name in names]
    repeated = len(ordered) - len(set(ordered))
    missing = sorted(set(flops) - set(ordered))
    unknown = sorted(set(ordered) - set(flops))
    report("every scan flop of the netlist is on exactly one chain", not (repeated or missing or unknown),
                  f"{len(missing)} on no chain {missing[:2]}, {len(unknown)} not in the netlist {unknown[:2]}, "
                  f"{repeated} listed twice")


def expected_flop(bits, edge, position):
    """After edge e the flop at position p holds the bit applied before edge e - p, inverted p + 1 times."""
    index = edge - position - 1
    return "x" if index < 0 else str(bits[index] ^ ((position + 1) & 1))


def expected_output(bits, edge, record):
    index = edge - record["length"]
    return "x" if index < 0 else str(bits[index] ^ record["inverted"])


def draw_patterns(chains, edges, seed):
    """Random shift data, redrawn until no two flops of a chain end with the same snapshot signature.

    Any two flops listed in the wrong order then read back wrong, whatever their distance.
    """
    generator = random.Random(seed)
    snapshot_edges = range(edges - SNAPSHOTS + 1, edges + 1)
    patterns = {}
    for chain, record in sorted(chains.items()):
        while True:
            bits = [generator.getrandbits(1) for _ in range(edges)]
            signatures = {tuple(expected_flop(bits, edge, position) for edge in snapshot_edges)
                          for position in range(record["length"])}
            if len(signatures) == record["length"]:
                patterns[chain] = bits
                break
    return patterns


def write_bench(path, ports, order, patterns, edges):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, (_, width) in ports.items():
        lines.append(f"  logic {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
    lines += ["", f"  {TOP} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines += ["  );", "", "  logic clock = 1'b0;", f"  always #{PERIOD_NS / 2} clock = ~clock;", ""]

    # Both clocks shift together, each on its own chains.
    for name, (direction, _) in ports.items():
        if direction == "input" and name != "scan_in":
            lines.append(f"  assign {name} = " + ("clock;" if name in CLOCKS else f"'{HELD_INPUTS.get(name, 0)};"))
    lines.append("")
    for chain, bits in sorted(patterns.items()):
        lines.append(f"  localparam logic [{edges - 1}:0] PATTERN_{chain} = "
                     f"{edges}'b{''.join(str(bit) for bit in reversed(bits))};")

    lines += ["", "  task automatic snapshot(input int step);"]
    for chain, names in sorted(order.items()):
        references = ", ".join(f"dut.\\{name} .QN" for name in names)
        lines.append(f"    $display(\"SNAP %0d {chain} %b\", step, {{{references}}});")
    lines += ["  endtask", "", "  initial begin", "    scan_in = '0;",
              f"    for (int step = 1; step <= {edges}; step++) begin"]
    lines += [f"      scan_in[{chain}] = PATTERN_{chain}[step - 1];" for chain in sorted(patterns)]
    lines += ["      @(posedge clock);", "      #1;", "      $display(\"OUT %0d %b\", step, scan_out);",
              f"      if (step > {edges - SNAPSHOTS})", "        snapshot(step);", "      @(negedge clock);",
              "    end", "    $display(\"SHIFT DONE\");", "    $finish;", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def judge(log, chains, order, patterns, edges, scan_out, report):
    outputs = {}
    snapshots = {}
    for words in (line.split() for line in log.splitlines()):
        if len(words) == 3 and words[0] == "OUT" and words[1].isdigit():
            outputs[int(words[1])] = words[2].lower()
        elif len(words) == 4 and words[0] == "SNAP" and words[1].isdigit() and words[2].isdigit():
            snapshots[(int(words[1]), int(words[2]))] = words[3].lower()
    if not report("the shift ran to its end", "SHIFT DONE" in log and len(outputs) == edges,
                  f"{len(outputs)} of {edges} edges seen"):
        return

    msb, lsb = scan_out
    snapshot_edges = range(edges - SNAPSHOTS + 1, edges + 1)
    for chain, record in sorted(chains.items()):
        bits = patterns[chain]
        column = msb - chain if msb >= lsb else chain - msb
        wrong_edges = [edge for edge in range(1, edges + 1)
                       if outputs[edge][column:column + 1] != expected_output(bits, edge, record)]
        report(f"chain {chain} at scan_out[{chain}]: {record['length']} flops, "
               f"{'inverting' if record['inverted'] else 'not inverting'}", not wrong_edges,
               wrong_edges and f"{len(wrong_edges)} edges wrong, the first is edge {wrong_edges[0]}")

        wrong_flops = []
        for position, name in enumerate(order[chain]):
            seen = "".join(snapshots.get((edge, chain), "")[position:position + 1] for edge in snapshot_edges)
            wanted = "".join(expected_flop(bits, edge, position) for edge in snapshot_edges)
            if seen != wanted:
                wrong_flops.append(f"{position} {name}")
        report(f"chain {chain} flops hold the shifted bits in the listed order", not wrong_flops,
               wrong_flops and f"{len(wrong_flops)} flops wrong, the first at position {wrong_flops[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist of kokopu_pfp")
    parser.add_argument("--chains", required=True, help="chain record (scan_chains.txt)")
    parser.add_argument("--order", required=True, help="shift order (scan_order.txt)")
    parser.add_argument("--work", required=True, help="folder for the bench, the models and the log")
    parser.add_argument("--simulator", help="simulator command, by default SIMULATE of tools/tools.mk")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares", help="hand-off list of the spare cells (CSV); its flops are left off the chains")
    args = parser.parse_args()

    failures = []

    def report(name, ok, detail=""):
        print(f"PASS {name}" if ok else f"FAIL {name}: {detail}")
        if not ok:
            failures.append(name)
        return ok

    flop_count = 0
    try:
        chains = read_chains(args.chains)
        order, positions = read_order(args.order)
        ports, flops = read_netlist(args.netlist)
        if args.spares:
            flops = leave_spares(flops, args.spares, report)
        flop_count = len(flops)
        check_records(chains, order, positions, flops, report)
        if not failures:
            work = Path(args.work)
            work.mkdir(parents=True, exist_ok=True)
            edges = max(record["length"] for record in chains.values()) + SNAPSHOTS
            patterns = draw_patterns(chains, edges, args.seed)
            write_cell_models(work / "cells.v")
            write_bench(work / "scan_shift_tb.sv", ports, order, patterns, edges)
            files = [work / "cells.v", ROOT / "views" / "fakeregfile_128x64.sv",
                     ROOT / "scripts" / "ddr5_phy_stub.sv", Path(args.netlist).resolve(), work / "scan_shift_tb.sv"]
            (work / "files.f").write_text("".join(f"{file}\n" for file in files))
            simulator = args.simulator.split() if args.simulator else tool_command("SIMULATE")
            code, log = run(simulator + ["-f", str(work / "files.f"), "--top", "scan_shift_tb", "--seed", "1"],
                            work / "simulation.log", args.timeout)
            report("the simulator ran the bench", code == 0, f"exit {code}, see {work / 'simulation.log'}")
            judge(log, chains, order, patterns, edges, ports["scan_out"][1], report)
    except (CheckError, OSError) as error:
        report("the check could run", False, str(error))

    print(f"scan shift: {'FAIL' if failures else 'PASS'}, {flop_count} scan flops, {len(failures)} items failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
