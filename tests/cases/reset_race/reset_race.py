#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

WRITTEN = 0xABC
RESET_VALUE = 200
RING_PS = 40000
TRIAL = re.compile(r"^trial (\S+) offset_ps (-?\d+) edge (\d+) reply (\S+) crc (\S+) reg_req (\S+) tx_state (\S+) "
                   r"readback (\S+) value (\S+)$")
EVENT = re.compile(r"^event (start|assert|release) (\d+)$")
CHECK = re.compile(r"timing check \$(\w+) failed in reset_race_tb\.dut\.(\S+) at tick (\d+)")
ENDED = re.compile(r"^reset race: (\d+) trials ended")
PHASE = re.compile(r"^reset race: delays from (\S+), clk_smp (\S+) ns behind clk_ring")


def slice_names(args):
    names = []
    for corner in args.corners:
        for edge in args.edges:
            offsets = list(range(args.first, args.last + 1, args.step))
            for start in range(0, len(offsets), args.per_slice):
                part = offsets[start:start + args.per_slice]
                names.append(f"{corner}_d{edge}_{part[0]}_{len(part)}")
    print(" ".join(names))


def first_stage(instance):
    return ".sync_q1$" in instance or instance.endswith(".sync_q1")


def read_slice(folder):
    """Trials of one simulation with the timing checks that fell in each one's reset."""
    corner, edge, first, count = folder.name.split("_")
    log = folder / "sim.log"
    if not log.is_file():
        return None, f"{log} is missing"
    trials = []
    checks = []
    events = {}
    ended = None
    phase = None
    for line in log.read_text(errors="replace").splitlines():
        match = PHASE.match(line)
        if match:
            phase = match.group(2)
            continue
        match = EVENT.match(line)
        if match:
            events[match.group(1)] = int(match.group(2))
            continue
        match = TRIAL.match(line)
        if match:
            name, offset, trial_edge, reply, crc, request, state, readback, value = match.groups()
            trials.append({"corner": corner, "name": name, "offset": int(offset), "edge": int(trial_edge),
                           "reply": reply, "crc": crc, "reg_req": request, "tx_state": state,
                           "readback": readback, "value": value, "phase": phase,
                           "assert": events.get("assert") if name == "race" else None,
                           "release": events.get("release") if name == "race" else None})
            events = {}
            continue
        match = CHECK.search(line)
        if match:
            checks.append((int(match.group(3)), match.group(1), match.group(2)))
            continue
        match = ENDED.match(line)
        if match:
            ended = int(match.group(1))
    expected = int(count) + 1
    if ended != expected or len(trials) != expected:
        return None, f"{log}: {len(trials)} of {expected} trials reported, end line {'missing' if ended is None else ended}"
    for trial in trials:
        trial["node_checks"] = set()
        trial["first_stages"] = set()
        trial["other_checks"] = 0
        if trial["assert"] is None:
            continue
        low = trial["assert"] - 1000
        high = trial["release"] + 2 * RING_PS
        for tick, kind, instance in checks:
            if not low <= tick <= high:
                continue
            register = instance.split("$")[0]
            if first_stage(instance):
                trial["first_stages"].add(register)
            elif instance.startswith("u_rnode."):
                trial["node_checks"].add(f"{register} {kind}")
            else:
                trial["other_checks"] += 1
    return trials, None


def outcome(trial):
    """Judgement of one trial: the access, the request, or a reason it cannot be judged."""
    problems = []
    faults = []
    if trial["reply"] in ("missing", "unknown") or trial["crc"] != "good":
        problems.append(f"reply {trial['reply']}, CRC {trial['crc']}")
    if trial["readback"] != "done" or not trial["value"].isdigit():
        problems.append(f"read-back {trial['readback']} value {trial['value']}")
    value = int(trial["value"]) if trial["value"].isdigit() else None
    access = value == WRITTEN
    if value not in (WRITTEN, RESET_VALUE, None):
        problems.append(f"read-back value {value}")
    if trial["reg_req"] not in ("0", "1"):
        problems.append(f"reg_req {trial['reg_req']}")
    if trial["name"] == "reference":
        if trial["reply"] != "done" or not access:
            problems.append("the trial without reset did not write T_LOW")
        return faults, problems, access
    if access and trial["reply"] in ("not-ready", "none"):
        faults.append(f"access performed after a {trial['reply']} reply")
    if trial["reg_req"] == "1":
        faults.append("node idle with reg_req high")
    if trial["node_checks"]:
        faults.append("ring-node register outside a first stage in its window")
    return faults, problems, access


def ranges(trials, key):
    groups = []
    for trial in trials:
        value = key(trial)
        if groups and groups[-1][0] == value:
            groups[-1][2] = trial["offset"]
            groups[-1][3].append(trial)
        else:
            groups.append([value, trial["offset"], trial["offset"], [trial]])
    return groups


def judge(args):
    run = Path(args.run)
    failures = []
    trials = []
    for name in args.slices:
        found, error = read_slice(run / name)
        if error:
            failures.append(f"cannot judge: {error}")
            continue
        trials.extend(found)
    if not trials:
        failures.append("cannot judge: no trials")

    rows = []
    for trial in trials:
        faults, problems, access = outcome(trial)
        trial["faults"] = faults
        trial["access"] = access
        for problem in problems:
            failures.append(f"cannot judge {trial['corner']} {trial['name']} edge d+{trial['edge']} "
                            f"offset {trial['offset']} ps: {problem}")
        rows.append(trial)

    with open(run / "trials.tsv", "w") as table:
        table.write("corner\tedge\toffset_ps\treply\treg_req\ttx_state\treadback\taccess_after_reset\t"
                    "node_checks\tfirst_stages\tother_checks\tfaults\n")
        for trial in rows:
            if trial["name"] != "race":
                continue
            table.write("\t".join([trial["corner"], f"d+{trial['edge']}", str(trial["offset"]), trial["reply"],
                                   trial["reg_req"], trial["tx_state"], trial["value"],
                                   "yes" if trial["access"] else "no", ",".join(sorted(trial["node_checks"])),
                                   ",".join(sorted(trial["first_stages"])), str(trial["other_checks"]),
                                   "; ".join(trial["faults"])]) + "\n")

    phases = sorted({str(trial["phase"]) for trial in rows})
    lines = [f"reset race {args.name}: layout {args.layout}, clk_smp {', '.join(phases)} ns behind clk_ring"]
    for corner in dict.fromkeys(trial["corner"] for trial in rows):
        for edge in sorted({trial["edge"] for trial in rows if trial["corner"] == corner and trial["name"] == "race"}):
            race = sorted((trial for trial in rows if trial["corner"] == corner and trial["name"] == "race"
                           and trial["edge"] == edge), key=lambda trial: trial["offset"])
            lines.append(f"{corner} d+{edge}: {len(race)} offsets {race[0]['offset']} to {race[-1]['offset']} ps")
            for value, low, high, members in ranges(race, lambda trial: (trial["reply"], trial["reg_req"],
                                                                           trial["access"])):
                reply, request, access = value
                node = sorted({check for trial in members for check in trial["node_checks"]})
                stages = sorted({stage for trial in members for stage in trial["first_stages"]})
                lines.append(f"  {low:6d} to {high:6d} ps  {len(members):4d}  reply {reply:9s}  reg_req {request}  "
                             f"access after reset {'yes' if access else 'no '}  node checks {len(node)}"
                             f"{' (' + ', '.join(node) + ')' if node else ''}  first stages "
                             f"{', '.join(stages) if stages else 'none'}")
            kinds = dict.fromkeys(fault for trial in race for fault in trial["faults"])
            for kind in kinds:
                for value, low, high, members in ranges(race, lambda trial: kind in trial["faults"]):
                    if value:
                        failures.append(f"{corner} d+{edge} {low} to {high} ps ({len(members)} offsets): {kind}")
        references = [trial for trial in rows if trial["corner"] == corner and trial["name"] == "reference"]
        lines.append(f"{corner} reference trials without reset: {len(references)}, "
                     f"{sum(1 for trial in references if trial['access'])} wrote T_LOW with reply done")

    faulty = sum(1 for trial in rows if trial["faults"])
    undecided = sum(1 for line in failures if line.startswith("cannot"))
    lines.append(f"trials {len(rows)}, with a fault {faulty}, not judged {undecided}")
    lines.extend(failures[:args.show])
    if len(failures) > args.show:
        lines.append(f"... {len(failures) - args.show} more in {run / 'trials.tsv'}")
    lines.append(f"reset race {args.name}: {'FAIL' if failures else 'PASS'}")
    (run / "summary.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    slices = commands.add_parser("slices")
    slices.add_argument("--corners", nargs="+", required=True)
    slices.add_argument("--edges", nargs="+", type=int, required=True)
    slices.add_argument("--first", type=int, required=True)
    slices.add_argument("--last", type=int, required=True)
    slices.add_argument("--step", type=int, required=True)
    slices.add_argument("--per-slice", type=int, required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--run", required=True)
    verdict.add_argument("--name", required=True)
    verdict.add_argument("--layout", required=True)
    verdict.add_argument("--show", type=int, default=20)
    verdict.add_argument("slices", nargs="*")
    args = parser.parse_args()
    if args.command == "slices":
        slice_names(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
