#!/usr/bin/env python3
"""Writes a wrapper module that holds one instance of a level's timing model, port for port."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's netlist, whose ports the model must have")
    parser.add_argument("--top", required=True)
    parser.add_argument("--wrapper", default="handoff_wrapper")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = Path(args.netlist).read_text()
    except OSError as error:
        sys.exit(f"wrapper: {error}")

    module = re.search(rf"^module {re.escape(args.top)}\s*\(.*?^endmodule", text, flags=re.MULTILINE | re.DOTALL)
    if not module:
        sys.exit(f"wrapper: {args.netlist} has no module {args.top}")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module.group(0),
                              flags=re.MULTILINE)
    if not declarations:
        sys.exit(f"wrapper: module {args.top} declares no ports")

    names = [name for _, _, name in declarations]
    lines = [f"module {args.wrapper} ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width.strip() + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {args.top} u_model (\n    {connections});", "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"wrapper: {len(names)} ports of {args.top}")


if __name__ == "__main__":
    main()
