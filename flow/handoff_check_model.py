#!/usr/bin/env python3
"""Compares a level's timing model, timed in a wrapper, with the level's own timing at its ports."""

import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

# Both timings print slack to six decimals.
ROUNDING_NS = 0.000001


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


def clock_pins(path):
    try:
        with open(path, newline="") as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        sys.exit(f"model check: {error}")
    if not rows:
        sys.exit(f"model check: {path} lists no clock pin")
    return {row["pin"]: (float(row["early"]), float(row["late"])) for row in rows}


def output_references(path):
    """Reference pin of each output's delay in the constraints as a timing run wrote them."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"model check: {error}")
    found = {}
    for pin, port in re.findall(r"^set_output_delay .*-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$",
                                text, flags=re.MULTILINE):
        found.setdefault(port, set()).add(pin)
    if not found:
        sys.exit(f"model check: {path} gives no output delay with a reference pin")
    return found


def signoff_items(path, mode, corner, layout):
    """Worst port slacks that the sign-off report gives, as (check, port, slack, item, corner)."""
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
            found.append((check, end, value, item["name"], item_corner))
        elif check in ("setup", "hold") and "/" not in start:
            found.append((check, start, value, item["name"], item_corner))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--own", required=True, help="ports.tsv of the level's own timing")
    parser.add_argument("--against", default="the own timing", help="what --own was timed on, for the report")
    parser.add_argument("--model", required=True, help="ports.tsv of the model in its wrapper")
    parser.add_argument("--signoff", help="report.json of the level's last sign-off run")
    parser.add_argument("--layout", help="the DEF that the sign-off report must have judged")
    parser.add_argument("--clock-pins", help="clock arrivals at the register pins, timed as --own")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", required=True, help="slow, typ or fast")
    parser.add_argument("--tolerance", type=float, default=0.050, help="ns the model may read worse")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    own = read_ports(args.own)
    model = read_ports(args.model)
    lines = [f"timing model of {args.mode} {args.corner}, worse by at most {args.tolerance:.3f} ns and never better than:",
             f"  {args.against} at each port, with no credit for clock path shared with the reference register"]
    if args.signoff:
        lines.append("  each sign-off port item, less the credit that sign-off gives an output against its reference register")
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
    differences = []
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
            differences.append(difference)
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
    else:
        lines.append(f"model minus {args.against}: {min(differences):+.4f} to {max(differences):+.4f} ns "
                     f"over {compared} checks")

    # SIGN-OFF FIGURES
    # Sign-off times an output's reference register on the launch's own edge
    # (late for setup, early for hold) and prints no reconvergence term, so its
    # credit is the whole spread between the early and late arrival at that
    # register. The spread is taken from --clock-pins and removed. Inputs carry
    # no credit.
    if args.signoff:
        if not args.clock_pins:
            sys.exit("model check: --clock-pins is needed with --signoff")
        arrivals = clock_pins(args.clock_pins)
        items = signoff_items(args.signoff, args.mode, args.corner, args.layout)
        if not items:
            faults.append(f"{args.signoff} gives no port slack for {args.mode} {args.corner}")
        lines.append(f"{'sign-off item':<36} {'port':<14} {'sign-off':>9} {'credit':>7} {'basis':>9} {'model':>9} "
                     f"{'model-basis':>11}")
        for check, port, value, item, item_corner in items:
            if port not in model:
                faults.append(f"sign-off item {item} names {port}, which the model lacks")
                continue
            side = check.split("_")[-1]
            model_slack = slack(model[port][side])
            if model_slack is None:
                faults.append(f"sign-off item {item}: the model does not time {port}")
                continue
            credit = 0.0
            if check.startswith("output_"):
                constraints = Path(args.signoff).parent / "timing" / args.mode / item_corner / "effective.sdc"
                references = output_references(constraints).get(port, set())
                if len(references) != 1 or next(iter(references)) not in arrivals:
                    faults.append(f"sign-off item {item}: no single reference register of {port} with an arrival "
                                  f"in {args.against} ({', '.join(sorted(references)) or 'none'})")
                    continue
                early, late = arrivals[next(iter(references))]
                credit = late - early
            basis = value - credit
            difference = model_slack - basis
            mark = ""
            if difference > ROUNDING_NS:
                mark = "  OPTIMISTIC"
                faults.append(f"{item}: model {model_slack:.3f} ns at {port}, sign-off {value:.3f} ns less "
                              f"{credit:.3f} ns of credit, optimistic by {difference:.3f} ns")
            elif difference < -args.tolerance:
                mark = "  TOO PESSIMISTIC"
                faults.append(f"{item}: model {model_slack:.3f} ns at {port}, sign-off {value:.3f} ns less "
                              f"{credit:.3f} ns of credit, {-difference:.3f} ns worse")
            lines.append(f"{item:<36} {port:<14} {value:9.3f} {credit:7.3f} {basis:9.3f} {model_slack:9.3f} "
                         f"{difference:11.3f}{mark}")

    if largest_credit[1]:
        lines.append(f"largest shared clock credit in {args.against}: {largest_credit[0]:.3f} ns at {largest_credit[1]}")
    for (side, check), (name, value) in sorted(worst.items()):
        lines.append(f"worst model {side} {check}: {value:.3f} ns at {name}")
    verdict = "passes" if not faults else f"fails ({len(faults)})"
    lines.append(f"model check: {args.mode} {args.corner} against {args.against} {verdict}")
    lines += [f"MISS {fault}" for fault in faults]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith(("model check", "model minus", "MISS", "worst", "largest"))))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
