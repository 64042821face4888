#!/usr/bin/env python3
import argparse
import re
import sys

# Copies a netlist with one clock gate bypassed: every load of the gate's output
# takes the gate's own clock input instead.
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--gate", required=True, help="instance name of the clock gate")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()
match = re.search(r"\s\\?" + re.escape(args.gate) + r"\s+\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"bypass_gate: no instance {args.gate} in {args.netlist}")
clock = re.search(r"\.CLK\(([^()\s]+)\)", match.group(1)).group(1)
gated = re.search(r"\.GCLK\(([^()\s]+)\)", match.group(1)).group(1)
text = re.sub(r"\.(?!GCLK\()(\w+)\(" + re.escape(gated) + r"\)", lambda found: f".{found.group(1)}({clock})", text)
with open(args.out, "w") as handle:
    handle.write(text)
print(f"bypass_gate: loads of {gated} moved to {clock}")
