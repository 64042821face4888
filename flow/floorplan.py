#!/usr/bin/env python3
"""Outline, macro places, keep-outs and pins of one level, written as Tcl."""

import argparse
import fnmatch
import json
import math
import re
import sys
from pathlib import Path

from layout_settings import needed, read_settings

GRID = 0.005


def on_grid(value, step=GRID):
    return round(round(value / step) * step, 3)


def up(value, step):
    return round(math.ceil(value / step - 1e-6) * step, 3)


def down(value, step):
    return round(math.floor(value / step + 1e-6) * step, 3)


def fail(message):
    sys.exit(f"floorplan: {message}")


def numbered(macros, word):
    """Orders instances by the number after WORD in their names (u_bank2, u_stream[3])."""
    found = {}
    for macro in macros:
        match = re.search(word + r"\D{0,3}(\d+)", macro["name"])
        numbers = re.findall(r"\d+", macro["name"])
        if not match and len(numbers) == 1:
            match = re.search(r"(\d+)", macro["name"])
        if not match:
            fail(f"no {word} number in instance {macro['name']}")
        found[int(match.group(1))] = macro
    if sorted(found) != list(range(len(macros))):
        fail(f"{word} instances are not numbered 0 to {len(macros) - 1}: {sorted(found)}")
    return [found[index] for index in range(len(macros))]


def expand(patterns, ports, taken):
    names = []
    for pattern in patterns:
        matched = [port for port in ports if fnmatch.fnmatchcase(port, pattern) and port not in taken]
        if not matched:
            fail(f"pin pattern {pattern} matches no free port")
        matched.sort(key=bit_order)
        names += matched
        taken.update(matched)
    return names


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def spread(count, centre, low, high, pitch, step):
    """Places COUNT pins at PITCH around CENTRE, inside LOW to HIGH, on tracks of STEP."""
    if count == 1:
        return [on_grid(min(max(down(centre, step), low), high))]
    pitch = min(pitch, down((high - low) / (count - 1), step))
    if pitch < step:
        fail(f"{count} pins do not fit between {low} and {high}")
    span = pitch * (count - 1)
    start = min(max(centre - span / 2, low), high - span)
    start = up(start, step)
    return [on_grid(start + index * pitch) for index in range(count)]


def pack(groups, low, high, pitch, step):
    """Places groups of pins along one edge, each near its own centre, without overlap."""
    groups = sorted(groups, key=lambda group: group["centre"])
    total = sum(len(group["names"]) for group in groups)
    if total * pitch > high - low:
        pitch = down((high - low) / total, step)
    places = {}
    cursor = low
    starts = []
    for group in groups:
        span = pitch * len(group["names"])
        start = max(cursor, group["centre"] - span / 2)
        starts.append(start)
        cursor = start + span
    limit = high
    for index in reversed(range(len(groups))):
        starts[index] = min(starts[index], limit - pitch * len(groups[index]["names"]))
        limit = starts[index]
    if starts and starts[0] < low - 1e-6:
        fail(f"{total} pins do not fit between {low} and {high}")
    for group, start in zip(groups, starts):
        start = up(max(start, low), step)
        for index, name in enumerate(group["names"]):
            places[name] = on_grid(start + index * pitch)
    return places


class Plan:
    def __init__(self):
        self.outline = None
        self.lines = []
        self.record = {"macros": {}, "keepouts": [], "channels": [], "pins": {}}

    def command(self, text):
        self.lines.append(text)

    def comment(self, text):
        self.lines.append("")
        self.lines.append(f"# {text}")

    def macro(self, macro, x, y, orientation):
        x, y = on_grid(x), on_grid(y)
        self.command(f"place_macro -macro_name {{{macro['name']}}} -location {{{x} {y}}}"
                     f" -orientation {orientation} -exact")
        width, height = macro["width"], macro["height"]
        if orientation in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        self.record["macros"][macro["name"]] = {
            "master": macro["master"], "box": [x, y, on_grid(x + width), on_grid(y + height)],
            "orientation": orientation}
        return [x, y, x + width, y + height]

    def keepout(self, box, margins, die, soft=False):
        bottom, top, left, right = margins
        region = [max(box[0] - left, die[0]), max(box[1] - bottom, die[1]),
                  min(box[2] + right, die[2]), min(box[3] + top, die[3])]
        region = [on_grid(value) for value in region]
        flag = " -soft" if soft else ""
        self.command(f"create_blockage -region {{{' '.join(map(str, region))}}}{flag}")
        (self.record["channels"] if soft else self.record["keepouts"]).append(region)

    def pin(self, name, layer, x, y, side, size=None):
        extra = f" -pin_size {{{size[0]} {size[1]}}}" if size else " -force_to_die_boundary"
        self.command(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}}{extra}")
        self.record["pins"][name] = {"side": side, "layer": layer, "at": [x, y]}


def transform(point, box, size, orientation):
    """Die position of a block pin, from its place in the block's own frame."""
    x, y = point
    width, height = size
    if orientation == "MX":
        y = height - y
    elif orientation == "MY":
        x = width - x
    elif orientation == "R180":
        x, y = width - x, height - y
    return box[0] + x, box[1] + y


# PARTITION

def stream_plan(inventory, settings, plan):
    site_width = inventory["site"]["width"]
    row = inventory["site"]["height"]
    bottom, top, left, right = [float(value) for value in needed(settings, "core_margin")]
    utilization = needed(settings, "core_utilization") / 100.0
    gap = needed(settings, "bank_gap")
    halo_pins = needed(settings, "bank_halo_pins")
    halo = needed(settings, "bank_halo")

    banks = [macro for macro in inventory["macros"] if macro["master"] == needed(settings, "bank_master")]
    others = [macro["name"] for macro in inventory["macros"] if macro not in banks]
    if len(banks) != 4 or others:
        fail(f"expected four banks and no other macro, found {len(banks)} banks and {others}")
    banks = numbered(banks, "bank")
    width, height = banks[0]["width"], banks[0]["height"]

    # OUTLINE
    # Until the outline is frozen, its height follows from the utilization.
    core_width = up(2 * width + gap, site_width)
    area = inventory["cells"]["area"] + sum(bank["width"] * bank["height"] for bank in banks)
    core_height = up(area / utilization / core_width, row)
    frozen = settings.get("frozen_core", [])
    if frozen:
        if len(frozen) != 2 or float(frozen[0]) < core_width:
            fail(f"frozen_core {frozen} must give width and height, the width at least {core_width}")
        core_width, core_height = float(frozen[0]), float(frozen[1])
    least = up(2 * (height + halo_pins) + 20 * row, row)
    if core_height < least:
        fail(f"the band between the banks would be under 20 rows ({core_height} um of core)")
    die = [0.0, 0.0, on_grid(left + core_width + right), on_grid(bottom + core_height + top)]
    core = [left, bottom, on_grid(left + core_width), on_grid(bottom + core_height)]
    plan.outline = (f"initialize_floorplan -die_area {{{' '.join(map(str, die))}}}"
                    f" -core_area {{{' '.join(map(str, core))}}} -site {inventory['site']['name']}")
    plan.record.update(die=die, core=core, cell_area=inventory["cells"]["area"],
                       utilization=round(100 * area / (core_width * core_height), 2))

    # BANKS
    # Banks 0 and 1 face south and banks 2 and 3 north, so that the Metal2 pins on
    # each bank's lower edge face the logic band between them.
    plan.comment("banks, pins towards the band")
    north = core[3] - height
    east = core[2] - width
    boxes = [
        plan.macro(banks[0], core[0], north, "R0"),
        plan.macro(banks[1], east, north, "R0"),
        plan.macro(banks[2], core[0], core[1], "MX"),
        plan.macro(banks[3], east, core[1], "MX"),
    ]

    plan.comment("keep-outs over the banks")
    outside = max(bottom, top, left, right)
    plan.keepout(boxes[0], (halo_pins, outside, outside, halo), die)
    plan.keepout(boxes[1], (halo_pins, outside, halo, outside), die)
    plan.keepout(boxes[2], (outside, halo_pins, outside, halo), die)
    plan.keepout(boxes[3], (outside, halo_pins, halo, outside), die)

    # PINS
    band = (on_grid(boxes[2][3] + halo_pins), on_grid(boxes[0][1] - halo_pins))
    plan.record["band"] = list(band)
    ports = [port["name"] for port in inventory["ports"]]
    taken = set()
    layer = needed(settings, "pin_layer")
    pitch = needed(settings, "pin_pitch")
    centre = (band[0] + band[1]) / 2
    for side, edge_x in (("west", die[0]), ("east", die[2])):
        names = expand(needed(settings, f"pins_{side}"), ports, taken)
        # North first, so the list reads as the edge does from top to bottom.
        places = spread(len(names), centre, band[0], band[1], pitch, 0.42)
        plan.comment(f"{side} pins")
        for name, y in zip(names, reversed(places)):
            plan.pin(name, layer, edge_x, y, side)

    names = expand(needed(settings, "pins_north"), ports, taken)
    middle = (boxes[0][2] + boxes[1][0]) / 2
    places = spread(len(names), middle, boxes[0][2] + halo, boxes[1][0] - halo, pitch, 0.48)
    plan.comment("clock pins in the gap between banks 0 and 1")
    for name, x in zip(names, places):
        plan.pin(name, needed(settings, "clock_pin_layer"), x, die[3], "north")

    left_over = sorted(set(ports) - taken)
    if left_over:
        fail(f"ports without a side: {' '.join(left_over)}")


# TOP

def top_plan(inventory, settings, plan):
    site_width = inventory["site"]["width"]
    row = inventory["site"]["height"]
    bottom, top, left, right = [float(value) for value in needed(settings, "core_margin")]

    partitions = [macro for macro in inventory["macros"] if macro["master"] == needed(settings, "partition_master")]
    srams = [macro for macro in inventory["macros"] if macro["master"] == needed(settings, "sram_master")]
    others = [macro["name"] for macro in inventory["macros"] if macro not in partitions + srams]
    if len(partitions) != 4 or len(srams) != 1 or others:
        fail(f"expected four partitions and one SRAM, found {len(partitions)}, {len(srams)} and {others}")
    partitions = numbered(partitions, "stream")
    sram = srams[0]
    width, height = partitions[0]["width"], partitions[0]["height"]

    # OUTLINE
    channel_rows = down(needed(settings, "channel"), row)
    band_west = up(needed(settings, "band_west"), site_width)
    band_south = up(needed(settings, "band_south"), row)
    band_pair = up(needed(settings, "band_pair"), site_width)
    west = left + band_west
    y2 = bottom + band_south
    y1 = y2 + height + channel_rows
    y0 = y1 + height + channel_rows
    half_width = up(west + width + needed(settings, "band_notch") + right, site_width)
    half_height = up((y0 + height + needed(settings, "band_north") + top) / 2, row)
    die_width, die_height = on_grid(2 * half_width), on_grid(2 * half_height)
    x3 = west + width + band_pair
    east_band = on_grid(die_width - right - x3 - width)
    if east_band < needed(settings, "band_east_least"):
        fail(f"the band east of u_stream3 is {east_band} um, under band_east_least")
    logic_height = on_grid(half_height - top - y2 - height)
    if logic_height < sram["height"] + needed(settings, "sram_halo_pins") + 20 * row:
        fail(f"only {logic_height} um between u_stream3 and the notch")

    # The notch is cut from the die itself, so the outline is a true L for the
    # abstract and the GDS, and nothing can be placed or routed in it.
    die = [(0, 0), (die_width, 0), (die_width, half_height), (half_width, half_height),
           (half_width, die_height), (0, die_height)]
    core = [(left, bottom), (die_width - right, bottom), (die_width - right, half_height - top),
            (half_width - right, half_height - top), (half_width - right, die_height - top),
            (left, die_height - top)]
    flat = lambda points: " ".join(f"{on_grid(x)} {on_grid(y)}" for x, y in points)
    plan.outline = (f"initialize_floorplan -die_area {{{flat(die)}}} -core_area {{{flat(core)}}}"
                    f" -site {inventory['site']['name']}")
    box = [0.0, 0.0, die_width, die_height]
    plan.record.update(die=box, die_polygon=die, core_polygon=core, notch=[half_width, half_height, die_width, die_height],
                       cell_area=inventory["cells"]["area"], east_band=east_band, pair_band=band_pair)

    # PARTITIONS
    # u_stream0 is mirrored so that its clock pin and banks 0 and 1 face the
    # channel that it shares with u_stream1.
    plan.comment("partitions")
    places = [(west, y0, "MX"), (west, y1, "R0"), (west, y2, "R0"), (x3, y2, "R0")]
    boxes = [plan.macro(partition, x, y, orientation)
             for partition, (x, y, orientation) in zip(partitions, places)]

    plan.comment("SRAM against the notch, pins towards the logic")
    logic_left, logic_right = x3, die_width - right
    sram_box = plan.macro(sram, down((logic_left + logic_right - sram["width"]) / 2, site_width),
                          half_height - top - sram["height"], "R0")

    plan.comment("keep-outs")
    halo = needed(settings, "partition_halo")
    for partition_box in boxes:
        plan.keepout(partition_box, (halo, halo, halo, halo), box)
    sram_halo = needed(settings, "sram_halo")
    plan.keepout(sram_box, (needed(settings, "sram_halo_pins"), top, sram_halo, sram_halo), box)

    # The gap between u_stream2 and u_stream3 is a band of top rows, not a
    # channel, so the placer can pull that pair's exchange registers into it.
    plan.comment("channels between partitions, for wires and repeaters")
    plan.keepout([west, boxes[1][3], west + width, boxes[0][1]], (0, 0, 0, 0), box, soft=True)
    plan.keepout([west, boxes[2][3], west + width, boxes[1][1]], (0, 0, 0, 0), box, soft=True)
    plan.record["channel_widths"] = [on_grid(boxes[0][1] - boxes[1][3]), on_grid(boxes[1][1] - boxes[2][3])]

    # PINS
    ports = [port["name"] for port in inventory["ports"]]
    taken = set()
    pitch = needed(settings, "pin_pitch")
    size = (width, height)
    orientations = [place[2] for place in places]

    def pin_at(index, pattern):
        pins = partitions[index]["pins"]
        points = [transform(pins[name], boxes[index], size, orientations[index])
                  for name in pins if fnmatch.fnmatchcase(name, pattern)]
        if not points:
            fail(f"partition pin {pattern} not found in the block view")
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    plan.comment("down-converter inputs on the west edge")
    groups = []
    for index in range(4):
        names = expand([f"ddc_s{index}_*"], ports, taken)
        centre = pin_at(min(index, 2), "in_*")[1]
        if index == 3:
            centre = bottom + band_south
        groups.append({"names": names, "centre": centre})
    places = pack(groups, bottom, die_height - top, pitch, 0.42)
    for name in sorted(places, key=lambda name: -places[name]):
        plan.pin(name, needed(settings, "side_pin_layer"), 0.0, places[name], "west")

    plan.comment("channelizer outputs on the south edge")
    groups = []
    for index in range(4):
        names = expand([f"chn_s{index}_*"] + (["chn_valid"] if index == 0 else []), ports, taken)
        groups.append({"names": names, "centre": pin_at(index, "out_*")[0]})
    places = pack(groups, left, die_width - right, pitch, 0.48)
    for name in sorted(places, key=places.get):
        plan.pin(name, needed(settings, "edge_pin_layer"), places[name], 0.0, "south")

    plan.comment("ring and resets on the north edge of the west leg")
    names = expand(needed(settings, "pins_north"), ports, taken)
    places = spread(len(names), pin_at(0, "ring_in_*")[0], left, half_width - right, pitch, 0.48)
    for name, x in zip(names, places):
        plan.pin(name, needed(settings, "edge_pin_layer"), x, die_height, "north")

    plan.comment("test pins on the east edge of the south leg")
    names = expand(needed(settings, "pins_east"), ports, taken)
    places = spread(len(names), (bottom + half_height) / 2, bottom, half_height - top, pitch, 0.42)
    for name, y in zip(names, reversed(places)):
        plan.pin(name, needed(settings, "side_pin_layer"), die_width, y, "east")

    # The sample clock enters where its longest reach to the partitions' clock
    # pins is least, on either edge of the notch, clear of the edge's ends.
    # The router counts the notch as an obstruction and a pin that touches it
    # as a short, so the pin stands a little inside the edge.
    clocks = [pin_at(index, "clk_smp") for index in range(4)]
    clearance = needed(settings, "clock_pin_clearance")
    candidates = []
    for step in range(int((die_width - half_width - 2 * clearance) / 2) + 1):
        candidates.append(("notch_south", half_width + clearance + 2.0 * step, half_height))
    for step in range(int((die_height - half_height - 2 * clearance) / 2) + 1):
        candidates.append(("notch_west", half_width, half_height + clearance + 2.0 * step))
    reach = lambda point: max(abs(point[1] - x) + abs(point[2] - y) for x, y in clocks)
    side, x, y = min(candidates, key=reach)
    plan.record["clock_reach"] = [round(abs(x - cx) + abs(y - cy), 1) for cx, cy in clocks]
    names = expand(["clk_smp"], ports, taken)
    plan.comment("sample clock on the notch edge")
    inset = needed(settings, "notch_pin_inset")
    if side == "notch_south":
        plan.pin(names[0], needed(settings, "edge_pin_layer"), up(x, 0.48), on_grid(half_height - 0.5 - inset),
                 side, (0.24, 1.0))
    else:
        plan.pin(names[0], needed(settings, "side_pin_layer"), on_grid(half_width - 0.5 - inset), up(y, 0.42),
                 side, (1.0, 0.24))

    left_over = sorted(set(ports) - taken)
    if left_over:
        fail(f"ports without a side: {' '.join(left_over)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("stream", "top"))
    parser.add_argument("--inventory", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", required=True, help="Tcl file for the outline and rows")
    parser.add_argument("--tcl", required=True, help="Tcl file for macros, keep-outs and pins")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    try:
        inventory = json.loads(Path(args.inventory).read_text())
    except (OSError, ValueError) as error:
        fail(str(error))
    settings = read_settings(args.settings)

    plan = Plan()
    (stream_plan if args.level == "stream" else top_plan)(inventory, settings, plan)
    Path(args.outline).write_text(plan.outline + "\n")
    Path(args.tcl).write_text("\n".join(plan.lines).lstrip() + "\n")
    Path(args.json).write_text(json.dumps(plan.record, indent=1) + "\n")
    print(f"floorplan: die {plan.record['die'][2]} x {plan.record['die'][3]} um")


if __name__ == "__main__":
    main()
