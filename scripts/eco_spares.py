#!/usr/bin/env python3
"""Metal-only ECO plan: the changed cones of a new synthesis, mapped onto the spare-cell pool's types and
given to free spares near their loads. No cell is added, removed or moved; only connections change."""

import argparse
import itertools
import json
import re
import shlex
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_")
# Leaves are offered in both polarities where the layout has both, up to this many leaves.
POLARITY_LEAVES = 6
# how deep into the old endpoint's own logic the single-gate search looks for nets
REWIRE_DEPTH = 3


class PlanError(Exception):
    pass


class ValuePatch(eco_patch.Patch):
    """Release 1.3's cone finder, with an endpoint changed only where its values change.

    A register whose new synthesis reads more sources but gives the same values on every
    pattern is left alone, and the plan's proof against the new synthesis decides it.
    """

    def same(self, new_net, old_net):
        if old_net not in self.old_values:
            return False
        equal = np.array_equal(self.new_values[new_net], self.old_values[old_net])
        if equal and self.new_support[new_net] != self.old_support[old_net]:
            self.support_only.add(old_net)
        return equal


def load_netlists(old_path, new_path, cells):
    old = eco_patch.Netlist(old_path, cells)
    new = eco_patch.Netlist(new_path, cells)
    spares = {name: old.instances.pop(name) for name in list(old.instances) if SPARE.match(name)}
    if not spares:
        raise PlanError(f"{old_path} holds no spare cells")

    # Synthesis names a register after its RTL name and the kind of flop it inferred, which a
    # changed reset branch can change, so registers pair by the RTL name.
    by_base = defaultdict(list)
    for name in old.instances:
        if "$" in name:
            by_base[name.split("$")[0]].append(name)
    renamed = []
    for name in list(new.instances):
        base = name.split("$")[0]
        if "$" in name and name not in old.instances and len(by_base.get(base, [])) == 1:
            new.instances[by_base[base][0]] = new.instances.pop(name)
            renamed.append((name, by_base[base][0]))
    return old, new, spares, renamed


def cone_of(patch, net):
    """Cells of the patch that make net, in order from the leaves, and the leaf nets."""
    drivers = {}
    for name, (master, pins) in patch.added.items():
        for pin, value in pins.items():
            if patch.old.direction(master, pin) == "output":
                drivers[value] = (name, pin)
    order, leaves, seen = [], set(), set()

    def walk(value):
        if value in seen:
            return
        seen.add(value)
        if value not in drivers:
            leaves.add(value)
            return
        name, _ = drivers[value]
        master, pins = patch.added[name]
        for pin, source in pins.items():
            if patch.old.direction(master, pin) != "output":
                walk(source)
        order.append(drivers[value])

    walk(net)
    return order, sorted(leaves)


def identifier(net):
    return "n_" + re.sub(r"[^\w]", "_", net)


def cone_verilog(patch, cells, order, leaves, output, flipped):
    """The cone as a module of assigns; a flipped leaf is read through its complement net."""
    inputs = list(dict.fromkeys(flipped.get(leaf, leaf) for leaf in leaves))
    lines = ["module cone (" + ", ".join(f"input {identifier(net)}" for net in inputs) + ", output y);"]
    for name, pin in order:
        master, pins = patch.added[name]
        lines.append(f"  wire {identifier(pins[pin])};")
    for name, pin in order:
        master, pins = patch.added[name]
        expression = eco_patch.compile_function(cells[master]["functions"][pin])
        expression = expression.replace("ZERO", "1'b0").replace("ONE", "1'b1")

        def operand(match):
            source = pins[match.group(1)]
            if source in ("1'b0", "1'b1"):
                return source
            if source in flipped:
                return f"(~{identifier(flipped[source])})"
            return identifier(source)

        expression = re.sub(r"p\['(\w+)'\]", operand, expression)
        lines.append(f"  assign {identifier(pins[pin])} = {expression};")
    lines.append(f"  assign y = {identifier(output)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", inputs


def read_mapped(text, cells):
    """Gates of a mapped cone: (name, master, {pin: net}), with the module's ports."""
    module = re.search(r"\bmodule\s+cone\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise PlanError("the mapped cone has no module cone")
    body = module.group(2)
    if re.search(r"^\s*assign\b", body, re.M):
        raise PlanError("the mapped cone has an assign, which no spare can carry")
    gates = []
    for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\)\s*;", body, re.S | re.M):
        if master in ("input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections)}
        if master not in cells:
            raise PlanError(f"the mapped cone uses {master}, which no Liberty gives")
        gates.append((name.lstrip("\\"), master, pins))
    return gates


def output_pin(cells, master):
    outputs = [pin for pin, direction in cells[master]["pins"].items() if direction == "output"]
    if len(outputs) != 1:
        raise PlanError(f"{master} has {len(outputs)} outputs")
    return outputs[0]


def map_cone(mapper, verilog, pool, work):
    cone = work / "cone.v"
    mapped = work / "mapped.v"
    cone.write_text(verilog)
    command = shlex.split(mapper) + [str(cone), str(mapped)] + sorted(pool)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not mapped.exists():
        raise PlanError(f"the mapping of a cone failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return mapped.read_text()


def old_cone_nets(patch, net, depth):
    """Nets of the old logic that makes net, down to the given depth."""
    found, frontier = {net}, [net]
    for _ in range(depth):
        following = []
        for value in frontier:
            driver = patch.old_drivers.get(value)
            if not driver or driver[0] == "port":
                continue
            master, pins = patch.old.instances[driver[0]]
            if patch.old.cells[master]["kind"] != "logic":
                continue
            for pin, source in pins.items():
                if patch.old.direction(master, pin) != "output" and source not in found:
                    found.add(source)
                    following.append(source)
        frontier = following
    return found


def single_gates(target, candidates, values, pool_types, cells):
    """Every way one pool gate over the candidate nets gives the target's values: (master, {pin: net})."""
    inverse = ~target
    names = sorted(candidates)
    found = []

    def within(mask, outer):
        return not np.any(mask & ~outer)

    def equal(first, second):
        return np.array_equal(first, second)

    pairs_and = {}
    pairs_or = {}
    for i, first in enumerate(names):
        for second in names[i:]:
            pairs_and[(first, second)] = values[first] & values[second]
            pairs_or[(first, second)] = values[first] | values[second]
    for master in sorted(pool_types):
        function = cells[master]["functions"]
        pins = sorted(pin for pin in cells[master]["pins"] if cells[master]["pins"][pin] != "output")
        kind = re.match(r"^([A-Z]+\d*)", master).group(1)
        if kind == "INV":
            found += [(master, {"A": net}) for net in names if equal(values[net], inverse)]
        elif kind == "BUF":
            found += [(master, {"A": net}) for net in names if equal(values[net], target)]
        elif kind == "NAND2":
            found += [(master, {"A": a, "B": b}) for (a, b), value in pairs_and.items() if equal(value, inverse)]
        elif kind == "NOR2":
            found += [(master, {"A": a, "B": b}) for (a, b), value in pairs_or.items() if equal(value, inverse)]
        elif kind == "AOI21":
            # !f = (A1 & A2) | B
            products = [(pair, value) for pair, value in pairs_and.items() if within(value, inverse)]
            singles = [net for net in names if within(values[net], inverse)]
            for (a1, a2), value in products:
                for b in singles:
                    if equal(value | values[b], inverse):
                        found.append((master, {"A1": a1, "A2": a2, "B": b}))
        elif kind == "OAI21":
            # !f = (A1 | A2) & B
            sums = [(pair, value) for pair, value in pairs_or.items() if within(inverse, value)]
            singles = [net for net in names if within(inverse, values[net])]
            for (a1, a2), value in sums:
                for b in singles:
                    if equal(value & values[b], inverse):
                        found.append((master, {"A1": a1, "A2": a2, "B": b}))
        elif kind == "AO22":
            # f = (A1 & A2) | (B1 & B2)
            products = [(pair, value) for pair, value in pairs_and.items() if within(value, target)]
            for index, ((a1, a2), first) in enumerate(products):
                for (b1, b2), second in products[index:]:
                    if equal(first | second, target):
                        found.append((master, {"A1": a1, "A2": a2, "B1": b1, "B2": b2}))
        else:
            continue
        if function and not set(pins) <= {"A", "B", "A1", "A2", "B1", "B2"}:
            raise PlanError(f"pool type {master} has pins {pins} that the search does not know")
    return found


def unread_cells(netlist, connections):
    """Logic cells, spares aside, whose outputs reach no register, macro or port once the connections are made."""
    instances = {name: (master, dict(pins)) for name, (master, pins) in netlist.instances.items()}
    for (name, pin), net in connections.items():
        instances[name][1][pin] = net
    loads = defaultdict(set)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if netlist.direction(master, pin) != "output":
                loads[net].add(name)
    for port in netlist.outputs:
        loads[port].add("port")
    dead = set()
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in instances.items():
            if name in dead or SPARE.match(name) or netlist.cells[master]["kind"] != "logic":
                continue
            outputs = [net for pin, net in pins.items() if netlist.direction(master, pin) == "output"]
            if outputs and not any(loads.get(net) for net in outputs):
                dead.add(name)
                changed = True
                for pin, net in pins.items():
                    if netlist.direction(master, pin) != "output":
                        loads[net].discard(name)
    return dead


class Pool:
    def __init__(self, spares, layout, cells):
        self.free = defaultdict(list)
        self.places = {}
        for name, (master, pins) in spares.items():
            if name not in layout.components:
                raise PlanError(f"spare {name} is not in the DEF")
            _, x, y, _ = layout.components[name]
            self.places[name] = (x, y)
            kind = cells[master]["kind"]
            if kind == "logic" and not master.startswith("TIE"):
                self.free[master].append(name)
        self.types = set(self.free)
        self.used = {}

    def nearest(self, master, target):
        if not self.free.get(master):
            raise PlanError(f"the pool has no free {master} left")
        x, y = target
        return min(self.free[master], key=lambda name: (abs(self.places[name][0] - x) + abs(self.places[name][1] - y),
                                                        name))

    def take(self, master, target):
        best = self.nearest(master, target)
        self.free[master].remove(best)
        return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed layout")
    parser.add_argument("--new", required=True, help="netlist of the new synthesis")
    parser.add_argument("--kit", required=True, help="the platform folder of the kit")
    parser.add_argument("--phy-lib", required=True)
    parser.add_argument("--mapper", required=True, help="command that maps CONE.v to OUT.v with only the named cells")
    parser.add_argument("--prefix", default="eco21")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    libraries, lefs = eco_patch.kit_files(args.kit, args.phy_lib)
    cells = eco_patch.read_liberty(libraries)
    old, new, spares, renamed = load_netlists(args.old, args.new, cells)
    layout = eco_patch.Layout(args.def_path, lefs)
    pool = Pool(spares, layout, cells)

    patch = ValuePatch.__new__(ValuePatch)
    patch.support_only = set()
    eco_patch.Patch.__init__(patch, old, new, args.prefix)
    patch.build([r"scan_out\[\d+\]"])
    if not patch.changed:
        raise PlanError("no endpoint changes")

    def place_of(net):
        """Where a net's driver stands."""
        driver = patch.old_drivers.get(net)
        if driver is None:
            raise PlanError(f"net {net} has no driver in the layout")
        if driver[0] == "port":
            if net not in layout.pins:
                raise PlanError(f"port {net} is not in the DEF")
            return layout.pins[net]
        return layout.components[driver[0]][1:3]

    def complement(net):
        values = patch.old_values.get(net)
        if values is None:
            return None
        found = patch.match(~values, patch.old_support[net])
        return found if found and found != net else None

    def usable(net):
        driver = patch.old_drivers.get(net)
        if net in ("1'b0", "1'b1") or driver is None or not patch.old_support.get(net):
            return False
        return driver[0] == "port" or not patch.old.instances[driver[0]][0].startswith("TIE")

    def new_net_of(name, pin):
        if name in new.instances:
            return new.instances[name][1][pin]
        # an output port's own buffer takes the port's new function at its input
        master, pins = old.instances[name]
        ports = [net for pin_name, net in pins.items() if old.direction(master, pin_name) == "output"
                 and net in old.outputs]
        if len(ports) != 1:
            raise PlanError(f"{name}/{pin} is neither in the new synthesis nor a port's buffer")
        return ports[0]

    def map_best(order, leaves, net, complements):
        flippable = [leaf for leaf in leaves if complements[leaf]] if len(leaves) <= POLARITY_LEAVES else []
        best = None
        for choice in itertools.product((False, True), repeat=len(flippable)):
            flipped = {leaf: complements[leaf] for leaf, flip in zip(flippable, choice) if flip}
            verilog, inputs = cone_verilog(patch, cells, order, leaves, net, flipped)
            gates = read_mapped(map_cone(args.mapper, verilog, pool.types, work), cells)
            cost = (len(gates), sum(len(pins) for _, _, pins in gates), sorted(flipped.items()))
            if best is None or cost < best[0]:
                best = (cost, gates, inputs)
        return best[1], best[2]

    connections = {}
    new_nets = []
    endpoints = []
    used = []
    methods = {}
    with tempfile.TemporaryDirectory() as scratch:
        work = Path(scratch)
        for name, pin in sorted(patch.changed):
            net = patch.reconnect[(name, pin)]
            order, leaves = cone_of(patch, net)
            complements = {leaf: complement(leaf) for leaf in leaves}
            endpoint_place = layout.components[name][1:3]

            # One spare gate over nets that the layout already has, the old cone's own
            # among them, is tried first. The shortest wiring wins.
            candidates = set(leaves) | old_cone_nets(patch, old.instances[name][1][pin], REWIRE_DEPTH)
            candidates |= {complement(value) for value in list(candidates)} - {None}
            candidates = {value for value in candidates if usable(value)}
            target = patch.new_values[new_net_of(name, pin)]
            choices = single_gates(target, candidates, patch.old_values, pool.types, cells)
            best_single = None
            for master, wiring in choices:
                sources = sorted(set(wiring.values()))
                points = [place_of(value) for value in sources]
                centre = ((sum(x for x, _ in points) + 2 * endpoint_place[0]) / (len(points) + 2),
                          (sum(y for _, y in points) + 2 * endpoint_place[1]) / (len(points) + 2))
                spare = pool.nearest(master, centre)
                sx, sy = pool.places[spare]
                length = sum(abs(x - sx) + abs(y - sy) for x, y in points)
                length += 2 * (abs(endpoint_place[0] - sx) + abs(endpoint_place[1] - sy))
                cost = (length, master, sorted(wiring.items()))
                if best_single is None or cost < best_single[0]:
                    best_single = (cost, master, wiring, sources)
            if best_single is not None:
                _, master, wiring, sources = best_single
                gates = [("rewire", master, {**{pin_name: identifier(value) for pin_name, value in wiring.items()},
                                             output_pin(cells, master): "y"})]
                inputs = sources
                methods[(name, pin)] = f"one {master} over existing nets ({len(choices)} found)"
            else:
                gates, inputs = map_best(order, leaves, net, complements)
                methods[(name, pin)] = "cone mapped onto the pool's types"
            stray = sorted({master for _, master, _ in gates} - pool.types)
            if stray:
                raise PlanError(f"the mapping used {stray}, which the pool lacks")

            # mapped names to the layout's nets
            port_nets = {identifier(leaf): leaf for leaf in inputs}
            label = re.sub(r"[^\w]", "_", f"{name.split('$')[0]}_{pin}".replace(".", "_"))
            net_of = {}

            def layout_net(value):
                if value in port_nets:
                    return port_nets[value]
                if value in ("1'b0", "1'b1"):
                    raise PlanError(f"a mapped cone of {name}/{pin} needs a constant")
                if value not in net_of:
                    net_of[value] = f"{args.prefix}_{label}" if value == "y" else f"{args.prefix}_{label}_{len(net_of)}"
                    new_nets.append(net_of[value])
                return net_of[value]

            # gates from the endpoint back to the leaves, each on the free spare of its type
            # nearest to its loads and its inputs' drivers
            target_of = {"y": layout.components[name][1:3] if name != "port" else layout.pins[pin]}
            driven = {}
            for gate, master, pins in gates:
                for pin_name, value in pins.items():
                    if old.direction(master, pin_name) == "output":
                        driven[value] = gate
            loads = defaultdict(list)
            for gate, master, pins in gates:
                for pin_name, value in pins.items():
                    if old.direction(master, pin_name) != "output":
                        loads[value].append(gate)
            placed = {}
            pending = list(gates)
            while pending:
                for entry in pending:
                    gate, master, pins = entry
                    output = [value for pin_name, value in pins.items() if old.direction(master, pin_name) == "output"]
                    if len(output) != 1:
                        raise PlanError(f"mapped gate {gate} has {len(output)} outputs")
                    if all(load in placed for load in loads.get(output[0], [])):
                        break
                else:
                    raise PlanError("the mapped cone has a loop")
                pending.remove(entry)
                points = [target_of["y"]] if output[0] == "y" else []
                points += [pool.places[placed[load]] for load in loads.get(output[0], [])]
                load_points = list(points)
                for pin_name, value in pins.items():
                    if old.direction(master, pin_name) != "output" and value in port_nets:
                        points.append(place_of(port_nets[value]))
                # loads count twice, so that a gate leans towards what it drives
                points += load_points
                target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                spare = pool.take(master, target)
                placed[gate] = spare
                wiring = {}
                for pin_name, value in sorted(pins.items()):
                    wiring[pin_name] = layout_net(value)
                    connections[(spare, pin_name)] = wiring[pin_name]
                used.append({"spare": spare, "type": master, "x": pool.places[spare][0] / layout.dbu,
                             "y": pool.places[spare][1] / layout.dbu, "endpoint": f"{name}/{pin}", "pins": wiring})
            if "y" not in net_of:
                raise PlanError(f"the mapped cone of {name}/{pin} drives nothing")
            old_net = old.instances[name][1][pin]
            connections[(name, pin)] = net_of["y"]
            endpoints.append({"endpoint": f"{name}/{pin}", "old_net": old_net, "new_net": net_of["y"],
                              "leaves": [port_nets[identifier(leaf)] for leaf in inputs],
                              "synthesis_cells": len(order), "spares": len(gates),
                              "method": methods[(name, pin)]})

    # every pin of a used spare is connected, so none floats once it leaves its tie
    for entry in used:
        master = entry["type"]
        pins = [pin for pin in cells[master]["pins"] if pin not in entry["pins"]]
        if pins:
            raise PlanError(f"spare {entry['spare']} leaves {pins} unconnected")

    args.out.mkdir(parents=True, exist_ok=True)
    lines = [f"net\t{net}" for net in new_nets]
    lines += [f"connect\t{name}\t{pin}\t{net}" for (name, pin), net in sorted(connections.items())]
    (args.out / "changes.tsv").write_text("\n".join(lines) + "\n")

    with open(args.out / "spares_used.tsv", "w") as handle:
        handle.write("spare\ttype\tx_um\ty_um\tendpoint\tpins\n")
        for entry in sorted(used, key=lambda item: item["spare"]):
            pins = " ".join(f"{pin}={net}" for pin, net in sorted(entry["pins"].items()))
            handle.write(f"{entry['spare']}\t{entry['type']}\t{entry['x']:.3f}\t{entry['y']:.3f}\t"
                         f"{entry['endpoint']}\t{pins}\n")

    # the plan's netlist, spares included, for its proof against the new synthesis
    full = eco_patch.Netlist(args.old, cells)
    view = type("PlanView", (), {})()
    view.old, view.removed, view.added = full, set(), {}
    view.reconnect = connections
    eco_patch.write_verilog(args.out / "patched.v", args.old, view)

    dead = sorted(unread_cells(full, connections) - unread_cells(full, {}))
    remaining = {master: len(names) for master, names in sorted(pool.free.items())}
    plan = {
        "endpoints_changed": len(patch.changed),
        "spares_used": len(used),
        "nets_new": len(new_nets),
        "pins_reconnected": len(connections),
        "cells_added": 0,
        "cells_removed": 0,
        "cells_moved": 0,
        "cells_resized": 0,
        "cells_left_unread": len(dead),
        "endpoints": endpoints,
        "support_only": sorted(patch.support_only),
        "renamed_registers": [list(pair) for pair in renamed],
        "unread_cells": dead,
        "pool_remaining": remaining,
    }
    (args.out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    print(" ".join(f"{key} {value}" for key, value in plan.items() if isinstance(value, int)))
    for entry in endpoints:
        print(f"{entry['endpoint']}: {entry['method']}, {entry['spares']} spares "
              f"({entry['synthesis_cells']} cells in the new synthesis), leaves {' '.join(entry['leaves'])}")


if __name__ == "__main__":
    try:
        main()
    except (PlanError, eco_patch.PatchError) as error:
        sys.exit(f"eco_spares: {error}")
