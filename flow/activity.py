#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import vectors  # noqa: E402

FLIP_FLOPS = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
MEMORIES = {"$mem", "$mem_v2", "$memwr", "$memwr_v2"}
PASS_THROUGH = {"$buf", "$pos"}
VECTOR_BASES = {"logic", "bit", "reg", "wire"}
SAMPLE_PS = 100


class ActivityError(Exception):
    pass


# REGISTERS FROM THE RTL
def run_yosys(args, work):
    """Elaborates the RTL flat, with the clock gate kept as a box, and returns
    the netlist and slang's syntax tree, which holds the declared types."""
    liberty = " ".join(str(Path(path).resolve()) for path in args.liberty)
    sources = " ".join(str(Path(path).resolve()) for path in args.sources)
    script = (f"read_liberty -lib {liberty}\n"
              f"read_slang {sources} --top {args.top} --blackboxed-module {args.gate} --dump-ast\n"
              f"hierarchy -top {args.top}\n"
              "proc\n"
              f"write_json {work / 'netlist.json'}\n")
    (work / "registers.ys").write_text(script)
    with open(work / "ast.json", "w") as ast, open(work / "yosys.log", "w") as log:
        done = subprocess.run(["yosys", "-q", "-s", str(work / "registers.ys")], stdout=ast, stderr=log,
                              env={**os.environ, "TMPDIR": "/tmp"})
    if done.returncode != 0:
        raise ActivityError(f"yosys failed (exit {done.returncode}), see {work / 'yosys.log'}")
    text = (work / "ast.json").read_text()
    try:
        tree, end = json.JSONDecoder().raw_decode(text)
    except json.JSONDecodeError as error:
        raise ActivityError(f"cannot read the syntax tree in {work / 'ast.json'}: {error}")
    if text[end:].strip():
        raise ActivityError(f"unexpected text after the syntax tree in {work / 'ast.json'}")
    netlist = json.loads((work / "netlist.json").read_text())
    return netlist, tree


def declared_types(tree, top):
    """Type of every variable, by its flat name as the netlist gives it."""
    types = {}
    partitions = {}

    def members(node, prefix):
        for member in node.get("members", []):
            kind = member.get("kind")
            name = member.get("name", "")
            if kind == "Variable" and name:
                # A named type comes with the address of its symbol first.
                types[prefix + name] = re.sub(r"^\d+ ", "", member.get("type", ""))
            elif kind == "Instance":
                body = member.get("body", {})
                path = prefix + name
                partitions[path] = body.get("name", "")
                members(body, path + ".")
            elif kind == "GenerateBlockArray":
                for block in member.get("members", []):
                    if block.get("kind") != "GenerateBlock" or block.get("isUninstantiated"):
                        continue
                    genvar = member.get("loopVariable", "").split(" ")[-1]
                    values = [item.get("value") for item in block.get("members", [])
                              if item.get("kind") == "Parameter" and item.get("name") == genvar]
                    index = values[0] if values else block.get("constructIndex")
                    members(block, f"{prefix}{name}[{index}].")
            elif kind == "GenerateBlock" and name and not member.get("isUninstantiated"):
                members(member, prefix + name + ".")

    roots = [member for member in tree.get("members", []) if member.get("kind") == "Instance"
             and member.get("name") == top]
    if len(roots) != 1:
        raise ActivityError(f"the syntax tree holds {len(roots)} instances of {top}")
    members(roots[0].get("body", {}), "")
    return types, partitions


RANGE = re.compile(r"\[(-?\d+):(-?\d+)\]")


def parse_type(text):
    """Unpacked and packed dimensions outside the word."""
    text = text.strip()
    packed, _, unpacked = text.partition("$")
    base = re.split(r"\[", packed, maxsplit=1)[0].strip()
    packed_dims = [(int(left), int(right)) for left, right in RANGE.findall(packed[len(base):])]
    unpacked_dims = [(int(left), int(right)) for left, right in RANGE.findall(unpacked)]
    words = base.split()
    if words and words[0] in VECTOR_BASES:
        return unpacked_dims, packed_dims[:-1]
    return unpacked_dims, packed_dims


def dimension_size(dimension):
    left, right = dimension
    return abs(left - right) + 1


def dimension_indices(dimension):
    left, right = dimension
    step = 1 if right >= left else -1
    return list(range(left, right + step, step))


def position(dimension, index):
    left, right = dimension
    return index - right if left >= right else right - index


def index_tuples(dimensions):
    tuples = [()]
    for dimension in dimensions:
        tuples = [prefix + (index,) for prefix in tuples for index in dimension_indices(dimension)]
    return tuples


def linear(dimensions, indices):
    offset = 0
    for dimension, index in zip(dimensions, indices):
        offset = offset * dimension_size(dimension) + position(dimension, index)
    return offset


def trace_clock(bit, drivers, ports, gate, seen=()):
    """Top port and gate instances that a clock bit comes from."""
    if bit in ports:
        return ports[bit], []
    if bit in seen or bit not in drivers:
        raise ActivityError(f"clock bit {bit} is driven by no port and no {gate}")
    name, cell = drivers[bit]
    if cell["type"] == gate:
        port, gates = trace_clock(cell["connections"]["clk"][0], drivers, ports, gate, seen + (bit,))
        return port, [name] + gates
    if cell["type"] in PASS_THROUGH:
        source = cell["connections"]["A"][cell["connections"]["Y"].index(bit)]
        return trace_clock(source, drivers, ports, gate, seen + (bit,))
    raise ActivityError(f"clock bit {bit} is driven by {name} ({cell['type']}), not by a port or a {gate}")


def register_groups(netlist, tree, args):
    modules = netlist["modules"]
    if args.top not in modules:
        raise ActivityError(f"{args.top} is not in the netlist")
    module = modules[args.top]
    types, instances = declared_types(tree, args.top)
    partition_paths = sorted(path for path, definition in instances.items() if definition == args.partition)

    ports = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                ports[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

    drivers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (name, cell)

    netnames = {name: net["bits"] for name, net in module["netnames"].items() if not net["hide_name"]}
    problems = []
    registers = {}
    for name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        if kind in LATCHES:
            problems.append(f"latch {name} ({kind}): only flip-flops are measured")
            continue
        if kind in MEMORIES:
            if kind.startswith("$memwr") or int(cell["parameters"].get("WR_PORTS", "0"), 2) > 0:
                problems.append(f"memory {name} ({kind}) with a write port: its words are not measured")
            continue
        if kind not in FLIP_FLOPS:
            continue
        polarity = int(cell["parameters"].get("CLK_POLARITY", "1"), 2)
        if polarity != 1:
            problems.append(f"{name}: a falling-edge register, which the count does not handle")
            continue
        path = name[len("$driver$"):] if name.startswith("$driver$") else None
        variable = None
        if path is not None:
            candidates = [net for net in netnames if path == net or
                          (path.startswith(net) and re.fullmatch(r"((\[\d+\])|(\.\w+))+", path[len(net):]))]
            if candidates:
                variable = max(candidates, key=len)
        quotient = cell["connections"]["Q"]
        if variable is None or not all(bit in netnames[variable] for bit in quotient):
            holders = [net for net, bits in netnames.items() if all(bit in bits for bit in quotient)]
            if not holders:
                problems.append(f"{name}: no RTL name holds its output")
                continue
            variable = max(holders, key=lambda net: (net.count("."), -len(netnames[net])))
        try:
            port, gates = trace_clock(cell["connections"]["CLK"][0], drivers, ports, args.gate)
        except ActivityError as error:
            problems.append(f"{name}: {error}")
            continue
        group = registers.setdefault(variable, {"bits": {}})
        for bit in quotient:
            group["bits"][netnames[variable].index(bit)] = (port, gates[0] if gates else "")

    if problems:
        raise ActivityError("registers that cannot be measured:\n  " + "\n  ".join(problems))

    groups = []
    for variable, group in sorted(registers.items()):
        bits = group["bits"]
        domains = sorted({port for port, _ in bits.values()})
        if len(domains) != 1:
            raise ActivityError(f"{variable} is clocked from {', '.join(domains)}")
        width = len(netnames[variable])
        type_text = types.get(variable)
        unpacked, packed = parse_type(type_text) if type_text is not None else ([], [])
        array = unpacked + packed
        count = math.prod(dimension_size(d) for d in array) if array else 1
        if width % count:
            raise ActivityError(f"{variable}: {width} bits do not split into {count} words of {type_text}")
        word = width // count

        def signals(indices):
            """VCD signal and bit positions of the word at indices, or of the whole variable."""
            if not array:
                return {variable: sorted(bits)}
            word_offset = linear(array, indices) * word
            held = [offset - word_offset for offset in range(word_offset, word_offset + word) if offset in bits]
            if unpacked:
                signal = variable + "".join(f"[{index}]" for index in indices[:len(unpacked)])
                inner = linear(packed, indices[len(unpacked):]) * word if packed else 0
                return {signal: [inner + bit for bit in held]}
            return {variable: [word_offset + bit for bit in held]}

        def gated(offsets):
            return sum(1 for offset in offsets if bits[offset][1])

        elements = []
        if array:
            for indices in index_tuples(array):
                word_offset = linear(array, indices) * word
                offsets = [offset for offset in range(word_offset, word_offset + word) if offset in bits]
                if not offsets:
                    continue
                elements.append({
                    "name": "".join(f"[{index}]" for index in indices),
                    "bits": len(offsets),
                    "gated_bits": gated(offsets),
                    "signals": signals(indices),
                })
        whole = {}
        if array:
            for element in elements:
                for signal, positions in element["signals"].items():
                    whole.setdefault(signal, []).extend(positions)
        else:
            whole = signals(())
        partition = next((path for path in partition_paths if variable.startswith(path + ".")), "")
        groups.append({
            "path": variable,
            "partition": partition,
            "group": variable[len(partition) + 1:] if partition else variable,
            "type": type_text if type_text is not None else "",
            "bits": len(bits),
            "domain": domains[0],
            "gated_bits": gated(bits),
            "gates": sorted({gate for _, gate in bits.values() if gate}),
            "signals": {signal: sorted(set(positions)) for signal, positions in whole.items()},
            "elements": elements,
        })
    return groups, partition_paths


def dump_module(record):
    """A top that runs the bench and dumps the registers, the clocks and their resets."""
    scope = f"bench.{record['instance']}"
    lines = [f"module {record['dump_top']};", "", f"  {record['bench']} bench ();", "", "  initial begin",
             "    string path;", '    if (!$value$plusargs("activity_dump=%s", path))',
             '      $fatal(1, "no +activity_dump=FILE given");', "    $dumpfile(path);"]
    ports = sorted(set(record["clocks"]) | set(record["clocks"].values()))
    lines.append(f"    $dumpvars(0, {', '.join(f'{scope}.{port}' for port in ports)});")
    for signal in sorted(group["path"] for group in record["groups"]):
        lines.append(f"    $dumpvars(0, {scope}.{signal});")
    lines += ["  end", "", "endmodule", ""]
    return "\n".join(lines)


def command_registers(args):
    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    netlist, tree = run_yosys(args, work)
    groups, partitions = register_groups(netlist, tree, args)
    clocks = dict(pair.split(":") for pair in args.clock)
    missing = sorted({group["domain"] for group in groups} - set(clocks))
    if missing:
        raise ActivityError(f"registers on {', '.join(missing)}, which has no reset named by --clock")
    for group in groups:
        for signal in group["signals"]:
            if "$" in signal:
                raise ActivityError(f"{signal} lies in an unnamed block, which a dump cannot name")
    record = {"top": args.top, "bench": args.bench, "instance": args.instance, "dump_top": args.dump_top,
              "partition": args.partition, "partitions": partitions, "gate": args.gate, "clocks": clocks,
              "groups": groups}
    (work / "registers.json").write_text(json.dumps(record, indent=1) + "\n")
    (work / f"{args.dump_top}.sv").write_text(dump_module(record))
    bits = sum(group["bits"] for group in groups)
    untyped = [group["path"] for group in groups if not group["type"]]
    print(f"registers: {len(groups)} groups, {bits} bits, {len(partitions)} instances of {args.partition}")
    for path in untyped:
        print(f"registers: no declared type read for {path}, taken as one vector")
    return 0


# RUN FOLDER OF THE BENCH
def command_bench(args):
    """File list and case links of a run folder, whose tests/cases/vectors/NAME the bench reads."""
    out = Path(args.out)
    folder = out / "tests" / "cases" / "vectors"
    folder.mkdir(parents=True, exist_ok=True)
    cases = {path.name: path for path in Path(args.vectors).iterdir() if path.is_dir()}
    for pair in args.case:
        name, _, path = pair.partition("=")
        cases[name] = Path(path)
    for name, path in sorted(cases.items()):
        if not (path / "meta.txt").is_file():
            raise ActivityError(f"case {name}: no meta.txt in {path}")
        link = folder / name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(path.resolve())
    missing = [path for path in args.source + args.cells if not Path(path).is_file()]
    if missing:
        raise ActivityError(f"cannot read {missing[0]}")
    files = [str(Path(path).resolve()) for path in args.source]
    files += [f"-v {Path(path).resolve()}" for path in args.cells]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"bench: {out}, {len(cases)} cases")
    return 0


# HOLD SHARES FROM THE DUMP
def check_log(path):
    try:
        lines = [line.strip() for line in Path(path).read_text(errors="replace").splitlines() if line.strip()]
    except OSError as error:
        raise ActivityError(f"cannot read the simulation log: {error}")
    failed = [line for line in lines if line.startswith("BENCH FAIL") or line.startswith("MISMATCH")]
    if failed:
        raise ActivityError(f"{path}: {failed[0]}")
    if not lines or lines[-1] != "BENCH PASS":
        raise ActivityError(f"{path} does not end in BENCH PASS")


def bench_end_ps(case):
    """Time of the bench's last output check, from the case's length."""
    meta = {}
    try:
        for line in (Path(case) / "meta.txt").read_text().splitlines():
            if line.strip():
                key, value = line.split()
                meta[key] = int(value)
    except (OSError, ValueError) as error:
        raise ActivityError(f"cannot read {case}/meta.txt: {error}")
    if "smp_cycles" not in meta or "ring_cycles" not in meta:
        raise ActivityError(f"{case}/meta.txt gives no smp_cycles or ring_cycles")
    smp = vectors.SMP_FIRST_EDGE_PS + vectors.SMP_PERIOD_PS * (meta["smp_cycles"] - 1)
    ring = vectors.RING_FIRST_EDGE_PS + vectors.RING_PERIOD_PS * (meta["ring_cycles"] - 1)
    return max(smp, ring) - SAMPLE_PS


def read_header(handle, prefix):
    """Signals of the dump by their path below prefix, each with its code and width."""
    scopes = []
    signals = {}
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "$enddefinitions":
            return signals, number
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            if words[-1] != "$end" or len(words) not in (6, 7):
                raise ActivityError(f"dump line {number} is not a variable: {line.strip()}")
            path = ".".join(scopes + [words[4]])
            if path.startswith(prefix):
                signals[path[len(prefix):]] = (words[3], int(words[2]))
    raise ActivityError("the dump ends inside its header")


def extend(value, width):
    if len(value) >= width:
        return value[len(value) - width:]
    fill = value[0] if value[0] in "xz" else "0"
    return fill * (width - len(value)) + value


def selector(positions, width):
    """String slices of a value that hold the given bits, or None for all of them."""
    if sorted(positions) == list(range(width)):
        return None
    places = sorted(width - 1 - bit for bit in positions)
    slices = []
    for place in places:
        if slices and slices[-1][1] == place:
            slices[-1][1] = place + 1
        else:
            slices.append([place, place + 1])
    return [tuple(pair) for pair in slices]


def measure(record, vcd, end_ps):
    prefix = f"{record['dump_top']}.bench.{record['instance']}."
    groups = record["groups"]
    names = [group["path"] for group in groups]
    items = [(index, None, group) for index, group in enumerate(groups)]
    items += [(index, element, element) for index, group in enumerate(groups) for element in group["elements"]]

    try:
        handle = open(vcd, errors="replace")
    except OSError as error:
        raise ActivityError(f"cannot read the dump: {error}")
    with handle:
        signals, line_number = read_header(handle, prefix)

        # signals of the registers, clocks and resets
        lacking = sorted({signal for _, _, item in items for signal in item["signals"] if signal not in signals})
        if lacking:
            raise ActivityError(f"{len(lacking)} register signals are not in the dump, first {lacking[0]}")
        for port in set(record["clocks"]) | set(record["clocks"].values()):
            if port not in signals:
                raise ActivityError(f"{port} is not in the dump")

        codes = {}
        for signal, (code, width) in signals.items():
            codes.setdefault(code, (signal, width))
        slots = {}
        for index, (group_index, element, item) in enumerate(items):
            domain = groups[group_index]["domain"]
            for signal, positions in item["signals"].items():
                code, width = signals[signal]
                if positions and max(positions) >= width:
                    raise ActivityError(f"{signal} has {width} bits in the dump, fewer than the RTL's")
                slots.setdefault(code, [domain, width, []])[2].append((index, selector(positions, width)))
        clock_codes = {signals[clock][0]: clock for clock in record["clocks"]}
        reset_codes = {signals[reset][0]: clock for clock, reset in record["clocks"].items()}

        value = {}
        snapshot = {clock: {} for clock in record["clocks"]}
        edges = {clock: 0 for clock in record["clocks"]}
        changes = [0] * len(items)
        released = {clock: False for clock in record["clocks"]}
        time = None
        pending = {}

        def settle():
            rising = []
            for code, new in pending.items():
                old = value.get(code)
                if code in clock_codes and old == "0" and new == "1":
                    rising.append(clock_codes[code])
                if code in slots:
                    store = snapshot[slots[code][0]]
                    if code not in store:
                        store[code] = old
                value[code] = new
            pending.clear()
            for clock in rising:
                store = snapshot[clock]
                if released[clock]:
                    edges[clock] += 1
                    changed = set()
                    for code, old in store.items():
                        new = value[code]
                        if old == new:
                            continue
                        for index, positions in slots[code][2]:
                            if index in changed:
                                continue
                            if old is None or positions is None or any(
                                    old[start:stop] != new[start:stop] for start, stop in positions):
                                changed.add(index)
                    for index in changed:
                        changes[index] += 1
                store.clear()
            for code, clock in reset_codes.items():
                released[clock] = value.get(code) == "1"

        for line_number, line in enumerate(handle, line_number + 1):
            text = line.strip()
            if not text:
                continue
            head = text[0]
            if head == "#":
                settle()
                try:
                    stamp = int(text[1:])
                except ValueError:
                    raise ActivityError(f"dump line {line_number} is not a time: {text}")
                if time is not None and stamp < time:
                    raise ActivityError(f"dump line {line_number} goes back in time")
                time = stamp
            elif head in "01xzXZ":
                code = text[1:]
                if code in codes:
                    pending[code] = head.lower()
            elif head in "bB":
                parts = text[1:].split()
                if len(parts) != 2 or not re.fullmatch(r"[01xzXZ]+", parts[0]):
                    raise ActivityError(f"dump line {line_number} is not a vector value: {text}")
                code = parts[1]
                if code in codes:
                    pending[code] = extend(parts[0].lower(), codes[code][1])
            elif head == "$":
                if text.split()[0] not in ("$dumpvars", "$end", "$dumpall", "$dumpon", "$comment"):
                    raise ActivityError(f"dump line {line_number} is not understood: {text}")
            else:
                raise ActivityError(f"dump line {line_number} is not understood: {text}")
        settle()

    if time is None or time < end_ps:
        raise ActivityError(f"the dump ends at {time} ps, before the bench's last check at {end_ps} ps: cut short")
    never = [names[items[index][0]] for index, (_, element, item) in enumerate(items) if element is None
             and any(signals[signal][0] not in value for signal in item["signals"])]
    if never:
        raise ActivityError(f"{len(never)} register groups never got a value in the dump, first {never[0]}")
    for clock, count in edges.items():
        if count == 0:
            raise ActivityError(f"no edge of {clock} after its reset was released")

    results = []
    for index, (group_index, element, item) in enumerate(items):
        results.append({"path": names[group_index], "element": element["name"] if element else "",
                        "changes": changes[index], "edges": edges[groups[group_index]["domain"]]})
    return {"end_ps": time, "edges": edges, "results": results}


def command_measure(args):
    check_log(args.log)
    try:
        record = json.loads(Path(args.registers).read_text())
    except (OSError, ValueError) as error:
        raise ActivityError(f"cannot read the register list: {error}")
    measured = measure(record, args.vcd, bench_end_ps(args.case))
    measured["case"] = args.name
    Path(args.out).write_text(json.dumps(measured) + "\n")
    edges = ", ".join(f"{clock} {count}" for clock, count in measured["edges"].items())
    print(f"measure: {args.name}, {len(record['groups'])} groups, edges after reset {edges}")
    return 0


# REPORT
def share(changes, edges):
    return 1.0 - changes / edges if edges else float("nan")


def report_rows(record, runs):
    """Rows per instance, then per group summed over the instances of the partition."""
    cases = [run["case"] for run in runs]
    measured = [{(result["path"], result["element"]): result for result in run["results"]} for run in runs]
    rows = []
    for group in record["groups"]:
        level = "partition" if group["partition"] else "top"
        items = [("", group)] + [(element["name"], element) for element in group["elements"]]
        for name, item in items:
            row = {"scope": "instance", "level": level, "name": f"{record['instance']}.{group['path']}{name}",
                   "group": group["group"] + name, "element": name, "array": bool(group["elements"]),
                   "instance": group["partition"], "instances": 1, "bits": item["bits"],
                   "gated_bits": item["gated_bits"], "domain": group["domain"], "type": group["type"],
                   "words": len(group["elements"]), "changes": {}, "edges": {}}
            for case, results in zip(cases, measured):
                result = results.get((group["path"], name))
                if result is None:
                    raise ActivityError(f"{case}: no result for {group['path']}{name}")
                row["changes"][case] = result["changes"]
                row["edges"][case] = result["edges"]
            rows.append(row)

    modules = {}
    for row in rows:
        key = (row["level"], row["group"])
        if key not in modules:
            modules[key] = dict(row, scope="module", instance="", instances=0, bits=0, gated_bits=0,
                                changes={case: 0 for case in cases}, edges={case: 0 for case in cases},
                                name=("u_stream*." if row["level"] == "partition" else "") + row["group"])
        total = modules[key]
        total["instances"] += 1
        total["bits"] += row["bits"]
        total["gated_bits"] += row["gated_bits"]
        for case in cases:
            total["changes"][case] += row["changes"][case]
            total["edges"][case] += row["edges"][case]
    for row in list(rows) + list(modules.values()):
        row["hold"] = {case: share(row["changes"][case], row["edges"][case]) for case in cases}
    return rows, list(modules.values()), cases


def gated_text(row):
    if row["gated_bits"] == row["bits"]:
        return "yes"
    if row["gated_bits"] == 0:
        return "no"
    return f"{row['gated_bits']} of {row['bits']}"


def summary(rows, cases, threshold, partitions):
    """Bits that hold at the threshold or more, by level, counted by group and by word."""
    levels = [(path, lambda row, path=path: row["instance"] == path) for path in partitions]
    levels.append(("top, own registers", lambda row: row["level"] == "top"))
    levels.append(("block", lambda row: True))
    lines = []
    for case in cases:
        lines.append(f"Bits whose group holds at {threshold:.0%} or more of its clock's edges, {case}:")
        lines.append("")
        header = ("level", "bits", "gated", "hold by group", "of which gated", "not gated",
                  "hold by word", "of which gated", "not gated", "gated %", "all held gated %")
        table = []
        for label, chosen in levels:
            groups = [row for row in rows if row["scope"] == "instance" and not row["element"] and chosen(row)]
            words = [row for row in rows if row["scope"] == "instance" and chosen(row)
                     and (row["element"] or not row["array"])]
            bits = sum(row["bits"] for row in groups)
            gated = sum(row["gated_bits"] for row in groups)
            held = [row for row in groups if row["hold"][case] >= threshold]
            held_words = [row for row in words if row["hold"][case] >= threshold]
            table.append((label, bits, gated,
                          sum(row["bits"] for row in held), sum(row["gated_bits"] for row in held),
                          sum(row["bits"] - row["gated_bits"] for row in held),
                          sum(row["bits"] for row in held_words), sum(row["gated_bits"] for row in held_words),
                          sum(row["bits"] - row["gated_bits"] for row in held_words),
                          percent(gated / bits if bits else float("nan")),
                          percent((gated + sum(row["bits"] - row["gated_bits"] for row in held)) / bits
                                  if bits else float("nan"))))
        lines += format_table(header, table)
        lines.append("")
    return lines


def format_table(header, table):
    cells = [list(header)] + [[f"{value:,}" if isinstance(value, int) else str(value) for value in row]
                              for row in table]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = []
    for number, row in enumerate(cells):
        lines.append("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def percent(value):
    return "n/a" if math.isnan(value) else f"{100.0 * value:.1f}"


def command_report(args):
    record = json.loads(Path(args.registers).read_text())
    runs = [json.loads(Path(path).read_text()) for path in args.run]
    rows, modules, cases = report_rows(record, runs)
    out = Path(args.out)

    # TABLE
    columns = ["scope", "level", "name", "instances", "bits", "gated_bits", "domain", "type"]
    for case in cases:
        columns += [f"changes_{case}", f"edges_{case}", f"hold_{case}"]
    lines = ["\t".join(columns)]
    for row in rows + sorted(modules, key=lambda row: (row["level"] != "partition", row["name"])):
        fields = [row["scope"], row["level"], row["name"], str(row["instances"]), str(row["bits"]),
                  str(row["gated_bits"]), row["domain"], row["type"]]
        for case in cases:
            fields += [str(row["changes"][case]), str(row["edges"][case]), f"{row['hold'][case]:.6f}"]
        lines.append("\t".join(fields))
    (out / "activity.tsv").write_text("\n".join(lines) + "\n")

    # READABLE REPORT
    edges = ", ".join(f"{clock} {count:,}" for clock, count in runs[0]["edges"].items())
    text = [f"Register activity of {record['top']} under the bench, hold share in percent of the clock's "
            "edges after reset",
            f"cases: {', '.join(cases)}; edges in {cases[0]}: {edges}",
            f"gated: clocked through a {record['gate']} of the RTL (gates that synthesis infers are not seen here)",
            ""]
    text += summary(rows, cases, args.threshold, record["partitions"])
    text.append("Groups by bits, the partition's summed over its four instances (words: array words, "
                "with the lowest word hold in the last column):")
    text.append("")
    header = ["group", "level", "bits", "words", "clock", "gated"] + [f"hold {case}" for case in cases]
    header.append(f"lowest word {cases[0]}")
    table = []
    words = {}
    for row in rows:
        if row["element"]:
            key = (row["level"], row["group"][:len(row["group"]) - len(row["element"])])
            words[key] = min(words.get(key, 1.0), row["hold"][cases[0]])
    for row in sorted(modules, key=lambda row: (-row["bits"], row["name"])):
        if row["element"]:
            continue
        lowest = words.get((row["level"], row["group"]))
        table.append([row["name"], row["level"], row["bits"],
                      f"{row['words']} x {row['bits'] // row['instances'] // row['words']}" if row["words"] else "",
                      row["domain"], gated_text(row)] + [percent(row["hold"][case]) for case in cases]
                     + [percent(lowest) if lowest is not None else ""])
    text += format_table(header, table)
    (out / "activity.rpt").write_text("\n".join(text) + "\n")
    print("\n".join(text[:4 + len(summary(rows, cases, args.threshold, record["partitions"]))]))
    print(f"report: {out / 'activity.rpt'}, {out / 'activity.tsv'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold share of every register group of the RTL under the bench.")
    commands = parser.add_subparsers(dest="command", required=True)

    registers = commands.add_parser("registers", help="register groups of the RTL and the dump top")
    registers.add_argument("--top", required=True)
    registers.add_argument("--partition", required=True, help="module of the partitions")
    registers.add_argument("--gate", required=True, help="clock gate module, kept as a box")
    registers.add_argument("--liberty", action="append", default=[], help="cells and macros, read as boxes")
    registers.add_argument("--clock", action="append", required=True, help="CLOCK:RESET ports of the top")
    registers.add_argument("--bench", required=True, help="bench module")
    registers.add_argument("--instance", required=True, help="instance of the top in the bench")
    registers.add_argument("--dump-top", default="activity_dump")
    registers.add_argument("--out", required=True)
    registers.add_argument("sources", nargs="+")

    bench = commands.add_parser("bench", help="run folder of the bench")
    bench.add_argument("--vectors", required=True, help="folder of the bench's cases")
    bench.add_argument("--case", action="append", default=[], help="NAME=FOLDER of a further case")
    bench.add_argument("--source", action="append", required=True)
    bench.add_argument("--cells", action="append", default=[], help="cell and macro model, read as a library")
    bench.add_argument("--out", required=True)

    measure_parser = commands.add_parser("measure", help="hold shares of one bench run")
    measure_parser.add_argument("--registers", required=True)
    measure_parser.add_argument("--vcd", required=True)
    measure_parser.add_argument("--log", required=True)
    measure_parser.add_argument("--case", required=True, help="folder of the case's vectors")
    measure_parser.add_argument("--name", required=True)
    measure_parser.add_argument("--out", required=True)

    report = commands.add_parser("report", help="table and report of the runs")
    report.add_argument("--registers", required=True)
    report.add_argument("--run", action="append", required=True)
    report.add_argument("--threshold", type=float, default=0.25)
    report.add_argument("--out", required=True)

    args = parser.parse_args()
    handlers = {"registers": command_registers, "bench": command_bench, "measure": command_measure, "report": command_report}
    try:
        return handlers[args.command](args)
    except ActivityError as error:
        print(f"activity {args.command}: FAILED: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
