#!/usr/bin/env python3
"""Copies a stitched netlist with one chain link cut: a pin of one flop tied low, its scan input by default."""

import argparse
import re
import sys
from pathlib import Path


def verilog_name(name):
    """Instance name of the layout database as the netlist writes it."""
    plain = name.replace("\\[", "[").replace("\\]", "]")
    return f"\\{plain} " if re.search(r"[^A-Za-z0-9_]", plain) else plain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--pin", default="SCD", help="pin of the flop to tie low")
    parser.add_argument("--spare", action="store_true", help="cut at the chain's first spare flop, not its middle")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops = [line.split()[3] for line in Path(args.chains).read_text().splitlines()
             if line.split() and not line.startswith("#") and int(line.split()[0]) == args.chain]
    if len(flops) < 3:
        sys.exit(f"scan_cut: chain {args.chain} of {args.chains} is too short to cut")
    position = len(flops) // 2
    if args.spare:
        spares = [index for index, flop in enumerate(flops) if re.match(r"spare_g\d{3}_", flop)]
        if not spares:
            sys.exit(f"scan_cut: chain {args.chain} of {args.chains} holds no spare flop")
        position = spares[0]
    victim = flops[position]

    # The pin's connection inside the victim's instance statement is replaced.
    text = Path(args.netlist).read_text()
    start = text.find(f" {verilog_name(victim)} (")
    if start < 0:
        sys.exit(f"scan_cut: {victim} is not in {args.netlist}")
    end = text.index(";", start)
    statement, count = re.subn(rf"\.{args.pin}\([^()]*\)", f".{args.pin}(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"scan_cut: {victim} has no single {args.pin} connection")
    Path(args.out).write_text(text[:start] + statement + text[end:])
    print(f"scan_cut: chain {args.chain} cut at {args.pin} of {victim}, position {position} of {len(flops)}")


if __name__ == "__main__":
    main()
