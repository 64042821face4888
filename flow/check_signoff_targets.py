#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

import spare_use


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from error


# RESULTS
class Results:
    def __init__(self, pending):
        self.pending = pending
        self.failed = False

    def item(self, key, met, text):
        if met:
            print(f"PASS {key:<16} {text}")
            return
        excused = key in self.pending
        print(f"MISS {key:<16} {text}" + ("  (listed in the pending file)" if excused else ""))
        if not excused:
            self.failed = True

    @staticmethod
    def figure(key, text):
        print(f"     {key:<16} {text}")


def pending_keys(path):
    keys = set()
    for line in read_text(path).splitlines():
        fields = line.split()
        if fields and not fields[0].startswith("#") and ":" not in fields[0]:
            keys.add(fields[0])
    return keys


# SIGN-OFF REPORTS
def read_report(path, level, judged_files):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not JSON: {error}") from error
    if report.get("name") != level:
        raise InputError(f"{path} is the report of {report.get('name')!r}, not of {level}")
    if report.get("verdict") not in ("PASS", "OPEN"):
        raise InputError(f"{path} has the verdict {report.get('verdict')!r}; its figures are not used")
    inputs = report.get("inputs", {})
    for judged in judged_files:
        digest = inputs.get(str(judged))
        if digest is None:
            raise InputError(f"{path} does not list {judged} among its inputs")
        if hashlib.sha256(Path(judged).read_bytes()).hexdigest() != digest:
            raise InputError(f"{judged} has changed since {path} was written")
    return report


def report_check(report, path, name):
    check = report.get("checks", {}).get(name)
    if not check or "items" not in check:
        raise InputError(f"{path} has no '{name}' check")
    return check


def report_figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise InputError(f"{path} has no figure {name}")
    return float(value)


DROP_TEXT = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\)")


def rail_drops(report, path):
    drops = {}
    for item in report_check(report, path, "ir")["items"]:
        rail = item.get("name", "")
        if not rail.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise InputError(f"{path}: cannot read the drop of {rail} from {item.get('text')!r}")
        drops[rail[len("drop/"):]] = (float(match.group(1)), float(match.group(2)))
    if not drops:
        raise InputError(f"{path}: the 'ir' check gives no drop per rail")
    return drops


# IR-DROP SPLIT
def check_ir_split(results, reports, shares, total_limit):
    (stream_report, stream_path), (top_report, top_path) = reports
    stream = rail_drops(stream_report, stream_path)
    top = rail_drops(top_report, top_path)
    if set(stream) != set(top):
        raise InputError(f"the levels report different rails: {sorted(stream)} and {sorted(top)}")

    # The levels' own drops are judged by sign-off, against the bar that it
    # names. Here only that bar and the sum are held to the split.
    for rail in sorted(stream):
        stream_drop, stream_bar = stream[rail]
        top_drop, top_bar = top[rail]
        total = stream_drop + top_drop
        bars_kept = stream_bar <= shares[0] and top_bar <= shares[1]
        results.item("ir-split", total <= total_limit and bars_kept,
                     f"{rail}: partition {stream_drop:.4f}% (judged at most {stream_bar:g}, share {shares[0]:g}) "
                     f"+ top {top_drop:.4f}% (judged at most {top_bar:g}, share {shares[1]:g}) "
                     f"= {total:.4f}% (at most {total_limit:g})")


# LIBERTY AND LEF
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|\}')


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.DOTALL).replace("\\\n", " ")
    cells = {}
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cell = cells[name] = {"pins": {}, "sequential": False, "state": "", "scan": set()}
            elif kind in ("ff", "latch", "statetable") and cell is not None and "test_cell" not in [k for k, _ in stack]:
                cell["sequential"] = True
        elif match.group(3):
            if cell is None or not stack:
                continue
            attribute, value = match.group(3), match.group(4).strip().strip('"')
            kinds = [k for k, _ in stack]
            if attribute == "direction" and kinds[-1] == "pin" and kinds[-2] == "cell":
                cell["pins"][stack[-1][1]] = value
            elif attribute == "next_state" and kinds[-1] == "ff" and "test_cell" not in kinds:
                cell["state"] = value
            elif attribute == "clock_gating_integrated_cell":
                cell["sequential"] = True
            elif attribute == "signal_type" and "test_cell" in kinds and value in ("test_scan_in", "test_scan_enable"):
                cell["scan"].add(stack[-1][1])
        elif stack:
            if stack.pop()[0] == "cell":
                cell = None
    if not cells:
        raise InputError(f"{path} holds no cell")
    for entry in cells.values():
        entry["data"] = set(re.findall(r"[A-Za-z_]\w*", entry["state"])) - entry["scan"]
    return cells


def read_lef_pins(path):
    masters = {}
    master = None
    pin = None
    for line in read_text(path).splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            master = masters.setdefault(fields[1], {})
        elif fields[0] == "PIN" and master is not None:
            pin = fields[1]
        elif fields[0] == "DIRECTION" and master is not None and pin is not None:
            master[pin] = fields[1].lower()
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
            pin = None
    if not masters:
        raise InputError(f"{path} holds no MACRO")
    return masters


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


class Netlist:
    def __init__(self, path, liberty, lef):
        self.path = path
        self.liberty = liberty
        self.lef = lef
        self.widths = {}
        self.directions = {}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.parse(read_text(path))

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = VERILOG_TOKEN.findall(text)
        if "module" not in tokens or "endmodule" not in tokens:
            raise InputError(f"{self.path} holds no module")
        position = tokens.index(";", tokens.index("module")) + 1
        statement = []
        while position < len(tokens) and tokens[position] != "endmodule":
            token = tokens[position]
            position += 1
            if token != ";":
                statement.append(token)
                continue
            self.statement(statement)
            statement = []

        for port, direction in self.directions.items():
            for net in self.bits(port):
                if direction == "input":
                    self.driver[net] = ("port", port)
                elif direction == "output":
                    self.loads.setdefault(net, []).append(("port", port))

        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                direction = self.pin_direction(cell["type"], pin)
                if direction == "output":
                    if net in self.driver:
                        raise InputError(f"{self.path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def statement(self, tokens):
        if not tokens:
            return
        if tokens[0] in ("input", "output", "inout", "wire"):
            width = None
            names = tokens[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name != ",":
                    name = name.lstrip("\\")
                    self.widths[name] = width
                    if tokens[0] != "wire":
                        self.directions[name] = tokens[0]
            return
        if tokens[0] == "assign":
            raise InputError(f"{self.path}: an assign statement is not expected in a routed netlist")
        if len(tokens) < 3 or tokens[2] != "(":
            raise InputError(f"{self.path}: cannot read the statement {' '.join(tokens[:8])}")
        master, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1].lstrip("\\")
            depth = 0
            position += 2
            expression = []
            while True:
                token = tokens[position]
                position += 1
                if token == "(":
                    depth += 1
                    if depth == 1:
                        continue
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(token)
            nets = self.expression(expression)
            if len(nets) == 1 and not self.is_bus_pin(master, pin):
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            if tokens[position] == ",":
                position += 1
        self.cells[name] = {"type": master, "pins": pins}

    def is_bus_pin(self, master, pin):
        return master in self.lef and pin not in self.lef[master]

    def expression(self, tokens):
        nets = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token in ("{", "}", ","):
                continue
            if re.match(r"\d+'", token):
                value = token.split("'")[1][1:]
                nets.extend(f"const{bit}" for bit in value)
                continue
            name = token.lstrip("\\")
            if position < len(tokens) and tokens[position] == "[":
                nets.append(f"{name}[{tokens[position + 1]}]")
                position += 3
            else:
                nets.extend(self.bits(name))
        return nets

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def pin_direction(self, master, pin):
        if master in self.liberty:
            direction = self.liberty[master]["pins"].get(pin)
        else:
            direction = self.lef.get(master, {}).get(pin)
        if direction is None:
            raise InputError(f"{self.path}: no direction for pin {pin} of {master}")
        return direction

    def kind(self, name):
        master = self.cells[name]["type"]
        if master in self.liberty:
            return "reg" if self.liberty[master]["sequential"] else "comb"
        return "block"

    def data_pin(self, name, pin):
        return pin in self.liberty.get(self.cells[name]["type"], {}).get("data", ())

    def inputs(self, name):
        cell = self.cells[name]
        return [net for pin, net in cell["pins"].items() if self.pin_direction(cell["type"], pin) != "output"]

    def outputs(self, name):
        cell = self.cells[name]
        return [net for pin, net in cell["pins"].items() if self.pin_direction(cell["type"], pin) == "output"]

    def data_nets(self, name):
        cell = self.cells[name]
        nets = [net for pin, net in cell["pins"].items() if self.data_pin(name, pin)]
        if not nets:
            raise InputError(f"{self.path}: register {name} ({cell['type']}) has no data pin")
        return nets

    def net_of(self, name, pin):
        net = self.cells.get(name, {}).get("pins", {}).get(pin)
        if net is None:
            raise InputError(f"{self.path}: no pin {name}/{pin}")
        return net

    # Sources of a net through logic, ending at registers, blocks and ports
    def sources(self, nets):
        stack = list(nets)
        seen = set()
        found = set()
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("const"):
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                found.add(("undriven", net))
            elif driver[0] == "port":
                found.add(("port", driver[1]))
            elif self.kind(driver[0]) == "comb":
                stack.extend(self.inputs(driver[0]))
            else:
                found.add((self.kind(driver[0]), f"{driver[0]}/{driver[1]}"))
        return found

    # Registers whose data a net reaches through logic; scan, clock and reset pins are left out
    def sinks(self, nets):
        stack = list(nets)
        seen = set()
        found = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    found.add(("port", pin))
                elif self.kind(name) == "comb":
                    stack.extend(self.outputs(name))
                elif self.kind(name) == "block":
                    found.add(("block", f"{name}/{pin}"))
                elif self.data_pin(name, pin):
                    found.add(("reg", name))
        return found


def register(source):
    return source[1].rsplit("/", 1)[0]


def exchange_bits(netlist, prefix):
    names = [f"{prefix}_valid"]
    for field in ("start", "end"):
        width = netlist.widths.get(f"{prefix}_{field}")
        if width is None:
            raise InputError(f"{netlist.path} has no port {prefix}_{field}")
        names += netlist.bits(f"{prefix}_{field}")
    return names


# PARTNER EXCHANGE
def partition_stages(stream, copy_pattern, local_pattern, partner_pattern):
    out_stages = set()
    in_stages = set()
    unmatched = []

    # Output side: pin register, then the wgen copy made at the local list's write
    for port in exchange_bits(stream, "xw_out"):
        count = 0
        frontier = {port}
        while count < 4:
            regs = {register(source) for source in stream.sources(frontier) if source[0] == "reg"}
            if any(copy_pattern.search(name) for name in regs):
                break
            count += 1
            frontier = {net for name in regs for net in stream.data_nets(name)}
        else:
            unmatched.append(port)
        out_stages.add(count)

        # The copy loads what the local list loads, at the same edge.
        copies = [name for name in regs if copy_pattern.search(name)]
        copy_sources = stream.sources(net for name in copies for net in stream.data_nets(name))
        entries = [name for name in stream.cells if local_pattern.search(name) and stream.kind(name) == "reg"]
        field_bit = re.search(r"_(start|end|valid)(\[\d+\])?$", port)
        suffix = field_bit.group(2) or ""
        bit = int(suffix[1:-1]) if suffix else None
        field = {"start": "start", "end": "stop", "valid": "valid"}[field_bit.group(1)]
        entries = [name for name in entries
                   if f".{field}[" in name and (bit is None or int(re.search(r"\[(\d+)\]\$", name).group(1)) % 16 == bit)]
        list_sources = stream.sources(net for name in entries for net in stream.data_nets(name))
        if not entries or not copy_sources <= list_sources:
            unmatched.append(f"{port} (copy)")

    # Input side: pin register, then the partner list
    for port in exchange_bits(stream, "xw_in"):
        count = 0
        frontier = {port}
        while count < 4:
            regs = {source[1] for source in stream.sinks(frontier) if source[0] == "reg"}
            count += 1
            if any(partner_pattern.search(name) for name in regs):
                break
            frontier = {net for name in regs for net in stream.outputs(name)}
        else:
            unmatched.append(port)
        in_stages.add(count)

    return out_stages, in_stages, unmatched


def top_stages(top, block):
    streams = sorted(name for name, cell in top.cells.items() if cell["type"] == block)
    if len(streams) != 4:
        raise InputError(f"{top.path} places {len(streams)} copies of {block}, not four")
    counts = {}
    faults = []
    for name in streams:
        index = int(re.search(r"(\d+)$", name).group(1))
        partner = re.sub(r"\d+$", str(index ^ 1), name)
        pins = [pin for pin in top.cells[name]["pins"] if pin.startswith("xw_in_")]
        for pin in pins:
            origin = ("block", f"{partner}/{pin.replace('xw_in_', 'xw_out_')}")
            count = 0
            frontier = {top.net_of(name, pin)}
            while count < 4:
                sources = top.sources(frontier)
                if origin in sources:
                    break
                regs = {register(source) for source in sources if source[0] == "reg"}
                if not regs:
                    faults.append(f"{name}/{pin} comes from {sorted(sources)[:3]}")
                    break
                count += 1
                frontier = {net for reg in regs for net in top.data_nets(reg)}
            counts.setdefault(count, []).append(f"{partner} to {name}/{pin}")
    return streams, counts, faults


def check_exchange(results, stream, top, block, bound, patterns):
    out_stages, in_stages, unmatched = partition_stages(stream, *patterns)
    streams, counts, faults = top_stages(top, block)

    partition_ok = out_stages == {1} and in_stages == {2} and not unmatched
    results.item("exchange-bound", partition_ok,
                 f"partition: registers from the local list's write to xw_out {sorted(out_stages)}, "
                 f"from xw_in to the partner list {sorted(in_stages)} (pin register and list entry)"
                 + (f"; not traced: {', '.join(unmatched[:4])}" if unmatched else ""))

    top_ok = set(counts) == {1} and not faults
    spread = ", ".join(f"{count} register(s) on {len(paths)} bits" for count, paths in sorted(counts.items()))
    results.item("exchange-bound", top_ok,
                 f"top: between each of {', '.join(streams)} and its partner, {spread} "
                 f"(exactly one expected)" + (f"; {faults[0]}" if faults else ""))

    edges = max(out_stages) + max(counts) + max(in_stages)
    results.item("exchange-bound", edges <= bound,
                 f"{edges} edges from the local list's write to the partner list "
                 f"({max(out_stages)} + {max(counts)} + {max(in_stages)}), at most {bound}")


# CLOCK TREES
CLOCK_FIGURES = ("clock_latency_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps")
CLOCK_PIN_LINE = re.compile(r"^(\w+) (\S+) (\w+) late (-?[0-9.]+) early (-?[0-9.]+) slew (-?[0-9.]+)$")


def read_clock_pins(paths):
    arrivals = {}
    for path in paths:
        lines = read_text(path).splitlines()
        if not lines:
            raise InputError(f"{path} is empty")
        for line in lines:
            match = CLOCK_PIN_LINE.match(line)
            if not match:
                raise InputError(f"{path}: cannot read {line!r}")
            corner, block, clock = match.group(1, 2, 3)
            arrivals[(corner, clock, block)] = tuple(float(value) for value in match.group(4, 5, 6))
    return arrivals


def check_clocks(results, reports, arrivals, spread_limit, spread_corner, spread_clock):
    for report, path in reports:
        level = report["name"]
        figures = ", ".join(f"{name} {report_figure(report, path, name):.3f}" for name in CLOCK_FIGURES)
        results.figure("clock-tree", f"{level}: {figures}")
        for item in report_check(report, path, "clocks")["items"]:
            if item.get("name", "").startswith("port_skew/func/"):
                match = re.match(r"^([0-9.]+) ns .* mean ([0-9.]+)", item.get("text", ""))
                if not match:
                    raise InputError(f"{path}: cannot read {item.get('name')} from {item.get('text')!r}")
                corner_clock = item["name"][len("port_skew/func/"):]
                results.figure("clock-tree", f"{level} {corner_clock}: port skew {float(match.group(1)):.3f} ns, "
                               f"mean arrival at the port registers {float(match.group(2)):.3f} ns")

    if not any(corner == spread_corner and clock == spread_clock for corner, clock, _ in arrivals):
        raise InputError(f"no {spread_clock} arrival at the {spread_corner} corner among the clock pins")
    for corner, clock in dict.fromkeys((corner, clock) for corner, clock, _ in arrivals):
        pins = {block: values for (each_corner, each_clock, block), values in arrivals.items()
                if (each_corner, each_clock) == (corner, clock)}
        late = [values[0] for values in pins.values()]
        text = (f"{clock} at {corner}: " + ", ".join(f"{block} {values[0]:.3f}" for block, values in sorted(pins.items()))
                + f" ns late, spread {max(late) - min(late):.3f} ns")
        if (corner, clock) == (spread_corner, spread_clock):
            results.item("clock-tree", max(late) - min(late) <= spread_limit,
                         text + f" (at most {spread_limit:.3f})")
        else:
            results.figure("clock-tree", text)


# SPARES
# A used spare register counts as a design register in every trace above. The
# final netlist's spares must keep the rules of flow/spare_use.py: every free
# spare register behind its group's free gate0, no open gate over free
# registers alone, no used register behind a shut gate.
def check_spares(results, level, netlist, spares_path):
    ports = {net: port for port in netlist.directions for net in netlist.bits(port)}
    cells = {name: (cell["type"], cell["pins"]) for name, cell in netlist.cells.items()}
    design = spare_use.Design(cells, ports, lambda master, pin: netlist.pin_direction(master, pin) == "output")
    try:
        usage = spare_use.Usage(design, spare_use.read_listed(spares_path))
    except spare_use.InputError as error:
        raise InputError(f"{level}: {error}") from None
    results.item("spare-use", not usage.faults, f"{level}: {usage.summary()}"
                 + (f"; {'; '.join(usage.faults[:3])}" + (" ..." if len(usage.faults) > 3 else "") if usage.faults else ""))


# OUTLINES
def die_area(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.MULTILINE)
    die = re.search(r"^DIEAREA(.*?);", text, flags=re.MULTILINE | re.DOTALL)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    points = [(int(x) / int(units.group(1)), int(y) / int(units.group(1)))
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(points) < 4:
        raise InputError(f"{path}: cannot read the outline {die.group(1).strip()}")
    return points


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def check_outline(results, level, final, floorplan, shape):
    points = die_area(final)
    frozen = die_area(floorplan)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    area = polygon_area(points)
    text = f"{level}: bounding box {width:,.2f} x {height:,.2f} um, area {area / 1e6:.3f} mm2"
    met = sorted(points) == sorted(frozen)
    if shape == "rectangle":
        met = met and len(points) == 4
    else:
        notch = (min(xs) + width / 2, min(ys) + height / 2)
        corners = {(min(xs), min(ys)), (min(xs), max(ys)), (notch[0], max(ys)), notch, (max(xs), notch[1]),
                   (max(xs), min(ys))}
        quarter = len(points) == 6 and {(round(x, 3), round(y, 3)) for x, y in points} == \
            {(round(x, 3), round(y, 3)) for x, y in corners}
        met = met and quarter
        text += (f", notch {width / 2:,.2f} x {height / 2:,.2f} um at the northeast"
                 + ("" if quarter else f", but the outline {points} is no L with a quarter notch"))
    text += ", as frozen at the floorplan" if sorted(points) == sorted(frozen) else f", but the floorplan has {frozen}"
    results.item("outline", met, text)


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stream-report", default="build/signoff/pbl_stream/report.json")
    parser.add_argument("--top-report", default="build/signoff/pbl_top/report.json")
    parser.add_argument("--stream-layout", default="build/pbl_stream/layout")
    parser.add_argument("--top-layout", default="build/pbl_top/layout")
    parser.add_argument("--stream-netlist", help="default: final.v of the partition's layout")
    parser.add_argument("--top-netlist", help="default: final.v of the top's layout")
    parser.add_argument("--clock-pins", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", default="pbl_stream")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--ir-shares", nargs=2, type=float, default=[2.0, 1.0])
    parser.add_argument("--ir-total", type=float, default=3.0)
    parser.add_argument("--exchange-bound", type=int, default=5)
    parser.add_argument("--clock-pin-spread", type=float, default=0.150)
    arguments = parser.parse_args()

    stream_layout = Path(arguments.stream_layout)
    top_layout = Path(arguments.top_layout)
    try:
        results = Results(pending_keys(arguments.pending))
        reports = [
            (read_report(arguments.stream_report, "pbl_stream", [stream_layout / "final.def"]), arguments.stream_report),
            (read_report(arguments.top_report, "pbl_top", [top_layout / "final.def"]), arguments.top_report),
        ]

        check_ir_split(results, reports, arguments.ir_shares, arguments.ir_total)

        liberty = read_liberty(arguments.liberty)
        lef = {}
        for path in arguments.lef:
            lef.update(read_lef_pins(path))
        stream = Netlist(arguments.stream_netlist or stream_layout / "final.v", liberty, lef)
        top = Netlist(arguments.top_netlist or top_layout / "final.v", liberty, lef)
        patterns = (re.compile(r"^u_wgen\.xw_"), re.compile(r"^u_wgen\.gen_list\[0\]\.(start|stop|valid)\["),
                    re.compile(r"^u_wgen\.gen_list\[1\]\.(start|stop|valid)\["))
        check_exchange(results, stream, top, arguments.block, arguments.exchange_bound, patterns)

        check_clocks(results, reports, read_clock_pins(arguments.clock_pins), arguments.clock_pin_spread,
                     "slow", "clk_smp")

        check_spares(results, "pbl_stream", stream, stream_layout / "spares.json")
        check_spares(results, "pbl_top", top, top_layout / "spares.json")

        check_outline(results, "pbl_stream", stream_layout / "final.def", stream_layout / "1_floorplan.def", "rectangle")
        check_outline(results, "pbl_top", top_layout / "final.def", top_layout / "1_floorplan.def", "notch")
    except InputError as error:
        print(f"signoff targets: {error}")
        return 2
    print("signoff targets: " + ("FAIL" if results.failed else "PASS"))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
