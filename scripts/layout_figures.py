#!/usr/bin/env python3
"""Clock insertion and skew, and the scan chains, of a layout, as tables for the integration notes."""

import argparse
import re
import sys

from rst_table import list_table, replace_block

CORNERS = {"slow": "SS", "fast": "FF"}


def read_clock(path):
    """{corner: {figure: (value, where)}} from the flow's clock report."""
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            found = re.fullmatch(r"(\w+) (insertion_ps|earliest_ps|skew_ps) (-?[\d.]+) (at|over) (.+)", line.strip())
            if not found or found.group(1) not in CORNERS:
                raise ValueError("%s:%d: unread line: %s" % (path, number, line.strip()))
            figures.setdefault(found.group(1), {})[found.group(2)] = (float(found.group(3)), found.group(5))
    for corner in CORNERS:
        for figure in ("insertion_ps", "earliest_ps", "skew_ps"):
            if figure not in figures.get(corner, {}):
                raise ValueError("%s gives no %s at %s" % (path, figure, corner))
    return figures


def read_chains(path):
    """[(chain, clock, length, inverted)] from the stitch record."""
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            found = re.fullmatch(r"(\d+) (\w+) (\d+) ([01]) \S+ \S+", line.strip())
            if not found:
                raise ValueError("%s:%d: unread line: %s" % (path, number, line.strip()))
            chains.append((int(found.group(1)), found.group(2), int(found.group(3)), found.group(4) == "1"))
    if not chains:
        raise ValueError("%s lists no chain" % path)
    return sorted(chains)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock", required=True, help="the flow's final clock report")
    parser.add_argument("--chains", required=True, help="the stitch record of the chains")
    parser.add_argument("--run", default="this build", help="the run the figures come from, for the table titles")
    parser.add_argument("--update", help="document whose clock_table and scan_table blocks are rewritten")
    args = parser.parse_args()

    try:
        clock = read_clock(args.clock)
        chains = read_chains(args.chains)
    except (OSError, ValueError) as error:
        sys.exit("FAIL: %s" % error)

    rows = []
    for corner, name in CORNERS.items():
        figures = clock[corner]
        rows.append([name, "%.1f" % figures["insertion_ps"][0], "%.1f" % figures["earliest_ps"][0],
                     "%.1f over %s" % (figures["skew_ps"][0], re.sub(r"\d{4,}", lambda found: "{:,}".format(
                         int(found.group(0))), figures["skew_ps"][1]))])
    clock_text = list_table("Insertion of clk from u_phy/clk_out (ps), %s" % args.run,
                            ["Corner", "Latest sink", "Earliest sink", "Skew"], rows, [12, 20, 20, 48])

    groups = {}
    for chain, clock_name, length, inverted in chains:
        groups.setdefault((clock_name, length, inverted), []).append(chain)
    rows = []
    for (clock_name, length, inverted), members in sorted(groups.items(), key=lambda item: item[1][0]):
        ports = ", ".join("%d" % chain for chain in members)
        if len(members) > 2 and members == list(range(members[0], members[-1] + 1)):
            ports = "%d to %d" % (members[0], members[-1])
        rows.append([ports, clock_name, "{:,}".format(length), "inverted" if inverted else "as shifted in"])
    scan_text = list_table("Scan chains, %s" % args.run,
                           ["Chains (scan_in and scan_out bit)", "Clock", "Flops", "scan_out shows scan_in"],
                           rows, [40, 12, 14, 34])

    print(clock_text)
    print(scan_text)
    if args.update:
        replace_block(args.update, "clock_table", clock_text)
        replace_block(args.update, "scan_table", scan_text)
        print("updated %s" % args.update)


if __name__ == "__main__":
    main()
