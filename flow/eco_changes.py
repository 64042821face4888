#!/usr/bin/env python3
"""Write an ECO change list from the routed database's timing report.

The timing report is written by flow/eco_report.tcl, one record a line with
tab-separated fields:

  design    NAME
  margins   SETUP_NS HOLD_NS
  cell      MASTER DONT_USE IS_BUFFER IS_SEQUENTIAL      (flags 0 or 1)
  check     CORNER setup|hold WORST_NS ENDPOINTS_UNDER_MARGIN
  endpoint  PIN SLACK_NS OTHER_SIDE_SLACK_NS             (follows its check)
  point     PIN input|output ARRIVAL_NS INSTANCE MASTER NET   (follows its endpoint)
  end

The change list is plain text, one change a line, '#' to the end of a line
being a comment:

  resize   INSTANCE MASTER [ENDPOINT]      another drive strength of the same cell
  swap     INSTANCE MASTER [ENDPOINT]      any master with the same pins
  buffer   NET MASTER LOAD_PIN[,LOAD_PIN...] [ENDPOINT]
                                           a new cell on NET that drives the load pins
  connect  INSTANCE PIN NET                the pin leaves its net for NET
  metal-only                               only connect lines may follow or precede

ENDPOINT is the timing endpoint the change is made for, whose slack the ECO
round reports before and after. Setup misses get the slowest resizable stage
of their worst path one size up, and hold misses a delay cell in front of the
endpoint when the setup slack there leaves room for it. A round takes at most
--limit changes, the worst endpoints first. Anything the report does not
explain stops the writer.
"""

import argparse
import re
import sys
from pathlib import Path

# Delay of each hold cell (ns) at 1 fF and the sharpest input slew, from the
# kit's fast and slow Liberty. The fast figure is taken as the least it adds,
# the slow one is the setup it costs, and both are derated by 5%.
HOLD_CELLS = [
    ("sg13g2_dlygate4sd1_1", 0.079, 0.180),
    ("sg13g2_dlygate4sd2_1", 0.116, 0.257),
    ("sg13g2_dlygate4sd3_1", 0.240, 0.538),
]
DERATE = 0.05
LOAD_SLEW_ALLOWANCE = 0.05  # slow-corner growth of a hold cell's delay with wire and pin load

CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")


class ReportError(Exception):
    pass


def number(text, line_number):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"line {line_number}: '{text}' is not a number") from None


def read_report(path):
    """Return the design, margins, cells and endpoints of a timing report."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}") from None

    design = None
    margins = None
    cells = {}
    checks = {}
    endpoints = []
    check = None
    endpoint = None
    ended = False
    field_counts = {"design": 2, "margins": 3, "cell": 5, "check": 5, "endpoint": 4, "point": 7, "end": 1}

    for line_number, line in enumerate(lines, 1):
        if ended:
            raise ReportError(f"line {line_number}: text after 'end'")
        fields = line.split("\t")
        kind = fields[0]
        if kind not in field_counts:
            raise ReportError(f"line {line_number}: unknown record '{kind}'")
        if len(fields) != field_counts[kind]:
            raise ReportError(f"line {line_number}: '{kind}' needs {field_counts[kind] - 1} fields, has {len(fields) - 1}")

        if kind == "design":
            design = fields[1]
        elif kind == "margins":
            margins = {"setup": number(fields[1], line_number), "hold": number(fields[2], line_number)}
        elif kind == "cell":
            flags = tuple(fields[2:5])
            if any(flag not in ("0", "1") for flag in flags):
                raise ReportError(f"line {line_number}: cell flags must be 0 or 1")
            flags = tuple(flag == "1" for flag in flags)
            if cells.get(fields[1], flags) != flags:
                raise ReportError(f"line {line_number}: {fields[1]} has other flags in another library")
            cells[fields[1]] = flags
        elif kind == "check":
            corner, side = fields[1], fields[2]
            if corner not in CORNERS or side not in CHECKS:
                raise ReportError(f"line {line_number}: unknown check '{corner} {side}'")
            if margins is None:
                raise ReportError(f"line {line_number}: check before the margins")
            worst = None if fields[3] == "none" else number(fields[3], line_number)
            check = {"corner": corner, "side": side, "worst": worst, "count": int(number(fields[4], line_number)),
                     "endpoints": []}
            checks[(corner, side)] = check
            endpoint = None
        elif kind == "endpoint":
            if check is None:
                raise ReportError(f"line {line_number}: endpoint outside a check")
            slack = number(fields[2], line_number)
            if slack > margins[check["side"]]:
                raise ReportError(f"line {line_number}: {fields[1]} is above the {check['side']} margin")
            endpoint = {"pin": fields[1], "corner": check["corner"], "side": check["side"], "slack": slack,
                        "other": number(fields[3], line_number), "points": [], "line": line_number}
            check["endpoints"].append(endpoint)
            endpoints.append(endpoint)
        elif kind == "point":
            if endpoint is None:
                raise ReportError(f"line {line_number}: point outside an endpoint")
            if fields[2] not in ("input", "output"):
                raise ReportError(f"line {line_number}: pin direction '{fields[2]}'")
            endpoint["points"].append({"pin": fields[1], "direction": fields[2],
                                       "arrival": number(fields[3], line_number), "instance": fields[4],
                                       "master": fields[5], "net": fields[6]})
        else:
            ended = True

    if not ended:
        raise ReportError("the report has no 'end' line, so it was cut short")
    if design is None or margins is None:
        raise ReportError("the report names no design or no margins")
    missing = [f"{corner} {side}" for corner in CORNERS for side in CHECKS if (corner, side) not in checks]
    if missing:
        raise ReportError(f"the report has no check for {', '.join(missing)}")
    for check in checks.values():
        if len(check["endpoints"]) != check["count"]:
            raise ReportError(f"{check['corner']} {check['side']} lists {len(check['endpoints'])} endpoints "
                              f"but counts {check['count']}")
    for endpoint in endpoints:
        if not endpoint["points"] or endpoint["points"][-1]["pin"] != endpoint["pin"]:
            raise ReportError(f"line {endpoint['line']}: the path of {endpoint['pin']} does not end at it")
    return design, margins, cells, checks, endpoints


def usable(cells, master):
    return master in cells and not cells[master][0]


def upsize(cells, master):
    """The next larger drive strength of a master, or None."""
    match = re.fullmatch(r"(.*)_(\d+)", master)
    if not match or master not in cells or cells[master][2]:
        return None
    family, drive = match.group(1), int(match.group(2))
    larger = sorted(int(other.rsplit("_", 1)[1]) for other in cells
                    if re.fullmatch(re.escape(family) + r"_\d+", other) and usable(cells, other)
                    and int(other.rsplit("_", 1)[1]) > drive)
    return f"{family}_{larger[0]}" if larger else None


def setup_change(endpoint, cells, taken):
    """Resize the slowest stage of the path that has a larger size."""
    stages = []
    points = endpoint["points"]
    for before, after in zip(points, points[1:]):
        if before["direction"] != "input" or after["direction"] != "output":
            continue
        if before["instance"] != after["instance"] or after["instance"] in taken:
            continue
        larger = upsize(cells, after["master"])
        if larger:
            stages.append((after["arrival"] - before["arrival"], after["instance"], larger))
    if not stages:
        return None, "no stage of its path can be made larger"
    delay, instance, larger = max(stages)
    return ("resize", instance, larger, endpoint["pin"]), f"stage delay {delay:.3f} ns"


def hold_change(endpoint, margins, cells):
    """Put the smallest delay cell that closes the margin in front of the endpoint."""
    shortfall = margins["hold"] - endpoint["slack"]
    room = endpoint["other"] - margins["setup"]
    net = endpoint["points"][-1]["net"]
    if endpoint["points"][-1]["instance"] == "-":
        return None, "it is a port, whose hold budget is set at the level above"
    if net == "-":
        return None, "its pin is on no net"
    for master, fast, slow in HOLD_CELLS:
        if not usable(cells, master):
            continue
        if fast * (1 - DERATE) < shortfall:
            continue
        if slow * (1 + DERATE) + LOAD_SLEW_ALLOWANCE > room:
            return None, f"setup room {room:.3f} ns is too small for {master}"
        return ("buffer", net, master, endpoint["pin"]), f"short by {shortfall:.3f} ns"
    return None, f"short by {shortfall:.3f} ns, more than one delay cell adds"


def plan(margins, cells, endpoints, limit):
    """Choose the changes, the worst endpoint of each kind first, setup ahead of hold."""
    worst = {}
    for endpoint in endpoints:
        key = (endpoint["side"], endpoint["pin"])
        shortfall = margins[endpoint["side"]] - endpoint["slack"]
        if key not in worst or shortfall > margins[endpoint["side"]] - worst[key]["slack"]:
            worst[key] = endpoint
    ordered = sorted(worst.values(), key=lambda endpoint: (endpoint["side"] != "setup", endpoint["slack"]))

    changes, notes, taken = [], [], set()
    for endpoint in ordered:
        label = f"{endpoint['side']} {endpoint['corner']} {endpoint['slack']:.3f} ns at {endpoint['pin']}"
        if endpoint["slack"] >= margins[endpoint["side"]]:
            continue
        if len(changes) >= limit:
            notes.append(f"left for a later round: {label}")
            continue
        if endpoint["side"] == "setup":
            change, reason = setup_change(endpoint, cells, taken)
        else:
            change, reason = hold_change(endpoint, margins, cells)
        if change is None:
            notes.append(f"no change: {label}, {reason}")
            continue
        if change[0] == "resize":
            taken.add(change[1])
        changes.append((change, f"{label}, {reason}"))
    return changes, notes


def write_changes(path, design, margins, changes, notes, report):
    lines = [f"# ECO changes of {design} from {report}",
             f"# margins: setup {margins['setup']:.3f} ns, hold {margins['hold']:.3f} ns"]
    if not changes:
        lines.append("# no endpoint needs a change")
    for change, reason in changes:
        lines.append(f"# {reason}")
        lines.append(" ".join(change))
    lines.extend(f"# {note}" for note in notes)
    temporary = Path(str(path) + ".tmp")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report", help="timing report of flow/eco_report.tcl")
    parser.add_argument("--out", required=True, help="change list to write")
    parser.add_argument("--limit", type=int, required=True, help="most changes in one round")
    args = parser.parse_args()
    if args.limit < 1:
        parser.error("--limit must be 1 or more")

    try:
        design, margins, cells, checks, endpoints = read_report(args.report)
    except ReportError as error:
        print(f"eco changes: {args.report}: {error}", file=sys.stderr)
        return 1

    changes, notes = plan(margins, cells, endpoints, args.limit)
    write_changes(args.out, design, margins, changes, notes, args.report)
    for corner, side in sorted(checks):
        check = checks[(corner, side)]
        worst = "none" if check["worst"] is None else f"{check['worst']:.3f} ns"
        print(f"eco changes: {design} {corner} {side} worst {worst}, {check['count']} under the margin")
    print(f"eco changes: {design} {len(changes)} changes, {len(notes)} endpoints left, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
