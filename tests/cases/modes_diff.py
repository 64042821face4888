#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import pbl_model  # noqa: E402
import vectors  # noqa: E402

VECTORS = "tests/cases/vectors"
OUTPUT_DELAY = 2                # judged sample to its exp_smp row


class DiffError(Exception):
    pass


def old_words(commit, name, kind, digits):
    text = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:{VECTORS}/{name}/{kind}.hex"],
                          capture_output=True, text=True)
    if text.returncode != 0:
        raise DiffError(f"{name}: {kind}.hex not found at {commit}")
    words = []
    for number, line in enumerate(text.stdout.splitlines(), 1):
        if len(line.strip()) != digits:
            raise DiffError(f"{name}: {kind}.hex line {number} at {commit} is not {digits} hex digits")
        words.append(int(line, 16))
    return words


def old_lines(commit, name, kind):
    text = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:{VECTORS}/{name}/{kind}"],
                          capture_output=True, text=True)
    if text.returncode != 0:
        raise DiffError(f"{name}: {kind} not found at {commit}")
    return text.stdout


def ranges(indices):
    found = []
    for index in indices:
        if found and index == found[-1][1] + 1:
            found[-1][1] = index
        else:
            found.append([index, index])
    return found


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value >= 0x8000 else value


def smp_edge_of_ring(cycle):
    time = pbl_model.RING_FIRST_EDGE_PS + pbl_model.RING_PERIOD_PS * cycle
    return (time - pbl_model.SMP_FIRST_EDGE_PS) // pbl_model.SMP_PERIOD_PS + 1


def window_rows(event):
    """exp_smp rows that the Mode S window of a detection reaches."""
    start, end = event["window"]
    judged = (event["edge"] - event["release"] - pbl_model.JUDGE_OFFSET) & 0xFFFF
    first = event["edge"] + max(0, signed16(start - judged)) + OUTPUT_DELAY
    last = event["edge"] + signed16(end - judged) + OUTPUT_DELAY
    return first, last


def detections(simulator_result, releases):
    found = {}
    for event in simulator_result.select("modes"):
        release = max((edge for edge in releases if edge <= event["edge"]), default=0)
        found[(event["stream"], event["k"], release)] = dict(event, release=release)
    return found


def compare(name, commit, depth):
    folder = ROOT / VECTORS / name
    case, expected = vectors.read_case(str(folder))
    listed = subprocess.run(["git", "-C", str(ROOT), "cat-file", "-e", f"{commit}:{VECTORS}/{name}/meta.txt"],
                            capture_output=True)
    if listed.returncode != 0:
        result = pbl_model.Simulator(case, depth, "edge").run()
        if result.exp_smp != expected["exp_smp"] or result.exp_ring != expected["exp_ring"]:
            raise DiffError(f"{name}: the committed vectors are not the model's edge rule")
        return [f"{name}  new case, not in {commit}"], 0
    for kind in ("ddc.hex", "ring.hex", "resets.txt"):
        if (folder / kind).read_text() != old_lines(commit, name, kind):
            raise DiffError(f"{name}: {kind} differs from {commit}, so outputs cannot be compared")
    old = {"exp_smp": old_words(commit, name, "exp_smp", 18), "exp_ring": old_words(commit, name, "exp_ring", 3)}

    runs = {}
    for rule in pbl_model.MODES_RULES:
        simulator = pbl_model.Simulator(case, depth, rule)
        result = simulator.run()
        releases = sorted(event["edge"] for event in result.events if event["type"] == "release"
                          and event["clock"] == "smp")
        runs[rule] = (result, releases)
    if runs["released"][0].exp_smp != old["exp_smp"] or runs["released"][0].exp_ring != old["exp_ring"]:
        raise DiffError(f"{name}: the model's released rule does not give the vectors of {commit}")
    if runs["edge"][0].exp_smp != expected["exp_smp"] or runs["edge"][0].exp_ring != expected["exp_ring"]:
        raise DiffError(f"{name}: the committed vectors are not the model's edge rule")

    new_found = detections(*runs["edge"])
    old_found = detections(*runs["released"])
    moved = [("released only", old_found[key]) for key in sorted(set(old_found) - set(new_found))]
    moved += [("edge only", new_found[key]) for key in sorted(set(new_found) - set(old_found))]

    lines = []
    unexplained = 0
    for stream in range(4):
        # a blanked sample leaves as zero, so its bytes follow its blank flag
        mask = (1 << (64 + stream)) | (0xFFFF << (16 * stream))
        rows = [row for row, (a, b) in enumerate(zip(old["exp_smp"], expected["exp_smp"])) if (a ^ b) & mask]
        for first, last in ranges(rows):
            causes = [f"{which} k={event['k']} decided at edge {event['edge']}"
                      for which, event in moved if event["stream"] == stream
                      and window_rows(event)[0] - 1 <= first and last <= window_rows(event)[1] + 1]
            if not causes:
                unexplained += 1
                causes = ["NO DECISION"]
            lines.append(f"{name}  stream {stream}  rows {first}-{last}  {'; '.join(causes)}")
    valid_rows = [row for row, (a, b) in enumerate(zip(old["exp_smp"], expected["exp_smp"])) if ((a ^ b) >> 68) & 1]
    for first, last in ranges(valid_rows):
        unexplained += 1
        lines.append(f"{name}  valid  rows {first}-{last}  NO DECISION")
    ring_rows = [row for row, (a, b) in enumerate(zip(old["exp_ring"], expected["exp_ring"])) if a != b]
    for first, last in ranges(ring_rows):
        counted = [f"{which} s{event['stream']} k={event['k']}" for which, event in moved
                   if event["edge"] < smp_edge_of_ring(last)]
        if not counted:
            unexplained += 1
        lines.append(f"{name}  ring  cycles {first}-{last}  register read after "
                     f"{'; '.join(counted) if counted else 'NO DECISION'}")
    if len(old["exp_smp"]) != len(expected["exp_smp"]) or len(old["exp_ring"]) != len(expected["exp_ring"]):
        raise DiffError(f"{name}: case length changed")
    decided = [f"{name}  decision  {which} s{event['stream']} k={event['k']} edge {event['edge']}"
               for which, event in moved]
    return decided + lines, unexplained


def main():
    parser = argparse.ArgumentParser(
        description="List the output cycles of each case that differ from an earlier release's "
                    "vectors, with the Mode S decision that moved them.")
    parser.add_argument("--commit", default="b62883c", help="commit of the earlier vectors")
    parser.add_argument("names", nargs="*", help="case folders (all when none is given)")
    arguments = parser.parse_args()

    names = arguments.names or sorted(path.name for path in (ROOT / VECTORS).iterdir() if path.is_dir())
    total = 0
    print(f"# written by tests/cases/modes_diff.py: each case's output cycles that differ from the "
          f"vectors at {arguments.commit}, with the Mode S decision that moved them")
    try:
        for name in names:
            lines, unexplained = compare(name, arguments.commit, 8)
            total += unexplained
            print("\n".join(lines) if lines else f"{name}  no difference")
    except (DiffError, OSError, ValueError) as error:
        print(f"modes_diff: {error}", file=sys.stderr)
        return 2
    if total:
        print(f"modes_diff: {total} differences with no decision behind them", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
