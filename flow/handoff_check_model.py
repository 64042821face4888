#!/usr/bin/env python3
"""Compares a level's timing model, timed in a wrapper, with the level's own timing at its ports."""

import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

# Liberty tables and printed slacks are rounded, so a model may read up to a
# picosecond better than the layout without being optimistic.
ROUNDING_NS = 0.001


def read_ports(path):
    try:
        with open(path, newline="") as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        sys.exit(f"model check: {error}")
    if not rows:
        sys.exit(f"model check: {path} lists no port")
    return {row["port"]: row for row in rows}


def slack(text):
    return None if text in ("-", None) else float(text)


def signoff_items(path, mode, corner, layout):
    """Worst port slacks that the sign-off report gives, as (check, port, slack)."""
    try:
        report = json.loads(Path(path).read_text())
        items = report["checks"]["slack"]["items"]
        judged = report["inputs"][layout]
        digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"model check: cannot read the slack items of {path} and its input {layout}: {error}")
    if judged != digest:
        sys.exit(f"model check: {path} judged another {layout} than the one of the hand-off")
    found = []
    for item in items:
        check, item_mode, item_corner = (item["name"].split("/") + ["", ""])[:3]
        if check not in ("setup", "hold", "output_setup", "output_hold"):
            continue
        if item_mode != mode or not item_corner.startswith(corner + "_"):
            continue
        match = re.match(r"([-\d.e]+) ns .*?, (\S+) to (\S+)$", item.get("text", ""))
        if not match:
            sys.exit(f"model check: unparsed sign-off item {item['name']}: {item.get('text')}")
        value, start, end = float(match.group(1)), match.group(2), match.group(3)
        if check in ("output_setup", "output_hold"):
            found.append((check.split("_")[1], end, value, item["name"]))
        elif check in ("setup", "hold") and "/" not in start:
            found.append((check, start, value, item["name"]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--own", required=True, help="ports.tsv of the level's own timing")
    parser.add_argument("--model", required=True, help="ports.tsv of the model in its wrapper")
    parser.add_argument("--signoff", help="report.json of the level's last sign-off run")
    parser.add_argument("--layout", help="the DEF that the sign-off report must have judged")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", required=True, help="slow, typ or fast")
    parser.add_argument("--tolerance", type=float, default=0.050, help="ns the model may read worse")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    own = read_ports(args.own)
    model = read_ports(args.model)
    lines = [f"timing model against own timing, {args.mode} {args.corner}, "
             f"worse by at most {args.tolerance:.3f} ns and never better"]
    faults = []

    missing = sorted(set(own) ^ set(model))
    for name in missing:
        faults.append(f"{name} is a port of only one of the two")

    # PORT BY PORT
    # The level's own slack is taken without the credit for clock path that the
    # port's register shares with the budget's reference register, which a
    # model cannot carry. The slack with that credit is listed beside it.
    lines.append(f"{'port':<20} {'check':<6} {'own':>9} {'model':>9} {'model-own':>10} {'own, shared':>12}")
    compared = 0
    worst = {}
    largest_credit = (0.0, "")
    for name in sorted(set(own) & set(model)):
        if model[name]["budget"] != "1":
            lines.append(f"{name:<20} not compared: no port delay in the constraints")
            continue
        for check, own_key, model_key in (("setup", "setup_apart", "setup"), ("hold", "hold_apart", "hold")):
            own_slack, model_slack = slack(own[name][own_key]), slack(model[name][model_key])
            if own_slack is None and model_slack is None:
                continue
            if own_slack is None or model_slack is None:
                faults.append(f"{name} {check}: timed in only one of the two")
                continue
            compared += 1
            difference = model_slack - own_slack
            shared = slack(own[name][check])
            if shared is not None and shared - own_slack > largest_credit[0]:
                largest_credit = (shared - own_slack, f"{name} {check}")
            side = own[name]["direction"]
            if (side, check) not in worst or model_slack < worst[(side, check)][1]:
                worst[(side, check)] = (name, model_slack)
            mark = ""
            if difference > ROUNDING_NS:
                mark = "  OPTIMISTIC"
                faults.append(f"{name} {check}: model {model_slack:.3f} ns, own {own_slack:.3f} ns, optimistic")
            elif difference < -args.tolerance:
                mark = "  TOO PESSIMISTIC"
                faults.append(f"{name} {check}: model {model_slack:.3f} ns, own {own_slack:.3f} ns, "
                              f"{-difference:.3f} ns worse")
            shared_text = "-" if shared is None else f"{shared:.3f}"
            lines.append(f"{name:<20} {check:<6} {own_slack:9.3f} {model_slack:9.3f} {difference:10.3f} "
                         f"{shared_text:>12}{mark}")
    if not compared:
        faults.append("no port slack was compared")

    # SIGN-OFF FIGURES
    if args.signoff:
        items = signoff_items(args.signoff, args.mode, args.corner, args.layout)
        if not items:
            faults.append(f"{args.signoff} gives no port slack for {args.mode} {args.corner}")
        for check, port, value, item in items:
            if port not in model:
                faults.append(f"sign-off item {item} names {port}, which the model lacks")
                continue
            model_slack = slack(model[port][check])
            if model_slack is None:
                faults.append(f"sign-off item {item}: the model does not time {port}")
                continue
            difference = model_slack - value
            mark = ""
            if difference > ROUNDING_NS:
                mark = "  OPTIMISTIC"
                faults.append(f"{item}: model {model_slack:.3f} ns at {port}, sign-off {value:.3f} ns, optimistic")
            elif difference < -args.tolerance:
                mark = "  TOO PESSIMISTIC"
                faults.append(f"{item}: model {model_slack:.3f} ns at {port}, sign-off {value:.3f} ns, "
                              f"{-difference:.3f} ns worse")
            lines.append(f"sign-off {item:<32} {port:<16} {value:9.3f} {model_slack:9.3f} {difference:10.3f}{mark}")

    if largest_credit[1]:
        lines.append(f"largest shared clock credit in the own timing: {largest_credit[0]:.3f} ns at {largest_credit[1]}")
    for (side, check), (name, value) in sorted(worst.items()):
        lines.append(f"worst model {side} {check}: {value:.3f} ns at {name}")
    verdict = "passes" if not faults else f"fails ({len(faults)})"
    lines.append(f"model check: {args.mode} {args.corner} {verdict}")
    lines += [f"MISS {fault}" for fault in faults]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith(("model check", "MISS", "worst", "largest"))))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
