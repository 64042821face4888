#!/usr/bin/env python3
"""Gives every cell pin of a netlist the activity of its net, from a SAIF file of nets."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
MODULE = re.compile(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class InputError(Exception):
    pass


def net_name(text):
    """One net as the simulator names it: escapes dropped, a bit select joined on."""
    text = text.strip()
    match = re.fullmatch(r"(\\\S+|[\w$]+)\s*(\[\d+\])?", text)
    if not match:
        return None
    return match.group(1).lstrip("\\") + (match.group(2) or "")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def fields(activity):
    return " ".join(f"({' '.join(field)})" for field in activity)


# SAIF OF NETS
def read_saif(path):
    try:
        tokens = TOKEN.findall(Path(path).read_text())
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not tokens:
        raise InputError(f"{path} is empty")
    position = 0

    def parse():
        nonlocal position
        if tokens[position] != "(":
            position += 1
            return tokens[position - 1]
        position += 1
        items = []
        while position < len(tokens) and tokens[position] != ")":
            items.append(parse())
        if position >= len(tokens):
            raise InputError(f"{path} ends inside a bracket")
        position += 1
        return items

    tree = parse()
    if not isinstance(tree, list) or not tree or tree[0] != "SAIFILE":
        raise InputError(f"{path} is no SAIF file")
    header = [item for item in tree[1:] if isinstance(item, list) and item and item[0] != "INSTANCE"]
    scopes = {}

    def walk(item, path_so_far):
        scope = path_so_far + (unescape(item[1]),)
        nets = scopes.setdefault(scope, {})
        for child in item[2:]:
            if not isinstance(child, list) or not child:
                continue
            if child[0] == "INSTANCE":
                walk(child, scope)
            elif child[0] == "NET":
                for entry in child[1:]:
                    nets[unescape(entry[0])] = entry[1:]

    for item in tree[1:]:
        if isinstance(item, list) and item and item[0] == "INSTANCE":
            walk(item, ())
    return header, scopes


# NETLIST
def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        for name, body in MODULE.findall(text):
            instances = []
            for master, instance, connections in INSTANCE.findall(body):
                if master in KEYWORDS:
                    continue
                pins = []
                for pin, net in CONNECTION.findall(connections):
                    if net.startswith("{"):
                        bits = [part for part in net[1:-1].split(",")]
                        for index, bit in enumerate(bits):
                            pins.append((f"{pin}[{len(bits) - 1 - index}]", net_name(bit)))
                    elif net:
                        pins.append((pin, net_name(net)))
                instances.append((master, instance.lstrip("\\"), pins))
            modules[name] = instances
    return modules


# PINS
def pin_entries(modules, module, scope, scopes, counts, missing):
    """SAIF text of every leaf cell below one instance of a module."""
    nets = scopes.get(scope, {})
    lines = []
    for master, instance, pins in modules[module]:
        if master in modules:
            lines.append(f"(INSTANCE {escape(instance)}")
            lines += pin_entries(modules, master, scope + (instance,), scopes, counts, missing)
            lines.append(")")
            continue
        counts["cells"] += 1
        entries = []
        for pin, net in pins:
            counts["pins"] += 1
            activity = nets.get(net) if net else None
            if activity is None:
                counts["missing"] += 1
                if len(missing) < 10:
                    missing.append(f"{'/'.join(scope)}/{instance}/{pin} on {net}")
                continue
            entries.append(f"({escape(pin)} {fields(activity)})")
        if entries:
            lines.append(f"(INSTANCE {escape(instance)}")
            lines.append("(NET")
            lines += entries
            lines.append(")")
            lines.append(")")
    if nets:
        lines.append("(NET")
        lines += [f"({escape(net)} {fields(activity)})" for net, activity in nets.items()]
        lines.append(")")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True, help="SAIF file of the simulator's nets")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True, help="module of the design under the scope")
    parser.add_argument("--scope", required=True, help="the design's instance in the SAIF file, as tb/dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        header, scopes = read_saif(args.saif)
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise InputError(f"no module {args.top} in {', '.join(args.netlist)}")
        scope = tuple(args.scope.split("/"))
        if scope not in scopes:
            raise InputError(f"{args.saif} has no instance {args.scope}")
    except InputError as error:
        sys.exit(f"activity pins: {error}")

    counts = {"cells": 0, "pins": 0, "missing": 0}
    missing = []
    body = pin_entries(modules, args.top, scope, scopes, counts, missing)
    if counts["cells"] == 0:
        sys.exit(f"activity pins: module {args.top} holds no cell")

    lines = ["(SAIFILE"]
    lines += [f"({' '.join(item)})" for item in header]
    for name in scope:
        lines.append(f"(INSTANCE {escape(name)}")
    lines += body
    lines += [")"] * len(scope)
    lines.append(")")
    Path(args.out).write_text("\n".join(line for line in lines if line) + "\n")

    share = 100.0 * counts["missing"] / counts["pins"] if counts["pins"] else 100.0
    print(f"activity pins: {counts['cells']} cells, {counts['pins']} pins, {counts['missing']} "
          f"without a net in the activity file ({share:.2f}%)")
    for line in missing:
        print(f"activity pins: no activity for {line}")


if __name__ == "__main__":
    main()
