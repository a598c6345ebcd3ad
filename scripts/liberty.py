"""A small Liberty reader with table lookup, which raises LibertyError on anything it cannot read."""

import bisect
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[\w.+\-\[\]!\'&|*^~/$]+|[(){}:;,]|(\S)')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        # where each complex attribute's parenthesized list stands in the text, as (start, end)
        self.spans = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    """(token, line, start, end) for each token. Comments and line continuations are blanked at their own
    length, so that start and end stay offsets into the text as read."""
    text = re.sub(r"/\*.*?\*/", lambda found: re.sub(r"[^\n]", " ", found.group(0)), text, flags=re.DOTALL)
    text = text.replace("\\\n", " \n")
    line = 1
    position = 0
    for found in TOKEN.finditer(text):
        line += text.count("\n", position, found.start())
        position = found.start()
        if found.group(1):
            raise LibertyError("%s:%d: unread character %r" % (path, line, found.group(1)))
        token = found.group(0)
        yield (token[1:-1] if token.startswith('"') else token), line, found.start(), found.end()


def read(path):
    """The file's top group (the library)."""
    with open(path) as handle:
        return parse(handle.read(), path)


def parse(text, path):
    """The top group of a library given as text. Spans count in that text."""
    stream = list(tokens(text, path))
    top, position = parse_statement(stream, 0, path)
    if not isinstance(top, Group) or position != len(stream):
        raise LibertyError("%s: not one library group" % path)
    return top


def expect(stream, position, token, path):
    if position >= len(stream) or stream[position][0] != token:
        where = stream[position][1] if position < len(stream) else "end"
        raise LibertyError("%s:%s: expected %r" % (path, where, token))
    return position + 1


def parse_statement(stream, position, path):
    if position + 1 >= len(stream):
        raise LibertyError("%s: the file ends inside a statement" % path)
    name = stream[position][0]
    if stream[position + 1][0] == ":":
        position += 2
        words = []
        while position < len(stream) and stream[position][0] != ";":
            words.append(stream[position][0])
            position += 1
        return (name, " ".join(words)), expect(stream, position, ";", path)
    opening = stream[position + 1][2] if stream[position + 1][0] == "(" else None
    position = expect(stream, position + 1, "(", path)
    args = []
    while position < len(stream) and stream[position][0] != ")":
        if stream[position][0] != ",":
            args.append(stream[position][0])
        position += 1
    closing = stream[position][3] if position < len(stream) else None
    position = expect(stream, position, ")", path)
    if position < len(stream) and stream[position][0] == ";":
        return (name, args, (opening, closing)), position + 1
    position = expect(stream, position, "{", path)
    group = Group(name, args)
    while position < len(stream) and stream[position][0] != "}":
        item, position = parse_statement(stream, position, path)
        if isinstance(item, Group):
            group.groups.append(item)
        elif isinstance(item[1], list):
            group.complex[item[0]] = item[1]
            group.spans[item[0]] = item[2]
        else:
            group.attributes[item[0]] = item[1]
    return group, expect(stream, position, "}", path)


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


def lookup(library, table, point):
    """The table's value at point, a dict of template variables, by linear interpolation."""
    if not hasattr(library, "templates"):
        library.templates = {group.args[0]: group for group in library.groups if group.kind.endswith("_template")}
    templates = library.templates
    name = table.args[0] if table.args else "scalar"
    if name == "scalar":
        return numbers(table.complex["values"][0])[0]
    if name not in templates:
        raise LibertyError("table %s uses the unknown template %s" % (table.kind, name))
    template = templates[name]
    variables = [template.attributes[key] for key in ("variable_1", "variable_2", "variable_3")
                 if key in template.attributes]
    if len(variables) > 2 or any(variable not in point for variable in variables):
        raise LibertyError("cannot look up %s over %s" % (table.kind, ", ".join(variables)))
    indices = [numbers((table.complex.get(key) or template.complex[key])[0])
               for key in ("index_1", "index_2")[:len(variables)]]
    rows = [numbers(row) for row in table.complex["values"]]
    if len(variables) == 1:
        rows = [[value] for value in rows[0]] if len(rows) == 1 else rows
        return interpolate(indices[0], [row[0] for row in rows], point[variables[0]])
    column = [interpolate(indices[1], row, point[variables[1]]) for row in rows]
    return interpolate(indices[0], column, point[variables[0]])


def interpolate(index, values, at):
    if len(index) != len(values):
        raise LibertyError("a table row has %d values for %d indices" % (len(values), len(index)))
    if len(index) == 1:
        return values[0]
    right = min(max(bisect.bisect_left(index, at), 1), len(index) - 1)
    left = right - 1
    return values[left] + (values[right] - values[left]) * (at - index[left]) / (index[right] - index[left])
