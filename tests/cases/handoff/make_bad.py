#!/usr/bin/env python3
"""Writes bad copies of the top's hand-off LEF or timing model for the self-tests of their checks."""

import argparse
import re
import sys
from pathlib import Path

SHIFT_NS = 0.150


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, flags=re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"make_bad: no pin {name}")
    return match


def bad_lef(text):
    # ddc_s0_i[0] renamed, chn_valid moved 10 um east of its label,
    # ring_in_valid put on Metal3
    match = pin_block(text, "ddc_s0_i[0]")
    text = text[:match.start()] + match.group(0).replace("ddc_s0_i[0]", "ddc_s0_i_renamed[0]") + text[match.end():]

    match = pin_block(text, "chn_valid")
    moved = re.sub(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)",
                   lambda rect: f"RECT {float(rect.group(1)) + 10:g} {rect.group(2)} {float(rect.group(3)) + 10:g} {rect.group(4)}",
                   match.group(0))
    text = text[:match.start()] + moved + text[match.end():]

    match = pin_block(text, "ring_in_valid")
    text = text[:match.start()] + re.sub(r"LAYER Metal4 ;", "LAYER Metal3 ;", match.group(0)) + text[match.end():]
    return text


def shift_tables(block, groups, shift):
    """Adds shift to every value of the named tables in a Liberty pin group."""
    def shifted(match):
        numbers = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + shift:.6g}", match.group(2))
        return match.group(1) + numbers
    pattern = rf"((?:{'|'.join(groups)})\(\w+\) {{\s*values\()(.*?\);)"
    result, count = re.subn(pattern, shifted, block, flags=re.DOTALL)
    if not count:
        sys.exit(f"make_bad: no {', '.join(groups)} table found")
    return result


def liberty_pin(text, name):
    start = text.find(f'pin("{name}") {{')
    if start < 0:
        sys.exit(f"make_bad: no Liberty pin {name}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index + 1
    sys.exit(f"make_bad: pin {name} is not closed")


def bad_lib(text):
    # ddc_s0_i[0] asks 150 ps less setup and hold, chn_valid switches 150 ps later
    start, end = liberty_pin(text, "ddc_s0_i[0]")
    block = text[start:end]
    if "setup_rising" not in block:
        sys.exit("make_bad: ddc_s0_i[0] has no setup arc")
    text = text[:start] + shift_tables(block, ["rise_constraint", "fall_constraint"], -SHIFT_NS) + text[end:]
    start, end = liberty_pin(text, "chn_valid")
    text = text[:start] + shift_tables(text[start:end], ["cell_rise", "cell_fall"], SHIFT_NS) + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["lef", "lib"])
    parser.add_argument("source")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = Path(args.source).read_text()
    except OSError as error:
        sys.exit(f"make_bad: {error}")
    Path(args.out).write_text(bad_lef(text) if args.kind == "lef" else bad_lib(text))


if __name__ == "__main__":
    main()
