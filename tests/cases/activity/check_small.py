#!/usr/bin/env python3
import json
import sys

# Edges after the release at 15000 ps: 18695, 27390, 36085, 44780 and 53475.
# A value that changes and returns within one step or between two edges is no
# change, and a change between edges counts at the next edge.
measured = json.load(open(sys.argv[1]))
found = {(row["path"], row["element"]): (row["changes"], row["edges"]) for row in measured["results"]}
wrong = 0
with open(sys.argv[2]) as table:
    next(table)
    for line in table:
        path, element, changes, edges = line.rstrip("\n").split("\t")
        got = found.pop((path, element), None)
        if got != (int(changes), int(edges)):
            print(f"check_small: {path}{element} gave {got}, expected ({changes}, {edges})")
            wrong += 1
for path, element in found:
    print(f"check_small: {path}{element} is not expected")
    wrong += 1
if wrong:
    sys.exit(1)
print(f"check_small: {len(measured['results'])} counts as expected")
