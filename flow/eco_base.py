#!/usr/bin/env python3
"""Check that a metal-only ECO left the base layers as they were.

Both DEF files must hold the same components, each with the same master,
location and orientation. Wires, vias and nets may differ.
"""

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")


class DefError(Exception):
    pass


def components(path):
    """Map each component of a DEF file to its master, location and orientation."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise DefError(f"{path} has no COMPONENTS section")

    placed = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.fullmatch(statement)
        if not match:
            raise DefError(f"{path}: cannot read the component '{statement[:60]}'")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        if not place:
            raise DefError(f"{path}: component {name} has no placement")
        status, x, y, orient = place.groups()
        if name in placed:
            raise DefError(f"{path}: component {name} is listed twice")
        placed[name] = (master, None if x is None else (int(x), int(y)), orient)

    if len(placed) != int(section.group(1)):
        raise DefError(f"{path} lists {len(placed)} components but counts {section.group(1)}")
    return placed


def describe(component):
    if component is None:
        return "none"
    master, location, orient = component
    return f"{master} {location or 'unplaced'} {orient or ''}".rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF of the database the ECO started from")
    parser.add_argument("after", help="DEF of the database the ECO wrote")
    parser.add_argument("--shown", type=int, default=10, help="differences printed of each kind")
    args = parser.parse_args()

    try:
        before = components(args.before)
        after = components(args.after)
    except DefError as error:
        print(f"eco base layers: {error}", file=sys.stderr)
        return 1

    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    remastered = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after)
                   if before[name][0] == after[name][0] and before[name][1:] != after[name][1:])

    failures = 0
    for label, names in (("removed", removed), ("added", added), ("other master", remastered), ("moved or turned", moved)):
        failures += len(names)
        for name in names[:args.shown]:
            print(f"eco base layers: {label}: {name} {describe(before.get(name))} -> {describe(after.get(name))}")
        if len(names) > args.shown:
            print(f"eco base layers: {label}: {len(names) - args.shown} more")

    if failures:
        print(f"eco base layers: FAIL, {failures} components differ between {args.before} and {args.after}")
        return 1
    print(f"eco base layers: unchanged, {len(after)} components with the same masters, places and orientations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
