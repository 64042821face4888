#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from gen_cases import (COUNTERS, CTRL, MAP, REC_DROP, T_LOW, TOP_NODE, TSC_HI, TSC_LO,  # noqa: E402
                       Case, CaseError, Traffic, blank_count, confirmations, decode_ring, expect, read_value)

ROOT = gen_cases.ROOT
NAME = "noise_only"
SEED = 12


def scenario_noise(ppl_depth):
    """The workload's length, noise and register traffic, without any pulse."""
    workload, _ = gen_cases.scenario_workload(ppl_depth)
    case = Case(NAME, workload.smp_cycles, seed=SEED)
    traffic = Traffic(case, gap=14)
    case.noise()

    # REGISTER TRAFFIC
    # The same writes and the same read cycle as the workload, so the two runs
    # differ only in the pulses.
    traffic.write(TOP_NODE, CTRL, 1)
    for node in range(4):
        traffic.write(node, T_LOW, 200)
    reads = []
    cycle = [(node, address) for node in range(4) for address in COUNTERS]
    cycle += [(TOP_NODE, TSC_LO), (TOP_NODE, TSC_HI), (TOP_NODE, MAP), (TOP_NODE, MAP + 3)]
    cycle += [(TOP_NODE, REC_DROP + k) for k in range(4)]
    index = 0
    while traffic.cursor < case.ring_cycles - 120:
        node, address = cycle[index % len(cycle)]
        reads.append(traffic.read(node, address))
        index += 1
    case.meta["steady_from"] = workload.meta["steady_from"]
    case.meta["steady_to"] = workload.meta["steady_to"]
    expect(case.ring_cycles == workload.ring_cycles, "ring length differs from the workload")

    def check(result, frames):
        for tag in reads:
            read_value(frames, tag)
        for stream in range(4):
            expect(blank_count(result, stream) == 0, f"stream {stream}: noise blanked")
        expect(not confirmations(result), "a confirmation on noise")
        expect(not result.select("modes"), "a Mode S detection on noise")
    return case, check


def main():
    parser = argparse.ArgumentParser(description="Write the noise-only case and its expected vectors.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    try:
        ppl_depth = gen_cases.rtl_ppl_depth()
    except gen_cases.DepthError as error:
        print(f"FAILED: {error}")
        return 1

    try:
        case, check = scenario_noise(ppl_depth)
        model_case = case.model_case()
        result = gen_cases.pbl_model.simulate(model_case, ppl_depth)
        check(result, decode_ring(result.exp_ring))
    except CaseError as error:
        print(f"{NAME}: FAILED: {error}")
        return 1
    model_case.meta = dict(case.meta)
    gen_cases.vectors.write_case(str(args.out / NAME), model_case, result)
    print(f"{NAME}: {case.smp_cycles} sample cycles, {case.ring_cycles} ring cycles, "
          f"{len(decode_ring(result.exp_ring))} frames out, PPL_DEPTH {ppl_depth}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
