#!/usr/bin/env python3
"""Finishes a level's timing model: input pin loads as the driving cell sees the routed nets, and a guard band on the early clock."""

import argparse
import csv
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"model finish: {message}")


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    fail(f"group at offset {start} is not closed")


def numbers(text):
    return [float(value) for value in text.split(",")]


def driver_tables(library, cell, pin):
    """cell_rise and cell_fall of the driving cell's output pin, as (slews, loads, rows)."""
    text = Path(library).read_text()
    match = re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*{{', text)
    if not match:
        fail(f"no cell {cell} in {library}")
    cell_text = text[match.start():group_end(text, match.start())]
    match = re.search(rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*{{', cell_text)
    if not match:
        fail(f"no pin {pin} on {cell}")
    pin_text = cell_text[match.start():group_end(cell_text, match.start())]

    tables = {}
    for kind in ("cell_rise", "cell_fall"):
        found = re.findall(rf"\b{kind}\s*\(\s*(\w+)\s*\)\s*{{(.*?)}}", pin_text, flags=re.DOTALL)
        if len(found) != 1:
            fail(f"{cell}/{pin} has {len(found)} {kind} tables, expected one")
        template, body = found[0]
        shape = re.search(rf"lu_table_template\s*\(\s*{template}\s*\)\s*{{(.*?)}}", text, flags=re.DOTALL)
        if not shape:
            fail(f"no template {template} in {library}")
        variables = re.findall(r"variable_[12]\s*:\s*(\w+)", shape.group(1))
        if variables != ["input_net_transition", "total_output_net_capacitance"]:
            fail(f"template {template} is indexed by {variables}")
        indices = dict(re.findall(r'(index_[12])\s*\(\s*"([^"]+)"', shape.group(1)))
        indices |= dict(re.findall(r'(index_[12])\s*\(\s*"([^"]+)"', body))
        values = re.search(r"values\s*\((.*?)\)\s*;", body, flags=re.DOTALL)
        rows = [numbers(row) for row in re.findall(r'"([^"]+)"', values.group(1))]
        tables[kind] = (numbers(indices["index_1"]), numbers(indices["index_2"]), rows)
    return tables


def segment(index, value):
    position = 0
    while position < len(index) - 2 and value > index[position + 1]:
        position += 1
    return position


def lookup(table, slew, load):
    """Bilinear lookup that extrapolates from the end segments, as the timer does."""
    slews, loads, rows = table
    row, column = segment(slews, slew), segment(loads, load)
    across = (slew - slews[row]) / (slews[row + 1] - slews[row])
    down = (load - loads[column]) / (loads[column + 1] - loads[column])
    return (rows[row][column] * (1 - across) * (1 - down) + rows[row + 1][column] * across * (1 - down)
            + rows[row][column + 1] * (1 - across) * down + rows[row + 1][column + 1] * across * down)


def effective_load(table, delay, total):
    """Load at which the driving cell's delay above its unloaded delay equals the routed one."""
    # The timer counts a driving cell into a port from its unloaded delay.
    def added(load):
        return lookup(table, 0.0, load) - lookup(table, 0.0, 0.0)

    if delay >= added(total):
        return total
    low, high = 0.0, total
    for _ in range(60):
        middle = (low + high) / 2
        if added(middle) < delay:
            low = middle
        else:
            high = middle
    return low


def pin_groups(text):
    """(name, direction, start, end) of every pin group."""
    for match in re.finditer(r'pin\("([^"]+)"\) \{\s*direction : (\w+);', text):
        yield match.group(1), match.group(2), match.start(), group_end(text, match.start())


def shift_values(block, kinds, shift):
    def shifted(match):
        values = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + shift:.5f}", match.group(2))
        return match.group(1) + values
    return re.subn(rf"((?:{'|'.join(kinds)})\(\w+\) {{\s*values\()(.*?\);)", shifted, block, flags=re.DOTALL)


def guard_band(text, guard):
    """Asks every input guard more setup, brings every early output arc guard sooner and every late one guard later."""
    edits = []
    for name, direction, start, end in pin_groups(text):
        block = text[start:end]
        for timing in re.finditer(r"timing\(\) \{", block):
            group = block[timing.start():group_end(block, timing.start())]
            kind = re.search(r"timing_type : (\w+);", group)
            kind = kind.group(1) if kind else ""
            if direction == "input" and kind.startswith("setup_"):
                new, changed = shift_values(group, ["rise_constraint", "fall_constraint"], guard)
            elif direction == "output" and kind.endswith("_edge"):
                early = "sdf_cond" in group
                new, changed = shift_values(group, ["cell_rise", "cell_fall"], -guard if early else guard)
            else:
                continue
            if not changed:
                fail(f"pin {name}: a {kind} group without tables")
            edits.append((start + timing.start(), start + timing.start() + len(group), new))
    for begin, finish, new in sorted(edits, reverse=True):
        text = text[:begin] + new + text[finish:]
    return text, len(edits)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty of the timing model as written")
    parser.add_argument("--drive", help="driving cell delay on the routed net, by port and edge")
    parser.add_argument("--drive-sdc", help="the set_driving_cell lines of the constraints")
    parser.add_argument("--cells", help="Liberty that holds the driving cell")
    parser.add_argument("--guard", type=float, required=True, help="guard band in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    loads = [args.drive, args.drive_sdc, args.cells]
    if not any(loads):
        guard_only(args)
        return
    if not all(loads):
        fail("--drive, --drive-sdc and --cells go together")

    try:
        lines = [line for line in Path(args.drive_sdc).read_text().splitlines() if line.strip()]
        with open(args.drive, newline="") as file:
            measured = list(csv.DictReader(file, delimiter="\t"))
        text = Path(args.model).read_text()
    except OSError as error:
        fail(str(error))

    # The driving cell is taken with no slew at its input, as the constraints give none.
    drivers = set()
    for line in lines:
        cell, pin = re.search(r"-lib_cell\s+(\S+)", line), re.search(r"-pin\s+(\S+)", line)
        if not cell or not pin or "-input_transition" in line or "-from_pin" in line:
            fail(f"unsupported driving cell line: {line}")
        drivers.add((cell.group(1), pin.group(1)))
    if len(drivers) != 1:
        fail(f"expected one driving cell for all inputs, found {sorted(drivers)}")
    cell, pin = drivers.pop()
    tables = driver_tables(args.cells, cell, pin)

    if not measured:
        fail(f"{args.drive} lists no port")
    changed, largest, untimed = 0, (0.0, ""), []
    for row in measured:
        if row["delay"] == "-":
            untimed.append(f"{row['port']} {row['edge']}")
            continue
        name, edge, delay = row["port"], row["edge"], float(row["delay"])
        start = text.find(f'pin("{name}") {{')
        if start < 0:
            fail(f"the model has no pin {name}")
        end = text.find("timing()", start)
        end = group_end(text, start) if end < 0 or end > group_end(text, start) else end
        head = text[start:end]
        pattern = rf"{edge}_capacitance_range \(([\d.e-]+), ([\d.e-]+)\)"
        match = re.search(pattern, head)
        if not match:
            fail(f"pin {name} has no {edge}_capacitance_range")
        total = float(match.group(2))
        load = effective_load(tables[f"cell_{edge}"], delay, total)
        # Rounded down, so that the early edge can only come out sooner.
        smallest = int(load * 1e6) / 1e6
        head = head[:match.start()] + f"{edge}_capacitance_range ({smallest:.6f}, {match.group(2)})" + head[match.end():]
        text = text[:start] + head + text[end:]
        changed += 1
        if total - smallest > largest[0]:
            largest = (total - smallest, f"{name} {edge}")
    if not changed:
        fail("no pin had a measured driver delay")

    # GUARD BAND
    # The model's arcs start from one slew at the clock pin, where the routed
    # clock port sees the driving cell's waveform through its wire. The early
    # clock then arrives slightly late in the model, which favours input setup
    # and output hold, so both are moved by the guard band. Late output arcs
    # are moved too, since a partition's view read up to 8.7 ps optimistic on
    # paths that leave it (make hierarchy-timing).
    text, groups = guard_band(text, args.guard)
    if not groups:
        fail("no setup or output arc for the guard band")

    header = re.search(r"^library\s*\([^)]*\)\s*\{\n", text, flags=re.MULTILINE)
    if not header:
        fail(f"{args.model} has no library group")
    note = (f"  /* The smallest capacitance of each input pin is the load that its routed net presents to {cell}, "
            f"and early timing uses it. Input setup constraints are {args.guard * 1000:.1f} ps larger, early output "
            f"arcs {args.guard * 1000:.1f} ps shorter and late output arcs as much longer than timed, as a guard band. */\n")
    text = text[:header.end()] + note + text[header.end():]
    Path(args.out).write_text(text)
    print(f"model finish: {Path(args.out).name}: {changed} pin edges, largest load cut {largest[0]:.4f} pF at {largest[1]}, "
          f"driver {cell}/{pin}; guard band {args.guard * 1000:.1f} ps on {groups} arcs")
    if untimed:
        print(f"model finish: no early path, so the whole load is kept at: {', '.join(untimed)}")


def guard_only(args):
    """A block's view inside the top: its pins are driven by the top's own cells, so only the guard band applies."""
    try:
        text = Path(args.model).read_text()
    except OSError as error:
        fail(str(error))
    text, groups = guard_band(text, args.guard)
    if not groups:
        fail("no setup or output arc for the guard band")
    header = re.search(r"^library\s*\([^)]*\)\s*\{\n", text, flags=re.MULTILINE)
    if not header:
        fail(f"{args.model} has no library group")
    note = (f"  /* Input setup constraints are {args.guard * 1000:.1f} ps larger, early output arcs "
            f"{args.guard * 1000:.1f} ps shorter and late output arcs as much longer than timed, as a guard band. */\n")
    text = text[:header.end()] + note + text[header.end():]
    Path(args.out).write_text(text)
    print(f"model finish: {Path(args.out).name}: guard band {args.guard * 1000:.1f} ps on {groups} arcs")


if __name__ == "__main__":
    main()
