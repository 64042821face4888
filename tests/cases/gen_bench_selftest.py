#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path
from types import SimpleNamespace

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import vectors  # noqa: E402

VECTORS = ROOT / "tests" / "cases" / "vectors"

# A prefix of a case is itself a case, because an expected line depends only
# on inputs driven before it. 7,900 sample cycles end inside the first common
# period of both clocks (69.56 us), so a second case starts at the next one.
CUT = 7900
FIRST = "workload"
SECOND = "rst_ring"

# chn_valid is high from line 5,671 of both cases on.
FLIP_LINE = 7400
SHORT_BY = 10


def cut_case(name, cut):
    case, expected = vectors.read_case(str(VECTORS / name))
    if cut > case["smp_cycles"]:
        raise ValueError(f"{name} has only {case['smp_cycles']} sample cycles")

    # Ring lines and reset events are kept up to the last sample check.
    last_edge = vectors.SMP_FIRST_EDGE_PS + vectors.SMP_PERIOD_PS * (cut - 1)
    ring_cycles = (last_edge - vectors.RING_FIRST_EDGE_PS) // vectors.RING_PERIOD_PS + 1
    ring_cycles = min(ring_cycles, case["ring_cycles"])
    resets = [event for event in case["resets"] if event[0] < last_edge - 100]

    meta = {}
    for key, value in case["meta"].items():
        if key == "steady_to":
            value = str(min(int(value), cut))
        elif key in ("steady_from", "latency_marker_cycle") and int(value) >= cut:
            continue
        meta[key] = value

    short = {"smp_cycles": cut, "ring_cycles": ring_cycles, "ddc": case["ddc"][:cut],
             "ring": case["ring"][:ring_cycles], "resets": resets, "meta": meta}
    result = SimpleNamespace(exp_smp=expected["exp_smp"][:cut], exp_ring=expected["exp_ring"][:ring_cycles])
    return short, result, last_edge - 100


def rewrite_line(path, line, change):
    lines = path.read_text().splitlines()
    lines[line] = change(lines[line])
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Write the cases of the bench's self-test, cut from the committed cases, into a "
                    "folder under build/. first and second pass together; flipped, missing, short, "
                    "late, meta and resets are second with one fault each.")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)

    try:
        first, first_result, _ = cut_case(FIRST, CUT)
        second, second_result, last_check_ps = cut_case(SECOND, CUT)
    except (OSError, ValueError, KeyError) as error:
        print(f"bench self-test cases: {error}")
        return 1
    vectors.write_case(str(args.out / "first"), first, first_result)
    vectors.write_case(str(args.out / "second"), second, second_result)

    # FAULTS
    for name in ("flipped", "missing", "short", "late", "meta", "resets"):
        shutil.copytree(args.out / "second", args.out / name)

    rewrite_line(args.out / "flipped" / "exp_smp.hex", FLIP_LINE, lambda text: "%018x" % (int(text, 16) ^ 1))

    (args.out / "missing" / "exp_smp.hex").unlink()

    ddc = (args.out / "short" / "ddc.hex").read_text().splitlines()
    (args.out / "short" / "ddc.hex").write_text("\n".join(ddc[:-SHORT_BY]) + "\n")

    with open(args.out / "late" / "resets.txt", "a") as handle:
        handle.write(f"{last_check_ps + 5000} smp 0\n")

    meta = (args.out / "meta" / "meta.txt").read_text()
    (args.out / "meta" / "meta.txt").write_text("smp_cycles seven\n" + meta)

    rewrite_line(args.out / "resets" / "resets.txt", 0, lambda text: text.rsplit(" ", 1)[0] + " one")

    print(f"bench self-test cases: {FIRST} and {SECOND} cut to {CUT} sample cycles "
          f"({first['ring_cycles']} and {second['ring_cycles']} ring cycles, {len(second['resets'])} reset "
          f"events in second), in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
