#!/usr/bin/env python3
"""Holds a metal-only ECO to its start: every signal net's wiring and every cell the same, supply nets named."""

import argparse
import re
import sys


class NetsError(Exception):
    pass


def section(text, name, path):
    found = re.search(r"^%s \d+ ;\n(.*?)^END %s$" % (name, name), text, re.M | re.S)
    if not found:
        raise NetsError("%s has no %s section" % (path, name))
    blocks = {}
    for block in re.split(r"\n(?=\s*- )", found.group(1)):
        block = block.strip()
        if not block:
            continue
        match = re.match(r"- (\S+)", block)
        if not match:
            raise NetsError("cannot read this entry of %s in %s: %s" % (name, path, block[:80]))
        blocks[match.group(1)] = block
    return blocks


def compare(start, final):
    differ = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        before, after = start[name], final[name]
        differ[name] = sorted(key for key in set(before) | set(after) if before.get(key) != after.get(key))
    return differ


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the DEF that the ECO starts from")
    parser.add_argument("--final", required=True, help="the ECO's DEF")
    parser.add_argument("--supply", nargs="+", default=["VDD", "VSS"], help="nets that the ECO may rewrite")
    arguments = parser.parse_args()

    try:
        layouts = []
        for path in (arguments.start, arguments.final):
            with open(path) as handle:
                text = handle.read()
            layouts.append({name: section(text, name, path) for name in ("COMPONENTS", "NETS", "SPECIALNETS")})
    except (OSError, NetsError) as error:
        sys.exit("eco nets: %s" % error)

    differ = compare(*layouts)
    failed = 0
    print("%s %d cells, %d changed" % ("PASS" if not differ["COMPONENTS"] else "FAIL",
                                       len(layouts[1]["COMPONENTS"]), len(differ["COMPONENTS"])))
    failed += bool(differ["COMPONENTS"])
    print("%s %d signal nets, %d with changed wiring%s" % (
        "PASS" if not differ["NETS"] else "FAIL", len(layouts[1]["NETS"]), len(differ["NETS"]),
        ", such as %s" % ", ".join(differ["NETS"][:3]) if differ["NETS"] else ""))
    failed += bool(differ["NETS"])
    others = [name for name in differ["SPECIALNETS"] if name not in arguments.supply]
    print("%s supply nets rewritten: %s%s" % ("PASS" if not others else "FAIL", ", ".join(differ["SPECIALNETS"]) or "none",
                                              "; not supply nets: %s" % ", ".join(others) if others else ""))
    failed += bool(others)
    print("eco nets: %s, %d items failed" % ("FAIL" if failed else "PASS", failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
