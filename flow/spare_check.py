"""Holds the spare cells of a layout to the masters, places and status of the spare stage."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--stage", required=True)
    args = parser.parse_args()

    expected = {}
    for group in json.loads(Path(args.spares).read_text())["groups"]:
        for cell in group["cells"]:
            expected[cell["name"]] = cell
    if not expected:
        sys.exit(f"spare check: {args.spares} lists no spare cells")

    found = {}
    for number, line in enumerate(Path(args.cells).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 7:
            sys.exit(f"spare check: {args.cells}:{number} cannot be read: {line}")
        name, master, x, y, orient, status, dont_touch = words
        found[name] = {"master": master, "x": float(x), "y": float(y), "orient": orient,
                       "status": status, "dont_touch": dont_touch == "1"}

    faults = []
    for name, cell in sorted(expected.items()):
        if name not in found:
            faults.append(f"{name} is missing")
            continue
        held = found[name]
        if held["master"] != cell["master"]:
            faults.append(f"{name} is {held['master']}, not {cell['master']}")
        if abs(held["x"] - cell["x"]) > 0.0005 or abs(held["y"] - cell["y"]) > 0.0005:
            faults.append(f"{name} stands at ({held['x']:.3f}, {held['y']:.3f}), not ({cell['x']:.3f}, {cell['y']:.3f})")
        if held["orient"] != cell["orient"]:
            faults.append(f"{name} is turned {held['orient']}, not {cell['orient']}")
        if held["status"] != "LOCKED":
            faults.append(f"{name} is {held['status']}, not LOCKED")
        # Registers are left free of dont_touch for the scan stitch.
        if not cell["name"].split("_")[-1].startswith("reg") and not held["dont_touch"]:
            faults.append(f"{name} has lost dont_touch")
    for name in sorted(set(found) - set(expected)):
        faults.append(f"{name} was not placed by the spare stage")

    for fault in faults:
        print(f"spare check: {args.stage}: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"spare check: {args.stage} {verdict}, {len(expected)} spare cells, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
