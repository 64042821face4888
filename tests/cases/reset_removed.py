#!/usr/bin/env python3
"""Copies one RTL file with the reset assignment of one register taken out."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--file", required=True, help="RTL file holding the register")
    parser.add_argument("--register", required=True, help="register whose reset value is removed")
    parser.add_argument("--out", required=True, help="folder of the copy")
    args = parser.parse_args()

    source = Path(args.file)
    lines = source.read_text().splitlines(keepends=True)
    pattern = re.compile(rf"^\s*{re.escape(args.register)}\s*<=\s*(1'b0|'0)\s*;")
    hits = [index for index, line in enumerate(lines) if pattern.match(line)]
    if len(hits) != 1:
        sys.exit(f"reset_removed: {source} has {len(hits)} reset assignments of {args.register}, not one")

    # The first clear of the register sits in its reset branch.
    if "rst_n" not in "".join(lines[max(0, hits[0] - 8):hits[0]]):
        sys.exit(f"reset_removed: line {hits[0] + 1} of {source} is not in a reset branch")
    del lines[hits[0]]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / source.name).write_text("".join(lines))
    print(f"reset_removed: {out / source.name} without the reset of {args.register} (line {hits[0] + 1})")


if __name__ == "__main__":
    main()
