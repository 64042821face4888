#!/usr/bin/env python3
"""Compares flat timing with the partition alone and with the top on the partition's Liberty views."""

import argparse
import re
import sys
from pathlib import Path

SIDES = {"max": "setup", "min": "hold"}
SHOWN = 12


class TableError(Exception):
    pass


def read_table(path, view, mode, corner):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["view", view, mode, corner]:
        raise TableError(f"{path} is not the {view} view of {mode} {corner}")
    if lines[-1] != "end":
        raise TableError(f"{path} ends early")

    internal = {}
    crossings = {}
    ports = {}
    counted = set()
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "internal":
                side, instance, endpoint, _role, slack = fields[1:]
                key = (side, instance, endpoint)
                internal[key] = min(float(slack), internal.get(key, float("inf")))
            elif kind in ("enters", "leaves"):
                side, instance, pin, _role, slack, _endpoint = fields[1:]
                key = (side, instance, kind, pin)
                crossings[key] = min(float(slack), crossings.get(key, float("inf")))
            elif kind == "port":
                port, direction, pin = fields[1:]
                ports[pin] = (port, direction)
            elif kind == "count":
                counted.add(fields[1])
            else:
                raise ValueError(kind)
        except ValueError:
            raise TableError(f"{path}:{number}: cannot read '{line}'")
    if counted != set(SIDES):
        raise TableError(f"{path} lacks the path count of {', '.join(sorted(set(SIDES) - counted))}")
    return internal, crossings, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=5, action="append", required=True,
                        metavar=("MODE", "CORNER", "FLAT", "PARTITION", "ABSTRACT"))
    parser.add_argument("--internal-tolerance", type=float, required=True,
                        help="ns that flat may fall below the partition alone")
    parser.add_argument("--boundary-tolerance", type=float, required=True, help="ns, Liberty over flat")
    parser.add_argument("--copies", nargs="+", required=True, help="instances of the partition in the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = []
    misses = []
    notes = []
    failed = False
    header = (f"{'mode':5} {'corner':6} {'check':5} | {'internal':>8} {'flat':>8} {'alone':>8} {'|diff|':>7} {'above':>5} {'below':>5}"
              f" | {'ports':>5} {'flat':>8} {'Liberty':>8} {'optim.':>7} {'over':>4}")
    report.append(header)
    for mode, corner, flat_path, partition_path, abstract_path in args.run:
        try:
            flat_internal, flat_crossings, _ = read_table(flat_path, "flat", mode, corner)
            alone_internal, _, ports = read_table(partition_path, "partition", mode, corner)
            _, abstract_crossings, _ = read_table(abstract_path, "abstract", mode, corner)
        except TableError as error:
            print(f"hierarchy timing: {error}")
            failed = True
            continue
        if not ports:
            print(f"hierarchy timing: {partition_path} has no port map")
            failed = True
            continue
        port_names = {port for port, _ in ports.values()}

        for side, check in SIDES.items():
            label = f"{mode} {corner} {check}"

            # INTERNAL PATHS
            alone = {endpoint: slack for (s, _, endpoint), slack in alone_internal.items() if s == side}
            flat = {(instance, endpoint): slack for (s, instance, endpoint), slack in flat_internal.items() if s == side}
            if not alone or not flat:
                misses.append(f"MISS internal {label}: no internal path timed ({len(alone)} alone, {len(flat)} flat)")
            compared = 0
            worst_difference = 0.0
            over = []
            better = []
            for (instance, endpoint), slack in sorted(flat.items()):
                if instance not in args.copies:
                    over.append(f"MISS internal {label}: {instance} is no copy of the partition")
                    continue
                if endpoint not in alone:
                    over.append(f"MISS internal {label}: {instance}/{endpoint} is timed flat ({slack:.4f}) but not alone")
                    continue
                difference = slack - alone[endpoint]
                compared += 1
                worst_difference = max(worst_difference, abs(difference))
                text = f"{instance}/{endpoint} flat {slack:.4f} alone {alone[endpoint]:.4f} ({difference:+.4f})"
                if difference < -args.internal_tolerance:
                    over.append(f"MISS internal {label}: {text}")
                elif difference > args.internal_tolerance:
                    better.append(f"NOTE internal {label}: {text}")
            for instance in args.copies:
                untimed = [endpoint for endpoint in alone if (instance, endpoint) not in flat]
                over.extend(f"MISS internal {label}: {instance}/{endpoint} is timed alone but not flat"
                            for endpoint in untimed)
            misses.extend(over)
            notes.extend(better)

            # BOUNDARY PATHS
            named = {}
            for (s, instance, kind, pin), slack in flat_crossings.items():
                if s != side:
                    continue
                if pin not in ports:
                    misses.append(f"MISS boundary {label}: {instance}/{pin} is on no port of pbl_stream")
                    continue
                key = (instance, kind, ports[pin][0])
                named[key] = min(slack, named.get(key, float("inf")))
            liberty = {}
            for (s, instance, kind, pin), slack in abstract_crossings.items():
                if s != side:
                    continue
                if pin not in port_names:
                    misses.append(f"MISS boundary {label}: {instance}/{pin} is no port of pbl_stream")
                    continue
                liberty[(instance, kind, pin)] = slack
            if not named:
                misses.append(f"MISS boundary {label}: no boundary path timed flat")
            optimism = float("-inf")
            boundary_over = []
            for key, slack in sorted(named.items()):
                instance, kind, port = key
                if key not in liberty:
                    boundary_over.append(f"MISS boundary {label}: {instance}/{port} ({kind}) is timed flat "
                                         f"({slack:.4f}) but not on the Liberty view")
                    continue
                margin = liberty[key] - slack
                optimism = max(optimism, margin)
                if margin > args.boundary_tolerance:
                    boundary_over.append(f"MISS boundary {label}: {instance}/{port} ({kind}) Liberty "
                                         f"{liberty[key]:.4f} flat {slack:.4f} ({margin:+.4f})")
            misses.extend(boundary_over)

            flat_worst = min(flat.values(), default=float("nan"))
            alone_worst = min(alone.values(), default=float("nan"))
            named_worst = min(named.values(), default=float("nan"))
            liberty_worst = min(liberty.values(), default=float("nan"))
            report.append(f"{mode:5} {corner:6} {check:5} | {compared:8d} {flat_worst:8.4f} {alone_worst:8.4f}"
                          f" {worst_difference:7.4f} {len(better):5d} {len(over):5d} | {len(named):5d} {named_worst:8.4f}"
                          f" {liberty_worst:8.4f} {optimism:+7.4f} {len(boundary_over):4d}")

    # Largest differences first, and misses without a figure ahead of them.
    def weight(line):
        found = re.search(r"\(([-+]\d+\.\d+)\)$", line)
        return -abs(float(found.group(1))) if found else float("-inf")

    lines = report + [""]
    kinds = {}
    for miss in sorted(notes, key=weight) + sorted(misses, key=weight):
        kind = " ".join(miss.split()[:5])
        kinds[kind] = kinds.get(kind, 0) + 1
        if kinds[kind] <= SHOWN:
            lines.append(miss)
    for kind, count in kinds.items():
        if count > SHOWN:
            lines.append(f"{kind}: {count - SHOWN} more")
    verdict = "HIERARCHY TIMING FAIL" if misses or failed else "HIERARCHY TIMING PASS"
    lines.append(f"{verdict}: {len(misses)} misses, internal tolerance {args.internal_tolerance} ns, "
                 f"boundary tolerance {args.boundary_tolerance} ns")
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    sys.exit(1 if misses or failed else 0)


if __name__ == "__main__":
    main()
