#!/usr/bin/env python3
"""Writes the run folder of the bench on the final netlists for one case, its plusargs and the start of its activity."""

import argparse
import json
import sys
from pathlib import Path

CASE_FILES = ("meta.txt", "ddc.hex", "exp_smp.hex", "ring.hex", "exp_ring.hex", "resets.txt")


class InputError(Exception):
    pass


def release_time(path):
    """First time in ps at which both resets are high. The bench pulls both low at 1 ps."""
    levels = {"smp": 0, "ring": 0}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or words[1] not in levels or words[2] not in ("0", "1"):
            raise InputError(f"{path}:{number}: expected 'TIME smp|ring 0|1', got '{line}'")
        levels[words[1]] = int(words[2])
        if all(levels.values()):
            return int(words[0])
    raise InputError(f"{path} never releases both resets")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, help="case folder in the bench's vector format")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", default=[], help="cell and macro model, read as a library")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--design", required=True, help="design description, whose first clock the bench runs at")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    case = Path(args.case)
    try:
        for path in args.netlist + args.cells + [args.bench]:
            if not Path(path).is_file():
                raise InputError(f"{path} is missing")
        for name in CASE_FILES:
            if not (case / name).is_file():
                raise InputError(f"{case / name} is missing")
        start = release_time(case / "resets.txt")
        try:
            period = json.loads(Path(args.design).read_text())["clocks"][0]["period_ns"]
        except (OSError, ValueError, KeyError, IndexError) as error:
            raise InputError(f"no clock period in {args.design}: {error}")
    except InputError as error:
        sys.exit(f"power simulation: {error}")

    # The bench reads tests/cases/vectors/NAME from its working folder.
    out = Path(args.out)
    vectors = out / "tests" / "cases" / "vectors"
    vectors.mkdir(parents=True, exist_ok=True)
    link = vectors / case.resolve().name
    if link.is_symlink() or link.exists():
        link.unlink()
    link.symlink_to(case.resolve())

    files = [str(Path(path).resolve()) for path in args.netlist]
    files += [f"-v {Path(path).resolve()}" for path in args.cells]
    files.append(str(Path(args.bench).resolve()))
    (out / "files.f").write_text("\n".join(files) + "\n")
    (out / "start_ps").write_text(f"{start}\n")
    (out / "plusargs").write_text(f"+test={link.name} +period_ns={period}\n")
    print(f"power simulation: case {link.name} at {period} ns, activity from {start} ps")


if __name__ == "__main__":
    main()
