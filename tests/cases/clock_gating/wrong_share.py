#!/usr/bin/env python3
import argparse
import re
import sys

# Copies the reasons file with the listed hold share of one group changed.
parser = argparse.ArgumentParser()
parser.add_argument("--reasons", required=True)
parser.add_argument("--group", required=True, help="LEVEL NAME of the line to change")
parser.add_argument("--share", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

level, name = args.group.split()
pattern = re.compile(rf"^({re.escape(level)}\s+{re.escape(name)}\s+\w+\s+)[\d.]+", re.M)
text, count = pattern.subn(rf"\g<1>{args.share}", open(args.reasons).read())
if count != 1:
    sys.exit(f"wrong_share: {args.group} is listed {count} times in {args.reasons}")
open(args.out, "w").write(text)
