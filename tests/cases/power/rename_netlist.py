#!/usr/bin/env python3
import argparse
import re
import sys

# Copies a netlist with every cell and wire of one module renamed, and its ports
# kept, as the netlist of another build would name them.
IDENTIFIER = re.compile(r"(\.?)(\\\S+|[A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^(\s*\w+\s+)(\\\S+|[\w$]+)(\s*\()", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--module", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    with open(args.netlist) as handle:
        text = handle.read()
except OSError as error:
    sys.exit(f"rename_netlist: cannot read {args.netlist}: {error.strerror}")
match = re.search(rf"^module\s+{args.module}\b.*?^endmodule", text, re.S | re.M)
if not match:
    sys.exit(f"rename_netlist: no module {args.module} in {args.netlist}")
body = match.group(0)


def renamed(name):
    return "\\" + args.prefix + name[1:] if name.startswith("\\") else args.prefix + name


wires = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+|[\w$]+)", body, re.M))
wires -= set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\\\S+|[\w$]+)", body, re.M))
new_body = IDENTIFIER.sub(
    lambda found: found.group(0) if found.group(1) or found.group(2) not in wires else renamed(found.group(2)), body)
new_body = INSTANCE.sub(lambda found: found.group(1) + renamed(found.group(2)) + found.group(3)
                        if found.group(1).split()[0] not in ("module", "input", "output", "inout", "wire")
                        else found.group(0), new_body)
with open(args.out, "w") as handle:
    handle.write(text[:match.start()] + new_body + text[match.end():])
print(f"rename_netlist: {len(wires)} wires and every cell of {args.module} take the prefix {args.prefix}")
