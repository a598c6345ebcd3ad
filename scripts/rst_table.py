"""reStructuredText list tables, and their blocks in a document between '.. begin NAME' and '.. end NAME'."""

import re


def list_table(title, header, rows, widths):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", "   :widths: %s" % " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines += ["     - %s" % cell if cell != "" else "     -" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def replace_block(path, name, text):
    """Puts text between the block's markers, and fails if the document lacks them."""
    with open(path) as handle:
        document = handle.read()
    pattern = re.compile(r"(^\.\. begin %s\n).*?(^\.\. end %s\n)" % (re.escape(name), re.escape(name)),
                         re.MULTILINE | re.DOTALL)
    if len(pattern.findall(document)) != 1:
        raise ValueError("%s has no single block '.. begin %s' to '.. end %s'" % (path, name, name))
    document = pattern.sub(lambda found: found.group(1) + "\n" + text + "\n" + found.group(2), document)
    with open(path, "w") as handle:
        handle.write(document)
