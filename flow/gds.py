#!/usr/bin/env python3
"""Merges a routed DEF with the layouts of its cells, SRAMs and blocks into one GDS file."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

PIN_DATATYPE = 2
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--top", required=True, help="top cell, the design's name")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="layer map of the DEF reader")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and SRAMs")
    parser.add_argument("--block", action="append", default=[], metavar="NAME:GDS",
                        help="hardened block whose own GDS replaces its abstract")
    parser.add_argument("--pins-drawn", action="store_true",
                        help="draw every pin shape of the top cell as metal too")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    inputs = [args.def_file, args.tech, args.map, *args.lef, *args.gds]
    blocks = dict(entry.split(":", 1) for entry in args.block)
    for path in inputs + list(blocks.values()):
        if not Path(path).is_file():
            sys.exit(f"gds: {path} is missing")

    # DEF WITH ITS LEF VIEWS
    # LEF paths are given in full, since the technology would look for them
    # beside the DEF and drop every via it cannot find with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.map_file = str(Path(args.map).resolve())
    options.lefdef_config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # CELL VIEWS REPLACED BY THEIR LAYOUTS
    # The DEF's own vias stay. Every other cell keeps only its name, and the
    # kit's layouts fill it in by name.
    masters = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_"):
            continue
        cell.clear()
        masters.add(cell.name)
    for path in args.gds:
        layout.read(path)

    # A block's own GDS fills its empty cell. Cells that this level has
    # already, the kit's cells and vias of the same name, are kept as they are
    # and not read a second time.
    for name, path in blocks.items():
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"gds: the DEF places no block {name}")
        cell.clear()
        cell.ghost_cell = True
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, block_options)
        if cell.is_empty():
            sys.exit(f"gds: {path} has no cell {name}")

    # PINS AS METAL
    # A pin shape is written on the pin datatype alone. Drawn as metal too, it
    # meets a wire of the level above wherever that wire ends on it.
    if args.pins_drawn:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype != PIN_DATATYPE:
                continue
            drawn = layout.layer(info.layer, DRAWN_DATATYPE)
            top.shapes(drawn).insert(top.shapes(index))

    # CHECKS
    empty = sorted(name for name in masters if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"gds: no layout for {', '.join(empty)}")

    # TOP CELL AND ITS TREE ONLY
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    options = db.SaveLayoutOptions()
    options.write_timestamps = False
    result.write(args.out, options)
    print(f"gds: wrote {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
