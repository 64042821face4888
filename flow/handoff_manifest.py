#!/usr/bin/env python3
"""Lists every file of a level's hand-off folder with the stage that wrote it and its sha256."""

import argparse
import fnmatch
import hashlib
import json
import sys
from pathlib import Path

# The first pattern that matches a file's path, relative to the folder, names its stage.
STAGES = [
    ("*.gds", "GDS merge of the routed level, copied"),
    ("*.lef", "abstract cut to the die outline (flow/handoff_lef.py)"),
    ("*.pg.v", "netlist with supply connections, from the routed database"),
    ("*.v", "netlist from the routed database, fill left out"),
    ("*_slow.lib", "timing model, slow corner, one corner in its session"),
    ("*_typ.lib", "timing model, typical corner, one corner in its session"),
    ("*_fast.lib", "timing model, fast corner, one corner in its session"),
    ("*.spef", "extraction of the routed database at the corner of its name (flow/extract.tcl)"),
    ("*.func.sdc", "committed functional constraints, as the timing read them"),
    ("*.shift.sdc", "committed shift constraints, as the timing read them"),
    ("timing/*/effective.sdc", "constraints as the timer holds them after reading"),
    ("timing/*", "timing reports of the routed level, one mode and corner a session"),
    ("ir/*.vsrc", "feed points of the static IR analysis"),
    ("ir/timer_power.json", "power of each cell at the timer's default activity, before scaling"),
    ("ir/*", "static IR analysis at the typical corner"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    out = Path(args.out).resolve()
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.resolve() != out)
    if not files:
        sys.exit(f"manifest: {folder} is empty")

    entries = []
    for path in files:
        name = path.relative_to(folder).as_posix()
        stage = next((text for pattern, text in STAGES if fnmatch.fnmatch(name, pattern)), None)
        if stage is None:
            sys.exit(f"manifest: no stage is known for {name}")
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        entries.append({"file": name, "stage": stage, "sha256": digest, "bytes": path.stat().st_size})

    out.write_text(json.dumps({"level": folder.name, "files": entries}, indent=1) + "\n")
    print(f"manifest: {len(entries)} files of {folder.name}")


if __name__ == "__main__":
    main()
