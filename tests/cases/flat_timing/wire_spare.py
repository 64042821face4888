"""Writes a copy of a netlist with one open spare output wired to a new net."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--instance", default="spare_g000_buf0")
parser.add_argument("--pin", default="X")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = Path(args.netlist).read_text()
pattern = re.compile(r"(\b" + re.escape(args.instance) + r" \()")
if len(pattern.findall(text)) != 1:
    sys.exit(f"wire_spare: {args.instance} is not in {args.netlist} exactly once")
text = pattern.sub(rf"\1.{args.pin}(spare_probe),\n    ", text)
text = re.sub(r"(\bmodule pbl_top\b[^;]*;)", r"\1\n wire spare_probe;", text, count=1)
Path(args.out).write_text(text)
print(f"wire_spare: {args.instance}/{args.pin} on spare_probe in {args.out}")
