"""Places the spare-cell groups of a level on free row sites and writes their cells."""

import argparse
import json
import math
import sys
from pathlib import Path

import numpy

from layout_settings import needed, read_settings

ROLES = {
    "sg13g2_sdfrbpq": "reg",
    "sg13g2_inv": "inv",
    "sg13g2_a22oi": "aoi",
    "sg13g2_o21ai": "oai",
    "sg13g2_nand2": "nand",
    "sg13g2_nor2": "nor",
    "sg13g2_xnor2": "xnor",
    "sg13g2_mux2": "mux",
    "sg13g2_buf": "buf",
}
TIE_LOAD_LIMIT = 8  # the library's default_max_fanout
SAMPLE_STEP = 2.0
CANDIDATE_STRIDE = 5
SWEEP_HOLD = 150.0
GROUP_REACH = 30.0  # farthest cell of a group from its anchor
REGION_PASSES = 20
REGION_ROOM = 1.25


def role_of(master):
    stem = master.rsplit("_", 1)[0]
    if stem not in ROLES:
        sys.exit(f"spare: no role for {master}")
    return ROLES[stem]


def overlaps(a0, a1, b0, b1):
    return min(a1, b1) - max(a0, b0) > 1e-6


def cut(intervals, start, end):
    kept = []
    for low, high in intervals:
        if end <= low or start >= high:
            kept.append((low, high))
            continue
        if start > low:
            kept.append((low, start))
        if end < high:
            kept.append((end, high))
    return kept


# FREE SITES
# A row site is free where no macro, fixed cell or placement blockage lies.
# Soft blockages are the top's channels, which hold repeaters only.
def free_rows(sites):
    rows = []
    blocked = sites["hard"] + sites["soft"] + sites["fixed"]
    for x0, y0, x1, y1, orient in sites["rows"]:
        intervals = [(x0, x1)]
        for bx0, by0, bx1, by1 in blocked:
            if overlaps(y0, y1, by0, by1):
                intervals = cut(intervals, bx0, bx1)
        rows.append({"y": y0, "height": y1 - y0, "x0": x0, "orient": orient,
                     "free": [span for span in intervals if span[1] - span[0] > 1.0]})
    return rows


def sample_points(rows):
    points = []
    for row in rows:
        centre = row["y"] + row["height"] / 2
        for low, high in row["free"]:
            for x in numpy.append(numpy.arange(low, high, SAMPLE_STEP), high):
                points.append((x, centre))
    return numpy.array(points)


# PATTERN
# A diamond lattice of radius r (rows of anchors r apart, anchors 2r apart in a
# row, every other row shifted by r) puts every point within r of an anchor.
def lattice(box, radius, offset):
    x0, y0, x1, y1 = box
    anchors = []
    row = 0
    y = y0 + offset[1]
    while y < y1 + radius:
        x = x0 + offset[0] + (radius if row % 2 else 0) - 2 * radius
        while x < x1 + radius:
            anchors.append((x, y))
            x += 2 * radius
        y += radius
        row += 1
    return anchors


def nearest(points, x, y):
    distance = numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y)
    index = int(numpy.argmin(distance))
    return points[index], float(distance[index])


def manhattan(points, x, y):
    return numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y)


def choose_anchors(points, radius, reach, offset, snap):
    box = (points[:, 0].min(), points[:, 1].min(), points[:, 0].max(), points[:, 1].max())
    chosen = []
    for x, y in lattice(box, radius, offset) if radius else []:
        point, distance = nearest(points, x, y)
        if distance > snap:
            continue
        if any(abs(point[0] - cx) + abs(point[1] - cy) < radius for cx, cy in chosen):
            continue
        chosen.append((float(point[0]), float(point[1])))

    # SWEEP
    # Sites that the lattice leaves beyond the reach lie in narrow bands and at
    # region ends. The first of them in a diagonal sweep gets a group at the
    # point within its reach that takes in the most other such sites, so a
    # band gets one group every two reaches or so.
    covered = numpy.zeros(len(points), dtype=bool)
    for x, y in chosen:
        covered |= manhattan(points, x, y) <= reach
    order = numpy.lexsort((points[:, 0], points[:, 0] + points[:, 1]))
    candidates = points[::CANDIDATE_STRIDE]
    added = 0
    for index in order:
        if covered[index]:
            continue
        near = numpy.vstack([candidates[manhattan(candidates, *points[index]) <= reach], points[index]])
        open_points = points[~covered]
        open_points = open_points[manhattan(open_points, *points[index]) <= 2 * reach]
        behind = open_points[manhattan(open_points, *points[index]) <= SWEEP_HOLD]
        counts = [int(numpy.sum(manhattan(open_points, x, y) <= reach))
                  if numpy.all(manhattan(behind, x, y) <= reach) else -1 for x, y in near]
        x, y = near[int(numpy.argmax(counts))]
        chosen.append((float(x), float(y)))
        covered |= manhattan(points, x, y) <= reach
        added += 1

    # Groups whose sites all lie within the reach of others are dropped,
    # least useful first.
    within = [manhattan(points, x, y) <= reach for x, y in chosen]
    cover = numpy.sum(within, axis=0)
    kept = list(range(len(chosen)))
    for index in sorted(kept, key=lambda item: (int(numpy.sum(within[item])), item)):
        if numpy.all(cover[within[index]] >= 2):
            cover -= within[index]
            kept.remove(index)
    chosen = [chosen[index] for index in kept]
    distance = numpy.min([manhattan(points, x, y) for x, y in chosen], axis=0)
    return chosen, added, float(numpy.max(distance))


# GROUP CELLS
# The cells of a group are packed into the free sites nearest its anchor, up
# to a span of row each, widest cells first.
def place_group(rows, taken, anchor, cells, span, site_width, reach):
    ax, ay = anchor
    slots = []
    for index, row in enumerate(rows):
        dy = abs(row["y"] + row["height"] / 2 - ay)
        if dy > reach:
            continue
        spans = row["free"]
        for low, high in taken.get(index, []):
            spans = cut(spans, low, high)
        for low, high in spans:
            dx = 0.0 if low <= ax <= high else min(abs(low - ax), abs(high - ax))
            if dx + dy <= reach:
                slots.append((dx + dy, index, low, high))
    pending = sorted(cells, key=lambda cell: -cell["width"])
    placed = []
    for _, index, low, high in sorted(slots):
        if not pending:
            break
        row = rows[index]
        start = min(max(ax - span / 2, low), high - min(span, high - low))
        start = row["x0"] + math.ceil((start - row["x0"]) / site_width - 1e-6) * site_width
        x = start
        while pending and x + pending[0]["width"] <= min(high, start + span) + 1e-6:
            cell = pending.pop(0)
            placed.append(dict(cell, x=round(x, 3), y=round(row["y"], 3), orient=row["orient"]))
            taken.setdefault(index, []).append((x, x + cell["width"]))
            x += cell["width"]
    return None if pending else placed


# A group in a band of two or three rows takes longer spans.
def place_group_stretched(rows, taken, anchor, cells, span, site_width):
    for stretch in (1.0, 1.5, 2.0, 3.0):
        trial = {index: list(spans) for index, spans in taken.items()}
        placed = place_group(rows, trial, anchor, cells, span * stretch, site_width, GROUP_REACH * stretch)
        if placed:
            taken.clear()
            taken.update(trial)
            return placed
    sys.exit(f"spare: no room for the group at ({anchor[0]:.1f}, {anchor[1]:.1f})")


def group_cells(name, mix, masters, gate_master, gate_clock, region_clock):
    cells = []
    ties = {"lo": [], "hi": []}

    def tie(value):
        nets = ties[value]
        if not nets or nets[-1][1] == TIE_LOAD_LIMIT:
            nets.append([f"{name}_{value}{len(nets)}", 0])
        nets[-1][1] += 1
        return nets[-1][0]

    def gate(index, clock, output):
        connections = []
        for pin, direction in sorted(masters[gate_master]["pins"].items()):
            if direction == "OUTPUT":
                connections += [pin, output]
            elif pin == "CLK":
                connections += [pin, clock]
            elif pin == "SCE":
                connections += [pin, "@scan_en"]
            else:
                connections += [pin, tie("lo")]
        return {"name": f"{name}_gate{index}", "master": gate_master,
                "width": masters[gate_master]["width"], "pins": connections}

    # CLOCK GATES
    # gate0 clocks the group's registers. gate1 stands only in the head group
    # of a region and clocks the gate0 of every group of the region.
    cells.append(gate(0, gate_clock, f"{name}_gclk"))
    if region_clock:
        cells.append(gate(1, region_clock, f"{name}_rclk"))

    for master, count in mix:
        role = role_of(master)
        for index in range(count):
            pins = masters[master]["pins"]
            connections = []
            for pin, direction in sorted(pins.items()):
                if direction != "INPUT":
                    continue
                if pin == "CLK":
                    connections += [pin, f"{name}_gclk"]
                elif pin == "SCE":
                    connections += [pin, "@scan_en"]
                elif pin == "SCD":
                    # Its own Q until the scan stitch, which keeps the net.
                    connections += [pin, f"{name}_{role}{index}_scan_q", "Q", f"{name}_{role}{index}_scan_q"]
                elif pin == "RESET_B":
                    connections += [pin, tie("hi")]
                else:
                    connections += [pin, tie("lo")]
            cells.append({"name": f"{name}_{role}{index}", "master": master,
                          "width": masters[master]["width"], "pins": connections})
    for value, master in (("lo", "sg13g2_tielo"), ("hi", "sg13g2_tiehi")):
        output = next(pin for pin, direction in masters[master]["pins"].items() if direction == "OUTPUT")
        for index, (net, _) in enumerate(ties[value]):
            cells.append({"name": f"{name}_tie{value}{index}", "master": master,
                          "width": masters[master]["width"], "pins": [output, net]})
    return cells


# REGIONS
# Groups of one clock are taken in the order of a Hilbert curve over the die
# and cut into runs of about region_size groups, so that a region holds
# neighbours. Its head is the group nearest the region's centre.
def hilbert_index(x, y, order):
    index = 0
    side = 1 << order
    step = side >> 1
    while step:
        rx = 1 if x & step else 0
        ry = 1 if y & step else 0
        index += step * step * ((3 * rx) ^ ry)
        if ry == 0:
            if rx == 1:
                x = side - 1 - x
                y = side - 1 - y
            x, y = y, x
        step >>= 1
    return index


def regions_of(anchors, members, region_size):
    if region_size <= 1 or len(members) < 2:
        return [[member] for member in members]
    order = 10
    xs = [anchors[member][0] for member in members]
    ys = [anchors[member][1] for member in members]
    scale = (1 << order) - 1
    width = max(max(xs) - min(xs), 1e-6)
    height = max(max(ys) - min(ys), 1e-6)
    key = {member: hilbert_index(int((anchors[member][0] - min(xs)) / width * scale),
                                 int((anchors[member][1] - min(ys)) / height * scale), order)
           for member in members}
    ordered = sorted(members, key=lambda member: key[member])
    count = max(1, round(len(members) / region_size))
    bounds = [round(index * len(ordered) / count) for index in range(count + 1)]
    regions = [sorted(ordered[bounds[index]:bounds[index + 1]], key=lambda member: key[member]) for index in range(count)]

    # The runs seed a k-means pass, which pulls in the groups that a run
    # took from the far side of a bend of the curve. A region takes at most
    # a quarter more groups than the mean, because the top's bands would
    # otherwise gather one region of 40 groups, whose tree a fix must start.
    room = math.ceil(len(members) / count * REGION_ROOM)
    for _ in range(REGION_PASSES):
        centres = [(sum(anchors[member][0] for member in region) / len(region),
                    sum(anchors[member][1] for member in region) / len(region)) for region in regions]

        def distance(member, index):
            return abs(centres[index][0] - anchors[member][0]) + abs(centres[index][1] - anchors[member][1])

        moved = [[] for _ in centres]
        for member in sorted(ordered, key=lambda member: min(distance(member, index) for index in range(count))):
            index = min((index for index in range(count) if len(moved[index]) < room),
                        key=lambda index: distance(member, index))
            moved[index].append(member)
        moved = [sorted(region, key=lambda member: key[member]) for region in moved]
        if moved == regions:
            break
        regions = moved
    return [region for region in regions if region]


def head_of(anchors, region):
    cx = sum(anchors[member][0] for member in region) / len(region)
    cy = sum(anchors[member][1] for member in region) / len(region)
    return min(region, key=lambda member: (abs(anchors[member][0] - cx) + abs(anchors[member][1] - cy), member))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sites", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sites = json.loads(Path(args.sites).read_text())
    settings = read_settings(args.settings)
    words = needed(settings, "spare_mix")
    mix = [(words[index], int(words[index + 1])) for index in range(0, len(words), 2)]
    radius = float(needed(settings, "spare_pitch"))
    reach = float(needed(settings, "spare_reach"))
    snap = float(needed(settings, "spare_snap"))
    span = float(needed(settings, "spare_span"))
    masters = sites["masters"]
    site_width = sites["site"][0]

    rows = free_rows(sites)
    points = sample_points(rows)
    if not len(points):
        sys.exit("spare: no free row sites")

    # The lattice's offset within the region is the one that needs the fewest
    # groups, searched in steps of a quarter radius.
    best = None
    for step_x in range(8 if radius else 1):
        for step_y in range(4 if radius else 1):
            offset = (step_x * radius / 4, step_y * radius / 4)
            anchors, added, farthest = choose_anchors(points, radius, reach, offset, snap)
            if best is None or (len(anchors), farthest) < (len(best[0]), best[2]):
                best = (anchors, added, farthest)
    anchors, added, farthest = best

    # RING CLOCK
    # The groups nearest the ring ports take clk_ring, the rest clk_smp.
    ring_groups = set()
    for prefix in ("ring_in_", "ring_out_"):
        ports = [at for name, at in sites["ports"].items() if name.startswith(prefix)]
        if not ports:
            sys.exit(f"spare: no {prefix}* ports")
        cx = sum(at[0] for at in ports) / len(ports)
        cy = sum(at[1] for at in ports) / len(ports)
        ring_groups.add(min(range(len(anchors)), key=lambda index: abs(anchors[index][0] - cx) + abs(anchors[index][1] - cy)))

    order = sorted(range(len(anchors)), key=lambda index: (round(anchors[index][1], 2), anchors[index][0]))
    names = {index: f"spare_g{number:03d}" for number, index in enumerate(order)}
    clocks = {index: "clk_ring" if index in ring_groups else "clk_smp" for index in order}

    # The ring groups are too few to share a region gate, and a region never
    # mixes clocks, so each of them has its gate0 on clk_ring.
    region_size = int(needed(settings, "spare_region_groups"))
    gate_master = needed(settings, "clock_gate_master")
    regions = regions_of(anchors, [index for index in order if clocks[index] == "clk_smp"], region_size)
    regions += [[index] for index in order if clocks[index] == "clk_ring"]
    heads = {}
    for region in regions:
        head = head_of(anchors, region) if len(region) > 1 else None
        for member in region:
            heads[member] = head

    taken = {}
    groups = []
    for index in order:
        name = names[index]
        clock = clocks[index]
        head = heads[index]
        gate_clock = f"@{clock}" if head is None else f"{names[head]}_rclk"
        region_clock = f"@{clock}" if head == index else None
        cells = group_cells(name, mix, masters, gate_master, gate_clock, region_clock)
        cells = place_group_stretched(rows, taken, anchors[index], cells, span, site_width)
        groups.append({"name": name, "anchor": [round(value, 3) for value in anchors[index]],
                       "clock": clock, "region": names[head] if head is not None else None,
                       "gate_clock": gate_clock.lstrip("@"), "cells": cells})

    area = sum(cell["width"] * sites["site"][1] for group in groups for cell in group["cells"])
    with open(args.tcl, "w") as out:
        out.write("set spare_cells {\n")
        for group in groups:
            for cell in group["cells"]:
                out.write(f"  {{{cell['name']} {cell['master']} {cell['x']:.3f} {cell['y']:.3f} {cell['orient']} "
                          f"{{{' '.join(cell['pins'])}}}}}\n")
        out.write("}\n")
    summary = {
        "level": args.level,
        "mix": dict(mix),
        "pitch": radius,
        "reach": reach,
        "snap": snap,
        "region_groups": region_size,
        "groups": [{"name": group["name"], "anchor": group["anchor"], "clock": group["clock"],
                    "region": group["region"], "gate_clock": group["gate_clock"],
                    "cells": [{key: cell[key] for key in ("name", "master", "x", "y", "orient")}
                              for cell in group["cells"]]} for group in groups],
        "cells": sum(len(group["cells"]) for group in groups),
        "area_um2": round(area, 1),
    }
    Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")
    shared = [region for region in regions if len(region) > 1]
    print(f"spare: {args.level} {len(groups)} groups ({added} beyond the lattice), {summary['cells']} cells, "
          f"{area:.0f} um2, farthest free site {farthest:.1f} um from an anchor, "
          f"{len(ring_groups)} on clk_ring, {len(shared)} region gates over "
          f"{sum(len(region) for region in shared)} groups")


if __name__ == "__main__":
    main()
