#!/usr/bin/env python3
"""Views that a layout session of one level reads, written as Tcl."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}


def tcl_list(paths):
    return "[list " + " ".join("{" + str(path) + "}" for path in paths) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", required=True, help="macros.json of the macro set")
    parser.add_argument("--block", action="append", default=[], metavar="NAME:FOLDER",
                        help="hardened block whose NAME.lef and NAME_CORNER.lib lie in FOLDER")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Cells and technology come from the open flow's platform, which sign-off
    # reads the layout with; the kit's own copies differ in via rules and pitches.
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "ihp-sg13g2"
    if not (platform / "lef").is_dir():
        sys.exit(f"views: no platform at {platform}; is FLOW_HOME set?")

    try:
        netlist = Path(args.netlist).read_text()
        record = json.loads(Path(args.macros).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"views: {error}")

    # MACROS USED BY THE NETLIST
    used = set(re.findall(r"^\s*(\w+)\s+\\?[\w\[\]./]+\s*\(", netlist, flags=re.MULTILINE))
    for name in record["withdrawn"]:
        if name in used:
            sys.exit(f"views: {args.netlist} instantiates the withdrawn macro {name}")
    macros = sorted(name for name in record["macros"] if name in used)

    lefs = [platform / "lef" / "sg13g2_tech.lef", platform / "lef" / "sg13g2_stdcell.lef"]
    lefs += [record["macros"][name]["lef"] for name in macros]
    libs = {}
    for corner, suffix in CORNERS.items():
        libs[corner] = [platform / "lib" / f"sg13g2_stdcell_{suffix}.lib"]
        for name in macros:
            found = [path for key, path in record["macros"][name]["lib"].items() if key.startswith(corner)]
            if len(found) != 1:
                sys.exit(f"views: {name} has no single {corner} Liberty view")
            libs[corner].append(found[0])

    # HARDENED BLOCKS
    blocks = []
    for entry in args.block:
        name, _, folder = entry.partition(":")
        if name not in used:
            sys.exit(f"views: block {name} is not instantiated in {args.netlist}")
        blocks.append(name)
        lefs.append(Path(folder) / f"{name}.lef")
        for corner in CORNERS:
            libs[corner].append(Path(folder) / f"{name}_{corner}.lib")

    for path in lefs + [path for paths in libs.values() for path in paths]:
        if not Path(path).is_file():
            sys.exit(f"views: {path} is missing")

    lines = [
        f"set view_lefs {tcl_list(lefs)}",
        f"set view_macros {tcl_list(macros)}",
        f"set view_blocks {tcl_list(blocks)}",
    ]
    for corner in CORNERS:
        lines.append(f"set view_libs({corner}) {tcl_list(libs[corner])}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
