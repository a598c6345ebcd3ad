#!/usr/bin/env python3
"""Worst areas of a static drop map: the sign-off's NET.voltage.csv, binned over the die."""

import argparse
import csv
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off's ir check")
    parser.add_argument("--rail", type=float, required=True, help="the net's ideal voltage (0.7 for VDD, 0 for VSS)")
    parser.add_argument("--bin", type=float, nargs=2, default=(20.0, 14.0), metavar=("X", "Y"), help="bin size in um")
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args()

    worst = defaultdict(lambda: (-1.0, ""))
    with open(args.voltages, newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip().lower() for name in next(reader, [])]
        try:
            columns = [header.index(name) for name in ("instance", "x location", "y location", "voltage")]
        except ValueError:
            sys.exit(f"{args.voltages}: no instance, location or voltage column in {header}")
        count = 0
        for number, row in enumerate(reader, 2):
            try:
                instance, x, y, voltage = row[columns[0]], *(float(row[index]) for index in columns[1:])
            except (IndexError, ValueError):
                sys.exit(f"{args.voltages} line {number} is unread: {row}")
            drop = abs(voltage - args.rail) * 1e3
            key = (int(x // args.bin[0]), int(y // args.bin[1]))
            if drop > worst[key][0]:
                worst[key] = (drop, instance.replace("\\", ""))
            count += 1
    if not count:
        sys.exit(f"{args.voltages} holds no voltage")

    print(f"{'x (um)':>13} {'y (um)':>13} {'mV':>6}  worst instance")
    for (column, row), (drop, instance) in sorted(worst.items(), key=lambda item: -item[1][0])[:args.top]:
        x0, y0 = column * args.bin[0], row * args.bin[1]
        print(f"{x0:6.0f}-{x0 + args.bin[0]:<6.0f} {y0:6.0f}-{y0 + args.bin[1]:<6.0f} {drop:6.2f}  {instance}")


if __name__ == "__main__":
    main()
