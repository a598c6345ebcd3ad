#!/usr/bin/env python3
"""Compares a built file with the sha256 checksum that a release record gives for its path."""

import argparse
import hashlib
import re
import sys
from pathlib import Path


def recorded(record, path):
    """The one checksum in the paragraph of the record that names the path."""
    sums = []
    for paragraph in re.split(r"\n\s*\n", Path(record).read_text()):
        if path in paragraph:
            sums += re.findall(r"\b[0-9a-f]{64}\b", paragraph)
    if len(sums) != 1:
        raise ValueError(f"{record} gives {len(sums)} checksums for {path}, expected one")
    return sums[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="the release record (reStructuredText)")
    parser.add_argument("--file", required=True, help="the built file, named by the path the record uses")
    args = parser.parse_args()
    try:
        expected = recorded(args.record, args.file)
        digest = hashlib.sha256(Path(args.file).read_bytes()).hexdigest()
    except (OSError, ValueError) as error:
        print(f"FAIL checksum: {error}")
        return 1
    if digest != expected:
        print(f"FAIL checksum: {args.file} is {digest}, {args.record} records {expected}")
        return 1
    print(f"PASS checksum: {args.file} is {digest}, as {args.record} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
