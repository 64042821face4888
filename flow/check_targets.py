#!/usr/bin/env python3
"""Holds a level's floorplan, placement and flow settings to its floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

import spare_use
from layout_settings import read_settings

TOLERANCE = 0.006
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SCAN_DATA_PIN = "SCD"
CHAIN_CLOCKS = ["clk_smp", "clk_smp", "clk_smp", "clk_ring"]
FIRST_STAGE = r"(^|[./])sync_q1(\\?\[\d+\\?\])?(\$|$)"
SPARE = re.compile(r"spare_g\d{3}_\w+$")


class InputError(Exception):
    pass


# LEF

def read_lef(path):
    masters = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(str(error))
    for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, flags=re.MULTILINE | re.DOTALL):
        name, body = block.groups()
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, flags=re.MULTILINE | re.DOTALL):
            pin_name, pin_body = pin.groups()
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            use = re.search(r"USE\s+(\w+)", pin_body)
            rects = [tuple(map(float, found)) for found in
                     re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin_body)]
            pins[pin_name] = {"direction": direction.group(1) if direction else "INOUT",
                              "use": use.group(1) if use else "SIGNAL", "rects": rects}
        obstructions = {}
        section = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, flags=re.MULTILINE | re.DOTALL)
        if section:
            layer = None
            for line in section.group(1).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    obstructions.setdefault(layer, []).append(tuple(map(float, words[1:5])))
        masters[name] = {"width": float(size.group(1)) if size else 0.0,
                         "height": float(size.group(2)) if size else 0.0,
                         "class": kind.group(1) if kind else "CORE", "pins": pins,
                         "obstructions": obstructions}
    return masters


def pin_edge(master):
    """Edge of a macro's own frame on which most of its signal pins lie."""
    counts = {"bottom": 0, "top": 0, "left": 0, "right": 0}
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        x1, y1, x2, y2 = pin["rects"][0]
        distance = {"bottom": y1, "top": master["height"] - y2, "left": x1, "right": master["width"] - x2}
        counts[min(distance, key=distance.get)] += 1
    return max(counts, key=counts.get)


FACING = {
    ("bottom", "N"): "south", ("bottom", "FS"): "north", ("bottom", "S"): "north", ("bottom", "FN"): "south",
    ("top", "N"): "north", ("top", "FS"): "south", ("top", "S"): "south", ("top", "FN"): "north",
}


# DEF

def statements(section):
    return [part.strip() for part in section.split(";") if part.strip()]


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(str(error))
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"^DIEAREA(.*?);", text, flags=re.MULTILINE)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    numbers = [float(value) / scale for value in re.findall(r"-?\d+", die.group(1))]
    points = list(zip(numbers[0::2], numbers[1::2]))
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    design = {"die": points, "scale": scale, "rows": [], "components": {}, "pins": {},
              "blockages": [], "nets": {}, "wires": [], "special": []}

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, flags=re.MULTILINE):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((float(x) / scale, float(y) / scale, int(count_x), int(count_y),
                               float(step_x) / scale, float(step_y) / scale))

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, flags=re.MULTILINE | re.DOTALL)
        return found.group(1) if found else ""

    for statement in statements(section("COMPONENTS")):
        words = statement.split()
        if words[0] != "-":
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        design["components"][words[1]] = {
            "master": words[2], "status": place.group(1) if place else "UNPLACED",
            "at": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None}

    for statement in statements(section("PINS")):
        words = statement.split()
        if words[0] != "-":
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        design["pins"][words[1]] = {
            "direction": direction.group(1) if direction else "INOUT",
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
            "use": use.group(1) if use else "SIGNAL"}

    for statement in statements(section("BLOCKAGES")):
        words = statement.split()
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not rect:
            continue
        box = tuple(float(value) / scale for value in rect.groups())
        design["blockages"].append({"kind": words[1], "soft": "SOFT" in words or "PARTIAL" in words,
                                    "layer": words[2] if words[1] == "LAYER" else None, "box": box})

    for statement in statements(section("NETS")):
        words = statement.split()
        if words[0] != "-":
            continue
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        design["nets"][words[1]] = [(inst, pin) for inst, pin in members if not inst.lstrip("-").isdigit()]
        design["wires"] += [(words[1], layer) for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement)]

    for statement in statements(section("SPECIALNETS")):
        for layer, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(\w+)\s+\d+\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)", statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            design["special"].append((layer, float(x1) / scale, float(y1) / scale, float(x2) / scale, float(y2) / scale))
    return design


def bounding(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def box_of(component, master):
    x, y = component["at"]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def covers(outer, inner):
    return (outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE
            and outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE)


def numbered(names, word):
    found = {}
    for name in names:
        match = re.search(word + r"\D{0,3}(\d+)", name) or (
            re.search(r"(\d+)", name) if len(re.findall(r"\d+", name)) == 1 else None)
        if match:
            found[int(match.group(1))] = name
    return found


def layer_index(name):
    if name not in LAYERS:
        raise InputError(f"unknown layer {name}")
    return LAYERS.index(name)


# CHECKS

class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.rows = []

    def item(self, check, passed, figure):
        key = f"targets/{self.level}/{check}"
        state = "PASS" if passed else ("PENDING" if key in self.pending else "MISS")
        self.rows.append((state, check, figure))

    def failed(self):
        return any(state == "MISS" for state, _, _ in self.rows)

    def show(self):
        width = max(len(check) for _, check, _ in self.rows)
        for state, check, figure in self.rows:
            print(f"{state:8} {check:{width}}  {figure}")


def utilization(design, masters, core_area, spares=False):
    """Share of the core that the design's cells take, or with spares=True that the spare cells take."""
    area = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "CORE" and re.search(r"fill|decap|tap", component["master"]):
            continue
        if bool(SPARE.match(name)) != spares:
            continue
        area += master["width"] * master["height"]
    return 100.0 * area / core_area


def side_of(point, box, tolerance=1.0):
    x, y = point
    sides = []
    if abs(x - box[0]) <= tolerance:
        sides.append("west")
    if abs(x - box[2]) <= tolerance:
        sides.append("east")
    if abs(y - box[1]) <= tolerance:
        sides.append("south")
    if abs(y - box[3]) <= tolerance:
        sides.append("north")
    return sides


def check_pins(report, design, rules, place_of):
    """place_of(name, point) returns the side that the rules call the pin's place, or None."""
    wrong = []
    signals = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        wanted = [side for side, patterns in rules.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not wanted:
            wrong.append(f"{name} (no rule)")
            continue
        if pin["at"] is None:
            wrong.append(f"{name} (not placed)")
            continue
        if place_of(name, pin["at"]) != wanted[0]:
            wrong.append(f"{name} not on {wanted[0]}")
    report.item("pin_sides", not wrong, f"{signals - len(wrong)} of {signals} pins in place"
                + (f"; {', '.join(wrong[:6])}{' ...' if len(wrong) > 6 else ''}" if wrong else ""))


def read_chain_list(path):
    """Chains as the stitching wrote them: one line a flop, chain, position, clock, instance."""
    chains = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(str(error))
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4:
            raise InputError(f"{path}: cannot read '{line}'")
        chains.setdefault(int(words[0]), []).append(words[3])
    return chains


def check_chains(report, design, masters, targets, chain_list=None):
    """Follows each chain back from scan_out[j] to scan_in[j] through scan cells, buffers and blocks.

    A block's chain is passed through as it stands and checked at its own
    level, so a chain counts as stitched here only with scan cells of this level.
    """
    count = targets["scan_chains"]
    clocks = CHAIN_CLOCKS[:count]
    driver = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                continue
            master = masters.get(design["components"].get(inst, {}).get("master"))
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = (inst, pin)
    net_of = {}
    for net, members in design["nets"].items():
        for member in members:
            net_of[member] = net

    def master_of(inst):
        return masters[design["components"][inst]["master"]]

    def signal_inputs(master):
        return [name for name, data in master["pins"].items() if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]

    def root(net):
        """Port behind a net, through clock gates (by their CLK pin) and buffers."""
        seen = set()
        while net and net not in seen:
            seen.add(net)
            ports = [pin for inst, pin in design["nets"].get(net, []) if inst == "PIN"]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            master = master_of(driver[net][0])
            inputs = signal_inputs(master)
            if "CLK" in master["pins"]:
                net = net_of.get((driver[net][0], "CLK"))
            elif len(inputs) == 1:
                net = net_of.get((driver[net][0], inputs[0]))
            else:
                return None
        return None

    flops = {name for name, component in design["components"].items()
             if masters[component["master"]]["class"] == "CORE" and {"CLK", "D", "Q"} <= set(masters[component["master"]]["pins"])}
    scan_cells = {name for name in flops if SCAN_DATA_PIN in master_of(name)["pins"]}
    first_stages = {name for name in flops if re.search(FIRST_STAGE, name)}
    blocks = {name for name, component in design["components"].items()
              if masters[component["master"]]["class"] == "BLOCK" and "scan_in[0]" in masters[component["master"]]["pins"]}

    faults = []
    figures = []
    member_of = {}
    traced = {}
    for index in range(count):
        net = net_of.get(("PIN", f"scan_out[{index}]"))
        chain = []
        passed = []
        seen = set()
        reached = False
        while net and net not in seen:
            seen.add(net)
            if ("PIN", f"scan_in[{index}]") in design["nets"][net]:
                reached = True
                break
            if net not in driver:
                break
            inst, pin = driver[net]
            master = master_of(inst)
            inputs = signal_inputs(master)
            if SCAN_DATA_PIN in master["pins"]:
                chain.append(inst)
                net = net_of.get((inst, SCAN_DATA_PIN))
            elif master["class"] == "BLOCK" and pin.startswith("scan_out["):
                passed.append(inst)
                net = net_of.get((inst, pin.replace("scan_out", "scan_in")))
            elif len(inputs) == 1:
                net = net_of.get((inst, inputs[0]))
            else:
                break
        chain.reverse()
        traced[index] = chain
        if not reached or not chain:
            faults.append(f"chain {index} not stitched")
            continue
        for inst in chain:
            member_of.setdefault(inst, []).append(index)
        domains = {}
        for inst in chain:
            domains.setdefault(root(net_of.get((inst, "CLK"))), []).append(inst)
        foreign = {clock: insts for clock, insts in domains.items() if clock != clocks[index]}
        if foreign:
            faults.append(f"chain {index} holds flops of " + ", ".join(
                f"{clock} ({insts[0]})" for clock, insts in sorted(foreign.items(), key=lambda item: str(item[0]))))
        if passed != sorted(blocks, reverse=True):
            faults.append(f"chain {index} passes {', '.join(reversed(passed)) or 'no block'}, not {', '.join(sorted(blocks))}")
        figures.append(f"chain {index}: {len(chain)} {clocks[index]}" + (f" and {len(passed)} blocks" if passed else ""))

    # MEMBERSHIP
    def fault(label, names):
        if names:
            faults.append(f"{label}: {len(names)} ({names[0]})")

    lengths = [len(traced[index]) for index, clock in enumerate(clocks) if clock == clocks[0]]
    if max(lengths) - min(lengths) > 1:
        faults.append(f"{clocks[0]} chains of {', '.join(map(str, lengths))} flops are not balanced")
    fault("flops in two chains", sorted(name for name, chains in member_of.items() if len(chains) > 1))
    fault("first synchronizer stages in a chain", sorted(first_stages & set(member_of)))
    fault("first synchronizer stages swapped", sorted(first_stages & scan_cells))
    fault("scan flops in no chain", sorted(scan_cells - first_stages - set(member_of)))
    fault("flops not swapped", sorted(flops - scan_cells - first_stages))
    fault("scan flops with SCE off scan_en",
          sorted(name for name in scan_cells if root(net_of.get((name, "SCE"))) != "scan_en"))

    # SPARE FLOPS
    # A free spare flop shifts behind its group's free gate0, which scan_en
    # opens. A used one is a design flop of its chain.
    usage = spare_usage(design, masters)
    spares = sorted(name for name in flops if SPARE.match(name))
    fault("spare faults", usage.faults)
    figures.append(f"spare flops: {len(spares)}, {sum(1 for name in spares if name in member_of)} in chains, "
                   f"{sum(1 for name in spares if usage.used(name))} used")

    # A clock gate must be held open while the chains shift.
    gates = {name for name, component in design["components"].items()
             if masters[component["master"]]["class"] == "CORE" and {"GCLK", "SCE"} <= set(masters[component["master"]]["pins"])}
    fault("clock gates with SCE off scan_en",
          sorted(name for name in gates if root(net_of.get((name, "SCE"))) != "scan_en"))
    figures.append(f"clock gates: {len(gates)}")

    # CHAIN LIST OF THE STITCHING
    if chain_list is not None:
        for index in range(count):
            if chain_list.get(index, []) != traced[index]:
                faults.append(f"chain {index} differs from the stitching's list")

    figures.append(f"first synchronizer stages left out: {len(first_stages - set(member_of))}")
    report.item("scan_chains", not faults, "; ".join(figures + faults))


def check_layers(report, design, settings, targets):
    top = layer_index(targets["signal_top_layer"])
    high = [layer for layer in (settings["signal_layers"], settings["clock_layers"])
            if layer_index(layer.split("-")[1]) > top]
    pins = sorted({pin["layer"] for pin in design["pins"].values()
                   if pin["use"] not in ("POWER", "GROUND") and pin["layer"]
                   and layer_index(pin["layer"]) > top})
    wires = sorted({layer for _, layer in design["wires"] if layer in LAYERS and layer_index(layer) > top})
    supply = sorted({pin["layer"] for pin in design["pins"].values()
                     if pin["use"] in ("POWER", "GROUND") and pin["layer"]} - set(targets["supply_pin_layers"]))
    report.item("routing_layers", not (high or pins or wires or supply),
                f"signals up to {targets['signal_top_layer']}, routing {settings['signal_layers']}"
                + (f"; above it: settings {high}, pins {pins}, wires {wires}" if high or pins or wires else "")
                + (f"; supply pins on {supply}" if supply else ""))


def spare_usage(design, masters):
    def output(master, pin):
        return masters.get(master, {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT"
    components = {name: component["master"] for name, component in design["components"].items()}
    return spare_use.Usage(spare_use.from_def_nets(components, design["nets"], output))


def check_port_registers(report, design, masters, targets):
    """Each listed port's register, reached through buffers, lies within the
    target distance of its pin. A used spare register counts as a design one."""
    pins_of = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pins_of.setdefault(inst, {})[pin] = net
    usage = spare_usage(design, masters)

    def is_register(inst):
        return ("CLK" in masters[design["components"][inst]["master"]]["pins"] and inst in pins_of
                and not (SPARE.match(inst) and not usage.used(inst)))

    def is_buffer(inst):
        return re.match(r"sg13g2_(buf|dlygate)", design["components"][inst]["master"]) is not None

    def registers(net, output, depth=0):
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" or inst not in design["components"]:
                continue
            if is_register(inst) and pin == ("Q" if output else "D"):
                found.append(inst)
            elif is_buffer(inst) and pin == ("X" if output else "A") and depth < 16:
                found += registers(pins_of[inst].get("A" if output else "X"), output, depth + 1)
        return found

    port_net = {pin: net for net, members in design["nets"].items() for inst, pin in members if inst == "PIN"}
    limit = targets["port_register_um"]
    far = []
    missing = []
    worst = 0.0
    checked = 0
    for name, pin in sorted(design["pins"].items()):
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in targets["port_registers"]):
            continue
        net = port_net.get(name)
        output = pin.get("direction") == "OUTPUT"
        found = registers(net, output) if net else []
        if not found:
            missing.append(name)
            continue
        for inst in found:
            box = box_of(design["components"][inst], masters[design["components"][inst]["master"]])
            x, y = pin["at"]
            distance = max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])
            worst = max(worst, distance)
            checked += 1
            if distance > limit:
                far.append(f"{name} {distance:.0f} um")
    report.item("port_registers", not far and not missing,
                f"{checked} port registers, farthest {worst:.1f} um from its pin, at most {limit}"
                + (f"; far: {', '.join(far[:4])}{' ...' if len(far) > 4 else ''}" if far else "")
                + (f"; no register: {', '.join(missing[:4])}{' ...' if len(missing) > 4 else ''}" if missing else ""))


def stream_checks(report, floorplan, placed, masters, settings, targets, chain_list):
    die = bounding(placed["die"])
    margin = [float(value) for value in settings["core_margin"]]
    core_area = (die[2] - die[0] - margin[2] - margin[3]) * (die[3] - die[1] - margin[0] - margin[1])

    start = utilization(floorplan, masters, core_area)
    goal = targets["start_utilization_pct"]
    report.item("start_utilization", abs(start - goal) <= targets["utilization_tolerance_pct"],
                f"{start:.2f}% of the core at the floorplan, target {goal}%")
    report.item("placed_utilization", True, f"{utilization(placed, masters, core_area):.2f}% after placement, "
                f"spare cells {utilization(placed, masters, core_area, spares=True):.2f}% beside it")

    # BANKS
    banks = {name: component for name, component in placed["components"].items()
             if component["master"] == targets["bank_master"]}
    numbers = numbered(banks, "bank")
    if sorted(numbers) != [0, 1, 2, 3] or len(banks) != 4:
        report.item("bank_orientation", False, f"found banks {sorted(numbers)}")
        return
    master = masters[targets["bank_master"]]
    edge = pin_edge(master)
    boxes = {index: box_of(banks[numbers[index]], master) for index in numbers}
    wrong = []
    for index in targets["banks_north"] + targets["banks_south"]:
        bank = banks[numbers[index]]
        want = "south" if index in targets["banks_north"] else "north"
        along = abs(boxes[index][3] - die[3]) < 10 if want == "south" else abs(boxes[index][1] - die[1]) < 10
        facing = FACING.get((edge, bank["orient"]))
        if facing != want or not along or bank["status"] != "FIXED":
            wrong.append(f"bank {index} {bank['orient']} faces {facing}, {'on' if along else 'off'} its edge, {bank['status']}")
    report.item("bank_orientation", not wrong,
                "; ".join(wrong) or "banks 0 and 1 on the north edge facing south, 2 and 3 on the south edge facing north")

    # KEEP-OUTS
    keepout = targets["bank_keepout_um"]
    intruders = [name for name, component in placed["components"].items()
                 if component["at"] and masters[component["master"]]["class"] == "CORE"
                 and any(overlap(box_of(component, masters[component["master"]]), grow(box, keepout))
                         for box in boxes.values())]
    blocked = [index for index, box in boxes.items()
               if not any(block["kind"] == "PLACEMENT" and not block["soft"] and covers(block["box"], box)
                          for block in placed["blockages"])]
    report.item("keepouts", not intruders and not blocked,
                f"{len(intruders)} cells within {keepout} um of a bank"
                + (f" ({', '.join(intruders[:4])})" if intruders else "")
                + (f"; no placement blockage over banks {blocked}" if blocked else ""))

    # PINS
    band = (max(boxes[2][3], boxes[3][3]), min(boxes[0][1], boxes[1][1]))
    gap = (boxes[0][2], boxes[1][0])

    def place_of(name, point):
        sides = side_of(point, die)
        if sides == ["north"] and gap[0] < point[0] < gap[1]:
            return "north_gap"
        if sides in (["west"], ["east"]) and band[0] < point[1] < band[1]:
            return sides[0]
        return None

    check_pins(report, placed, targets["pins"], place_of)
    check_port_registers(report, placed, masters, targets)
    check_layers(report, placed, settings, targets)
    check_chains(report, placed, masters, targets, chain_list)


def top_checks(report, floorplan, placed, masters, settings, targets, chain_list):
    points = placed["die"]
    die = bounding(points)
    half = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    notch_corner = [point for point in points if abs(point[0] - half[0]) < TOLERANCE and abs(point[1] - half[1]) < TOLERANCE]
    expected = {(die[0], die[1]), (die[2], die[1]), (die[2], half[1]), (half[0], half[1]), (half[0], die[3]), (die[0], die[3])}
    is_quarter = len(points) == 6 and notch_corner and all(
        any(abs(x - ex) < TOLERANCE and abs(y - ey) < TOLERANCE for ex, ey in expected) for x, y in points)
    report.item("outline", bool(is_quarter),
                f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
                + ("notch exactly the northeast quarter" if is_quarter else f"outline {points} is not an L with a quarter notch"))

    def in_die(box):
        notch = (half[0], half[1], die[2], die[3])
        return covers(die, box) and not overlap(box, notch)

    # PARTITIONS
    partitions = {name: component for name, component in placed["components"].items()
                  if component["master"] == targets["partition_master"]}
    numbers = numbered(partitions, "stream")
    if sorted(numbers) != [0, 1, 2, 3]:
        report.item("partition_places", False, f"found partitions {sorted(numbers)}")
        return
    master = masters[targets["partition_master"]]
    boxes = {index: box_of(partitions[numbers[index]], master) for index in numbers}
    wrong = []
    for index, name in numbers.items():
        want = "FS" if index in targets["mirrored"] else "N"
        if partitions[name]["orient"] != want:
            wrong.append(f"u_stream{index} is {partitions[name]['orient']}, not {want}")
        if not in_die(boxes[index]):
            wrong.append(f"u_stream{index} leaves the outline")
    west_leg = all(boxes[index][2] <= half[0] + TOLERANCE for index in (0, 1, 2))
    stacked = boxes[0][1] > boxes[1][3] - TOLERANCE and boxes[1][1] > boxes[2][3] - TOLERANCE
    beside = abs(boxes[3][1] - boxes[2][1]) < TOLERANCE and boxes[3][0] > boxes[2][2] - TOLERANCE
    if not (west_leg and stacked and beside):
        wrong.append("u_stream0 to u_stream2 are not stacked in the west leg with u_stream3 beside u_stream2")
    report.item("partition_places", not wrong, "; ".join(wrong) or
                "u_stream0 (mirrored), u_stream1, u_stream2 north to south, u_stream3 beside u_stream2")

    channels = [boxes[0][1] - boxes[1][3], boxes[1][1] - boxes[2][3]]
    report.item("channels", max(channels) <= targets["max_channel_um"] + TOLERANCE,
                f"{', '.join(f'{width:.2f}' for width in channels)} um, at most {targets['max_channel_um']}")

    # The gap between u_stream2 and u_stream3 is a band of top rows, wide
    # enough for their facing pins, and must not be closed like a channel.
    band = (boxes[2][2], boxes[2][1], boxes[3][0], boxes[2][3])
    band_width = band[2] - band[0]
    closed = [block["box"] for block in placed["blockages"]
              if block["kind"] == "PLACEMENT" and overlap(block["box"], grow(band, -targets["macro_keepout_um"]))]
    rows = any(overlap((x, y, x + count_x * step_x, y + 1.0), band)
               for x, y, count_x, count_y, step_x, step_y in placed["rows"])
    report.item("pair_band", band_width >= targets["pair_band_least_um"] - TOLERANCE and not closed and rows,
                f"{band_width:.2f} um between u_stream2 and u_stream3, at least {targets['pair_band_least_um']}"
                + ("" if rows else "; no rows in it") + (f"; blocked by {closed[0]}" if closed else ""))

    # SRAM
    srams = [(name, component) for name, component in placed["components"].items()
             if component["master"] == targets["sram_master"]]
    sram_ok = len(srams) == 1
    if sram_ok:
        name, sram = srams[0]
        box = box_of(sram, masters[sram["master"]])
        sram_ok = in_die(box) and box[0] >= boxes[2][2] and box[1] >= boxes[3][3] and box[3] <= half[1] + TOLERANCE
    report.item("sram_place", sram_ok, "tracker SRAM above u_stream3, below the notch" if sram_ok
                else f"found {len(srams)} tracker SRAMs, or one outside the south leg")

    # KEEP-OUTS AND CHANNELS
    keepout = targets["macro_keepout_um"]
    macro_boxes = list(boxes.values()) + [box_of(component, masters[component["master"]]) for _, component in srams]
    intruders = [name for name, component in placed["components"].items()
                 if component["at"] and masters[component["master"]]["class"] == "CORE"
                 and any(overlap(box_of(component, masters[component["master"]]), grow(box, keepout)) for box in macro_boxes)]
    channel_boxes = [(boxes[1][0], boxes[1][3], boxes[1][2], boxes[0][1]), (boxes[2][0], boxes[2][3], boxes[2][2], boxes[1][1])]
    logic = [name for name, component in placed["components"].items()
             if component["at"] and masters[component["master"]]["class"] == "CORE"
             and not re.match(r"sg13g2_(buf|inv)_", component["master"])
             and any(overlap(box_of(component, masters[component["master"]]), channel) for channel in channel_boxes)]
    unblocked = [index for index, channel in enumerate(channel_boxes)
                 if not any(block["kind"] == "PLACEMENT" and covers(block["box"], channel) for block in placed["blockages"])]
    report.item("keepouts", not intruders and not logic and not unblocked,
                f"{len(intruders)} cells on a macro's keep-out, {len(logic)} cells other than repeaters in channels"
                + (f"; channels {unblocked} without a blockage" if unblocked else ""))

    # PINS
    def place_of(name, point):
        sides = side_of(point, die)
        x, y = point
        if abs(x - half[0]) <= 1.0 and y >= half[1] - 1.0 or abs(y - half[1]) <= 1.0 and x >= half[0] - 1.0:
            return "notch"
        if sides == ["north"] and x < half[0]:
            return "north_west_leg"
        if sides == ["east"] and y < half[1]:
            return "east_south_leg"
        return sides[0] if len(sides) == 1 and sides[0] in ("west", "south") else None

    check_pins(report, placed, targets["pins"], place_of)
    check_port_registers(report, placed, masters, targets)

    # LAYERS
    check_layers(report, placed, settings, targets)
    view = masters[targets["partition_master"]]
    closed = [layer for layer in targets["partition_signal_layers"]
              if not any(covers(rect, (0, 0, view["width"], view["height"])) for rect in view["obstructions"].get(layer, []))]
    open_above = [layer for layer in view["obstructions"]
                  if layer_index(layer) > max(layer_index(name) for name in targets["partition_signal_layers"])]
    over = [shape for shape in placed["special"] if shape[0] == "TopMetal1"
            and any(overlap((min(shape[1], shape[3]), min(shape[2], shape[4]), max(shape[1], shape[3]) + 0.01,
                             max(shape[2], shape[4]) + 0.01), box) for box in boxes.values())]
    report.item("over_partitions", not closed and not open_above and not over,
                "partition view closes " + " ".join(targets["partition_signal_layers"]) + " and leaves "
                + ", ".join(LAYERS[layer_index(targets["partition_signal_layers"][-1]) + 1:
                                   layer_index(targets["signal_top_layer"]) + 1]) + " open"
                + (f"; open: {closed}" if closed else "") + (f"; blocked above: {open_above}" if open_above else "")
                + (f"; {len(over)} top supply shapes on TopMetal1 over partitions" if over else ""))

    check_chains(report, placed, masters, targets, chain_list)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("pbl_stream", "pbl_top"))
    parser.add_argument("--targets", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--views", help="views.tcl of the level's layout, for its LEF files")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, in place of --views")
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--pending", help="list of open items, one key a line")
    parser.add_argument("--chains", help="chain list written by the scan stitching")
    args = parser.parse_args()

    try:
        targets = tomllib.loads(Path(args.targets).read_text())[args.level]
        settings = read_settings(args.settings)
        lefs = list(args.lef)
        if args.views:
            lefs += re.findall(r"\{([^{}]+\.lef)\}", Path(args.views).read_text())
        if not lefs:
            raise InputError("no LEF file given")
        masters = {}
        for lef in lefs:
            masters.update(read_lef(lef))
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        missing = {component["master"] for design in (floorplan, placed)
                   for component in design["components"].values()} - set(masters)
        if missing:
            raise InputError(f"no LEF view of {', '.join(sorted(missing))}")
        if not placed["components"] or any(component["status"] == "UNPLACED" for component in placed["components"].values()):
            raise InputError(f"{args.placed} has unplaced cells")
        chain_list = read_chain_list(args.chains) if args.chains else None
        pending = set()
        if args.pending and Path(args.pending).is_file():
            pending = {line.split()[0] for line in Path(args.pending).read_text().splitlines()
                       if line.strip() and not line.startswith("#")}
    except (OSError, KeyError, ValueError, InputError) as error:
        print(f"check_targets: cannot run: {error}")
        sys.exit(2)

    report = Report(args.level, pending)
    try:
        checks = stream_checks if args.level == "pbl_stream" else top_checks
        checks(report, floorplan, placed, masters, settings, targets, chain_list)
    except (KeyError, InputError, spare_use.InputError) as error:
        print(f"check_targets: cannot run: {error}")
        sys.exit(2)
    report.show()
    if report.failed():
        print(f"check_targets: {args.level} misses its targets")
        sys.exit(1)
    print(f"check_targets: {args.level} meets its targets" + (" but for pending items" if any(
        state == "PENDING" for state, _, _ in report.rows) else ""))


if __name__ == "__main__":
    main()
