#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Copies a DEF with instance pins moved to other nets, for the spare cases of
# the target check. A net that does not exist is added.
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--connect", nargs=3, action="append", required=True, metavar=("INSTANCE", "PIN", "NET"))
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = Path(args.def_path).read_text()
found = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
if not found:
    sys.exit(f"move_pin: {args.def_path} has no NETS section")
nets = [part.strip() for part in found.group(1).split(";") if part.strip()]

for instance, pin, target in args.connect:
    member = re.compile(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)\s*")
    owners = [index for index, statement in enumerate(nets) if member.search(statement)]
    if len(owners) != 1:
        sys.exit(f"move_pin: {instance} {pin} is on {len(owners)} nets")
    nets[owners[0]] = member.sub("", nets[owners[0]])
    names = [statement.split()[1] for statement in nets]
    if target not in names:
        nets.append(f"- {target} + USE SIGNAL")
        names.append(target)
    index = names.index(target)
    head, _, tail = nets[index].partition("+")
    nets[index] = f"{head.rstrip()} ( {instance} {pin} ) +{tail}"
    print(f"move_pin: {instance} {pin} moved to {target}")

body = "".join(f"    {statement} ;\n" for statement in nets)
text = text[:found.start()] + f"NETS {len(nets)} ;\n{body}END NETS" + text[found.end():]
Path(args.out).write_text(text)
