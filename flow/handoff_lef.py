#!/usr/bin/env python3
"""Cuts a level's LEF abstract to the die outline of its DEF and marks a rectilinear outline on OVERLAP."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

from layout_settings import read_settings

LEF_UNITS = 1000


def die_outline(def_text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", def_text, flags=re.MULTILINE)
    area = re.search(r"^DIEAREA\s+(.*?);", def_text, flags=re.MULTILINE)
    if not units or not area:
        return None
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    scale = LEF_UNITS / int(units.group(1))
    points = [db.Point(round(x * scale), round(y * scale)) for x, y in points]
    if len(points) == 2:
        return db.Region(db.Box(points[0], points[1]))
    return db.Region(db.Polygon(points))


def rectangles(region):
    """The region as rectangles, in LEF microns."""
    boxes = []
    for polygon in region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
        box = polygon.bbox()
        if not polygon.is_box():
            sys.exit("lef: the outline is not rectilinear")
        boxes.append(box)
    return [f"{box.left / LEF_UNITS:g} {box.bottom / LEF_UNITS:g} {box.right / LEF_UNITS:g} {box.top / LEF_UNITS:g}"
            for box in sorted(boxes, key=lambda box: (box.bottom, box.left))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract written by the layout tool")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--settings", required=True, help="the level's layout settings, for its supply pin layers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = Path(args.lef).read_text()
        def_text = Path(args.def_file).read_text()
    except OSError as error:
        sys.exit(f"lef: {error}")

    outline = die_outline(def_text)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, flags=re.MULTILINE | re.DOTALL)
    if outline is None or obstruction is None:
        sys.exit(f"lef: {args.def_file} has no DIEAREA, or {args.lef} has no OBS section")

    # OBSTRUCTIONS WITHIN THE DIE
    # The layout tool closes each layer over the bounding box. Cut to the
    # outline, the notch of an L stays free on every layer. A layer that holds
    # only the supply straps stays open, since those straps are the pins.
    supply_layers = read_settings(args.settings).get("supply_pin_layers")
    if not isinstance(supply_layers, list):
        sys.exit(f"lef: {args.settings} gives no supply_pin_layers")
    layers = {}
    order = []
    layer = None
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            if layer not in layers and layer not in supply_layers:
                layers[layer] = db.Region()
                order.append(layer)
        elif words[:1] == ["RECT"] and layer:
            x1, y1, x2, y2 = (round(float(word) * LEF_UNITS) for word in words[1:5])
            if layer in layers:
                layers[layer].insert(db.Box(x1, y1, x2, y2))
        elif words:
            sys.exit(f"lef: unexpected obstruction line in {args.lef}: {line.strip()}")

    lines = ["  OBS"]
    for name in order:
        shapes = rectangles(layers[name].merged() & outline)
        if shapes:
            lines.append(f"    LAYER {name} ;")
            lines += [f"      RECT {shape} ;" for shape in shapes]

    # RECTILINEAR OUTLINE
    # SIZE gives only the bounding box. The OVERLAP shapes give the block's
    # true extent, so that another block can be placed in the notch.
    bounding = db.Region(outline.bbox())
    rectilinear = not (bounding - outline).is_empty()
    if rectilinear:
        lines.append("    LAYER OVERLAP ;")
        lines += [f"      RECT {shape} ;" for shape in rectangles(outline)]
    lines.append("  END\n")
    text = text[:obstruction.start()] + "\n".join(lines) + text[obstruction.end():]
    Path(args.out).write_text(text)
    print(f"lef: {len(order)} layers cut to the die, {' '.join(supply_layers)} open"
          + (", rectilinear outline on OVERLAP" if rectilinear else ""))


if __name__ == "__main__":
    main()
