#!/usr/bin/env python3
import argparse
import cmath
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from gen_cases import (ACT_COUNT, CTRL, LATENCY, MAP, T_HIGH, T_MODES, TOP_NODE,  # noqa: E402
                       Case, CaseError, Traffic, blank_at, confirmations, decode_ring, expect,
                       read_value, signed16)

ROOT = gen_cases.ROOT
OUT = ROOT / "tests" / "cases" / "vectors"
CHANNELS = 115

# Each case marks the channels of one index parity active in both sub-bands
# and probes half of the channels. A write that lands on another word or bit
# differs from its channel in one index bit, which flips the parity, so it
# shows as a blanked probe that should stay clear.
PARITIES = {"even": 0, "odd": 1}
HALVES = {"low": range(0, 58), "high": range(58, CHANNELS)}
SEEDS = {("even", "low"): 81, ("even", "high"): 82, ("odd", "low"): 83, ("odd", "high"): 84}

# PULSE PLAN
# Short pulses (1.2 us FWHM) are used because 3.5 us pulses of one stream
# merge below about 500 samples apart. Near 430 and 495 samples the edge of
# the matched filter's window makes a false peak between two short pulses,
# so the step is kept at 460.
SIGMA = 60
STEP = 460
FIRST = 900
MARK = 115
PROBE = 70
THRESHOLD = 1600
TOLERANCE = 57
PAIR_MARGIN = 80
PENDING_LIFETIME = 4800
PROBE_REACH = 100


def short_pulse(case, stream, centre, amplitude, channel):
    step = case.tone(channel)
    phase = case.random.uniform(0.0, 2.0 * math.pi)
    row = case.signal[stream]
    reach = int(4.5 * SIGMA)
    for t in range(max(0, centre - reach), min(case.smp_cycles, centre + reach + 1)):
        offset = t - centre
        envelope = amplitude * math.exp(-offset * offset / (2.0 * SIGMA * SIGMA))
        row[t] += envelope * cmath.exp(1j * (phase + step * t))


def marked_channels(parity):
    return [channel for channel in range(CHANNELS) if bin(channel).count("1") % 2 == parity]


def pairs_clear(first, second):
    """True when no two pulses of one channel and stream are a pair spacing apart."""
    for channel, t in second.items():
        if channel not in first:
            continue
        distance = t - first[channel]
        if distance >= PENDING_LIFETIME:
            continue
        for spacing in gen_cases.SPACING.values():
            if abs(distance - spacing) <= TOLERANCE + PAIR_MARGIN:
                return False
    return True


def probe_order(case, probes, marks, start):
    """Probe order for a stream, kept clear of the pair spacings from its own marks."""
    order = list(probes)
    for _ in range(400):
        times = {channel: start + STEP * index for index, channel in enumerate(order)}
        if pairs_clear(marks, times):
            return order
        case.random.shuffle(order)
    raise CaseError(f"{case.name}: no probe order keeps clear of the pair spacings")


def scenario_map(parity, half, leave_out=None):
    name = f"map_{parity}_{half}"
    marked = marked_channels(PARITIES[parity])
    probed = HALVES[half]
    last_mark = FIRST + STEP * ((len(marked) - 1) // 2)
    start = last_mark + STEP
    last_probe = start + STEP * (len(probed) - 1)
    case = Case(name, last_probe + LATENCY + 400, seed=SEEDS[(parity, half)])
    traffic = Traffic(case, gap=5)

    # REGISTERS
    # One record marks a channel. Mode S detection is off, because a train of
    # short pulses passes the preamble test on their flanks, and with the
    # exchange off each partner's blanking shows its own map alone.
    traffic.write(TOP_NODE, ACT_COUNT, 1)
    for node in range(4):
        traffic.write(node, T_HIGH, THRESHOLD)
    for node in range(4):
        traffic.write(node, T_MODES, 0x3FFFF)
    traffic.write(TOP_NODE, CTRL, 0)

    # MARKING PULSES
    marks = [dict() for _ in range(4)]
    for band in range(2):
        for index, channel in enumerate(marked):
            stream = 2 * band + index % 2
            t = FIRST + STEP * (index // 2)
            if (band, channel) == leave_out:
                continue
            short_pulse(case, stream, t, MARK, channel)
            marks[stream][channel] = t

    # PROBES
    probes = []
    for stream in range(4):
        order = probe_order(case, probed, marks[stream], start)
        for index, channel in enumerate(order):
            t = start + STEP * index
            short_pulse(case, stream, t, PROBE, channel)
            probes.append((stream, t, channel, channel in marked))
    case.noise()

    traffic.at_smp(last_mark + 600)
    maps = [traffic.read(TOP_NODE, MAP + word) for word in range(8)]

    def check(result, frames):
        expect(not result.select("modes"), "a Mode S detection")
        expect(not confirmations(result), "a pair confirmed")
        candidates = result.select("candidate")
        planned = [(stream, t, channel, "single") for stream in range(4) for channel, t in marks[stream].items()]
        planned += [(stream, t, channel, "active" if on else "pending") for stream, t, channel, on in probes]
        near = {}
        for stream, t, channel, outcome in planned:
            found = [c for c in candidates if c["stream"] == stream
                     and abs(signed16(c["tc"] + case.edge_r - t)) < 64]
            expect(found, f"stream {stream}: no candidate for channel {channel} at {t}")
            for candidate in found:
                expect(candidate["channel"] == channel,
                       f"stream {stream}: pulse at {t} read as channel {candidate['channel']}, not {channel}")
                expect(candidate["outcome"] == outcome,
                       f"stream {stream}: channel {channel} at {t} is {candidate['outcome']}, not {outcome}")
                near[id(candidate)] = True
        strays = [c for c in candidates if id(c) not in near]
        expect(not strays, f"{len(strays)} candidates away from every pulse, first {strays[:1]}")

        # each probe's blank flags, inside its own window and outside its neighbours'
        for stream, t, channel, on in probes:
            found = [c for c in candidates if c["stream"] == stream
                     and abs(signed16(c["tc"] + case.edge_r - t)) < 64]
            centre = case.edge_r + found[0]["tc"] + LATENCY
            rows = range(centre - PROBE_REACH, centre + PROBE_REACH + 1)
            expect(rows[-1] < case.smp_cycles, f"stream {stream}: probe of channel {channel} past the end")
            state = "blanked" if on else "left clear"
            expect(all(blank_at(result, stream, row) == on for row in rows),
                   f"stream {stream}: channel {channel} not {state}")

        words = [read_value(frames, tag) for tag in maps]
        for band in range(2):
            for channel in range(CHANNELS):
                slot = 115 * band + channel
                bit = words[slot // 32] >> (slot % 32) & 1
                expect(bit == (channel in marked), f"sub-band {band}: MAP bit of channel {channel} is {bit}")
    return case, check


def generate(parity, half, out, leave_out=None):
    case, check = scenario_map(parity, half, leave_out)
    model_case = case.model_case()
    result = gen_cases.pbl_model.simulate(model_case, gen_cases.rtl_ppl_depth())
    gen_cases.quiet_config_writes(result)
    check(result, decode_ring(result.exp_ring))
    if out is not None:
        model_case.meta = dict(case.meta)
        gen_cases.vectors.write_case(str(out / case.name), model_case, result)
    return case, result


def main():
    parser = argparse.ArgumentParser(
        description="Write the active-channel map cases tests/cases/vectors/map_*/ from the reference "
                    "model. The folders are generated: rerun this script from the project's root to "
                    "rebuild them.")
    parser.add_argument("--out", type=Path, default=OUT)
    parser.add_argument("--bad", action="store_true",
                        help="leave out the marking pulse of channel 0 of sub-band 0 in map_even_low; "
                             "the case's check must stop the generator, and nothing is written")
    args = parser.parse_args()
    try:
        gen_cases.rtl_ppl_depth()
    except gen_cases.DepthError as error:
        print(f"FAILED: {error}")
        return 1

    if args.bad:
        try:
            generate("even", "low", None, leave_out=(0, 0))
        except CaseError as error:
            print(f"map_even_low without the mark of channel 0: FAILED as it must: {error}")
            return 0
        print("map_even_low without the mark of channel 0: passed its check, which must not happen")
        return 1

    failed = []
    for parity in PARITIES:
        for half in HALVES:
            name = f"map_{parity}_{half}"
            try:
                case, result = generate(parity, half, args.out)
            except CaseError as error:
                print(f"{name}: FAILED: {error}")
                failed.append(name)
                continue
            print(f"{name}: {case.smp_cycles} sample cycles, {case.ring_cycles} ring cycles, "
                  f"{len(result.select('candidate'))} candidates, "
                  f"{len(decode_ring(result.exp_ring))} frames out")
    if failed:
        print("cases that missed their purpose: " + ", ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
