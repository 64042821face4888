#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# CLASSES
# Repair steps name their cells by these prefixes. A placed cell that is not in
# the synthesized netlist and matches none of them stops the script.
CLASSES = [
    "function",
    "function rebuilt by repair",
    "scan_en tree",
    "reset tree",
    "clock tree",
    "hold buffers",
    "ECO cells",
    "port buffers",
    "setup and slew repair",
    "tie cells",
    "antenna diodes",
    "spare cells",
]
APART = ["fill", "macros", "blocks"]

REPAIR_PREFIXES = {
    "rebuffer": "setup and slew repair",
    "fanout": "setup and slew repair",
    "load_slew": "setup and slew repair",
    "max_cap": "setup and slew repair",
    "max_length": "setup and slew repair",
    "wire": "setup and slew repair",
    "split": "setup and slew repair",
    "clone": "setup and slew repair",
    "remap": "function rebuilt by repair",
    "hold": "hold buffers",
    "eco_": "ECO cells",
    "input": "port buffers",
    "output": "port buffers",
    "clkbuf": "clock tree",
    "clkload": "clock tree",
    "cts_": "clock tree",
    "block_diode_": "antenna diodes",
    "ANTENNA": "antenna diodes",
}
RESET_PIN = re.compile(r"rst_\w*_n$")
SPARE = re.compile(r"spare_g\d{3}_\w+$")
TREE_PORTS = {
    "scan_en tree": re.compile(r"scan_en$"),
    "reset tree": RESET_PIN,
}


def fail(message):
    print(f"cell classes: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def section(text, keyword, path):
    match = re.search(rf"^{keyword} \d+ ;\n(.*?)^END {keyword}", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {keyword} section")
    return match.group(1)


def read_def(path):
    text = read_text(path)
    components = section(text, "COMPONENTS", path)
    masters = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M):
        masters[plain(match.group(1))] = match.group(2)
    declared = re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1)
    if len(masters) != int(declared):
        fail(f"{path} declares {declared} components and lists {len(masters)}")

    nets = {}
    for block in re.split(r"\n\s*- ", section(text, "NETS", path))[1:]:
        name, _, rest = block.partition(" ")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split(" + ")[0].split("\n+")[0])
        nets[plain(name)] = [(plain(inst), pin) for inst, pin in connections]
    return masters, nets


def read_synthesized(path):
    text = read_text(path)
    names = set()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", text, re.M):
        if match.group(1) not in ("module", "assign"):
            names.add(match.group(2).lstrip("\\"))
    if not names:
        fail(f"{path} holds no cell")
    return names


def read_areas(paths):
    areas = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", read_text(path), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return areas


def is_repeater(master):
    return re.match(r"sg13g2_(buf|inv)_\d+$", master) is not None


def tree_cells(masters, nets, synthesized, port_pattern):
    # Repair-inserted buffers and inverters reached from a port through
    # buffers and inverters alone.
    loads_of = collections.defaultdict(list)
    output_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if pin in ("X", "Y"):
                output_of[inst] = net
            else:
                loads_of[net].append(inst)
    start = [net for net, connections in nets.items()
             if any(inst == "PIN" and port_pattern.match(pin) for inst, pin in connections)]
    found = set()
    queue = collections.deque(start)
    while queue:
        net = queue.popleft()
        for inst in loads_of[net]:
            if inst in found or not is_repeater(masters.get(inst, "")):
                continue
            found.add(inst)
            if inst in output_of:
                queue.append(output_of[inst])
    return {inst for inst in found if inst not in synthesized}


def reset_only_cells(masters, nets, synthesized):
    # Repair-inserted buffers and inverters whose loads are all reset pins,
    # directly or through more of them. In the top these carry the
    # synchronized resets, which start at a register and not at a port.
    loads_of = collections.defaultdict(list)
    output_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst != "PIN" and pin in ("X", "Y"):
                output_of[inst] = net
            elif inst != "PIN":
                loads_of[net].append((inst, pin))
    candidates = {inst for inst in output_of
                  if inst not in synthesized and is_repeater(masters.get(inst, ""))}
    verdict = {}

    def reset_only(inst, depth=0):
        if inst not in verdict:
            verdict[inst] = False
            loads = loads_of[output_of[inst]]
            verdict[inst] = bool(loads) and depth < 64 and all(
                pin == "RESET_B" or RESET_PIN.match(pin)
                or (load in candidates and reset_only(load, depth + 1)) for load, pin in loads)
        return verdict[inst]

    return {inst for inst in candidates if reset_only(inst)}


def classify(masters, nets, synthesized, macros, blocks, clock_buffers):
    trees = {name: tree_cells(masters, nets, synthesized, pattern) for name, pattern in TREE_PORTS.items()}
    trees["reset tree"] |= reset_only_cells(masters, nets, synthesized)
    classes = {}
    unknown = []
    for inst, master in masters.items():
        prefix = next((key for key in REPAIR_PREFIXES if inst.startswith(key)), None)
        if master.startswith("sg13g2_fill_") or master.startswith("sg13g2_decap_"):
            kind = "fill"
        elif master in blocks:
            kind = "blocks"
        elif master in macros:
            kind = "macros"
        elif SPARE.match(inst) and master.startswith("sg13g2_"):
            # Ahead of the tie cells, so that a group's own ties count with it.
            kind = "spare cells"
        elif master == "sg13g2_antennanp":
            kind = "antenna diodes"
        elif master in ("sg13g2_tielo", "sg13g2_tiehi"):
            kind = "tie cells"
        elif not master.startswith("sg13g2_"):
            unknown.append(f"{inst} ({master}, not a standard cell and not a listed macro)")
            continue
        elif inst in synthesized:
            kind = "function"
        elif any(re.fullmatch(pattern, inst) for pattern in clock_buffers):
            kind = "clock tree"
        elif prefix in ("hold", "clkbuf", "clkload", "cts_", "remap"):
            kind = REPAIR_PREFIXES[prefix]
        elif prefix in ("input", "output") and master.startswith("sg13g2_dlygate"):
            kind = "hold buffers"
        elif inst in trees["scan_en tree"]:
            kind = "scan_en tree"
        elif inst in trees["reset tree"]:
            kind = "reset tree"
        elif prefix:
            kind = REPAIR_PREFIXES[prefix]
        else:
            unknown.append(f"{inst} ({master})")
            continue
        classes[inst] = kind
    return classes, unknown


def main():
    parser = argparse.ArgumentParser(description="Places every cell of a final layout in a class.")
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "DEF", "SYNTH"), required=True,
                        help="level name, its final DEF and its synthesized netlist")
    parser.add_argument("--copies", action="append", nargs=2, metavar=("NAME", "COUNT"), default=[],
                        help="how many times the level is placed in the chip")
    parser.add_argument("--macro", action="append", default=[], help="master of a macro")
    parser.add_argument("--clock-buffer", action="append", default=[],
                        help="pattern of the names that the clock stage gives its own buffers")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell sizes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    areas = read_areas(args.lef)
    copies = {name: int(count) for name, count in args.copies}
    counts = {}
    cell_areas = {}
    lines = []
    for name, def_path, synth_path in args.level:
        masters, nets = read_def(def_path)
        synthesized = read_synthesized(synth_path)
        classes, unknown = classify(masters, nets, synthesized, set(args.macro), set(copies), args.clock_buffer)
        if unknown:
            for item in unknown[:20]:
                print(f"cell classes: {name}: no class for {item}", file=sys.stderr)
            fail(f"{name}: {len(unknown)} cells have no class")
        missing = sorted(master for master in set(masters.values()) if master not in areas
                         and master not in args.macro and master not in copies
                         and not master.startswith("sg13g2_fill_"))
        if areas and missing:
            fail(f"{name}: no size for {', '.join(missing)}")
        counts[name] = collections.Counter(classes.values())
        cell_areas[name] = collections.Counter()
        for inst, kind in classes.items():
            cell_areas[name][kind] += areas.get(masters[inst], 0.0)

    # REPORT
    names = [name for name, _, _ in args.level]
    lines.append(f"{'class':<28}" + "".join(f"{name:>14}{'um2':>12}" for name in names) + f"{'chip':>10}")
    totals = collections.Counter()
    for kind in CLASSES + APART:
        if kind == APART[0]:
            lines.append(f"{'placed standard cells':<28}" + "".join(
                f"{totals[name]:>14,}{'':>12}" for name in names) + f"{totals['chip']:>10,}")
        row = f"{kind:<28}"
        chip = 0
        for name in names:
            row += f"{counts[name][kind]:>14,}{cell_areas[name][kind]:>12,.0f}"
            if kind != "blocks":
                chip += counts[name][kind] * copies.get(name, 1)
            if kind in CLASSES:
                totals[name] += counts[name][kind]
        if kind in CLASSES:
            totals["chip"] += chip
        lines.append(row + f"{chip:>10,}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
