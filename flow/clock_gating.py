#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import spare_use

REGISTER = re.compile(r"sg13g2_s?df\w*$")
REPEATER = re.compile(r"sg13g2_(buf|inv)_\d+$")


UNKNOWN = re.compile(r"not known|unknown|not reported|no cause", re.I)
GATE_SHARE = 25.0
GATE_BITS = 4


def fail(message):
    print(f"clock gating: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    try:
        return spare_use.read_verilog(path)
    except spare_use.InputError as error:
        fail(str(error))


def group_of(name):
    # One group per register vector and kind. Synthesis names a register whose
    # load enable it found $_DFFE_..., and one without $_DFF_...
    kind = "enable" if re.search(r"\$_[A-Z]*DFF[A-Z]*E_\w*$", name) else "plain"
    base = re.sub(r"\[\d+\]", "[]", re.sub(r"\$_\w+$", "", name))
    return f"{base} {kind}"


def registers_of(instances, gate_master, clocks):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (name, master, pin)

    found = []
    for name, (master, pins) in instances.items():
        if not REGISTER.match(master):
            continue
        net = pins.get("CLK")
        gate = None
        for _ in range(64):
            if net in clocks or net not in drivers:
                break
            driver, driver_master, pin = drivers[net]
            if driver_master == gate_master:
                gate = driver
                break
            if not REPEATER.match(driver_master):
                fail(f"{name}: clock path passes {driver} ({driver_master})")
            net = instances[driver][1].get("A")
        if gate is None and net not in clocks:
            fail(f"{name}: clock pin traced to {net}, which is no clock port")
        found.append((name, gate, net if gate is None else None))
    return found


def matches(pattern, text):
    # Only * and ? are wild, so that the brackets of vector names match as written.
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, text) is not None


def read_reasons(path):
    # LEVEL NAME KIND HOLD REASON: one ungated register group by level and
    # name, its kind, its measured hold share at the workload in percent, and
    # why it stays ungated.
    reasons = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                fields = line.split(None, 4)
                if len(fields) < 5 or fields[2] not in ("plain", "enable"):
                    fail(f"{path}:{number}: not a level, a name, a kind, a hold share and a reason")
                level, name, kind, share, reason = fields
                if "*" in name or "?" in name:
                    fail(f"{path}:{number}: {name} is a pattern; every group is listed by name")
                if UNKNOWN.search(reason):
                    fail(f"{path}:{number}: the reason for {name} gives no cause")
                try:
                    share = float(share)
                except ValueError:
                    fail(f"{path}:{number}: hold share {share} is not a number")
                if f"{level} {name} {kind}" in reasons:
                    fail(f"{path}:{number}: {level} {name} {kind} is listed twice")
                reasons[f"{level} {name} {kind}"] = [share, reason, 0]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return reasons


def read_spares(path):
    # Cells of the level's spare groups, by name.
    try:
        return spare_use.read_listed(path)
    except spare_use.InputError as error:
        fail(str(error))


def read_spare_map(path):
    # Used spare registers by the RTL register that each implements, from the
    # change-list writer's report lines "register NAME: SPARE behind GATE".
    pairs = {}
    try:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*register (\S+): (spare_g\d{3}_reg\d+)\b", line)
                if found:
                    pairs[found.group(2)] = found.group(1)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return pairs


def activity_key(name):
    return re.sub(r"\[\d*\]", "", name)


def read_activity(path, case):
    # Hold shares of the RTL's register groups, summed over a level's copies.
    # Vectors of vectors are listed whole and word by word; the whole ones count.
    rows = collections.defaultdict(list)
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            columns = {column: index for index, column in enumerate(header)}
            for column in ("scope", "level", "name", "bits", f"hold_{case}"):
                if column not in columns:
                    fail(f"{path} has no column {column}")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    fail(f"{path}: unparsed line: {line.strip()}")
                if fields[columns["scope"]] != "module":
                    continue
                level = fields[columns["level"]]
                name = re.sub(r"^u_stream\*\.", "", fields[columns["name"]])
                rows[(level, activity_key(name))].append(
                    (name.count("["), int(fields[columns["bits"]]), float(fields[columns[f"hold_{case}"]])))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows:
        fail(f"{path} holds no register group")
    shares = {}
    for key, entries in rows.items():
        depth = min(entry[0] for entry in entries)
        chosen = [entry for entry in entries if entry[0] == depth]
        bits = sum(entry[1] for entry in chosen)
        shares[key] = (bits, 100.0 * sum(entry[1] * entry[2] for entry in chosen) / bits)
    return shares


def main():
    parser = argparse.ArgumentParser(description="Counts the registers behind clock gates in final netlists.")
    parser.add_argument("--level", action="append", nargs=2, metavar=("NAME", "NETLIST"), required=True)
    parser.add_argument("--block", action="append", nargs=2, default=[], metavar=("MASTER", "LEVEL"),
                        help="every instance of MASTER holds the registers of LEVEL")
    parser.add_argument("--gate", required=True, help="master of the clock gate")
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--reasons", required=True, help="ungated groups by name, each with its hold share and reason")
    parser.add_argument("--activity", required=True, help="hold shares of the RTL's register groups")
    parser.add_argument("--level-activity", action="append", nargs=2, default=[], metavar=("LEVEL", "NAME"),
                        help="the level's name in the activity report")
    parser.add_argument("--spares", action="append", nargs=2, default=[], metavar=("LEVEL", "JSON"),
                        help="spares.json of the level, whose registers are counted apart")
    parser.add_argument("--spare-map", action="append", nargs=2, default=[], metavar=("LEVEL", "REPORT"),
                        help="change-list report that names the RTL register of each used spare register")
    parser.add_argument("--gated", action="append", default=[],
                        help="pattern of register names that must be behind a clock gate")
    parser.add_argument("--draft", help="writes the groups that have no reason, with their kind and hold share")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reasons = read_reasons(args.reasons)
    drafts = []
    shares = read_activity(args.activity, "workload")
    activity_level = dict(args.level_activity)
    results = {}
    netlists = {}
    spares = collections.defaultdict(list)
    listed = {level: read_spares(path) for level, path in args.spares}
    spare_map = {level: read_spare_map(path) for level, path in args.spare_map}
    implemented = collections.defaultdict(list)
    spare_faults = []
    free_gates = {}
    for level, path in args.level:
        design = read_netlist(path)
        netlists[level] = design.cells
        results[level] = []
        # Free spare registers are in no RTL, so they have no hold share, and
        # they are counted apart. Only those of the level's spares.json are
        # taken out. A spare register that a metal-only fix has put to use,
        # or whose gate0 it has, counts as a design register and must be gated
        # like one.
        usage = None
        if level in listed:
            try:
                usage = spare_use.Usage(design, listed[level])
            except spare_use.InputError as error:
                fail(f"{level}: {error}")
            spare_faults += [f"{level} {fault}" for fault in usage.faults]
            free_gates[level] = set(usage.cells("gate", used=False))
        pairs = dict(spare_map.get(level, {}))
        for name, gate, root in registers_of(netlists[level], args.gate, set(args.clock)):
            if usage and usage.kind.get(name) == "register" and not usage.used(name):
                spares[level].append(name)
                continue

            # A register that a fix has put to use takes the name of the RTL
            # register it implements, so that its hold share is found.
            if usage and name in usage.own_use:
                design_name = pairs.pop(name, None)
                if design_name is None:
                    spare_faults.append(f"{level} used spare register {name} ({usage.own_use[name]}) "
                                        "implements no register of the change-list report")
                    continue
                if design_name in netlists[level]:
                    spare_faults.append(f"{level} used spare register {name} is mapped to {design_name}, "
                                        "which the netlist holds already")
                    continue
                implemented[level].append((name, design_name, gate))
                name = design_name
            if spare_use.CELL.match(name) and name not in listed.get(level, ()):
                spare_faults.append(f"{level} {name} has a spare's name, but no spares.json of the level lists it")
            results[level].append((name, gate, root))
        spare_faults += [f"{level} the change-list report maps {name}, which is no used spare register"
                         for name in sorted(pairs)]

    lines = []
    unexplained = []
    misplaced = collections.Counter()
    summary = []
    for level, _ in args.level:
        counted = collections.Counter()
        ungated = collections.Counter()
        for name, gate, root in results[level]:
            counted["gated" if gate else "ungated"] += 1
            if not gate:
                ungated[group_of(name)] += 1
                base = group_of(name).rsplit(" ", 1)[0]
                if any(matches(pattern, base) for pattern in args.gated):
                    misplaced[f"{level} {base}"] += 1
        gates = sum(1 for name, (master, _) in netlists[level].items()
                    if master == args.gate and name not in free_gates.get(level, ()))

        # Registers of the blocks placed in this level count with it.
        total = collections.Counter(counted)
        total_spares = len(spares[level])
        blocks = []
        for master, block_level in args.block:
            copies = sum(1 for inst_master, _ in netlists[level].values() if inst_master == master)
            if block_level not in results:
                fail(f"{level}: block level {block_level} has no netlist")
            if copies:
                block_counts = collections.Counter("gated" if gate else "ungated" for _, gate, _ in results[block_level])
                for key in block_counts:
                    total[key] += copies * block_counts[key]
                total_spares += copies * len(spares[block_level])
                blocks.append(f"{copies} x {block_level}")

        registers = counted["gated"] + counted["ungated"]
        line = (f"{level}: {registers} registers, {counted['gated']} behind {gates} clock gates "
                f"({100.0 * counted['gated'] / registers:.1f}%)")
        if blocks:
            all_registers = total["gated"] + total["ungated"]
            line += (f"; with {', '.join(blocks)}: {all_registers} registers, {total['gated']} gated "
                     f"({100.0 * total['gated'] / all_registers:.1f}%)")
        if level in listed:
            registers_listed = sum(1 for name in listed[level] if REGISTER.match(netlists[level][name][0]))
            line += (f"; free spare registers apart: {len(spares[level])} of {registers_listed} listed, "
                     f"behind {len(free_gates[level])} free spare gates")
            if blocks:
                line += f", {total_spares} with {', '.join(blocks)}"
        summary.append(line)

        if level in listed:
            lines.append(f"# {level}: spare registers, counted apart from the design's")
            lines.append(f"{level} {'free spare registers':<48} {len(spares[level]):>5} {'-':>6}  behind free spare "
                         "clock gates; free spare registers are no registers of the design and are absent from the "
                         "RTL's activity run, so they have no hold share")

        if implemented[level]:
            lines.append(f"# {level}: used spare registers as the RTL registers they implement")
        for name, design_name, gate in implemented[level]:
            base = group_of(design_name).rsplit(" ", 1)[0]
            measured = shares.get((activity_level.get(level, level), activity_key(base)))
            where = f"behind {gate}" if gate else "ungated"
            if measured is None:
                # An ungated one fails with the ungated groups below.
                if gate:
                    spare_faults.append(f"{level} used spare register {name} as {design_name}: "
                                        "no hold share in the activity report")
                lines.append(f"{level} {name} as {design_name}: NO HOLD SHARE, {where}")
                continue
            lines.append(f"{level} {name} as {design_name}: hold {measured[1]:.1f}% at the workload, {where}")

        lines.append(f"# {level}: ungated groups, bits, hold share at the workload (%)")
        for group, count in sorted(ungated.items()):
            base, kind = group.rsplit(" ", 1)
            measured = shares.get((activity_level.get(level, level), activity_key(base)))
            if measured is None:
                unexplained.append(f"{level} {group} ({count}): no hold share in the activity report")
                lines.append(f"{level} {group:<48} {count:>5}      ?  NO HOLD SHARE")
                continue
            share = measured[1]
            reason = reasons.get(f"{level} {group}")
            if reason is None:
                drafts.append(f"{level:<10} {base:<38} {kind:<6} {share:5.1f}  ({count} registers)")
                unexplained.append(f"{level} {group} ({count}, hold {share:.1f}%)")
                lines.append(f"{level} {group:<48} {count:>5} {share:6.1f}  NO REASON")
                continue
            reason[2] += count
            if abs(reason[0] - share) > 0.05:
                unexplained.append(f"{level} {group}: hold share {reason[0]:.1f}% listed, {share:.1f}% measured")
            if kind == "enable" and count >= GATE_BITS and share >= GATE_SHARE:
                unexplained.append(f"{level} {group} ({count}): a load enable holding at {share:.1f}% must be gated")
            lines.append(f"{level} {group:<48} {count:>5} {share:6.1f}  {reason[1]}")

    lines.extend(summary)
    lines.extend(f"SPARE FAULT {fault}" for fault in spare_faults)
    if args.draft:
        with open(args.draft, "w") as handle:
            handle.write("\n".join(drafts) + "\n")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(summary))
    unused = [name for name, (_, _, count) in reasons.items() if count == 0]
    failures = [f"{len(unexplained)} ungated groups fail: {'; '.join(unexplained[:10])}"] if unexplained else []
    failures += [f"listed groups that no netlist holds ungated: {', '.join(unused[:10])}"] if unused else []
    failures += [f"{group} ({count} registers) must be behind a clock gate" for group, count in misplaced.items()]
    failures += [f"{len(spare_faults)} spare faults: {'; '.join(spare_faults[:10])}"
                 + (" ..." if len(spare_faults) > 10 else "")] if spare_faults else []
    if failures:
        fail("; ".join(failures))


if __name__ == "__main__":
    main()
