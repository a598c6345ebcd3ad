#!/usr/bin/env python3
"""Traces the scan chains of two kokopu_pfp netlists and holds the second to the first and to the stitch record."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from scan_shift import TOP, read_chains, read_order
from simulation import CheckError

SCAN_FLOP = re.compile(r"^SDF[HL]")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
FLOP_OUTPUTS = ("QN", "Q")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
STATEMENT = re.compile(r"((?:\\\S+\s|[^;\\])*);")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|[\w\[\]:]+)\s*=\s*(\\\S+\s|[\w\[\]':]+)$")
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ_]+$|^\d+$")
DECLARATION = re.compile(r"^(input|output|inout|wire|supply0|supply1)\b")


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    """Cells with their pin connections, and every net's driver and loads, of the top module."""
    module = re.search(rf"\bmodule\s+{TOP}\b(.*?)\bendmodule\b", Path(path).read_text(), re.DOTALL)
    if not module:
        raise CheckError(f"{path} has no module {TOP}")
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", module[1], flags=re.DOTALL)
    statements = [statement.strip() for statement in STATEMENT.findall(body)]

    cells = {}
    aliases = []
    ports = {}
    for statement in statements[1:]:
        if not statement:
            continue
        if DECLARATION.match(statement):
            words = statement.split()
            if words[0] in ("input", "output"):
                width = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", statement)
                names = re.sub(r"^(input|output)\s+(wire\s+)?(\[[^]]*\])?", "", statement).split(",")
                for name in (net_name(name) for name in names):
                    if width:
                        high, low = sorted((int(width[1]), int(width[2])), reverse=True)
                        ports.update({f"{name}[{bit}]": words[0] for bit in range(low, high + 1)})
                    else:
                        ports[name] = words[0]
            continue
        assigned = ASSIGN.match(statement)
        if assigned:
            target, source = net_name(assigned[1]), net_name(assigned[2])
            if not CONSTANT.match(source):
                aliases.append((source, target))
            continue
        instance = INSTANCE.match(statement)
        if not instance or not CONNECTION.findall(instance[3]) and instance[3].strip():
            raise CheckError(f"{path}: cannot read '{statement[:120]}'")
        cells[net_name(instance[2])] = {"master": instance[1],
                                        "pins": {pin: net_name(net) for pin, net in CONNECTION.findall(instance[3])}}

    loads = defaultdict(list)
    drivers = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for source, target in aliases:
        loads[source].append(("assign", target))
        drivers[target] = ("assign", source)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    return {"cells": cells, "loads": loads, "drivers": drivers, "ports": ports}


def forward(netlist, net):
    """Scan inputs and scan_out ports that a net reaches through buffers, inverters and assigns."""
    cells = netlist["cells"]
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in netlist["loads"].get(current, []):
            if name == "assign":
                pending.append((pin, inversions))
            elif name == "port":
                if pin.startswith("scan_out["):
                    reached.append((pin, inversions))
            elif SCAN_FLOP.match(cells[name]["master"]) and pin == "SI":
                reached.append((name, inversions))
            elif PASS_THROUGH.match(cells[name]["master"]) and pin == "A" and cells[name]["pins"].get("Y"):
                inverting = cells[name]["master"].startswith("INV")
                pending.append((cells[name]["pins"]["Y"], inversions + inverting))
    return reached


def source(netlist, net):
    """The port or cell pin that drives a net through buffers and inverters, and the inversion on the way."""
    cells = netlist["cells"]
    inversions = 0
    for _ in range(len(netlist["drivers"]) + 1):
        name, pin = netlist["drivers"].get(net, (None, None))
        if name is None:
            return "undriven", inversions
        if name == "port":
            return pin, inversions
        if name == "assign":
            net = pin
        elif PASS_THROUGH.match(cells[name]["master"]) and pin == "Y":
            inversions += cells[name]["master"].startswith("INV")
            net = cells[name]["pins"].get("A")
        else:
            return f"{name}/{pin}", inversions
    raise CheckError(f"{net} is driven through a loop")


def trace(netlist):
    """Every chain from scan_in[k] to scan_out[k], flop by flop, with its inversion and each flop's scan enable."""
    cells = netlist["cells"]
    chains, problems = {}, []
    on_chain = set()
    for port in sorted((port for port in netlist["ports"] if port.startswith("scan_in[")),
                       key=lambda port: int(port[8:-1])):
        chain = int(port[8:-1])
        if not netlist["loads"].get(port):
            continue
        flops, inversions, net = [], 0, port
        while True:
            reached = forward(netlist, net)
            if len(reached) != 1:
                problems.append(f"chain {chain} after {flops[-1] if flops else port} reaches "
                                f"{[name for name, _ in reached][:4] or 'nothing'}")
                break
            name, step = reached[0]
            inversions += step
            if name.startswith("scan_out["):
                if name != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {name}")
                break
            if name in on_chain:
                problems.append(f"chain {chain} reaches {name} a second time")
                break
            on_chain.add(name)
            flops.append(name)
            output = [pin for pin in FLOP_OUTPUTS if cells[name]["pins"].get(pin)]
            if not output:
                problems.append(f"chain {chain} stops at {name}, whose output is open")
                break
            inversions += output[0] == "QN"
            net = cells[name]["pins"][output[0]]
        if flops:
            chains[chain] = {"flops": flops, "inverted": inversions % 2}

    enables = {name: source(netlist, cell["pins"].get("SE", "")) for name, cell in cells.items()
               if name in on_chain}
    off_chain = sorted(name for name, cell in cells.items() if SCAN_FLOP.match(cell["master"]) and name not in on_chain)
    return chains, enables, off_chain, problems


def differences(start, final):
    """Chain by chain, where the final chain first leaves the start's."""
    found = []
    for chain in sorted(set(start) | set(final)):
        before = start.get(chain, {"flops": []})["flops"]
        after = final.get(chain, {"flops": []})["flops"]
        if before == after:
            continue
        position = next((index for index, (old, new) in enumerate(zip(before, after)) if old != new),
                        min(len(before), len(after)))
        old = before[position] if position < len(before) else "the end"
        new = after[position] if position < len(after) else "the end"
        found.append(f"chain {chain} ({len(before)} flops, now {len(after)}) differs from position {position}: "
                     f"{old}, now {new}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="final netlist of the layout the ECO starts from")
    parser.add_argument("--final", required=True, help="final netlist of the ECO")
    parser.add_argument("--chains", required=True, help="the start's chain record (scan_chains.txt)")
    parser.add_argument("--order", required=True, help="the start's shift order (scan_order.txt)")
    args = parser.parse_args()

    failures = []

    def report(name, ok, detail=""):
        print(f"PASS {name}" if ok else f"FAIL {name}: {detail}")
        if not ok:
            failures.append(name)
        return ok

    try:
        record = read_chains(args.chains)
        order, _ = read_order(args.order)
        traced = {}
        for label, path in (("start", args.start), ("final", args.final)):
            chains, enables, off_chain, problems = trace(read_netlist(path))
            traced[label] = (chains, enables, off_chain)
            lengths = Counter(len(chain["flops"]) for chain in chains.values())
            report(f"{label} netlist traced: {len(chains)} chains, {sum(k * n for k, n in lengths.items())} flops",
                   not problems and chains, "; ".join(problems[:4]) or "no chain")

        chains, enables, off_chain = traced["start"]
        recorded = {chain: {"flops": names} for chain, names in order.items()}
        report("start chains as the record, flop by flop", not differences(recorded, chains),
               "; ".join(differences(recorded, chains)[:4]))
        inversions = [f"chain {chain} traced {chains[chain]['inverted']}, recorded {entry['inverted']}"
                      for chain, entry in sorted(record.items())
                      if chain in chains and chains[chain]["inverted"] != entry["inverted"]]
        report("start chains invert as the record", not inversions, "; ".join(inversions[:4]))

        final_chains, final_enables, final_off_chain = traced["final"]
        found = differences(chains, final_chains)
        report("final chains as the start's, flop by flop", not found, "; ".join(found[:4]))
        inverted = [f"chain {chain}" for chain in sorted(chains)
                    if chain in final_chains and chains[chain]["inverted"] != final_chains[chain]["inverted"]]
        report("final chains invert as the start's", not inverted, ", ".join(inverted))
        for label, (_, flop_enables, _) in traced.items():
            wrong = sorted(name for name, (root, inversions) in flop_enables.items()
                           if root != "scan_en" or inversions % 2)
            examples = ", ".join(f"{name} from {flop_enables[name]}" for name in wrong[:3])
            report(f"{label} chain flops enabled by scan_en", not wrong, f"{len(wrong)} flops, such as {examples}")
        moved = sorted(name for name in enables if final_enables.get(name) != enables[name])
        report("every chain flop's scan enable as the start's", not moved,
               f"{len(moved)} flops, such as " + ", ".join(f"{name} from {final_enables.get(name)}"
                                                          for name in moved[:3]))
        report("the scan flops off the chains as the start's", final_off_chain == off_chain,
               f"start {len(off_chain)}, final {len(final_off_chain)}: "
               f"{sorted(set(off_chain) ^ set(final_off_chain))[:4]}")

        print(f"{'chain':>5} {'clock':>6} {'start':>6} {'final':>6}")
        for chain in sorted(set(chains) | set(final_chains)):
            clock = record.get(chain, {}).get("clock", "-")
            print(f"{chain:>5} {clock:>6} {len(chains.get(chain, {'flops': []})['flops']):>6} "
                  f"{len(final_chains.get(chain, {'flops': []})['flops']):>6}")
    except (CheckError, OSError, ValueError) as error:
        report("the check could run", False, str(error))

    print(f"scan compare: {'FAIL' if failures else 'PASS'}, {len(failures)} items failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
