#!/usr/bin/env python3
"""Fail when a netlist, RTL or DEF file instantiates a withdrawn SRAM macro."""

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from macros import WITHDRAWN  # noqa: E402

KIT_MACRO = re.compile(r"RM_IHPSG13_\w+")


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as stream:
            return path.with_suffix(""), stream.read()
    return path, path.read_text(errors="replace")


def blank_comments(text):
    # Comments are blanked, not removed, so that line numbers stay right.
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/|\"(?:\\.|[^\"\\])*\"", blank, text, flags=re.DOTALL)


def verilog_instances(text):
    # A cell name followed by a parameter list or an instance name is an instantiation.
    pattern = re.compile(r"(?<![\w$\\])(\w+)\s*(?:#\s*\(|(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\()")
    keywords = {"module", "macromodule", "primitive", "interface", "program", "package", "function", "task"}
    previous = re.compile(r"(\w+)\s*$")
    for match in pattern.finditer(text):
        # Only the word just before counts, so a short window is enough.
        before = previous.search(text[max(0, match.start() - 80):match.start()])
        if before and before.group(1) in keywords:
            continue
        yield match.group(1), match.start()


def def_instances(text):
    inside = re.search(r"^\s*COMPONENTS\b.*?^\s*END\s+COMPONENTS\b", text, flags=re.DOTALL | re.MULTILINE)
    if not inside:
        return
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", inside.group(0), flags=re.MULTILINE):
        yield match.group(1), inside.start() + match.start(1)


def check(path, allowed):
    shown, text = read_text(path)
    if not text.strip():
        return [f"{path}: empty file"]

    if shown.suffix.lower() == ".def":
        found = list(def_instances(text))
        if not re.search(r"^\s*DESIGN\b", text, flags=re.MULTILINE):
            return [f"{path}: no DESIGN statement, not a DEF file"]
    else:
        text = blank_comments(text)
        if not re.search(r"\bmodule\b", text):
            return [f"{path}: no module found"]
        found = list(verilog_instances(text))

    faults = []
    for cell, offset in found:
        if cell in WITHDRAWN:
            reason = WITHDRAWN[cell]
        elif allowed is not None and KIT_MACRO.fullmatch(cell) and cell not in allowed:
            reason = "which is not in the macro list"
        else:
            continue
        line = text.count("\n", 0, offset) + 1
        faults.append(f"{path}:{line}: instantiates {cell}, {reason}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macros", help="macros.json of flow/macros.py; other kit macros then fail too")
    parser.add_argument("files", nargs="+", help="Verilog, SystemVerilog or DEF files, plain or .gz")
    args = parser.parse_args()

    allowed = None
    if args.macros:
        try:
            allowed = set(json.loads(Path(args.macros).read_text())["macros"])
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"check_withdrawn: cannot read the macro list {args.macros}: {error}")

    faults = []
    for name in args.files:
        path = Path(name)
        try:
            faults += check(path, allowed)
        except (OSError, UnicodeDecodeError, EOFError) as error:
            faults.append(f"{path}: cannot be read: {error}")

    for fault in faults:
        print(f"FAIL {fault}", file=sys.stderr)
    if faults:
        sys.exit(f"check_withdrawn: {len(faults)} fault(s) in {len(args.files)} file(s)")
    print(f"check_withdrawn: {len(args.files)} file(s), no withdrawn macro")


if __name__ == "__main__":
    main()
