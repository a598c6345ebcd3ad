#!/usr/bin/env python3
"""Functional ECO patch: the cells and connections that turn a routed netlist into one equal to a new synthesis."""

import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

TOP = "kokopu_pfp"
WORDS = 256
SEED = 20261222

# cells the patch never reuses a net through, and never adds
FILL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
INVERTER = "INVx1_ASAP7_75t_R"
PORT_BUFFER = "BUFx2_ASAP7_75t_L"


class PatchError(Exception):
    pass


# Liberty

def read_liberty(paths):
    """Pin directions and output functions of every cell; sequential and clock-gating cells are marked."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            depth, end = 1, match.end()
            while depth and end < len(text):
                brace = re.compile(r"[{}]").search(text, end)
                if not brace:
                    raise PatchError(f"{path}: cell {name} does not close")
                depth += 1 if brace.group(0) == "{" else -1
                end = brace.end()
            body = text[match.end():end]
            cell = {"pins": {}, "functions": {}, "kind": "logic", "bus": {}}
            if re.search(r"^\s*(ff|ff_bank)\s*\(", body, re.M):
                cell["kind"] = "flop"
            if re.search(r"^\s*(latch|latch_bank)\s*\(", body, re.M):
                cell["kind"] = "latch"
            if re.search(r"clock_gating_integrated_cell", body):
                cell["kind"] = "gate"
            if re.search(r"^\s*is_macro_cell\s*:\s*true", body, re.M) or re.search(r"^\s*bus\s*\(", body, re.M):
                cell["kind"] = "macro"
            for pin in re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body, re.M):
                pin_name = pin.group(2)
                rest = body[pin.end():]
                direction = re.search(r"^\s*direction\s*:\s*\"?(\w+)\"?", rest, re.M)
                cell["pins"][pin_name] = direction.group(1) if direction else "input"
                following = re.search(r"^\s*(pin|bus)\s*\(", rest, re.M)
                scope = rest[:following.start()] if following else rest
                if re.search(r"^\s*clock\s*:\s*true", scope, re.M):
                    cell.setdefault("clocks", set()).add(pin_name)
                function = re.search(r"^\s*function\s*:\s*\"([^\"]+)\"", scope, re.M)
                if function and cell["pins"][pin_name] == "output":
                    cell["functions"][pin_name] = function.group(1)
            cells.setdefault(name, cell)
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over the array of each pin."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise PatchError(f"cannot read the function {text}")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = alternation()
            if take() != ")":
                raise PatchError(f"unbalanced function {text}")
            value = inner
        elif token == "0":
            value = "ZERO"
        elif token == "1":
            value = "ONE"
        else:
            value = f"p['{token}']"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    # Liberty binds ^ tighter than * and *, or a blank, tighter than +.
    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def product():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def alternation():
        value = product()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {product()})"
        return value

    expression = alternation()
    if position != len(tokens):
        raise PatchError(f"cannot read the function {text}")
    return expression


# Verilog netlists

class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        module = re.search(rf"\bmodule\s+{TOP}\b\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
        if not module:
            raise PatchError(f"{path} has no module {TOP}")
        body = module.group(2)
        self.inputs, self.outputs = [], []
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
            for name in (word.strip().lstrip("\\") for word in names.split(",")):
                bits = [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)] if msb else [name]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.instances = {}
        # Layout and synthesis netlists here connect ports straight to cells, so an assign is
        # refused rather than half simulated and lost from the patched netlist.
        self.assigns = []
        if re.search(r"^\s*assign\b", body, re.M):
            raise PatchError(f"{path} has assign statements, which the patch cannot carry")
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", body, re.S | re.M):
            master, name, connections = match.groups()
            if master in ("input", "output", "wire", "assign", "inout", "module") or FILL.match(master):
                continue
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
                value = value.strip()
                if value.startswith("{"):
                    parts = [part.strip() for part in value.strip("{}").split(",")]
                    for index, part in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - index}]"] = self.net_name(part)
                elif value:
                    pins[pin] = self.net_name(value)
            self.instances[name.lstrip("\\").rstrip()] = (master, pins)
        self.cells = cells
        unknown = sorted({master for master, _ in self.instances.values() if master not in cells})
        if unknown:
            raise PatchError(f"{path}: no Liberty for {', '.join(unknown[:10])}")

    @staticmethod
    def net_name(text):
        text = text.strip()
        if re.fullmatch(r"\d*'[bB][01]", text):
            return "1'b1" if text.endswith("1") else "1'b0"
        return text.lstrip("\\").strip()

    def direction(self, master, pin):
        pins = self.cells[master]["pins"]
        return pins.get(pin, pins.get(pin.split("[")[0], "input"))

    def drivers_and_loads(self):
        drivers, loads = {}, defaultdict(list)
        for name in self.inputs:
            drivers[name] = ("port", name)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        for name in self.outputs:
            loads[name].append(("port", name))
        return drivers, loads


# Simulation

class Simulator:
    """Bit-parallel simulation of the combinational logic between named sources."""

    def __init__(self, netlist, source_values):
        self.netlist = netlist
        self.values = {}
        self.support = {}
        self.source_index = source_values.setdefault(("index",), {})
        self.source_values = source_values
        self.drivers, self.loads = netlist.drivers_and_loads()
        self.compiled = {}

    def source(self, key):
        if key not in self.source_values:
            digest_bytes = hashlib.sha256(repr((SEED, key)).encode()).digest()
            rng = np.random.default_rng(int.from_bytes(digest_bytes[:8], "little"))
            words = rng.integers(0, 2 ** 63, size=WORDS, dtype=np.uint64) * np.uint64(2)
            words ^= rng.integers(0, 2, size=WORDS, dtype=np.uint64)
            quarter = WORDS // 4
            eighth = WORDS // 8
            lean = rng.integers(0, 2 ** 63, size=WORDS, dtype=np.uint64) * np.uint64(2)
            words[2 * quarter:2 * quarter + eighth] = lean[:eighth] & (lean[:eighth] >> np.uint64(3)) & (
                lean[:eighth] >> np.uint64(6))
            words[2 * quarter + eighth:3 * quarter] = ~(lean[eighth:quarter] & (lean[eighth:quarter] >> np.uint64(5)))
            # Bits of one register or bus take small values together in a quarter of the patterns,
            # and the complements of small values in another, so that decodes of small constants
            # (register addresses, counts, states) are exercised whether a flop gives Q or QN.
            name, other = key[-1], ""
            if key[0] == "cell" and not re.search(r"\[\d+\]$", key[2]):
                name, other = key[1], key[2]
            elif key[0] == "cell":
                other = key[1]
            vector = re.match(r"^(.*)\[(\d+)\]([^\[]*)$", name)
            if vector:
                base = (vector.group(1), vector.group(3), other)
                bit = int(vector.group(2))
                for part, (low, high) in enumerate(((quarter, 2 * quarter), (3 * quarter, WORDS))):
                    values = self.small_values(base, part, (high - low) * 64)
                    bits = ((values >> np.uint64(min(bit, 63))) & np.uint64(1)).astype(np.uint8)
                    packed = np.packbits(bits, bitorder="little").view(np.uint64)
                    words[low:high] = ~packed if part else packed
            self.source_values[key] = words
        self.source_index.setdefault(key, len(self.source_index))
        return self.source_values[key]

    def set_source(self, net, key):
        self.values[net] = self.source(key)
        self.support[net] = 1 << self.source_index[key]

    def small_values(self, base, part, count):
        cache = self.source_values.setdefault(("small",), {})
        if (base, part) not in cache:
            digest_bytes = hashlib.sha256(repr((SEED, "small", base, part)).encode()).digest()
            rng = np.random.default_rng(int.from_bytes(digest_bytes[:8], "little"))
            widths = rng.integers(0, 13, size=count)
            cache[(base, part)] = (rng.integers(0, 2 ** 62, size=count, dtype=np.uint64)
                                   & ((np.uint64(1) << widths.astype(np.uint64)) - np.uint64(1)))
        return cache[(base, part)]

    def run(self):
        netlist = self.netlist
        zero = np.zeros(WORDS, dtype=np.uint64)
        one = ~zero
        self.values["1'b0"] = zero
        self.values["1'b1"] = one
        self.support["1'b0"] = self.support["1'b1"] = 0
        for name in netlist.inputs:
            self.set_source(name, ("port", name))
        pending = {}
        waiting = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            cell = netlist.cells[master]
            outputs = [pin for pin in pins if netlist.direction(master, pin) == "output"]
            if cell["kind"] != "logic" or not cell["functions"]:
                for pin in outputs:
                    self.set_source(pins[pin], ("cell", name, pin))
                continue
            inputs = [net for pin, net in pins.items() if netlist.direction(master, pin) != "output"]
            pending[name] = len(set(inputs))
            for net in set(inputs):
                waiting[net].append(name)
        for left, right in netlist.assigns:
            waiting[right].append(("assign", left, right))
        ready = [name for name, count in pending.items() if count == 0]
        known = set(self.values)
        for net in list(known):
            for user in waiting.get(net, []):
                if isinstance(user, tuple):
                    continue
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        # undriven nets read as sources
        driven = set(self.drivers) | {left for left, _ in netlist.assigns} | {"1'b0", "1'b1"}
        for net in list(waiting):
            if net not in driven and net not in known:
                self.set_source(net, ("undriven", net))
                known.add(net)
                for user in waiting[net]:
                    if isinstance(user, tuple):
                        continue
                    pending[user] -= 1
                    if pending[user] == 0:
                        ready.append(user)
        done = set()
        while ready:
            name = ready.pop()
            if name in done:
                continue
            done.add(name)
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            values = {pin: self.values[net] for pin, net in pins.items() if netlist.direction(master, pin) != "output"}
            support = 0
            for pin, net in pins.items():
                if netlist.direction(master, pin) != "output":
                    support |= self.support[net]
            for pin, function in cell["functions"].items():
                if pin not in pins:
                    continue
                code = self.compiled.setdefault(function, compile(compile_function(function), function, "eval"))
                result = eval(code, {"ZERO": zero, "ONE": one}, {"p": values})
                net = pins[pin]
                self.values[net] = result
                self.support[net] = support
                for user in waiting.get(net, []):
                    if isinstance(user, tuple):
                        continue
                    pending[user] -= 1
                    if pending[user] == 0:
                        ready.append(user)
            for left, right in netlist.assigns:
                if right in self.values and left not in self.values:
                    self.values[left] = self.values[right]
                    self.support[left] = self.support[right]
        stuck = [name for name, count in pending.items() if name not in done]
        if stuck:
            raise PatchError(f"{len(stuck)} cells never evaluated (a loop?), such as {stuck[:5]}")
        return self.values


# Layout

class Layout:
    """Placed components and rows of a DEF, and cell widths from the cell LEFs."""

    def __init__(self, def_path, lef_paths):
        self.widths = {}
        for path in lef_paths:
            text = Path(path).read_text()
            for name, width in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY", text, re.M | re.S):
                self.widths.setdefault(name, float(width))
        text = Path(def_path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.rows = {}
        for name, site, x, y, orient, count, step in re.findall(
                r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
            self.rows.setdefault(int(y), []).append((int(x), int(x) + int(count) * int(step), orient, int(step)))
        self.site = min(step for spans in self.rows.values() for *_, step in spans)
        self.pins = {}
        if "\nPINS" in text:
            pins = text[text.index("\nPINS"):text.index("END PINS")]
            for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         pins, re.M | re.S):
                self.pins[name.replace("\\", "")] = (int(x), int(y))
        self.components = {}
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        for name, master, x, y, orient in re.findall(
                r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                section, re.M):
            self.components[name.replace("\\", "")] = (master, int(x), int(y), orient)

    def width(self, master):
        if master not in self.widths:
            raise PatchError(f"no LEF size for {master}")
        return round(self.widths[master] * self.dbu)

    def free_spans(self):
        """Runs of sites in each row that hold only fill and decap cells or nothing, with the fill cells."""
        by_row = defaultdict(list)
        for name, (master, x, y, _) in self.components.items():
            if y in self.rows and master in self.widths:
                by_row[y].append((x, x + self.width(master), name, master))
        spans = defaultdict(list)
        for y, segments in self.rows.items():
            cells = sorted(by_row.get(y, []))
            for row_start, row_end, _, _ in segments:
                start, members = row_start, []
                for x1, x2, name, master in cells:
                    if x2 <= row_start or x1 >= row_end:
                        continue
                    if FILL.match(master) and not master.startswith("TAPCELL"):
                        members.append((x1, x2, name))
                        continue
                    if x1 > start:
                        spans[y].append([start, x1, [member for member in members if member[1] <= x1]])
                    members = []
                    start = max(start, x2)
                if row_end > start:
                    spans[y].append([start, row_end, members])
        return spans

    def read_wiring(self, text, held=None):
        """M1 shapes and M2 tracks of the regular nets' wiring, by row, for nets in held (all if None)."""
        self.m1 = defaultdict(list)
        self.m2 = defaultdict(list)
        row_ys = sorted(self.rows)
        height = row_ys[1] - row_ys[0] if len(row_ys) > 1 else 270
        self.row_height = height

        def row_of(y):
            index = (y - row_ys[0]) // height
            return row_ys[0] + index * height

        section = text[text.index("\nNETS"):text.index("END NETS")]
        for statement in section.split(";"):
            header = re.match(r"\s*-\s+(\S+)", statement)
            if not header or (held is not None and header.group(1).replace("\\", "") not in held):
                continue
            for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
                tokens = part.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens:
                    continue
                layer = tokens[0]
                last = None
                index = 1
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        x, y = tokens[index + 1], tokens[index + 2]
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        end = tokens.index(")", index)
                        if last is not None and layer in ("M1", "M2"):
                            self.add_shape(layer, row_of, last, (x, y))
                        elif layer in ("M1", "M2"):
                            self.add_shape(layer, row_of, (x, y), (x, y))
                        last = (x, y)
                        index = end + 1
                    elif token == "RECT":
                        end = tokens.index(")", index)
                        dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:end])
                        if layer in ("M1", "M2"):
                            self.add_shape(layer, row_of, (last[0] + dx1, last[1] + dy1), (last[0] + dx2, last[1] + dy2))
                        index = end + 1
                    elif token.startswith("VIA12"):
                        self.add_shape("M1", row_of, last, last)
                        self.add_shape("M2", row_of, last, last)
                        index += 1
                    elif token.startswith("VIA23"):
                        self.add_shape("M2", row_of, last, last)
                        index += 1
                    else:
                        index += 1

    BUCKET = 2000

    def add_shape(self, layer, row_of, first, second):
        x1, x2 = sorted((first[0], second[0]))
        y1, y2 = sorted((first[1], second[1]))
        shapes = self.m1 if layer == "M1" else self.m2
        rows = range(row_of(y1), row_of(y2) + 1, self.row_height)
        for row in rows:
            for bucket in range((x1 - MAX_REACH) // self.BUCKET, (x2 + MAX_REACH) // self.BUCKET + 1):
                shapes[(row, bucket)].append((x1, x2, y1))

    def shapes(self, table, y, x1, x2):
        for bucket in range(x1 // self.BUCKET, x2 // self.BUCKET + 1):
            yield from table.get((y, bucket), ())

    def blocked(self, y, x1, x2, reach=0):
        """M2 tracks taken over the span, or None where held M1 lies inside it; wire ends count reach further."""
        if any(a - reach < x2 and b + reach > x1 for a, b, _ in self.shapes(self.m1, y, x1, x2)):
            return None
        return len({track for a, b, track in self.shapes(self.m2, y, x1, x2) if a - reach < x2 and b + reach > x1})


# Patch

SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3",
              "DFFLQNx1": "SDFLx1", "DFFLQNx2": "SDFLx2", "DFFLQNx3": "SDFLx3"}
BUFFER = re.compile(r"^(BUF|HB\d)")


def digest(values):
    return hashlib.sha1(values.tobytes()).digest()


class Patch:
    def __init__(self, old, new, prefix):
        self.old, self.new, self.prefix = old, new, prefix
        shared = {}
        old_simulator, new_simulator = Simulator(old, shared), Simulator(new, shared)
        self.old_values = old_simulator.run()
        self.new_values = new_simulator.run()
        self.old_support, self.new_support = old_simulator.support, new_simulator.support
        self.old_drivers, self.old_loads = old.drivers_and_loads()
        self.new_drivers, self.new_loads = new.drivers_and_loads()
        self.index = defaultdict(list)
        # New loads take no existing tie cell, which may stand far away, so constants get their own.
        for net, values in self.old_values.items():
            driver = self.old_drivers.get(net)
            if not driver or net in old.outputs or net in old.inputs or not self.old_support.get(net):
                continue
            if driver[0] == "port" or not self.old.instances[driver[0]][0].startswith("TIE"):
                self.index[digest(values)].append(net)
        # the layout gives its read input ports a buffer each
        read_ports = [net for net in old.inputs if self.old_loads.get(net)]
        buffered = [net for net in read_ports if len(self.old_loads[net]) == 1
                    and self.old_loads[net][0][0] != "port" and BUFFER.match(old.instances[self.old_loads[net][0][0]][0])]
        self.ports_buffered = bool(read_ports) and len(buffered) * 2 >= len(read_ports)
        self.depth_cache = {}
        self.added = {}
        self.new_nets = set()
        self.reconnect = {}
        self.realized = {}
        self.inverted = {}

    # how many buffers stand between a net and the logic that makes it
    def depth(self, net):
        if net in self.depth_cache:
            return self.depth_cache[net]
        self.depth_cache[net] = 99
        driver = self.old_drivers.get(net)
        result = 0
        if driver and driver[0] != "port":
            master, pins = self.old.instances[driver[0]]
            if BUFFER.match(master):
                inputs = [value for pin, value in pins.items() if self.old.direction(master, pin) != "output"]
                result = 1 + self.depth(inputs[0])
        if all(pin == "SI" for _, pin in self.old_loads.get(net, [])) and self.old_loads.get(net):
            result += 50
        self.depth_cache[net] = result
        return result

    def match(self, values, support):
        candidates = [net for net in self.index.get(digest(values), [])
                      if self.old_support[net] == support and np.array_equal(self.old_values[net], values)]
        if not candidates:
            return None
        return min(candidates, key=lambda net: (self.depth(net), net))

    def is_source(self, net):
        driver = self.new_drivers.get(net)
        if driver is None or driver[0] == "port":
            return True
        master = self.new.instances[driver[0]][0]
        return self.new.cells[master]["kind"] != "logic" or not self.new.cells[master]["functions"]

    def new_net(self, net):
        name = f"{self.prefix}{net.lstrip('_')}" if net.startswith("_") else f"{self.prefix}_{net}"
        name = re.sub(r"[^\w]", "_", name)
        self.new_nets.add(name)
        return name

    def realize(self, net):
        """The net of the patched design that carries the new design's net."""
        if net in self.realized:
            return self.realized[net]
        if net in ("1'b0", "1'b1"):
            output = self.new_net(f"tie{len(self.added)}")
            master, pin = ("TIEHIx1_ASAP7_75t_L", "H") if net == "1'b1" else ("TIELOx1_ASAP7_75t_L", "L")
            self.added[f"{self.prefix}_tie{len(self.added)}"] = (master, {pin: output})
            return output
        driver = self.new_drivers.get(net)
        if driver is not None and driver[0] == "port":
            # New loads take the port's own buffer, as every other load does. A port that nothing
            # read before gets a buffer of its own.
            found = self.match(self.new_values[net], self.new_support[net])
            if found is None and self.ports_buffered:
                found = self.new_net(f"port_{net}")
                self.added[re.sub(r"[^\w]", "_", f"{self.prefix}_input_{net}")] = (PORT_BUFFER, {"A": net, "Y": found})
            self.realized[net] = found or net
            return self.realized[net]
        if driver is not None and driver[0] in self.old.instances and self.is_source(net):
            result = self.old.instances[driver[0]][1][driver[1]]
            self.realized[net] = result
            return result
        if driver is not None and self.is_source(net):
            self.add_sequential(driver[0])
            return self.realized[net]
        values = self.new_values[net]
        found = self.match(values, self.new_support[net])
        if found is not None:
            self.realized[net] = found
            return found
        complement = self.match(~values, self.new_support[net])
        if complement is not None:
            if complement not in self.inverted:
                output = self.new_net(f"inverted{len(self.inverted)}")
                self.added[f"{self.prefix}_inverter{len(self.inverted)}"] = (INVERTER, {"A": complement, "Y": output})
                self.inverted[complement] = output
            self.realized[net] = self.inverted[complement]
            return self.realized[net]
        if driver is None:
            raise PatchError(f"net {net} of the new design has no driver")
        name, _ = driver
        master, pins = self.new.instances[name]
        instance = f"{self.prefix}{name}" if name.startswith("_") else f"{self.prefix}_{name}"
        instance = re.sub(r"[^\w]", "_", instance)
        outputs = {pin: value for pin, value in pins.items() if self.new.direction(master, pin) == "output"}
        for pin, value in outputs.items():
            self.realized[value] = self.new_net(value)
        connections = {pin: self.realized[value] for pin, value in outputs.items()}
        for pin, value in pins.items():
            if pin not in outputs:
                connections[pin] = self.realize(value)
        self.added[instance] = (master, connections)
        return self.realized[net]

    def add_sequential(self, name):
        master, pins = self.new.instances[name]
        cell = re.match(r"^(\w+?)_ASAP7_75t_(\w+)$", master)
        if cell and cell.group(1) in SCAN_TWINS:
            master = f"{SCAN_TWINS[cell.group(1)]}_ASAP7_75t_L"
        outputs = {pin: value for pin, value in pins.items() if self.new.direction(self.new.instances[name][0], pin) == "output"}
        for pin, value in outputs.items():
            self.realized[value] = self.new_net(value)
        connections = {pin: self.realized[value] for pin, value in outputs.items()}
        self.added[name] = (master, connections)
        clocks = self.new.cells[self.new.instances[name][0]].get("clocks", set())
        for pin, value in pins.items():
            if pin in outputs or pin in clocks:
                continue
            connections[pin] = self.realize(value)

    def same(self, new_net, old_net):
        return (old_net in self.old_values and self.new_support[new_net] == self.old_support[old_net]
                and np.array_equal(self.new_values[new_net], self.old_values[old_net]))

    def endpoints(self):
        """Input pins of registers, gates and macros, and the output ports, of the new design."""
        for name, (master, pins) in self.new.instances.items():
            cell = self.new.cells[master]
            if cell["kind"] == "logic" and cell["functions"]:
                continue
            clocks = cell.get("clocks", set())
            for pin, net in pins.items():
                if self.new.direction(master, pin) != "output" and pin not in clocks:
                    yield name, pin, net
        for port in self.new.outputs:
            yield "port", port, port

    def build(self, skip_ports):
        changed = []
        for name, pin, net in self.endpoints():
            if name == "port":
                if any(re.fullmatch(pattern, pin) for pattern in skip_ports):
                    continue
                if self.same(net, net):
                    continue
                # the port's own buffer takes the new function at its input
                driver = self.old_drivers.get(net)
                if driver is None or driver[0] == "port" or not BUFFER.match(self.old.instances[driver[0]][0]):
                    raise PatchError(f"output port {pin} changes function and has no buffer of its own")
                changed.append((driver[0], "A"))
                self.reconnect[(driver[0], "A")] = self.realize(net)
                continue
            if name not in self.old.instances:
                if name not in self.added:
                    self.add_sequential(name)
                continue
            old_net = self.old.instances[name][1].get(pin)
            if old_net is None:
                raise PatchError(f"{name}/{pin} of the new design is not in the old one")
            if not self.same(net, old_net):
                changed.append((name, pin))
                self.reconnect[(name, pin)] = self.realize(net)
        missing = [name for name, (master, _) in self.old.instances.items()
                   if self.old.cells[master]["kind"] in ("flop", "macro") and name not in self.new.instances]
        if missing:
            raise PatchError(f"registers or macros of the old design are gone: {missing[:5]}")
        self.changed = changed
        self.sweep()

        # A cell may not share its name with a net, which netlist readers refuse.
        nets = set(self.old_values) | self.new_nets
        clashes = sorted(name for name in self.added if name in nets)
        if clashes:
            raise PatchError(f"new cells named like nets: {clashes[:5]}")

    def sweep(self):
        """Cells whose outputs nothing reads once the changed pins have moved, which were read before."""
        loads = {net: set(users) for net, users in self.old_loads.items()}
        for (name, pin), net in self.reconnect.items():
            loads[self.old.instances[name][1][pin]].discard((name, pin))
        for (name, pin), net in self.reconnect.items():
            loads.setdefault(net, set()).add((name, pin))
        for name, (master, pins) in self.added.items():
            for pin, net in pins.items():
                if self.old.direction(master, pin) != "output":
                    loads.setdefault(net, set()).add((name, pin))
        removed = set()
        queue = list({self.old.instances[name][1][pin] for name, pin in self.reconnect})
        while queue:
            net = queue.pop()
            driver = self.old_drivers.get(net)
            if not driver or driver[0] == "port" or driver[0] in removed:
                continue
            master, pins = self.old.instances[driver[0]]
            if self.old.cells[master]["kind"] != "logic":
                continue
            outputs = [value for pin, value in pins.items() if self.old.direction(master, pin) == "output"]
            if any(loads.get(value) for value in outputs):
                continue
            removed.add(driver[0])
            for pin, value in pins.items():
                if self.old.direction(master, pin) != "output":
                    loads[value].discard((driver[0], pin))
                    queue.append(value)
        self.removed = removed


# Clock leaves, places and scan chains of the new cells

def clock_source(netlist, drivers, net):
    """The clock gate, macro or port at the head of a clock net, through the tree's buffers."""
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", driver[1])
        master, pins = netlist.instances[driver[0]]
        if netlist.cells[master]["kind"] != "logic" or not master.startswith(("BUF", "INV", "CKINV", "HB")):
            return ("cell", driver[0])
        net = next(value for pin, value in pins.items() if netlist.direction(master, pin) != "output")
    raise PatchError(f"clock net {net} does not end at a source")


# Held wire ends count this far (nm) beyond their ends, for the end-of-line keep-out of M1 and M2
# against a cell's own metal. Scan flops carry M2 inside, so the full keep-out applies to them.
MAX_REACH = 80
TRACK_COST = 400
MAX_TRACKS = 0


# Scan flops have short D and SI pins with few ways in, so they take only sites with no held M2 above.
def allowed_tracks(master):
    return 0 if master.startswith("SDF") else MAX_TRACKS


def reach(master):
    return MAX_REACH if master.startswith("SDF") else 20


def take_site(layout, free, width, wish, max_rows, max_tracks=MAX_TRACKS, wire_reach=20):
    """The free sites nearest the wish, clear of held M1 and with few held M2 tracks overhead; taken from free."""
    wish_x, wish_y = wish
    wiring = hasattr(layout, "m2")
    best = None
    for y in free:
        if abs(y - wish_y) > max_rows * 270:
            continue
        origin = min(row[0] for row in layout.rows[y])
        for span in free[y]:
            if span[1] - span[0] < width:
                continue
            first = span[0] + (-(span[0] - origin)) % layout.site
            last = span[1] - width
            if first > last:
                continue
            ideal = origin + round((min(max(wish_x, first), last) - origin) / layout.site) * layout.site
            ideal = min(max(ideal, first), last - (last - origin) % layout.site)
            for x in (ideal, *range(ideal - 12 * layout.site, ideal + 13 * layout.site, layout.site)):
                if x < first or x > last:
                    continue
                cost = abs(x - wish_x) + abs(y - wish_y)
                if wiring:
                    tracks = layout.blocked(y, x, x + width, wire_reach)
                    if tracks is None or tracks > max_tracks:
                        continue
                    cost += TRACK_COST * tracks
                if best is None or cost < best[0]:
                    best = (cost, x, y, span)
                if not wiring:
                    break
    if best is None:
        raise PatchError(f"no free sites near ({wish_x}, {wish_y})")
    _, x, y, span = best
    free[y].remove(span)
    if x - span[0] > 0:
        free[y].append([span[0], x])
    if span[1] - x - width > 0:
        free[y].append([x + width, span[1]])
    return x, y


class Physical:
    def __init__(self, patch, layout, chains, order, max_rows=60):
        self.patch, self.layout = patch, layout
        self.chains, self.order = chains, order
        self.max_rows = max_rows
        self.places = {}
        self.removed_fill = set()
        self.scan = []
        self.order_sets = {}
        self.clock_domain = {}
        self.displacement = {}

    def position(self, name):
        if name in self.places:
            x, y, _ = self.places[name]
            return x, y
        component = self.layout.components.get(name)
        return (component[1], component[2]) if component else None

    def targets(self):
        """Each new cell's wish: the middle of the cells it connects to, new cells by their own wishes."""
        patch = self.patch
        users = defaultdict(list)
        for name, (master, pins) in patch.old.instances.items():
            for net in pins.values():
                users[net].append(name)
        for (name, pin), net in patch.reconnect.items():
            users[net].append(name)
        for name, (master, pins) in patch.added.items():
            for net in pins.values():
                users[net].append(name)
        wishes = {}
        for _ in range(12):
            for name, (master, pins) in patch.added.items():
                points = []
                for net in set(pins.values()):
                    if net in self.layout.pins:
                        points.append(self.layout.pins[net])
                    if net.startswith("1'b") or len(users[net]) > 40:
                        continue
                    for other in users[net]:
                        if other == name or other in patch.removed:
                            continue
                        point = wishes.get(other) or self.position(other)
                        if point:
                            points.append(point)
                if points:
                    wishes[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        missing = [name for name in patch.added if name not in wishes]
        if missing:
            raise PatchError(f"no place to aim at for {missing[:5]}")
        return wishes

    def place(self):
        layout = self.layout
        spans = layout.free_spans()
        wishes = self.targets()
        fill_at = {}
        for y, row_spans in spans.items():
            for span in row_spans:
                for x1, x2, name in span[2]:
                    fill_at.setdefault(y, []).append((x1, x2, name))
        free = {y: [[span[0], span[1]] for span in row_spans] for y, row_spans in spans.items()}
        rows = sorted(free)
        order = sorted(self.patch.added, key=lambda name: (-layout.width(self.patch.added[name][0]), name))
        for name in order:
            master = self.patch.added[name][0]
            x, y = take_site(layout, free, layout.width(master), wishes[name], self.max_rows, allowed_tracks(master),
                             reach(master))
            self.displacement[name] = abs(x - wishes[name][0]) + abs(y - wishes[name][1])
            orient = next(row[2] for row in layout.rows[y] if row[0] <= x < row[1])
            self.places[name] = (x, y, orient)
            for x1, x2, fill in fill_at.get(y, []):
                if x1 < x + layout.width(master) and x2 > x:
                    self.removed_fill.add(fill)

    def connect_clocks(self):
        patch = self.patch
        domains = defaultdict(list)
        for name, (master, pins) in patch.old.instances.items():
            if patch.old.cells[master]["kind"] == "flop":
                domains[clock_source(patch.old, patch.old_drivers, pins["CLK"])].append(name)
        for name, (master, pins) in patch.added.items():
            if patch.new.cells.get(master, {}).get("kind") != "flop":
                continue
            source = clock_source(patch.new, patch.new_drivers, patch.new.instances[name][1]["CLK"])
            if source not in domains:
                raise PatchError(f"{name}: no register of the layout is clocked from {source}")
            x, y = self.position(name)
            nearest = min(domains[source], key=lambda other: abs(self.position(other)[0] - x) + abs(self.position(other)[1] - y))
            pins["CLK"] = patch.old.instances[nearest][1]["CLK"]
            pins["SE"] = patch.old.instances[nearest][1]["SE"]
            self.clock_domain[name] = (source, nearest)

    def stitch(self):
        """Each new flop goes into a chain of its clock just ahead of a near flop, keeping the chains even."""
        patch = self.patch
        new_flops = [name for name, (master, _) in patch.added.items() if patch.new.cells.get(master, {}).get("kind") == "flop"]
        by_clock = defaultdict(list)
        for name in new_flops:
            by_clock[self.chain_clock(self.clock_domain[name][1])].append(name)
        used = set()
        for clock, flops in sorted(by_clock.items()):
            chains = [chain for chain, info in self.chains.items() if info["clock"] == clock]
            # Lengths end within one of each other: the longest chains take the one extra flop.
            total = sum(self.chains[chain]["length"] for chain in chains) + len(flops)
            base, extra = divmod(total, len(chains))
            longest = sorted(chains, key=lambda chain: (-self.chains[chain]["length"], chain))
            room = {chain: base + (index < extra) - self.chains[chain]["length"] for index, chain in enumerate(longest)}
            if min(room.values()) < 0:
                raise PatchError(f"the {clock} chains cannot take {len(flops)} flops and stay within one of each other")
            places = {}
            for chain in chains:
                for position, flop in enumerate(self.order[chain]):
                    if position > 0:
                        places[flop] = chain
            # nearest pairs first, so that the far chains take the flops that are least far from them
            members = defaultdict(list)
            for flop, chain in places.items():
                members[chain].append(flop)
            pairs = []
            for name in flops:
                x, y = self.position(name)
                for chain, candidates in members.items():
                    distance = min(abs(self.position(flop)[0] - x) + abs(self.position(flop)[1] - y) for flop in candidates)
                    pairs.append((distance, name, chain))
            chosen = {}
            for distance, name, chain in sorted(pairs):
                if name not in chosen and room[chain] > 0:
                    chosen[name] = chain
                    room[chain] -= 1
            for name in sorted(flops):
                chain = chosen[name]
                x, y = self.position(name)
                _, ahead_of = min((abs(self.position(flop)[0] - x) + abs(self.position(flop)[1] - y), flop)
                                  for flop in members[chain] if flop not in used)
                used.add(ahead_of)
                master, pins = patch.added[name]
                pins["SI"] = patch.old.instances[ahead_of][1]["SI"]
                patch.reconnect[(ahead_of, "SI")] = pins["QN"]
                self.scan.append((chain, name, ahead_of))

    def chain_clock(self, flop):
        for chain, flops in self.order.items():
            if flop in self.order_sets.setdefault(chain, set(flops)):
                return self.chains[chain]["clock"]
        raise PatchError(f"{flop} is in no scan chain")

    def chain_files(self):
        """The scan chain record and order of the patched layout, in the stitch step's formats."""
        order = {chain: list(flops) for chain, flops in self.order.items()}
        for chain, name, ahead_of in self.scan:
            order[chain].insert(order[chain].index(ahead_of), name)
        lines = ["# inverted 1: scan_out shows the complement of the bit that entered scan_in",
                 "# chain clock length inverted first_flop last_flop"]
        for chain in sorted(order):
            info = self.chains[chain]
            added = len(order[chain]) - info["length"]
            inverted = (info["inverted"] + added) % 2
            lines.append(f"{chain} {info['clock']} {len(order[chain])} {inverted} {order[chain][0]} {order[chain][-1]}")
        order_lines = ["# chain position flop"]
        for chain in sorted(order):
            order_lines += [f"{chain} {position} {flop}" for position, flop in enumerate(order[chain])]
        return "\n".join(lines) + "\n", "\n".join(order_lines) + "\n"


# Output

def verilog_name(name, ports):
    if name in ports or re.fullmatch(r"[A-Za-z_][\w$]*", name) or name.startswith("1'b"):
        return name
    return f"\\{name} "


def write_verilog(path, old_path, patch):
    """The patched netlist: the old one's ports, every cell with its new connections."""
    text = Path(old_path).read_text()
    module = re.search(rf"\bmodule\s+{TOP}\b\s*\(.*?\);", text, re.S).group(0)
    declarations = re.findall(r"^\s*(?:input|output)\b[^;]*;", text, re.M)
    ports = set(patch.old.inputs) | set(patch.old.outputs)
    instances = {}
    for name, (master, pins) in patch.old.instances.items():
        if name in patch.removed:
            continue
        instances[name] = (master, dict(pins))
    for (name, pin), net in patch.reconnect.items():
        instances[name][1][pin] = net
    for name, (master, pins) in patch.added.items():
        instances[name] = (master, pins)
    nets = sorted({net for _, pins in instances.values() for net in pins.values()} - ports - {"1'b0", "1'b1"})
    lines = [module] + [line.strip() for line in declarations]
    lines += [f"  wire {verilog_name(net, ports)};" for net in nets]
    for name, (master, pins) in instances.items():
        groups = defaultdict(dict)
        for pin, net in pins.items():
            bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if bus:
                groups[bus.group(1)][int(bus.group(2))] = net
            else:
                groups[pin] = net
        parts = []
        for pin, value in groups.items():
            if isinstance(value, dict):
                bits = [verilog_name(value[bit], ports) for bit in sorted(value, reverse=True)]
                parts.append(f".{pin}({{ {', '.join(bits)} }})")
            else:
                parts.append(f".{pin}({verilog_name(value, ports)})")
        lines.append(f"  {master} {verilog_name(name, ports)} ({', '.join(parts)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def kit_files(kit, phy_lib):
    nldm = Path(kit) / "lib" / "NLDM"
    libraries = [nldm / f"asap7sc7p5t_{group}_{vt}_SS_nldm_{stamp}.lib.gz" for vt in ("LVT", "RVT", "SLVT")
                 for group, stamp in (("INVBUF", "220122"), ("AO", "211120"), ("OA", "211120"), ("SIMPLE", "211120"))]
    libraries += [nldm / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", nldm / "fakeregfile_128x64.lib", Path(phy_lib)]
    lefs = [Path(kit) / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    for path in libraries + lefs:
        if not path.exists():
            raise PatchError(f"missing {path}")
    return libraries, lefs


def changed_nets(patch, physical):
    """Nets whose pins change, with the new ones, and nets that lose every pin."""
    old = patch.old
    changed, emptied = set(), set()
    for (name, pin), net in patch.reconnect.items():
        changed.add(old.instances[name][1][pin])
        changed.add(net)
    for name, (master, pins) in patch.added.items():
        changed.update(pins.values())
    pins_left = defaultdict(int)
    for name, (master, pins) in old.instances.items():
        if name in patch.removed:
            continue
        for net in pins.values():
            pins_left[net] += 1
    for (name, pin), net in patch.reconnect.items():
        pins_left[old.instances[name][1][pin]] -= 1
        pins_left[net] += 1
    for name, (master, pins) in patch.added.items():
        for net in pins.values():
            pins_left[net] += 1
    for name in patch.removed:
        for net in old.instances[name][1].values():
            if pins_left[net] <= 0 and net not in old.inputs and net not in old.outputs:
                emptied.add(net)
            else:
                changed.add(net)
    changed -= emptied
    changed -= {"1'b0", "1'b1"}
    return sorted(changed), sorted(emptied)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed layout")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--new", required=True, help="netlist of the new synthesis")
    parser.add_argument("--kit", required=True, help="the platform folder of the kit")
    parser.add_argument("--phy-lib", required=True)
    parser.add_argument("--prefix", default="eco3")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from scan_shift import read_chains, read_order

    libraries, lefs = kit_files(args.kit, args.phy_lib)
    cells = read_liberty(libraries)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    patch = Patch(old, new, args.prefix)
    patch.build([r"scan_out\[\d+\]"])
    layout = Layout(args.def_path, lefs)
    layout.read_wiring(Path(args.def_path).read_text())
    chains = read_chains(args.chains)
    order, _ = read_order(args.order)
    physical = Physical(patch, layout, chains, order)
    physical.place()
    physical.connect_clocks()
    physical.stitch()
    nets, emptied = changed_nets(patch, physical)

    args.out.mkdir(parents=True, exist_ok=True)
    lines = [f"remove\t{name}" for name in sorted(physical.removed_fill | patch.removed)]
    lines += [f"unnet\t{net}" for net in emptied]
    lines += [f"net\t{net}" for net in sorted(patch.new_nets)]
    for name, (master, pins) in sorted(patch.added.items()):
        x, y, orient = physical.places[name]
        lines.append(f"add\t{name}\t{master}\t{x}\t{y}\t{orient}")
    for name, (master, pins) in sorted(patch.added.items()):
        lines += [f"connect\t{name}\t{pin}\t{net}" for pin, net in sorted(pins.items())]
    lines += [f"connect\t{name}\t{pin}\t{net}" for (name, pin), net in sorted(patch.reconnect.items())]
    (args.out / "changes.tsv").write_text("\n".join(lines) + "\n")
    (args.out / "nets.txt").write_text("\n".join(nets) + "\n")
    (args.out / "removed_nets.txt").write_text("".join(net + "\n" for net in emptied))
    write_verilog(args.out / "patched.v", args.old, patch)
    chain_text, order_text = physical.chain_files()
    (args.out / "scan_chains.txt").write_text(chain_text)
    (args.out / "scan_order.txt").write_text(order_text)

    kinds = defaultdict(int)
    for master, _ in patch.added.values():
        kinds["registers" if cells.get(master, {}).get("kind") == "flop" or master.startswith("SDF") else "logic"] += 1
    plan = {
        "endpoints_changed": len(patch.changed),
        "cells_added_registers": kinds["registers"],
        "cells_added_logic": kinds["logic"],
        "cells_removed_logic": len(patch.removed),
        "cells_removed_fill": len(physical.removed_fill),
        "pins_reconnected": len(patch.reconnect),
        "nets_new": len(patch.new_nets),
        "nets_changed": len(nets),
        "nets_emptied": len(emptied),
        "scan_insertions": len(physical.scan),
        "displacement_um_mean": round(sum(physical.displacement.values()) / max(1, len(physical.displacement))
                                      / layout.dbu, 2),
        "displacement_um_max": round(max(physical.displacement.values(), default=0) / layout.dbu, 2),
        "changed_endpoints": [f"{name}/{pin}" for name, pin in sorted(patch.changed)],
        "removed_logic": sorted(patch.removed),
    }
    (args.out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    print(" ".join(f"{key} {value}" for key, value in plan.items() if isinstance(value, int)))


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        sys.exit(f"eco_patch: {error}")
