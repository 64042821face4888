#!/usr/bin/env python3
"""Copy an RTL file without named port connections of some instances."""

import argparse
import re
import sys
from pathlib import Path


def instance_span(text, instance):
    """Start and end of the instance's port list, parentheses included."""
    found = [match for match in re.finditer(rf"\b{re.escape(instance)}\s*\(", text)]
    if len(found) != 1:
        sys.exit(f"drop_connection: {len(found)} instances named {instance}, expected one")
    start = found[0].end() - 1
    depth = 0
    for place in range(start, len(text)):
        if text[place] == "(":
            depth += 1
        elif text[place] == ")":
            depth -= 1
            if depth == 0:
                return start, place + 1
    sys.exit(f"drop_connection: the port list of {instance} does not end")


def without_connection(text, instance, port):
    start, end = instance_span(text, instance)
    ports = text[start:end]

    # A connection with a comma after it goes with its comma, the last one with
    # the comma before it.
    pattern = rf"\.{re.escape(port)}\s*\([^()]*\)"
    found = list(re.finditer(pattern, ports))
    if len(found) != 1:
        sys.exit(f"drop_connection: {len(found)} connections of {port} on {instance}, expected one")
    before, after = ports[:found[0].start()], ports[found[0].end():]
    if re.match(r"\s*,", after):
        after = re.sub(r"^\s*,[ \t]*\n?", "", after, count=1)
        before = re.sub(r"[ \t]*$", "", before)
    else:
        before = re.sub(r",\s*$", "", before)
    return text[:start] + before + after + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--drop", action="append", required=True, metavar="INSTANCE.PORT",
                        help="connection to leave out; it must be there exactly once")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    for item in args.drop:
        instance, _, port = item.partition(".")
        if not instance or not port:
            sys.exit(f"drop_connection: {item} is not INSTANCE.PORT")
        text = without_connection(text, instance, port)
    Path(args.copy).write_text(text)


if __name__ == "__main__":
    main()
