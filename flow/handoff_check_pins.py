#!/usr/bin/env python3
"""Checks a LEF abstract's pins against the labels of the level's GDS."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def read_pins(path):
    """{pin: [(layer, (x1, y1, x2, y2)), ...]} in microns, from the PORT shapes of each PIN."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"pins: {error}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, flags=re.MULTILINE | re.DOTALL):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, tuple(float(word) for word in words[1:5])))
        pins[match.group(1)] = shapes
    if not pins:
        sys.exit(f"pins: {path} has no PIN")
    return pins


def label_layers(path):
    """{(gds layer, datatype): LEF layer} of the NAME lines of a layer map."""
    layers = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"pins: {error}")
    for line in lines:
        words = line.split()
        if len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            layers[(int(words[2]), int(words[3]))] = words[1][:-len("/PIN")]
    if not layers:
        sys.exit(f"pins: {path} maps no pin label layer")
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="layer map whose NAME lines give the label layers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = read_pins(args.lef)
    layers = label_layers(args.map)
    if not Path(args.gds).is_file():
        sys.exit(f"pins: {args.gds} is missing")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"pins: {args.gds} has no cell {args.top}")

    # LABELS OF THE TOP CELL
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = layers.get((info.layer, info.datatype))
        if layer is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                text = shape.text
                point = text.trans.disp
                labels.append((text.string, layer, point.x * layout.dbu, point.y * layout.dbu))
    if not labels:
        sys.exit(f"pins: {args.gds} has no pin label in {args.top}")

    # EVERY PIN LABELLED INSIDE ITS SHAPE
    faults = []
    lines = []
    margin = layout.dbu / 2
    for name, shapes in sorted(pins.items()):
        if not shapes:
            faults.append(f"{name}: the LEF pin has no shape")
            continue
        found = [label for label in labels if label[0] == name]
        placed = [(layer, x, y) for _, layer, x, y in found
                  if any(layer == shape_layer and x1 - margin <= x <= x2 + margin and y1 - margin <= y <= y2 + margin
                         for shape_layer, (x1, y1, x2, y2) in shapes)]
        pin_layers = sorted({layer for layer, _ in shapes})
        if placed:
            lines.append(f"{name:<20} {'/'.join(pin_layers):<12} label at {placed[0][1]:.3f} {placed[0][2]:.3f}")
        elif not found:
            faults.append(f"{name}: no label of this name in the GDS")
        else:
            where = ", ".join(f"{layer} {x:.3f} {y:.3f}" for _, layer, x, y in found)
            faults.append(f"{name}: on {'/'.join(pin_layers)} in the LEF, but labelled outside its shapes ({where})")

    # NO LABEL WITHOUT A PIN
    for name in sorted({label[0] for label in labels} - set(pins)):
        faults.append(f"{name}: labelled in the GDS, but no pin of the LEF")

    verdict = "passes" if not faults else f"fails ({len(faults)})"
    lines.append(f"pin check: {len(pins)} LEF pins, {len(labels)} labels, {verdict}")
    lines += [f"MISS {fault}" for fault in faults]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith(("pin check", "MISS"))))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
