#!/usr/bin/env python3
"""Copies a Liberty view with the delays of every arc into one output pin made faster."""

import argparse
import re
import sys
from pathlib import Path


def faster_values(text, step):
    def shift(match):
        numbers = [float(number) - step for number in match.group(1).replace("\\", "").replace('"', "").split(",")]
        return '"' + ",".join(f"{max(number, 0.0):.5f}" for number in numbers) + '"'
    return re.sub(r'"([-0-9.e, ]+)"', shift, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--faster", type=float, required=True, help="ns taken off every delay")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = Path(args.lib).read_text()
    except OSError as error:
        sys.exit(f"optimistic view: {error}")
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        sys.exit(f"optimistic view: {args.lib} has no pin {args.pin}")

    # The pin's group ends where its braces close.
    depth = 0
    end = text.index("{", start)
    while True:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
    group = text[start:end]

    tables = 0

    def table(match):
        nonlocal tables
        tables += 1
        return match.group(1) + faster_values(match.group(2), args.faster)

    group = re.sub(r"(cell_(?:rise|fall)\([^)]*\)\s*\{)([^}]*)", table, group)
    if not tables:
        sys.exit(f"optimistic view: pin {args.pin} has no delay tables")
    Path(args.out).write_text(text[:start] + group + text[end:])
    print(f"optimistic view: {tables} delay tables of {args.pin} made {args.faster} ns faster in {args.out}")


if __name__ == "__main__":
    main()
