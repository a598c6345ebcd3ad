#!/usr/bin/env python3
"""Routes the nets of a functional ECO on a routed DEF while every other net keeps its wiring exactly."""

import argparse
import re
import sys
from collections import Counter

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
# DEF orientation as a linear map (a, b, c, d): x' = a x + b y, y' = c x + d y
ORIENT_MAPS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
               "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


class EcoError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise EcoError(str(error))


def read_names(path):
    names = []
    for line in read(path).splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line)
    if not names:
        raise EcoError("%s lists no nets" % path)
    if len(set(names)) != len(names):
        raise EcoError("%s lists a net twice" % path)
    return names


# technology and cell LEF

def lef_tokens(text):
    return [word for word in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;]+', text) if not word.startswith("#")]


def lef_statements(words, start, end_words):
    """Statements from start up to the END that closes the block: (words, index after)."""
    statements = []
    current = []
    index = start
    while index < len(words):
        word = words[index]
        if word == "END" and tuple(words[index + 1:index + 1 + len(end_words)]) == end_words:
            return statements, index + 1 + len(end_words)
        if word == ";":
            statements.append(current)
            current = []
        else:
            current.append(word)
        index += 1
    raise EcoError("a LEF block has no END %s" % " ".join(end_words))


class Technology:
    """Layers, default widths, vias, non-default rules and macros from LEF files, in database units."""

    def __init__(self, paths, dbu=1000):
        self.dbu = dbu
        self.layers = {}
        self.vias = {}
        self.rules = {}
        self.macros = {}
        for path in paths:
            self.read(path)

    def units(self, value):
        return int(round(float(value) * self.dbu))

    def read(self, path):
        words = lef_tokens(read(path))
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and index + 1 < len(words):
                name = words[index + 1]
                start = index + 2
                while start < len(words) and words[start] in ("DEFAULT", "Default", "GENERATE"):
                    start += 1
                if word == "MACRO":
                    self.macros[name], index = self.read_macro(words, start, name, path)
                    continue
                body, index = lef_statements(words, start, (name,))
                if word == "LAYER":
                    self.read_layer(name, body)
                elif word == "VIA":
                    self.vias[name] = self.read_via(body, path)
                elif word == "NONDEFAULTRULE":
                    self.read_rule(name, [item for statement in body for item in statement])
                continue
            if word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
                _, index = lef_statements(words, index + 1, (word,))
                continue
            if word == "END" and index + 1 < len(words) and words[index + 1] == "LIBRARY":
                break
            while index < len(words) and words[index] != ";":
                index += 1
            index += 1

    def read_layer(self, name, body):
        layer = {"type": None, "width": None, "extension": None}
        for statement in body:
            if not statement:
                continue
            if statement[0] == "TYPE" and layer["type"] is None:
                layer["type"] = statement[1]
            elif statement[0] == "WIDTH" and len(statement) == 2:
                layer["width"] = self.units(statement[1])
            elif statement[0] == "WIREEXTENSION" and len(statement) == 2:
                layer["extension"] = self.units(statement[1])
        self.layers[name] = layer

    def read_via(self, body, path):
        shapes = []
        layer = None
        for statement in body:
            if not statement:
                continue
            if statement[0] == "LAYER":
                layer = statement[1]
            elif statement[0] == "RECT":
                values = statement[3:] if statement[1] == "MASK" else statement[1:]
                x1, y1, x2, y2 = (self.units(value) for value in values)
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif statement[0] in ("POLYGON", "VIARULE"):
                raise EcoError("%s: a via given by %s cannot be read here" % (path, statement[0]))
        return shapes

    def read_rule(self, name, words):
        rule = {}
        layer = None
        for index, word in enumerate(words[:-1]):
            if word == "LAYER":
                layer = words[index + 1]
                rule[layer] = {}
            elif word == "END":
                layer = None
            elif layer and word == "WIDTH":
                rule[layer]["width"] = self.units(words[index + 1])
            elif layer and word == "WIREEXTENSION":
                rule[layer]["extension"] = self.units(words[index + 1])
        self.rules[name] = rule

    def read_macro(self, words, index, name, path):
        macro = {"size": (0, 0), "origin": (0, 0), "pins": {}}
        while index < len(words):
            word = words[index]
            if word == "END" and words[index + 1] == name:
                return macro, index + 2
            if word == "PIN":
                pin = words[index + 1]
                index, shapes = self.read_pin(words, index + 2, pin, path)
                macro["pins"][pin] = shapes
                continue
            if word == "OBS":
                while words[index] != "END":
                    index += 1
                index += 1
                continue
            statement = []
            while words[index] != ";":
                statement.append(words[index])
                index += 1
            index += 1
            if statement[0] == "SIZE":
                macro["size"] = (self.units(statement[1]), self.units(statement[3]))
            elif statement[0] == "ORIGIN":
                macro["origin"] = (self.units(statement[1]), self.units(statement[2]))
        raise EcoError("%s: macro %s has no END" % (path, name))

    def read_pin(self, words, index, pin, path):
        shapes = []
        layer = None
        while index < len(words):
            word = words[index]
            if word == "END" and words[index + 1] == pin:
                return index + 2, shapes
            if word == "END":
                index += 1
                continue
            if word == "PORT":
                index += 1
                continue
            statement = []
            while words[index] != ";":
                statement.append(words[index])
                index += 1
            index += 1
            if statement[0] == "LAYER":
                layer = statement[1]
            elif statement[0] == "RECT":
                values = statement[3:] if statement[1] == "MASK" else statement[1:]
                x1, y1, x2, y2 = (self.units(value) for value in values)
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif statement[0] == "VIA":
                values = statement[3:] if statement[1] == "MASK" else statement[1:]
                x, y = self.units(values[0]), self.units(values[1])
                for via_layer, x1, y1, x2, y2 in self.vias[values[2]]:
                    shapes.append((via_layer, x + x1, y + y1, x + x2, y + y2))
            elif statement[0] == "POLYGON":
                raise EcoError("%s: pin %s has a polygon, which cannot be read here" % (path, pin))
        raise EcoError("%s: pin %s has no END" % (path, pin))

    def width(self, layer):
        entry = self.layers.get(layer)
        if entry is None or entry["width"] is None:
            raise EcoError("the technology LEF gives layer %s no default width" % layer)
        return entry["width"]


# DEF sections and statements

def section(text, name):
    """(header start, body start, body end, end of END line) of a DEF section, or None."""
    head = re.search(r"^[ \t]*%s (\d+) ;[ \t]*\n" % name, text, re.M)
    if not head:
        return None
    tail = re.compile(r"^[ \t]*END %s[ \t]*$" % name, re.M).search(text, head.end())
    if not tail:
        raise EcoError("section %s has no END" % name)
    return head.start(), head.end(), tail.start(), tail.end()


def statements(text, bounds, where):
    """Each statement of a section body as (name, start, end), from its '-' to its ';'."""
    found = []
    if bounds is None:
        return found
    position = bounds[1]
    start = None
    for line in text[bounds[1]:bounds[2]].split("\n"):
        words = line.split()
        if words:
            if start is None:
                if words[0] != "-" or len(words) < 2:
                    raise EcoError("cannot read this line of %s: %s" % (where, line.strip()[:100]))
                start = position
                name = words[1]
            elif words[0] == "-":
                raise EcoError("%s: the statement of %s has no closing ';'" % (where, name))
            if ";" in words[:-1]:
                raise EcoError("cannot read this line of %s: %s" % (where, line.strip()[:100]))
            if words[-1] == ";":
                found.append((name, start, position + len(line)))
                start = None
        position += len(line) + 1
    if start is not None:
        raise EcoError("%s: the statement of %s has no closing ';'" % (where, name))
    return found


class Layout:
    def __init__(self, path):
        self.path = path
        self.text = read(path)
        units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        self.dbu = int(units.group(1)) if units else 1000
        self.bounds = {}
        self.blocks = {}
        for name in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            self.bounds[name] = section(self.text, name)
            entries = statements(self.text, self.bounds[name], "%s of %s" % (name, path))
            self.blocks[name] = entries
        if self.bounds["NETS"] is None:
            raise EcoError("%s has no NETS section" % path)
        self.nets = {}
        for name, start, end in self.blocks["NETS"]:
            if name in self.nets:
                raise EcoError("%s lists net %s twice" % (path, name))
            self.nets[name] = (start, end)

    def block(self, name):
        start, end = self.nets[name]
        return self.text[start:end]

    def via_definitions(self):
        return {name: self.text[start:end] for name, start, end in self.blocks["VIAS"]}

    def rules(self):
        """Non-default rules of the DEF: name to {layer: {width, extension}}."""
        rules = {}
        for name, start, end in self.blocks["NONDEFAULTRULES"]:
            words = self.text[start:end].split()
            rule = {}
            index = 2
            while index < len(words):
                if words[index] == "+" and words[index + 1] == "LAYER":
                    layer = words[index + 2]
                    rule[layer] = {}
                    index += 3
                    while index < len(words) and words[index] not in ("+", ";"):
                        if words[index] == "WIDTH":
                            rule[layer]["width"] = int(words[index + 1])
                        elif words[index] == "WIREEXT":
                            rule[layer]["extension"] = int(words[index + 1])
                        index += 1
                else:
                    index += 1
            rules[name] = rule
        return rules


def via_layers(technology, definitions):
    """The layers of every via that the LEF or the DEF's VIAS section defines."""
    layers = {name: {shape[0] for shape in shapes} for name, shapes in technology.vias.items()}
    for name, text in definitions.items():
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if found:
            layers[name] = set(found.groups())
        else:
            layers[name] = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text))
    return layers


# one net statement

class Net:
    """A net statement split into its name, connections and options, with each option's text span."""

    def __init__(self, text, where):
        self.text = text
        self.where = where
        self.words = [(match.group(), match.start()) for match in re.finditer(r"\S+", text)]
        if len(self.words) < 3 or self.words[0][0] != "-" or self.words[-1][0] != ";":
            raise EcoError("cannot read the statement in %s: %s" % (where, text[:100]))
        self.name = self.words[1][0]
        self.options = []
        depth = 0
        first_option = None
        for index, (word, _) in enumerate(self.words):
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
            elif depth == 0 and (word == "+" or word == ";") and index > 1:
                if first_option is None:
                    first_option = index
                if self.options:
                    self.options[-1][2] = index
                if word == "+":
                    self.options.append([self.words[index + 1][0], index, None])
        self.connections_end = first_option

    def option_words(self, option):
        return [word for word, _ in self.words[option[1] + 1:option[2]]]

    def connections(self):
        return [word for word, _ in self.words[2:self.connections_end]]

    def pins(self):
        """The connections as sorted (instance, pin) pairs, whatever order a writer put them in."""
        found = []
        words = self.connections()
        for index, word in enumerate(words):
            if word == "(":
                found.append((words[index + 1], words[index + 2]))
        return sorted(found)

    def option(self, keyword):
        for option in self.options:
            if option[0] == keyword:
                return self.option_words(option)[1:]
        return None

    def wiring(self):
        return [option for option in self.options if option[0] in WIRING]

    def split(self):
        """(head, separator, wiring, tail): the text before the wiring, the space before it, the wiring
        up to the next option or the closing ';', and the rest."""
        wiring = self.wiring()
        if not wiring:
            end = self.words[-2][1] + len(self.words[-2][0])
            return self.text[:end], "", "", self.text[end:]
        first, last = self.options.index(wiring[0]), self.options.index(wiring[-1])
        if last - first + 1 != len(wiring):
            raise EcoError("%s: the wiring of %s is split by other options" % (self.where, self.name))
        before = self.words[wiring[0][1] - 1]
        head_end = before[1] + len(before[0])
        start = self.words[wiring[0][1]][1]
        end = self.words[wiring[-1][2]][1]
        return self.text[:head_end], self.text[head_end:start], self.text[start:end], self.text[end:]

    def stripped(self):
        head, _, _, tail = self.split()
        return head + " " + tail.lstrip()


def regular_elements(words, where):
    """Wires, vias and patches of one regular wiring option (words from ROUTED on)."""
    elements = []
    index = 1
    count = len(words)
    while index < count:
        layer = words[index]
        index += 1
        taper = None
        if index < count and words[index] == "TAPER":
            taper = ""
            index += 1
        elif index < count and words[index] == "TAPERRULE":
            taper = words[index + 1]
            index += 2
        if index < count and words[index] == "STYLE":
            raise EcoError("%s: STYLE in regular wiring cannot be held" % where)
        previous = None
        joined = False
        while index < count and words[index] != "NEW":
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3) or previous is None and "*" in values[:2]:
                    raise EcoError("%s: cannot read the point %s" % (where, " ".join(words[index:close + 1])))
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                point = (x, y, int(values[2]) if len(values) == 3 else None)
                if joined:
                    elements.append(("wire", layer, taper, previous, point))
                previous = point
                joined = True
                index = close + 1
            elif word == "RECT":
                if previous is None or words[index + 1] != "(" or words[index + 6] != ")":
                    raise EcoError("%s: cannot read a RECT patch" % where)
                box = tuple(int(value) for value in words[index + 2:index + 6])
                elements.append(("rect", layer, previous, box))
                index += 7
            elif word in ("MASK", "VIRTUAL"):
                raise EcoError("%s: %s in regular wiring cannot be held" % (where, word))
            else:
                if previous is None:
                    raise EcoError("%s: via %s has no point" % (where, word))
                orient = None
                if index + 1 < count and words[index + 1] in ORIENTS:
                    orient = words[index + 1]
                elements.append(("via", layer, word, orient, previous))
                layer = None
                index += 2 if orient else 1
                previous = (previous[0], previous[1], None)
                joined = True
        index += 1
    return elements


class Widths:
    """Wire widths and end extensions of regular wiring, from the LEF and the net's rule."""

    def __init__(self, technology, def_rules):
        self.technology = technology
        self.rules = dict(technology.rules)
        self.rules.update(def_rules)

    def of(self, layer, rule):
        width = self.technology.width(layer)
        extension = self.technology.layers[layer]["extension"]
        if rule:
            if rule not in self.rules:
                raise EcoError("non-default rule %s is defined in neither the DEF nor the LEF" % rule)
            entry = self.rules[rule].get(layer, {})
            width = entry.get("width", width)
            extension = entry.get("extension")
        # An odd width puts the edges of a special wire, drawn about its centre line, off the grid.
        if width % 2:
            raise EcoError("layer %s has an odd wire width (%d), which special wiring cannot hold" % (layer, width))
        if extension is None:
            extension = width // 2
        return width, extension


def wire_box(width, extension, start, end, where):
    """The rectangle that a regular wire segment covers, ends extended."""
    (x1, y1, e1), (x2, y2, e2) = start, end
    e1 = extension if e1 is None else e1
    e2 = extension if e2 is None else e2
    half = width // 2
    if y1 == y2 and x1 != x2:
        (low, low_ext), (high, high_ext) = sorted([(x1, e1), (x2, e2)])
        return (low - low_ext, y1 - half, high + high_ext, y1 + half)
    if x1 == x2 and y1 != y2:
        (low, low_ext), (high, high_ext) = sorted([(y1, e1), (y2, e2)])
        return (x1 - half, low - low_ext, x1 + half, high + high_ext)
    if (x1, y1) == (x2, y2) and e1 == e2 == extension:
        return (x1 - half, y1 - half, x1 + half, y1 + half)
    raise EcoError("%s: the segment (%d %d) (%d %d) is neither straight nor a point" % (where, x1, y1, x2, y2))


def geometry(net, technology, widths, layers_of_via, where):
    """Every element of a regular net's wiring with its layer and rectangle, vias by name and place."""
    rule = net.option("NONDEFAULTRULE")
    rule = rule[0] if rule else None
    result = []
    for option in net.wiring():
        if option[0] == "NOSHIELD":
            raise EcoError("%s: NOSHIELD wiring cannot be held" % where)
        layer_now = None
        for element in regular_elements(net.option_words(option), where):
            if element[0] == "wire":
                _, layer, taper, start, end = element
                layer = layer or layer_now
                width, extension = widths.of(layer, rule if taper is None else taper)
                across = start[1] == end[1]
                result.append((option[0], "wire", layer, (width, across),
                               wire_box(width, extension, start, end, where)))
                layer_now = layer
            elif element[0] == "rect":
                _, layer, (x, y, _), (dx1, dy1, dx2, dy2) = element
                layer = layer or layer_now
                result.append((option[0], "rect", layer, None,
                               (x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2))))
            else:
                _, layer, via, orient, (x, y, _) = element
                layer = layer or layer_now
                if via not in layers_of_via:
                    raise EcoError("%s: via %s is defined in neither the DEF nor the LEF" % (where, via))
                others = sorted(name for name in layers_of_via[via] - {layer}
                                if technology.layers.get(name, {}).get("type") == "ROUTING")
                if layer not in layers_of_via[via] or len(others) != 1:
                    raise EcoError("%s: via %s does not join %s to one other layer" % (where, via, layer))
                result.append((option[0], "via", layer, via, (x, y, orient)))
                layer_now = others[0]
    return result


def special_text(net, shapes):
    """The net as a special net, each wire given its width and its ends drawn out as the regular wire's."""
    connections = net.text[net.words[1][1]:net.words[net.connections_end][1]].rstrip()
    lines = ["    - " + connections]
    use = net.option("USE")
    if use:
        lines[0] += " + USE " + " ".join(use)
    for keyword in sorted({shape[0] for shape in shapes}, key=["ROUTED", "FIXED", "COVER"].index):
        paths = []
        rects = []
        for shape in shapes:
            if shape[0] != keyword:
                continue
            _, kind, layer, detail, box = shape
            if kind == "wire":
                x1, y1, x2, y2 = box
                width, across = detail
                if across:
                    middle = (y1 + y2) // 2
                    paths.append("%s %d ( %d %d ) ( %d %d )" % (layer, width, x1, middle, x2, middle))
                else:
                    middle = (x1 + x2) // 2
                    paths.append("%s %d ( %d %d ) ( %d %d )" % (layer, width, middle, y1, middle, y2))
            elif kind == "via":
                x, y, orient = box
                paths.append("%s 0 ( %d %d ) %s%s" % (layer, x, y, detail, " " + orient if orient else ""))
            else:
                rects.append("+ RECT %s ( %d %d ) ( %d %d )" % ((layer,) + box))
        if paths:
            lines.append("      + %s %s" % (keyword, paths[0]))
            lines.extend("      NEW " + path for path in paths[1:])
        lines.extend("      " + rect for rect in rects)
    return "\n".join(lines) + " ;"


def replace_spans(text, changes):
    """The text with each (start, end, new text) put in, the spans in order and apart."""
    pieces = []
    position = 0
    for start, end, new in sorted(changes):
        if start < position:
            raise EcoError("internal: overlapping edits")
        pieces.append(text[position:start])
        pieces.append(new)
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def set_count(text, name, bounds, count):
    header = text[bounds[0]:bounds[1]]
    return re.sub(r"(%s )\d+( ;)" % name, lambda match: "%s%d%s" % (match.group(1), count, match.group(2)), header)


# hold

def hold(arguments):
    layout = Layout(arguments.def_file)
    technology = Technology(arguments.lef, layout.dbu)
    names = read_names(arguments.nets)
    widths = Widths(technology, layout.rules())
    layers_of_via = via_layers(technology, layout.via_definitions())

    missing = [name for name in names if name not in layout.nets]
    if missing:
        raise EcoError("%d listed nets are not in the NETS of %s, such as %s"
                       % (len(missing), layout.path, ", ".join(missing[:3])))
    listed = set(names)

    changes = []
    held = []
    counts = Counter()
    kept_bare = 0
    for name, start, end in layout.blocks["NETS"]:
        text = layout.text[start:end]
        if name in listed:
            net = Net(text, layout.path)
            changes.append((start, end + 1, net.stripped() + "\n"))
            continue
        if not re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text):
            kept_bare += 1
            continue
        net = Net(text, layout.path)
        if not net.wiring():
            kept_bare += 1
            continue
        unknown = [option[0] for option in net.options if option[0] not in WIRING | {"USE", "NONDEFAULTRULE"}]
        if unknown:
            raise EcoError("%s: net %s has the option %s, which a special net cannot hold"
                           % (layout.path, name, unknown[0]))
        shapes = geometry(net, technology, widths, layers_of_via, "net %s of %s" % (name, layout.path))
        counts.update(shape[1] for shape in shapes)
        held.append(special_text(net, shapes))
        changes.append((start, end + 1, ""))

    nets_bounds = layout.bounds["NETS"]
    remaining = len(layout.blocks["NETS"]) - len(held)
    changes.append((nets_bounds[0], nets_bounds[1], set_count(layout.text, "NETS", nets_bounds, remaining)))
    special = layout.bounds["SPECIALNETS"]
    total = len(layout.blocks["SPECIALNETS"]) + len(held)
    added = "".join(text + "\n" for text in held)
    if special is None:
        changes.append((nets_bounds[0], nets_bounds[0], "SPECIALNETS %d ;\n%sEND SPECIALNETS\n" % (total, added)))
    else:
        changes.append((special[0], special[1], set_count(layout.text, "SPECIALNETS", special, total)))
        changes.append((special[2], special[2], added))
    with open(arguments.out, "w") as handle:
        handle.write(replace_spans(layout.text, changes))
    print("hold: %d nets held as special nets (%d wires, %d vias, %d patches), %d nets to route, "
          "%d nets without wiring left as they are"
          % (len(held), counts["wire"], counts["via"], counts["rect"], len(names), kept_bare))


# splice

def splice(arguments):
    original = Layout(arguments.def_file)
    routed = Layout(arguments.routed)
    technology = Technology(arguments.lef, original.dbu)
    names = read_names(arguments.nets)

    changes = []
    used_vias = set()
    for name in names:
        if name not in original.nets:
            raise EcoError("net %s is not in the NETS of %s" % (name, original.path))
        if name not in routed.nets:
            raise EcoError("net %s is not in the NETS of %s" % (name, routed.path))
        before = Net(original.block(name), original.path)
        after = Net(routed.block(name), routed.path)
        if before.pins() != after.pins():
            raise EcoError("net %s joins other pins in %s than in %s" % (name, routed.path, original.path))
        if not after.wiring():
            # A net left with its driver alone, once its loads have moved, needs none.
            if len(before.pins()) <= 1:
                continue
            raise EcoError("net %s has no wiring in %s" % (name, routed.path))
        head, _, _, tail = before.split()
        _, separator, wiring, _ = after.split()
        start, end = original.nets[name]
        changes.append((start, end, head + separator + wiring + tail.lstrip()))
        for option in after.wiring():
            for element in regular_elements(after.option_words(option), "net %s of %s" % (name, routed.path)):
                if element[0] == "via":
                    used_vias.add(element[2])

    known = original.via_definitions()
    offered = routed.via_definitions()
    copied = []
    for via in sorted(used_vias):
        if via in known:
            if via in offered and offered[via].split() != known[via].split():
                raise EcoError("via %s is defined differently in %s and %s" % (via, original.path, routed.path))
        elif via in offered:
            copied.append(offered[via])
        elif via not in technology.vias:
            raise EcoError("via %s is defined in neither DEF nor the LEF" % via)
    if copied:
        bounds = original.bounds["VIAS"]
        added = "".join(text + "\n" for text in copied)
        if bounds is None:
            anchor = section(original.text, "COMPONENTS") or original.bounds["NETS"]
            changes.append((anchor[0], anchor[0], "VIAS %d ;\n%sEND VIAS\n" % (len(copied), added)))
        else:
            count = len(original.blocks["VIAS"]) + len(copied)
            changes.append((bounds[0], bounds[1], set_count(original.text, "VIAS", bounds, count)))
            changes.append((bounds[2], bounds[2], added))
    with open(arguments.out, "w") as handle:
        handle.write(replace_spans(original.text, changes))
    print("splice: wiring of %d nets taken from %s, %d via definitions added"
          % (len(names), routed.path, len(copied)))


# compare

def pieces(words):
    """A statement's words cut at each NEW and each option, to key the shapes they draw."""
    cuts = []
    current = []
    depth = 0
    for index, word in enumerate(words):
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        if depth == 0 and (word == "NEW" or word == "+" and words[index + 1] not in ("SHAPE", "STYLE", "MASK")):
            if current:
                cuts.append(current)
            current = []
        current.append(word)
    if current:
        cuts.append(current)
    return cuts


def frozen_shapes(layout, frozen, frozen_vias):
    """Every piece of wiring, special or regular, and every pin that draws on a frozen layer."""
    names = sorted(frozen | frozen_vias, key=len, reverse=True)
    pattern = re.compile(r"(?<!\S)(%s)(?!\S)" % "|".join(re.escape(name) for name in names))
    shapes = Counter()
    for section_name in ("SPECIALNETS", "NETS", "PINS"):
        for name, start, end in layout.blocks[section_name]:
            text = layout.text[start:end]
            if not pattern.search(text):
                continue
            words = text.split()[:-1]
            if section_name == "PINS":
                shapes[(section_name, name, "", " ".join(words))] += 1
                continue
            rule = ""
            if "NONDEFAULTRULE" in words:
                rule = words[words.index("NONDEFAULTRULE") + 1]
            for piece in pieces(words[2:]):
                if any(word in frozen or word in frozen_vias for word in piece):
                    shapes[(section_name, name, rule, " ".join(piece))] += 1
    return shapes


def compare(arguments):
    start = Layout(arguments.start)
    final = Layout(arguments.final)
    technology = Technology(arguments.lef, start.dbu)
    names = set(read_names(arguments.nets))
    removed = set(read_names(arguments.removed)) if arguments.removed else set()
    frozen = set(arguments.frozen_layers.split(","))
    failed = 0

    # nets left alone
    changed = []
    for section_name in ("NETS", "SPECIALNETS"):
        before = {name: start.text[s:e] for name, s, e in start.blocks[section_name]}
        after = {name: final.text[s:e] for name, s, e in final.blocks[section_name]}
        for name in sorted(set(before) | set(after)):
            if name in names and section_name == "NETS":
                continue
            if name in removed and section_name == "NETS":
                if name in after or name not in before:
                    changed.append("%s %s (listed as removed)" % (section_name, name))
                continue
            if before.get(name) != after.get(name):
                changed.append("%s %s" % (section_name, name))
    held = len(start.blocks["NETS"]) + len(start.blocks["SPECIALNETS"]) - len(names & set(start.nets))
    print("%s %d nets not listed, %d differ from %s in any byte%s" % (
        "FAIL" if changed else "PASS", held, len(changed), start.path,
        ", such as " + ", ".join(changed[:3]) if changed else ""))
    failed += bool(changed)

    missing = sorted(name for name in names if name not in final.nets)
    if missing:
        print("FAIL %d listed nets are not in the NETS of %s, such as %s" % (
            len(missing), final.path, ", ".join(missing[:3])))
        failed += 1

    # frozen layers
    before_vias = start.via_definitions()
    after_vias = final.via_definitions()
    redefined = sorted(name for name in before_vias
                       if name not in after_vias or before_vias[name].split() != after_vias[name].split())
    print("%s %d via definitions of %s kept, %d changed or gone%s" % (
        "FAIL" if redefined else "PASS", len(before_vias), start.path, len(redefined),
        ", such as " + ", ".join(redefined[:3]) if redefined else ""))
    failed += bool(redefined)

    frozen_vias = set()
    for layout in (start, final):
        for via, layers in via_layers(technology, layout.via_definitions()).items():
            if layers & frozen:
                frozen_vias.add(via)
    before = frozen_shapes(start, frozen, frozen_vias)
    after = frozen_shapes(final, frozen, frozen_vias)
    lost = before - after
    gained = after - before
    examples = [("%s %s" % (key[1], key[3]))[:100] for key in list(lost)[:2] + list(gained)[:2]]
    print("%s %d pieces of %s wiring and pins, %d gone and %d new%s" % (
        "FAIL" if lost or gained else "PASS", sum(before.values()), "/".join(arguments.frozen_layers.split(",")),
        sum(lost.values()), sum(gained.values()), ", such as " + "; ".join(examples) if examples else ""))
    failed += bool(lost or gained)

    # the rest, for information, or judged for a metal-only change
    for section_name in ("COMPONENTS", "PINS"):
        bounds_before, bounds_after = start.bounds[section_name], final.bounds[section_name]
        same = (bounds_before and bounds_after and
                start.text[bounds_before[0]:bounds_before[3]] == final.text[bounds_after[0]:bounds_after[3]])
        if arguments.metal_only:
            print("%s %s %s" % ("PASS" if same else "FAIL", section_name, "the same" if same else "differ"))
            failed += not same
        else:
            print("NOTE %s %s" % (section_name, "the same" if same else "differ (not judged here)"))

    if failed:
        print("compare: FAIL")
        return 1
    print("compare: PASS")
    return 0


# connect

def transform_box(box, orient, origin, size=None):
    """A rectangle of a cell or pin placed at origin with orient; a cell's box is first
    mapped by its size so that its outline starts at the origin."""
    a, b, c, d = ORIENT_MAPS[orient]
    x1, y1, x2, y2 = box
    xs = [a * x + b * y for x, y in ((x1, y1), (x2, y2))]
    ys = [c * x + d * y for x, y in ((x1, y1), (x2, y2))]
    shift_x, shift_y = origin
    if size is not None:
        width, height = size
        corners = [(a * x + b * y, c * x + d * y) for x, y in ((0, 0), (width, height))]
        shift_x -= min(point[0] for point in corners)
        shift_y -= min(point[1] for point in corners)
    return (min(xs) + shift_x, min(ys) + shift_y, max(xs) + shift_x, max(ys) + shift_y)


def placements(layout):
    found = {}
    for name, start, end in layout.blocks["COMPONENTS"]:
        words = layout.text[start:end].split()
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                found[name] = (words[2], (int(words[index + 2]), int(words[index + 3])), words[index + 5])
                break
    return found


def port_shapes(layout, name):
    bounds = [entry for entry in layout.blocks["PINS"] if entry[0] == name]
    shapes = []
    for _, start, end in bounds:
        words = layout.text[start:end].split()
        ports = []
        current = {"shapes": [], "place": None}
        index = 0
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "PORT":
                if current["shapes"] or current["place"]:
                    ports.append(current)
                current = {"shapes": [], "place": None}
            elif words[index] == "+" and words[index + 1] == "LAYER":
                at = words.index("(", index)
                x1, y1 = int(words[at + 1]), int(words[at + 2])
                x2, y2 = int(words[at + 5]), int(words[at + 6])
                current["shapes"].append((words[index + 2], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                current["place"] = ((int(words[index + 3]), int(words[index + 4])), words[index + 6])
            elif words[index] == "+" and words[index + 1] in ("POLYGON", "VIA"):
                raise EcoError("pin %s has a %s, which cannot be read here" % (name, words[index + 1]))
            index += 1
        ports.append(current)
        for port in ports:
            if port["place"] is None:
                continue
            origin, orient = port["place"]
            for layer, box in port["shapes"]:
                shapes.append((layer, transform_box(box, orient, origin)))
    return shapes


def via_shapes(name, x, y, orient, technology, definitions, where):
    """The metal and cut rectangles of a via placed at (x, y)."""
    if orient not in (None, "N"):
        raise EcoError("%s: via %s is rotated, which cannot be read here" % (where, name))
    if name in definitions:
        words = definitions[name].split()
        shapes = []
        if "VIARULE" in words:
            values = {}
            index = 2
            while index < len(words):
                if words[index] == "+":
                    key = words[index + 1]
                    at = index + 2
                    items = []
                    while at < len(words) and words[at] not in ("+", ";"):
                        items.append(words[at])
                        at += 1
                    values[key] = items
                    index = at
                else:
                    index += 1
            if "PATTERN" in values:
                raise EcoError("%s: via %s has a cut pattern, which cannot be read here" % (where, name))
            cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
            bottom, cut, top = values["LAYERS"]
            space_x, space_y = (int(value) for value in values["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
            rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            x0, y0 = x + origin_x - width // 2, y + origin_y - height // 2
            shapes.append((cut, (x0, y0, x0 + width, y0 + height)))
            shapes.append((bottom, (x0 - bottom_x + offsets[0], y0 - bottom_y + offsets[1],
                                    x0 + width + bottom_x + offsets[0], y0 + height + bottom_y + offsets[1])))
            shapes.append((top, (x0 - top_x + offsets[2], y0 - top_y + offsets[3],
                                 x0 + width + top_x + offsets[2], y0 + height + top_y + offsets[3])))
            return shapes
        for found in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definitions[name]):
            layer = found.group(1)
            x1, y1, x2, y2 = (int(value) for value in found.groups()[1:])
            shapes.append((layer, (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))))
        if not shapes:
            raise EcoError("%s: cannot read the definition of via %s" % (where, name))
        return shapes
    if name in technology.vias:
        return [(layer, (x + x1, y + y1, x + x2, y + y2)) for layer, x1, y1, x2, y2 in technology.vias[name]]
    raise EcoError("%s: via %s is defined in neither the DEF nor the LEF" % (where, name))


def touch(first, second):
    """Two rectangles share an edge or an area, not only a corner."""
    across = min(first[2], second[2]) - max(first[0], second[0])
    up = min(first[3], second[3]) - max(first[1], second[1])
    return across >= 0 and up >= 0 and (across > 0 or up > 0)


def groups(items):
    """Sets of item indices joined through touching rectangles on one layer, items given as lists of
    (layer, box) that are joined within themselves."""
    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = {}
    for index, shapes in enumerate(items):
        for layer, box in shapes:
            by_layer.setdefault(layer, []).append((box, index))
    for entries in by_layer.values():
        entries.sort()
        active = []
        for box, index in entries:
            active = [entry for entry in active if entry[0][2] >= box[0]]
            for other, other_index in active:
                if touch(box, other):
                    parent[root(index)] = root(other_index)
            active.append((box, index))
    joined = {}
    for index in range(len(items)):
        joined.setdefault(root(index), set()).add(index)
    return list(joined.values())


def connect(arguments):
    layout = Layout(arguments.def_file)
    technology = Technology(arguments.lef, layout.dbu)
    names = read_names(arguments.nets)
    widths = Widths(technology, layout.rules())
    definitions = layout.via_definitions()
    layers_of_via = via_layers(technology, definitions)
    cells = placements(layout)

    faults = []
    for name in names:
        if name not in layout.nets:
            faults.append("%s: not in NETS" % name)
            continue
        where = "net %s of %s" % (name, layout.path)
        net = Net(layout.block(name), layout.path)
        items = []
        terminals = []
        for instance, pin in net.pins():
            if instance == "PIN":
                shapes = port_shapes(layout, pin)
            else:
                if instance not in cells:
                    raise EcoError("%s: instance %s is not placed" % (where, instance))
                master, origin, orient = cells[instance]
                macro = technology.macros.get(master)
                if macro is None or pin not in macro["pins"]:
                    raise EcoError("%s: no LEF gives pin %s of %s" % (where, pin, master))
                ox, oy = macro["origin"]
                shapes = [(layer, transform_box((x1 + ox, y1 + oy, x2 + ox, y2 + oy), orient, origin, macro["size"]))
                          for layer, x1, y1, x2, y2 in macro["pins"][pin]]
            if not shapes:
                raise EcoError("%s: pin %s %s has no shape" % (where, instance, pin))
            terminals.append(len(items))
            items.append(shapes)
        for kind_layer in geometry(net, technology, widths, layers_of_via, where):
            _, kind, layer, detail, box = kind_layer
            if kind == "via":
                items.append(via_shapes(detail, box[0], box[1], box[2], technology, definitions, where))
            else:
                items.append([(layer, box)])
        if len(terminals) < 2:
            continue
        joined = groups(items)
        holding = [group for group in joined if group & set(terminals)]
        loose = [group for group in joined if not group & set(terminals)]
        if len(holding) > 1:
            faults.append("%s: open, its %d pins fall into %d parts" % (name, len(terminals), len(holding)))
        elif loose:
            faults.append("%s: %d pieces of wiring touch no pin" % (name, sum(len(group) for group in loose)))
    for fault in faults[:20]:
        print("FAIL %s" % fault)
    print("%s %d nets, %d open or with loose wiring" % ("FAIL" if faults else "PASS", len(names), len(faults)))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("hold", help="write the scratch DEF for the router")
    command.add_argument("--def", dest="def_file", required=True, help="the patched DEF")
    command.add_argument("--nets", required=True, help="the nets to route, one a line")
    command.add_argument("--lef", nargs="+", required=True, help="the technology LEF")
    command.add_argument("--out", required=True, help="the scratch DEF")

    command = commands.add_parser("splice", help="take the routed nets' wiring into the patched DEF")
    command.add_argument("--def", dest="def_file", required=True, help="the patched DEF")
    command.add_argument("--routed", required=True, help="the routed scratch DEF")
    command.add_argument("--nets", required=True)
    command.add_argument("--lef", nargs="+", required=True, help="the technology LEF")
    command.add_argument("--out", required=True, help="the final DEF")

    command = commands.add_parser("compare", help="hold the final DEF to the start DEF")
    command.add_argument("--start", required=True, help="the DEF that the ECO starts from")
    command.add_argument("--final", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--lef", nargs="+", required=True, help="the technology LEF")
    command.add_argument("--frozen-layers", default="M8,V8,M9", help="layers whose shapes must not change")
    command.add_argument("--removed", help="nets that the change deletes, one a line")
    command.add_argument("--metal-only", action="store_true",
                         help="fail unless COMPONENTS and PINS are the same, byte for byte")

    command = commands.add_parser("connect", help="look for opens on the listed nets")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")

    arguments = parser.parse_args()
    try:
        if arguments.command == "hold":
            hold(arguments)
            return 0
        if arguments.command == "splice":
            splice(arguments)
            return 0
        if arguments.command == "compare":
            return compare(arguments)
        return connect(arguments)
    except EcoError as error:
        print("eco route: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
