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
    inputs = [flipped.get(leaf, leaf) for leaf in leaves]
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


def map_cone(mapper, verilog, pool, work):
    cone = work / "cone.v"
    mapped = work / "mapped.v"
    cone.write_text(verilog)
    command = shlex.split(mapper) + [str(cone), str(mapped)] + sorted(pool)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not mapped.exists():
        raise PlanError(f"the mapping of a cone failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return mapped.read_text()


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

    def take(self, master, target):
        if not self.free.get(master):
            raise PlanError(f"the pool has no free {master} left")
        x, y = target
        best = min(self.free[master], key=lambda name: (abs(self.places[name][0] - x) + abs(self.places[name][1] - y),
                                                        name))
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

    connections = {}
    new_nets = []
    endpoints = []
    used = []
    with tempfile.TemporaryDirectory() as scratch:
        work = Path(scratch)
        for name, pin in sorted(patch.changed):
            net = patch.reconnect[(name, pin)]
            order, leaves = cone_of(patch, net)
            complements = {leaf: complement(leaf) for leaf in leaves}
            flippable = [leaf for leaf in leaves if complements[leaf]] if len(leaves) <= POLARITY_LEAVES else []
            best = None
            for choice in itertools.product((False, True), repeat=len(flippable)):
                flipped = {leaf: complements[leaf] for leaf, flip in zip(flippable, choice) if flip}
                verilog, inputs = cone_verilog(patch, cells, order, leaves, net, flipped)
                gates = read_mapped(map_cone(args.mapper, verilog, pool.types, work), cells)
                cost = (len(gates), sum(len(pins) for _, _, pins in gates), sorted(flipped.items()))
                if best is None or cost < best[0]:
                    best = (cost, gates, inputs)
            _, gates, inputs = best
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
                              "synthesis_cells": len(order), "spares": len(gates)})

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

    dead = sorted(patch.removed)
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
        print(f"{entry['endpoint']}: {entry['synthesis_cells']} synthesis cells, {entry['spares']} spares, "
              f"leaves {' '.join(entry['leaves'])}")


if __name__ == "__main__":
    try:
        main()
    except (PlanError, eco_patch.PatchError) as error:
        sys.exit(f"eco_spares: {error}")
