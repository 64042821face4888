#!/usr/bin/env python3
import argparse
import bisect
import collections
import json
import math
import re
import sys
from pathlib import Path

import spare_use

GROUP = re.compile(r"spare_g(\d{3})_\w+$")
PLACED = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
HALO = re.compile(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
MACRO_CLASSES = ("BLOCK", "PAD", "RING", "COVER")


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# LEF
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        for kind, name, body in re.findall(r"^[ \t]*(MACRO|SITE)[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\2[ \t]*$", text,
                                           re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise InputError(f"{path}: {name} has no SIZE")
            entry = (float(size.group(1)), float(size.group(2)))
            if kind == "SITE":
                sites[name] = entry
            else:
                found = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
                masters[name] = {"class": found.group(1) if found else "CORE", "size": entry}
    return masters, sites


def lefs_of_views(path):
    return re.findall(r"\{([^{}]+\.lef)\}", read_text(path))


# DEF
def section(text, name, path):
    found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not found:
        if re.search(rf"^{name}\b", text, re.M):
            raise InputError(f"{path}: cannot read its {name} section")
        return None
    statements = [part.strip() for part in found.group(2).split(";") if part.strip()]
    if len(statements) != int(found.group(1)):
        raise InputError(f"{path}: {name} declares {found.group(1)} and holds {len(statements)}")
    return statements


def read_def(path, masters, sites):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA(.*?);", text, re.M | re.S)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    scale = int(units.group(1))
    corners = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    if len(corners) < 4 or len(corners) % 2:
        raise InputError(f"{path}: cannot read DIEAREA{die.group(1)}")
    die_box = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))

    # ROWS
    rows = []
    for statement in re.findall(r"^ROW\s+([^;]*);", text, re.M):
        words = statement.split()
        match = re.fullmatch(r"\S+ (\S+) (-?\d+) (-?\d+) \w+(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)?",
                             " ".join(words))
        if not match:
            raise InputError(f"{path}: cannot read ROW {statement.strip()}")
        site, x, y, count_x, count_y, step_x, _ = match.groups()
        if site not in sites:
            raise InputError(f"{path}: no LEF size of site {site}")
        width, height = (round(value * scale) for value in sites[site])
        count_x, count_y = int(count_x or 1), int(count_y or 1)
        if count_y != 1:
            raise InputError(f"{path}: row {words[0]} is a column of {count_y} sites")
        step = int(step_x) if step_x and count_x > 1 else width
        if step < width:
            raise InputError(f"{path}: row {words[0]} steps {step} across sites {width} wide")
        x, y = int(x), int(y)
        if x < die_box[0] or y < die_box[1] or x + (count_x - 1) * step + width > die_box[2] or y + height > die_box[3]:
            raise InputError(f"{path}: row {words[0]} leaves the die")
        rows.append({"name": words[0], "x": x, "y": y, "count": count_x, "step": step, "width": width, "height": height})

    # COMPONENTS
    components = {}
    statements = section(text, "COMPONENTS", path)
    if statements is None:
        raise InputError(f"{path} has no COMPONENTS section")
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise InputError(f"{path}: cannot read component '{statement[:80]}'")
        name, master = words[1], words[2]
        if master not in masters:
            raise InputError(f"{path}: no LEF view of {master} ({name})")
        place = PLACED.search(statement)
        box = None
        if place:
            x, y = int(place.group(2)), int(place.group(3))
            width, height = (round(value * scale) for value in masters[master]["size"])
            if place.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + width, y + height)
        elif re.search(r"\b(PLACED|FIXED|COVER)\b", statement):
            raise InputError(f"{path}: cannot read the placement of {name}")
        halo = HALO.search(statement)
        if "HALO" in words and not halo:
            raise InputError(f"{path}: cannot read the halo of {name}")
        components[name] = {"master": master, "box": box,
                            "halo": tuple(int(value) for value in halo.groups()) if halo else (0, 0, 0, 0)}

    # BLOCKAGES
    hard = []
    soft = []
    for statement in section(text, "BLOCKAGES", path) or []:
        words = statement.split()
        if words[:2] == ["-", "LAYER"]:
            continue
        if words[:2] != ["-", "PLACEMENT"] or "POLYGON" in words:
            raise InputError(f"{path}: cannot read blockage '{statement[:80]}'")
        boxes = [tuple(int(value) for value in rect) for rect in RECT.findall(statement)]
        if not boxes or len(boxes) != words.count("RECT"):
            raise InputError(f"{path}: cannot read blockage '{statement[:80]}'")
        # A partial blockage caps the density and still lets logic stand.
        if "PARTIAL" in words:
            continue
        (soft if "SOFT" in words else hard).extend(boxes)
    return {"scale": scale, "rows": rows, "components": components, "hard": hard, "soft": soft}


# GROUPS
def read_groups(design, spares_path, usage):
    cells = collections.defaultdict(list)
    for name, component in design["components"].items():
        match = GROUP.match(name)
        if match:
            cells[f"spare_g{match.group(1)}"].append((name, component))
    listed = []
    if spares_path:
        try:
            record = json.loads(read_text(spares_path))
            mix = collections.Counter({master: int(count) for master, count in record["mix"].items()})
            listed = [group["name"] for group in record["groups"]]
        except (ValueError, KeyError, TypeError, AttributeError) as error:
            raise InputError(f"cannot read the mix of {spares_path}: {error}")
    else:
        # Without spares.json the mix is the make-up that most groups share.
        make_ups = collections.Counter(
            tuple(sorted(collections.Counter(component["master"] for _, component in members).items()))
            for members in cells.values())
        mix = collections.Counter(dict(make_ups.most_common(1)[0][0])) if make_ups else collections.Counter()
    if not mix:
        raise InputError("the spare mix is empty")

    whole = {}
    broken = []
    for group in sorted(set(cells) | set(listed)):
        members = cells.get(group, [])
        held = collections.Counter(component["master"] for _, component in members if component["box"])
        short = mix - held
        used = [name for name, _ in members if usage.used(name)]
        if not members:
            broken.append(f"{group} (no cells)")
        elif short:
            broken.append(f"{group} (lacks {', '.join(f'{count} {master}' for master, count in sorted(short.items()))})")
        elif used:
            broken.append(f"{group} (used: {used[0]}, {usage.reason[used[0]]})")
        else:
            whole[group] = [component["box"] for _, component in members if component["box"]]
    return whole, broken


# SITES
def obstacles(design, masters):
    hard = list(design["hard"])
    for component in design["components"].values():
        if component["box"] and masters[component["master"]]["class"] in MACRO_CLASSES:
            left, bottom, right, top = component["halo"]
            x1, y1, x2, y2 = component["box"]
            hard.append((x1 - left, y1 - bottom, x2 + right, y2 + top))
    return hard, design["soft"]


def covered(row, boxes):
    # Index ranges of the row's sites that overlap a box by some area.
    ranges = []
    for x1, y1, x2, y2 in boxes:
        if y2 <= row["y"] or y1 >= row["y"] + row["height"]:
            continue
        first = max(0, (x1 - row["x"] - row["width"]) // row["step"] + 1)
        last = min(row["count"] - 1, -((row["x"] - x2) // row["step"]) - 1)
        if first <= last:
            ranges.append((first, last))
    return merge(ranges)


def merge(ranges):
    merged = []
    for first, last in sorted(ranges):
        if merged and first <= merged[-1][1] + 1:
            merged[-1] = (merged[-1][0], max(merged[-1][1], last))
        else:
            merged.append((first, last))
    return merged


def subtract(ranges, taken):
    left = []
    for first, last in ranges:
        start = first
        for cut_first, cut_last in taken:
            if cut_last < start or cut_first > last:
                continue
            if cut_first > start:
                left.append((start, cut_first - 1))
            start = max(start, cut_last + 1)
        if start <= last:
            left.append((start, last))
    return left


# DISTANCE
class Envelope:
    """Distance from a point of a row to the nearest group, exact at every point.

    A group is as far as its farthest cell, so that every cell of the mix
    lies within the figure. On a row at height y that distance is
    max(l - x, m, x - r), with l the largest dy + x1 of its cells, m the
    largest dy and r the smallest x2 - dy, which is m + max(a - x, 0, x - b)
    with a = l - m and b = r + m, or a V around (l + r) / 2 when a > b.
    Between two neighbouring ends a or b every group then lies wholly left of,
    right of or across the point, so the distance there is min(x + p, q - x, c),
    which is concave. Its largest value over a run of sites is at the run's
    ends or at the sites next to x = (q - p) / 2.
    """

    def __init__(self, groups):
        self.groups = [list(boxes) for boxes in groups]
        self.rows = {}

    def pieces(self, y):
        if y in self.rows:
            return self.rows[y]
        spans = []
        for boxes in self.groups:
            left = max(max(y1 - y, 0, y - y2) + x1 for x1, y1, x2, y2 in boxes)
            base = max(max(y1 - y, 0, y - y2) for x1, y1, x2, y2 in boxes)
            right = min(x2 - max(y1 - y, 0, y - y2) for x1, y1, x2, y2 in boxes)
            if left - base <= right + base:
                spans.append((left - base, right + base, base))
            else:
                middle = (left + right) / 2
                spans.append((middle, middle, (left - right) / 2))
        edges = sorted({span[0] for span in spans} | {span[1] for span in spans})
        count = len(edges) + 1
        inf = math.inf
        after = [inf] * count
        before = [inf] * count
        across = [inf] * count
        for x1, x2, base in spans:
            first = bisect.bisect_left(edges, x1) + 1
            last = bisect.bisect_left(edges, x2)
            after[last + 1] = min(after[last + 1], base - x2)
            before[first - 1] = min(before[first - 1], base + x1)
            for index in range(first, last + 1):
                across[index] = min(across[index], base)
        for index in range(1, count):
            after[index] = min(after[index], after[index - 1])
        for index in range(count - 2, -1, -1):
            before[index] = min(before[index], before[index + 1])
        self.rows[y] = (edges, after, before, across)
        return self.rows[y]

    def farthest(self, row, ranges, y):
        # Largest distance over the given site ranges of one row, and the site's centre.
        edges, after, before, across = self.pieces(y)
        start = row["x"] + row["width"] / 2
        step = row["step"]
        best = (-1.0, None)
        for first, last in ranges:
            low = start + first * step
            high = start + last * step
            piece = bisect.bisect_left(edges, low)
            while True:
                lower = edges[piece - 1] if piece > 0 else -math.inf
                upper = edges[piece] if piece < len(edges) else math.inf
                lo = first if lower == -math.inf else max(first, math.ceil((lower - start) / step))
                hi = last if upper == math.inf else min(last, math.floor((upper - start) / step))
                a, b, c = after[piece], before[piece], across[piece]
                if lo <= hi:
                    candidates = {lo, hi}
                    if a < math.inf and b < math.inf:
                        peak = ((b - a) / 2 - start) / step
                        candidates |= {min(hi, max(lo, math.floor(peak))), min(hi, max(lo, math.ceil(peak)))}
                    for index in candidates:
                        x = start + index * step
                        value = min(x + a, b - x, c)
                        if value > best[0]:
                            best = (value, (x, y))
                if upper >= high:
                    break
                piece += 1
        return best


def measure(design, masters, whole):
    hard, soft = obstacles(design, masters)
    envelope = Envelope(whole.values())
    logic = (-1.0, None)
    channel = (-1.0, None)
    sites = {"logic": 0, "channel": 0}
    for row in design["rows"]:
        blocked = covered(row, hard)
        everything = subtract([(0, row["count"] - 1)], blocked)
        in_channel = subtract(covered(row, soft), blocked)
        free = subtract(everything, in_channel)
        sites["logic"] += sum(last - first + 1 for first, last in free)
        sites["channel"] += sum(last - first + 1 for first, last in in_channel)
        y = row["y"] + row["height"] / 2
        if free:
            logic = max(logic, envelope.farthest(row, free, y), key=lambda item: item[0])
        if in_channel:
            channel = max(channel, envelope.farthest(row, in_channel, y), key=lambda item: item[0])
    return logic, channel, sites


# A group with a used cell no longer counts, so the nets of the DEF are read.
def spare_usage(path):
    try:
        return spare_use.Usage(spare_use.read_def(path))
    except spare_use.InputError as error:
        raise InputError(str(error)) from None


def main():
    parser = argparse.ArgumentParser(description="Farthest row site where logic may stand from every cell of a whole "
                                                 "spare group.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF of the level")
    parser.add_argument("--views", help="views.tcl of the level's layout, for its LEF files")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, beside or in place of --views")
    parser.add_argument("--spares", help="spares.json of the level, for the mix")
    parser.add_argument("--limit", type=float, default=200.0, help="bar in um")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        lefs = args.lef + (lefs_of_views(args.views) if args.views else [])
        if not lefs:
            raise InputError("no LEF file given")
        masters, sites = read_lefs(lefs)
        design = read_def(args.def_path, masters, sites)
        if not design["rows"]:
            raise InputError(f"{args.def_path} has no rows")
        usage = spare_usage(args.def_path)
        whole, broken = read_groups(design, args.spares, usage)
        if not whole:
            raise InputError(f"{args.def_path} has no whole spare group" + (f" ({'; '.join(broken[:6])})" if broken else ""))
        logic, channel, counts = measure(design, masters, whole)
        if logic[1] is None:
            raise InputError(f"{args.def_path} has no row site where logic may stand")
    except InputError as error:
        print(f"spare distance: {args.level}: {error}", file=sys.stderr)
        sys.exit(1)

    # REPORT
    scale = design["scale"]
    farthest = logic[0] / scale
    x, y = (value / scale for value in logic[1])
    channel_text = f"{channel[0] / scale:.2f} um (left out)" if channel[1] else "none"
    lines.append(f"spare distance: {args.level} farthest site {farthest:.2f} um from a whole group at ({x:.2f}, {y:.2f}); "
                 f"channel rows {channel_text}; {len(whole)} groups whole")
    lines.append(f"spare distance: {args.level} {counts['logic']} sites where logic may stand, "
                 f"{counts['channel']} channel sites under soft blockages, left out because channel rows hold "
                 "repeaters only")
    if channel[1]:
        lines.append(f"spare distance: {args.level} farthest channel site at "
                     f"({channel[1][0] / scale:.2f}, {channel[1][1] / scale:.2f})")
    extent = {group: (max(box[2] for box in boxes) - min(box[0] for box in boxes),
                      max(box[3] for box in boxes) - min(box[1] for box in boxes)) for group, boxes in whole.items()}
    widest = max(extent, key=lambda group: sum(extent[group]))
    lines.append(f"spare distance: {args.level} widest group {widest}, {extent[widest][0] / scale:.2f} x "
                 f"{extent[widest][1] / scale:.2f} um")
    if broken:
        lines.append(f"spare distance: {args.level} {len(broken)} groups not whole: {'; '.join(broken[:8])}"
                     + (" ..." if len(broken) > 8 else ""))
    if farthest > args.limit:
        failures.append(f"farthest site {farthest:.2f} um is over the bar of {args.limit:g} um")
    for failure in failures:
        lines.append(f"spare distance: {args.level} FAIL {failure}")
    print("\n".join(lines))
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
