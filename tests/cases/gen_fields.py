#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from gen_cases import (EXT, PULSE_CNT, T_HIGH, T_MODES, TOP_NODE, TRK_HI, TRK_LO, TRK_SEL,  # noqa: E402
                       Case, CaseError, Traffic, blank_at, decode_ring, expect, output_row, read_value,
                       signed16, valid_at)

ROOT = gen_cases.ROOT
pbl_model = gen_cases.pbl_model
NAME = "fields"
SEED = 31
PARTS = ("xw", "steps", "lag", "clear")

# PLACEMENT, IN SAMPLE COUNTERS AFTER THE RELEASE
STEPS_AT = 200
XW_FIRST = 1600
XW_SPACING = 700
XW_LEVELS = (40, 56)            # fitted amplitudes in octaves 1 and 2
XW_CHANNELS = (30, 50)
XW_OCTAVES = (1, 2)
LAG_AT = 4500
LAG_LEVEL = 60
LAG_CHANNEL = 85
LAG_ZEROED = (3600, 5100)       # samples of phase 0 set to zero
CLEAR_AT = 5500
CLEAR_LEVEL = 40
T_HIGH_NODE0 = 300
T_MODES_OFF = 0x3FFFF


class FieldCase(Case):
    """A case whose samples can also be set one by one, after quantizing."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.fixed = {}

    def set_sample(self, stream, n, i, q):
        self.fixed[(stream, self.edge_r + n)] = (i, q)

    def quantized(self):
        rows = super().quantized()
        for (stream, t), (i, q) in self.fixed.items():
            word = list(rows[t])
            word[2 * stream], word[2 * stream + 1] = i, q
            rows[t] = tuple(word)
        return rows


def step_triples():
    """Each bit of I and of Q set and cleared while every other bit holds."""
    triples = []
    for field in range(2):
        for bit in range(8):
            low = 2 if bit == 0 else 1
            high = low | (1 << bit)
            high = high - 256 if high >= 128 else high
            hold = 3
            values = [(value, hold) if field == 0 else (hold, value) for value in (low, high, low)]
            triples.append((field, bit, values))
    return triples


def lag_channel(rows, edge_r, stream, k, carry):
    """Channel of the peak found at decimated sample k, from the lag sums of blocks k - 28
    to k - 13. With carry, a block whose first lag product is zero starts from the
    previous block's sum, as the front end does when its real accumulator misses the
    first product of a block."""
    accumulator = 0
    lag_re = []
    lag_im = []
    previous = (0, 0)
    for block in range(k - 12):
        total_im = 0
        for phase in range(16):
            i, q = rows[edge_r + 16 * block + phase][2 * stream:2 * stream + 2]
            product_re = i * previous[0] + q * previous[1]
            total_im += q * previous[0] - i * previous[1]
            previous = (i, q)
            if phase == 0 and not (carry and product_re == 0):
                accumulator = 0
            accumulator = (accumulator + product_re) & 0x1FFFFF
        if accumulator & 0x80000 and not accumulator & 0x100000:
            lag_re.append(2047)
        else:
            value = (accumulator >> 8) & 0xFFF
            lag_re.append(value - 4096 if value & 0x800 else value)
        lag_im.append(pbl_model.clamp12(total_im >> 8))
    first = max(0, k - 28)
    cr = signed16(sum(lag_re[first:k - 12]))
    ci = signed16(sum(lag_im[first:k - 12]))
    return pbl_model.channel_of(cr, ci)


def scenario_fields(ppl_depth, leave_out=None):
    case = FieldCase(NAME, 12000, seed=SEED)
    traffic = Traffic(case)
    start = case.edge_r

    # PULSES
    xw_centres = (XW_FIRST, XW_FIRST + XW_SPACING)
    for centre, level, channel in zip(xw_centres, XW_LEVELS, XW_CHANNELS):
        case.dme(0, start + centre, level, channel)
    case.dme(0, start + LAG_AT, LAG_LEVEL, LAG_CHANNEL)
    for stream in (1, 2, 3):
        case.dme(stream, start + CLEAR_AT + 40 * stream, CLEAR_LEVEL, 20 + 10 * stream)
    case.noise()

    # SINGLE-BIT STEPS ON EVERY STREAM
    triples = step_triples()
    if leave_out != "steps":
        for stream in range(4):
            for number, (_, _, values) in enumerate(triples):
                for offset, (i, q) in enumerate(values):
                    case.set_sample(stream, STEPS_AT + 8 * number + offset, i, q)

    # ZERO LAG PRODUCTS AT PHASE 0
    if leave_out != "lag":
        for n in range(LAG_ZEROED[0], LAG_ZEROED[1], 16):
            case.set_sample(0, n, 0, 0)

    # CONFIGURATION
    # Node 0 takes its two pulses near 6 us apart as single high pulses with no
    # Mode S window. EXT of octave 2 is set once the fitted centres are known,
    # so that both windows start at one sample.
    peaks = gen_cases.stream_peaks(case, [0])[0]
    xw_peaks = [gen_cases.peak_near(peaks, centre) for centre in xw_centres]
    octaves = tuple(max(0, peak["amplitude"].bit_length() - 9) for peak in xw_peaks)
    expect(octaves == XW_OCTAVES, f"window pulses in octaves {octaves}, expected {XW_OCTAVES}")
    distance = signed16(xw_peaks[1]["tc"] - xw_peaks[0]["tc"])
    expect(0 < distance <= 736, f"window pulses {distance} samples apart")
    traffic.write(0, T_MODES, T_MODES_OFF)
    traffic.write(0, T_HIGH, T_HIGH_NODE0)
    if leave_out != "xw":
        traffic.write(0, EXT + XW_OCTAVES[0], 0)
        traffic.write(0, EXT + XW_OCTAVES[1], distance)

    # TRACKER ENTRY OF THE ZEROED PULSE
    lag_peak = gen_cases.peak_near(peaks, LAG_AT)
    traffic.at_smp(start + LAG_AT + 800)
    traffic.write(TOP_NODE, TRK_SEL, lag_peak["channel"])
    probe = (traffic.read(TOP_NODE, TRK_LO), traffic.read(TOP_NODE, TRK_HI))

    # PULSE COUNTERS CLEARED BY A WRITE
    traffic.at_smp(start + CLEAR_AT + 800)
    counts = {}
    for node in range(4):
        before = traffic.read(node, PULSE_CNT)
        if leave_out != "clear":
            traffic.write(node, PULSE_CNT, 0)
        counts[node] = (before, traffic.read(node, PULSE_CNT))
    expect(traffic.cursor + 40 < case.ring_cycles, "case too short for its ring traffic")
    rows = case.quantized()

    def check(result, frames):
        # WINDOW PAIR
        decided = [event for event in result.select("candidate", stream=0) if event["outcome"] != "pending"]
        expect(len(decided) >= 2 and all(event["outcome"] == "single" for event in decided[:2]),
               "the first two decisions of stream 0 are not single high pulses")
        local = result.select("window", stream=0, list="local")
        first, second = local[0]["window"], local[1]["window"]
        expect(first[0] == second[0] and first[1] != second[1],
               f"stream 0 windows {first} and {second} do not share only their start")
        for n in (first[1] + 1, second[1]):
            row = output_row(case, n)
            expect(blank_at(result, 1, row), f"stream 1 sample {n} not blanked by its partner")
        own = [event["window"] for event in result.select("window", stream=1, list="local")]
        later = [window for window in own if signed16(window[0] - second[1]) <= 0
                 and signed16(window[1] - first[1]) > 0]
        expect(not later, f"stream 1 blanks {later} itself")

        # STEPS
        for stream in range(4):
            for number, (field, bit, values) in enumerate(triples):
                for offset, (i, q) in enumerate(values):
                    row = output_row(case, STEPS_AT + 8 * number + offset)
                    word = result.exp_smp[row]
                    got = ((word >> (16 * stream)) & 0xFF, (word >> (16 * stream + 8)) & 0xFF)
                    expect(valid_at(result, row) and not blank_at(result, stream, row)
                           and got == (i & 0xFF, q & 0xFF),
                           f"stream {stream}: step of bit {bit} of {'IQ'[field]} reads {got}")

        # ZEROED PULSE
        peak = [event for event in result.select("peak", stream=0)
                if abs(signed16(event["tc"] - lag_peak["tc"])) <= 48][0]
        channel = peak["channel"]
        expect(lag_channel(rows, case.edge_r, 0, peak["k"], carry=False) == channel,
               "lag sums differ from the model")
        moved = lag_channel(rows, case.edge_r, 0, peak["k"], carry=True)
        expect(moved != channel, f"a missed first product leaves channel {channel}")
        entry = gen_cases.tracker_entry(result, channel)
        got = [read_value(frames, tag) for tag in probe]
        expect(got == [entry & 0xFFFFFFFF, entry >> 32] and entry != 0,
               f"tracker channel {channel}: read {got}, entry {entry:016x}")
        recorded = [r for r in result.select("record") if r["channel"] == channel and r["stream"] < 2]
        expect(len(recorded) == 1, f"{len(recorded)} records on channel {channel}")

        # COUNTERS
        for node, (before, after) in counts.items():
            expect(read_value(frames, before) >= 1, f"node {node}: no pulse counted")
            expect(read_value(frames, after) == 0, f"node {node}: PULSE_CNT not cleared")

    return case, check


def main():
    parser = argparse.ArgumentParser(
        description="Write the testbench's case tests/cases/vectors/fields (+test=fields). "
                    "Its files are generated: "
                    "stimulus built here, expected outputs from the reference model.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases" / "vectors")
    parser.add_argument("--bad", choices=PARTS,
                        help="leave out one part of the stimulus; the check must then stop the generator")
    args = parser.parse_args()
    try:
        ppl_depth = gen_cases.rtl_ppl_depth()
    except gen_cases.DepthError as error:
        print(f"FAILED: {error}")
        return 1

    try:
        case, check = scenario_fields(ppl_depth, args.bad)
        model_case = case.model_case()
        result = pbl_model.simulate(model_case, ppl_depth)
        gen_cases.quiet_config_writes(result)
        check(result, decode_ring(result.exp_ring))
    except CaseError as error:
        print(f"{NAME}: FAILED: {error}")
        return 1
    if args.bad:
        print(f"{NAME}: the check passed without part {args.bad}")
        return 1
    model_case.meta = dict(case.meta)
    gen_cases.vectors.write_case(str(args.out / NAME), model_case, result)
    print(f"{NAME}: {case.smp_cycles} sample cycles, {case.ring_cycles} ring cycles, "
          f"{len(decode_ring(result.exp_ring))} frames out, PPL_DEPTH {ppl_depth}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
