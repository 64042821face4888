#!/usr/bin/env python3
"""Blocks a partition's signal layers in its LEF view and opens the layers above them."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--blocked", nargs="+", required=True, help="layers that the top may not use over the block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = Path(args.lef).read_text()
    except OSError as error:
        sys.exit(f"abstract: {error}")

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, flags=re.MULTILINE)
    obstruction = re.search(r"^  OBS\n.*?^  END\n", text, flags=re.MULTILINE | re.DOTALL)
    if not size or not obstruction:
        sys.exit(f"abstract: {args.lef} has no SIZE or no OBS section")
    width, height = size.groups()

    # The block's own wires end at its top signal layer, so every layer up to it
    # is closed over the whole outline. Layers above stay open for the top's
    # wires, and the supply straps there are pins of the view.
    lines = ["  OBS"]
    for layer in args.blocked:
        lines += [f"    LAYER {layer} ;", f"     RECT  0 0 {width} {height} ;"]
    lines.append("  END\n")
    text = text[:obstruction.start()] + "\n".join(lines) + text[obstruction.end():]

    # Mirrored copies are placed in the top.
    text = re.sub(r"^(\s*SIZE .*;\n)", r"\1  SYMMETRY X Y ;\n", text, count=1, flags=re.MULTILINE)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
