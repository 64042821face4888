#!/usr/bin/env python3
import argparse
import re
import sys

# Copies a netlist with a design register given a spare's name, with a
# spare register moved behind a clock gate, with one put to use, or with any
# pin moved to another net.
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--rename", nargs=2, metavar=("REGISTER", "NAME"), help="register to rename, and its new name")
parser.add_argument("--spare", help="spare register to move behind --gate")
parser.add_argument("--gate", help="instance name of the clock gate")
parser.add_argument("--use", nargs=2, metavar=("SPARE", "NET"), help="spare register whose D moves to NET")
parser.add_argument("--connect", nargs=3, action="append", default=[], metavar=("INSTANCE", "PIN", "NET"),
                    help="pin of an instance to move to NET")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def instance(text, name):
    match = re.search(r"(\s)(\\?" + re.escape(name) + r"\s+)\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"spare_faults: no instance {name} in {args.netlist}")
    return match


with open(args.netlist) as handle:
    text = handle.read()

if args.rename:
    match = instance(text, args.rename[0])
    text = text[:match.start(2)] + args.rename[1] + " " + text[match.end(2):]
    print(f"spare_faults: {args.rename[0]} renamed {args.rename[1]}")

if args.spare:
    gated = re.search(r"\.GCLK\(\s*([^()\s]+)\s*\)", instance(text, args.gate).group(3)).group(1)
    match = instance(text, args.spare)
    body, count = re.subn(r"\.CLK\([^()]*\)", f".CLK({gated})", match.group(3))
    if count != 1:
        sys.exit(f"spare_faults: {args.spare} has no single CLK connection")
    text = text[:match.start(3)] + body + text[match.end(3):]
    print(f"spare_faults: {args.spare} clocked by {gated} of {args.gate}")

if args.use:
    match = instance(text, args.use[0])
    body, count = re.subn(r"\.D\([^()]*\)", f".D({args.use[1]})", match.group(3))
    if count != 1:
        sys.exit(f"spare_faults: {args.use[0]} has no single D connection")
    text = text[:match.start(3)] + body + text[match.end(3):]
    print(f"spare_faults: {args.use[0]} takes its data from {args.use[1]}")

for name, pin, net in args.connect:
    match = instance(text, name)
    body, count = re.subn(r"\." + re.escape(pin) + r"\([^()]*\)", f".{pin}({net})", match.group(3))
    if count != 1:
        sys.exit(f"spare_faults: {name} has no single {pin} connection")
    text = text[:match.start(3)] + body + text[match.end(3):]
    print(f"spare_faults: {name} {pin} moved to {net}")

with open(args.out, "w") as handle:
    handle.write(text)
