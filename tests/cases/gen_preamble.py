#!/usr/bin/env python3
import argparse
import cmath
import itertools
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from gen_cases import (CTRL, DME_SIGMA, MODES_CNT, MODES_EDGE, T_MODES, CaseError,  # noqa: E402
                       Traffic, blank_at, decode_ring, expect, output_row, read_value, ring_edge_after,
                       ring_edge_ps, smp_edge_after_ps)
from gen_fields import FieldCase  # noqa: E402

ROOT = gen_cases.ROOT
pbl_model = gen_cases.pbl_model
NAMES = ("pairs", "edges", "sides")
SEEDS = {"pairs": 51, "edges": 52, "sides": 53}
LENGTHS = {"pairs": 14000, "edges": 8000, "sides": 8000}

# MODES TIMING, IN DECIMATED SAMPLES AND EDGES
DECIDE = 88                      # decision edge after e_k
HOLDOFF = 864
EDGE_RESET = 4
T_MODES_RESET = 1000
GUARD = 115
FIRST_BLOCK = -45                # exact blocks of a preamble run from k - 45 to k + 9
LAST_BLOCK = 9
OUTER = (-45, -36)               # leading edge region, its spill block included
INNER_TRAIL = (1, 9)             # trailing edge region, its spill block included
GAP = (-24, -11)
PULSE_BACK = gen_cases.MODES_OFFSETS

# DME PAIRS
REACH = int(4.5 * DME_SIGMA)
PAIR_MARGIN = 24
PAIR_START = 300
PAIR_T_MODES = 300               # stream 3 only, so that pairs of ratio 8 reach the released test
PAIR_PLAN = (
    # stream, spacing in us, amplitude ratio, stronger pulse first
    (0, 1.2, 1, True), (0, 3.5, 2, True), (0, 5.0, 6, True), (0, 7.0, 4, True),
    (1, 2.0, 1, True), (1, 4.0, 3, False), (1, 5.5, 4, False), (1, 8.1, 1, True),
    (2, 3.0, 1, True), (2, 4.5, 4, True), (2, 6.5, 4, False), (2, 7.5, 3, False),
    (3, 5.5, 8, True), (3, 6.0, 8, False), (3, 4.5, 6, False), (3, 6.0, 2, True),
)
PAIR_LEVELS = (100, 127, 80, 60, 45)
PAIR_CHANNEL_STEPS = (0, 1, 3)

# REPLY CORNERS (pulse width, rise, decay, shift of the first and of the last pulse, in us)
CORNERS = list(itertools.product((0.45, 0.55), (0.05, 0.1), (0.05, 0.2), (-0.05, 0.05), (-0.05, 0.05)))
NOMINAL = (0.5, 0.05, 0.1, 0.0, 0.0)
WORST_LEVEL = 24


def isqrt(value):
    return math.isqrt(max(0, value))


def block_samples(level):
    """Sixteen samples whose powers sum to exactly 16 level, so that pw is level."""
    base = isqrt(level)
    rest = 16 * (level - base * base)
    samples = []
    for _ in range(16):
        q = isqrt(rest)
        rest -= q * q
        samples.append((base, q))
    if rest or base > 127:
        raise CaseError(f"no exact block of power {level}")
    return samples


def split_box(total, weights=(1, 1, 1, 1)):
    """Four block powers with the given weights that sum to total exactly."""
    scale = sum(weights)
    blocks = [total * weight // scale for weight in weights]
    blocks[-1] += total - sum(blocks)
    return blocks


def envelope(time_us, start, width, rise, decay):
    # linear ramps centred on the half-amplitude points at start and start + width
    if time_us <= start - rise / 2 or time_us >= start + width + decay / 2:
        return 0.0
    if time_us < start + rise / 2:
        return (time_us - start + rise / 2) / rise
    if time_us > start + width - decay / 2:
        return (start + width + decay / 2 - time_us) / decay
    return 1.0


class PreambleCase(FieldCase):
    """Samples in counters after the first release; blocks in decimated samples."""

    def at(self, n):
        return self.edge_r + n

    def decision_edge(self, k):
        return self.edge_r + 16 * k + 16 + DECIDE

    def set_block(self, stream, k, level):
        for offset, (i, q) in enumerate(block_samples(level)):
            self.set_sample(stream, 16 * k + offset, i, q)

    def exact_preamble(self, stream, k, pulses, gap=0, lead=0, trail=0):
        """Flat blocks from k - 45 to k + 9: four pulse boxes given block by block, and gap,
        leading and trailing edge regions whose boxes come to exactly gap, lead and trail."""
        levels = {offset: 0 for offset in range(FIRST_BLOCK, LAST_BLOCK + 1)}
        for back, blocks in zip(PULSE_BACK, pulses):
            for index, level in enumerate(blocks):
                levels[index - back - 3] = level
        for (first, last), box, top in ((GAP, gap, -14), (OUTER, lead, -37), (INNER_TRAIL, trail, 5)):
            for offset in range(first, last + 1):
                levels[offset] = box // 4
            levels[top] += box - 4 * (box // 4)
        for offset, level in levels.items():
            self.set_block(stream, k + offset, level)

    def pulse(self, stream, centre, level, channel, phase):
        """Gaussian DME pulse of 3.5 us FWHM at counter centre with a given carrier phase."""
        step = self.tone(channel)
        row = self.signal[stream]
        centre = self.at(centre)
        for t in range(max(0, centre - REACH), min(self.smp_cycles, centre + REACH + 1)):
            offset = t - centre
            gain = level * math.exp(-offset * offset / (2.0 * DME_SIGMA * DME_SIGMA))
            row[t] += gain * cmath.exp(1j * (phase + step * t))

    def reply(self, stream, start, level, corner=NOMINAL, data_bits=0):
        """Mode S preamble from counter start (may be fractional), with pulses of one
        tolerance corner, and optional pulse-position data from 8 us."""
        width, rise, decay, first_shift, last_shift = corner
        starts = [at + shift for at, shift in zip(gen_cases.MODES_PREAMBLE_US, (first_shift, 0, 0, last_shift))]
        for bit in range(data_bits):
            starts.append(8.0 + bit + (0.0 if self.random.getrandbits(1) else 0.5))
        origin = start / gen_cases.SAMPLE_RATE_MHZ
        row = self.signal[stream]
        span = int((starts[-1] + 1.0) * gen_cases.SAMPLE_RATE_MHZ)
        first = int(start) - 20
        for n in range(first, min(first + span + 40, self.smp_cycles - self.edge_r)):
            time_us = n / gen_cases.SAMPLE_RATE_MHZ - origin
            gain = sum(envelope(time_us, at, width, rise, decay) for at in starts)
            if gain:
                row[self.at(n)] += level * gain


# MODEL ON ONE STREAM
def run_stream(rows, rule, t_modes=T_MODES_RESET, modes_edge=EDGE_RESET):
    """Detections of one partition of the model on rows that start at counter 0."""
    events = []
    partition = pbl_model.Partition(0, 8, events, modes_rule=rule)
    partition.release = 0
    partition.t_modes = t_modes
    partition.modes_edge = modes_edge
    for edge, (i, q) in enumerate(rows, start=1):
        partition.edge(edge, i, q, None, None)
    return [event for event in events if event["type"] == "modes"], partition.box


def quantize(value):
    return (max(-127, min(127, int(round(value.real)))), max(-127, min(127, int(round(value.imag)))))


def span_rows(case, stream, first, last, extra=None):
    """Quantized counters first to last of one stream, with zeros from the block boundary
    before first and for 400 counters after last. Blocks keep their phase, so k counts
    from that boundary."""
    base = 16 * (max(0, first) // 16)
    rows = [(0, 0)] * (last + 400 - base)
    for n in range(max(0, first), last + 1):
        value = case.signal[stream][case.at(n)]
        if extra is not None:
            value += extra(n)
        rows[n - base] = quantize(value)
    return rows


def final_span(rows, case, stream, first, last):
    base = 16 * (max(0, first) // 16)
    out = [(0, 0)] * (last + 400 - base)
    for n in range(max(0, first), last + 1):
        word = rows[case.at(n)]
        out[n - base] = (word[2 * stream], word[2 * stream + 1])
    return out


def terms(boxes, k):
    box = lambda index: boxes[index] if index >= 0 else 0
    score = min(box(k - back) for back in PULSE_BACK)
    gap = max(box(k - 14), box(k - 20))
    return score, gap, box(k - 37), box(k + 5)


def passes(score, gap, lead, trail, t_modes=T_MODES_RESET, modes_edge=EDGE_RESET):
    return score > t_modes and score > 2 * gap and score > min(lead, trail) << modes_edge


# RING WRITES AT A CHOSEN ACCESS EDGE
class Writes:
    """Frames placed so that their access edge lands in a window of sample edges. The
    offset from the node's decision edge to the access edge is measured on a first model
    run and the frames are then moved; the check finds the final access edges."""

    def __init__(self, case):
        self.case = case
        self.planned = []

    def free(self, host, skip=None):
        # four idle cycles on each side, so that no node drops the frame
        busy = self.case.ring_busy
        return all(not busy[r] or (skip is not None and skip <= r < skip + gen_cases.FRAME_BYTES)
                   for r in range(host - 5, host + gen_cases.FRAME_BYTES + 5))

    def add(self, node, register, data, low, high, label, write=True):
        host = ring_edge_after(low) - 40
        host = min((h for h in range(host - 150, host + 150) if self.free(h)), key=lambda h: abs(h - host))
        tag = self.case.frame(host, node, register, write, data)
        self.planned.append({"node": node, "register": register, "data": data, "low": low, "write": write,
                             "high": high, "label": label, "host": host, "tag": tag})
        return tag

    def read(self, node, register, low, high, label):
        return self.add(node, register, 0, low, high, label, write=False)

    def settle(self, depth):
        for _ in range(3):
            result = pbl_model.simulate(self.case.model_case(), depth)
            moved = False
            for plan in self.planned:
                access = self.access_edge(result, plan)
                if plan["low"] <= access <= plan["high"]:
                    continue
                base = smp_edge_after_ps(ring_edge_ps(plan["host"] + 12))
                lag = access - base
                hosts = [h for h in range(plan["host"] - 150, plan["host"] + 150) if self.free(h, plan["host"])]
                predicted = lambda h: smp_edge_after_ps(ring_edge_ps(h + 12)) + lag
                inside = [h for h in hosts if plan["low"] + 2 <= predicted(h) <= plan["high"] - 2]
                middle = (plan["low"] + plan["high"]) // 2
                host = min(inside or hosts, key=lambda h: abs(predicted(h) - middle))
                self.move(plan, host)
                moved = True
            if not moved:
                return
        raise CaseError("ring writes do not settle in their windows")

    def move(self, plan, host):
        case = self.case
        for r in range(plan["host"], plan["host"] + gen_cases.FRAME_BYTES):
            case.ring[r] = [0, 0, case.ring[r][2]]
            case.ring_busy[r] = False
        case.next_tag, keep = plan["tag"], case.next_tag
        case.frame(host, plan["node"], plan["register"], plan["write"], plan["data"])
        case.next_tag = keep
        plan["host"] = host

    @staticmethod
    def access_edge(result, plan):
        found = [event["edge"] for event in result.select("access", clock="smp", node=plan["node"])
                 if event["register"] == plan["register"] and event["write"] == plan["write"]
                 and (event["data"] == plan["data"] or not plan["write"])
                 and plan["low"] - 300 <= event["edge"] <= plan["high"] + 300]
        expect(len(found) == 1, f"{plan['label']}: {len(found)} accesses near edges {plan['low']} to {plan['high']}")
        return found[0]


# CASE: DME PAIRS AND REGISTER WRITES
def choose_pair(case, stream, first, spacing, ratio, strong_first, t_modes):
    """First pulse level, carrier phase and channel step at which the pair alone fires the
    released test and not the edge test, on the case's own noise."""
    second = first + gen_cases.us(spacing)
    low, high = first - REACH, second + REACH
    for level, step, degrees in itertools.product(PAIR_LEVELS, PAIR_CHANNEL_STEPS, range(0, 360, 15)):
        levels = (level, level / ratio) if strong_first else (level / ratio, level)
        phase = math.radians(degrees)

        def extra(n, levels=levels, phase=phase, step=step):
            total = 0j
            for centre, amplitude, channel, start in ((first, levels[0], 57, 0.0),
                                                      (second, levels[1], 57 + step, phase)):
                offset = n - centre
                if abs(offset) <= REACH:
                    total += (amplitude * math.exp(-offset * offset / (2.0 * DME_SIGMA * DME_SIGMA))
                              * cmath.exp(1j * (start + case.tone(channel) * case.at(n))))
            return total

        rows = span_rows(case, stream, low, high, extra)
        if run_stream(rows, "released", t_modes)[0] and not run_stream(rows, "edge", t_modes)[0]:
            return {"stream": stream, "first": first, "second": second, "levels": levels, "step": step,
                    "phase": phase, "spacing": spacing, "ratio": ratio, "strong_first": strong_first,
                    "t_modes": t_modes, "span": (low, high)}
    raise CaseError(f"no pair of {spacing} us and ratio {ratio} fires the released test on stream {stream}")


def register_test(case, writes, stream, k, register, old, new, pulses, trail=0, lead=0):
    """Two preambles that pass with old and fail with new: the first has its write 64 to 80
    edges before its decision, the second just after it. The value is set back to old in between."""
    case.exact_preamble(stream, k, pulses, lead=lead, trail=trail)
    decision = case.decision_edge(k)
    writes.add(stream, register, new, decision - 80, decision - 64, f"early {register:#04x}")
    later = k + 60
    writes.add(stream, register, old, decision + 200, decision + 800, f"restore {register:#04x}")
    case.exact_preamble(stream, later, pulses, lead=lead, trail=trail)
    decision = case.decision_edge(later)
    writes.add(stream, register, new, decision + 1, decision + 12, f"late {register:#04x}")
    return {"stream": stream, "register": register, "old": old, "new": new, "early": k, "late": later}


def scenario_pairs(depth):
    case = PreambleCase("pairs", LENGTHS["pairs"], seed=SEEDS["pairs"])
    case.noise()
    traffic = Traffic(case)
    traffic.write(3, T_MODES, PAIR_T_MODES)

    # PAIRS
    pairs = []
    cursor = {stream: PAIR_START + REACH for stream in range(4)}
    for stream, spacing, ratio, strong_first in PAIR_PLAN:
        t_modes = PAIR_T_MODES if stream == 3 else T_MODES_RESET
        pair = choose_pair(case, stream, cursor[stream], spacing, ratio, strong_first, t_modes)
        case.pulse(stream, pair["first"], pair["levels"][0], 57, 0.0)
        case.pulse(stream, pair["second"], pair["levels"][1], 57 + pair["step"], pair["phase"])
        pairs.append(pair)
        cursor[stream] = pair["second"] + 2 * REACH + PAIR_MARGIN

    # REGISTER WRITES
    # Pulse blocks weigh on the outer blocks, so that a preamble one block off its
    # alignment has a box at most 950 and fails both values of each register. The
    # streams start 16 blocks apart, so that no two frames meet on the ring.
    writes = Writes(case)
    outer = [600, 150, 150, 600]
    first = max((cursor[stream] - REACH) // 16 for stream in range(4)) + 60
    tests = [
        register_test(case, writes, 0, first, T_MODES, T_MODES_RESET, 2000, [outer] * 4),
        register_test(case, writes, 1, first + 16, MODES_EDGE, EDGE_RESET, 7, [[650, 150, 150, 650]] * 4,
                      trail=50, lead=200),
        register_test(case, writes, 2, first + 32, CTRL, 1, 0, [outer] * 4),
    ]

    # EDGE TERM WITH MODES_EDGE 7 ON STREAM 3
    k7 = first + 48
    decision = case.decision_edge(k7)
    writes.add(3, MODES_EDGE, 7, decision - 1100, decision - 1000, "seven")
    seven = edge_pair(case, 3, k7, 7, "lead", 16)
    last = max(case.decision_edge(test["late"]) for test in tests)
    last = max(last, case.decision_edge(seven["above"]))

    # MODES_CNT between the preambles that must pass and the one that must not
    quiet = [(test["stream"], test["early"]) for test in tests] + [(3, seven["below"])]
    middle = {stream: writes.read(stream, MODES_CNT, case.decision_edge(k) + 150, case.decision_edge(k) + 700,
                                  f"middle {stream}") for stream, k in quiet}
    reads = gen_cases.counter_reads(traffic.at_smp(last + 400), addresses=(MODES_CNT,))
    expect(traffic.cursor + 20 < case.ring_cycles, "pairs: too short for its ring traffic")
    writes.settle(depth)

    def check(result, frames, released):
        boxes = {stream: gen_cases.stream_boxes(case, stream)[0] for stream in range(4)}
        rows = case.quantized()
        found = {stream: result.select("modes", stream=stream) for stream in range(4)}

        # PAIRS: each alone fires the released test, and none fires the edge test here
        for pair in pairs:
            stream, (low, high) = pair["stream"], pair["span"]
            alone = final_span(rows, case, stream, low, high)
            label = f"pair of {pair['spacing']} us, ratio {pair['ratio']} on stream {stream}"
            expect(run_stream(alone, "released", pair["t_modes"])[0], f"{label}: no released detection alone")
            near = [e for e in found[stream] if low <= 16 * e["k"] <= high + 16 * 10]
            expect(not near, f"{label}: detected at k {[e['k'] for e in near]}")
        spacings = sorted(pair["spacing"] for pair in pairs)
        ratios = sorted(pair["ratio"] for pair in pairs)
        expect(spacings[0] <= 1.2 and spacings[-1] >= 8.1 and ratios[-1] >= 8, "pairs do not cover the range")
        expect({True, False} <= {p["strong_first"] for p in pairs if p["ratio"] > 1}, "one order of pulses only")

        # REGISTER WRITES
        accesses = {plan["label"]: writes.access_edge(result, plan) for plan in writes.planned}
        for test in tests:
            stream, register = test["stream"], test["register"]
            name = f"{register:#04x} on stream {stream}"
            early, late = test["early"], test["late"]
            access = accesses[f"early {register:#04x}"]
            expect(64 <= case.decision_edge(early) - access <= 80, f"{name}: early access at {access}")
            access = accesses[f"late {register:#04x}"]
            expect(0 < access - case.decision_edge(late) <= 12, f"{name}: late access at {access}")
            settings = {T_MODES: "t_modes", MODES_EDGE: "modes_edge"}
            for k in (early, late):
                score, gap, lead, trail = terms(boxes[stream], k)
                values = [dict(t_modes=T_MODES_RESET, modes_edge=EDGE_RESET) for _ in (0, 1)]
                if register in settings:
                    values[0][settings[register]], values[1][settings[register]] = test["old"], test["new"]
                outcome = [passes(score, gap, lead, trail, **value) and (register != CTRL or index == 0)
                           for index, value in enumerate(values)]
                expect(outcome == [True, False], f"{name}: k {k} gives {outcome} with old and new values")
                # Decisions that the write may meet (under 64 edges after it) fail with both values.
                for near_k in range(k - 5, k):
                    near = terms(boxes[stream], near_k)
                    expect(not any(passes(*near, **value) for value in values),
                           f"{name}: k {near_k} in the free window depends on the value")
            hits = [e["k"] for e in found[stream]]
            expect(hits == [late], f"{name}: detections at {hits}, expected only k {late}")

        # MODES_EDGE 7
        check_edge_pair(seven, boxes[3], found[3], 7)
        for stream, tag in middle.items():
            expect(read_value(frames, tag) == 0, f"stream {stream}: MODES_CNT not 0 before its detection")
        for stream in range(4):
            expected = len(found[stream])
            expect(read_value(frames, reads[(stream, MODES_CNT)]) == expected == 1,
                   f"stream {stream}: MODES_CNT not {expected}")

    return case, check


# EXACT THRESHOLD PREAMBLES
def edge_pair(case, stream, k, modes_edge, side, edge_box):
    """P at (E << modes_edge) and one above it, E from one edge box and the other four times
    larger. The preamble below comes first, 80 blocks before the one above."""
    limit = edge_box << modes_edge
    plan = {"kind": f"E << {modes_edge}, {side} edge", "below": k, "above": k + 80}
    for key, score in (("below", limit), ("above", limit + 1)):
        boxes = dict(lead=4 * edge_box, trail=edge_box) if side == "trail" else dict(lead=edge_box, trail=4 * edge_box)
        pulses = [split_box(score)] + [split_box(score + 400)] * 3
        case.exact_preamble(stream, plan[key], pulses, **boxes)
        plan[key + "_score"] = score
    plan.update(stream=stream, side=side, modes_edge=modes_edge, edge_box=edge_box)
    return plan


def check_edge_pair(plan, boxes, found, modes_edge, t_modes=T_MODES_RESET):
    for key, wanted in (("below", False), ("above", True)):
        k = plan[key]
        score, gap, lead, trail = terms(boxes, k)
        box = trail if plan["side"] == "trail" else lead
        other = lead if plan["side"] == "trail" else trail
        expect(score == plan[key + "_score"] and box == plan["edge_box"] and other > box,
               f"{plan['kind']} {key}: P {score}, edge boxes {lead} and {trail}")
        expect(score > t_modes and score > 2 * gap and (score > box << modes_edge) == wanted,
               f"{plan['kind']} {key}: terms {score}, {gap}, {box} << {modes_edge}")
    hits = [e["k"] for e in found if plan["below"] - 40 <= e["k"] <= plan["above"] + 40]
    expect(hits == [plan["above"]], f"{plan['kind']}: detections at {hits}")


def scenario_edges(depth):
    case = PreambleCase("edges", LENGTHS["edges"], seed=SEEDS["edges"])
    case.noise()
    traffic = Traffic(case)
    first = 60
    plans = []

    # T_MODES: the weakest box at exactly T_MODES and one above
    plan = {"kind": "T_MODES", "stream": 0, "below": first, "above": first + 80}
    for key, weakest in (("below", T_MODES_RESET), ("above", T_MODES_RESET + 1)):
        case.exact_preamble(0, plan[key], [split_box(1400), split_box(weakest), split_box(1400), split_box(1400)])
        plan[key + "_score"] = weakest
    plans.append(plan)

    # 2 Q: Q at 1000 in the long gap, P at 2000 and 2001
    plan = {"kind": "2 Q", "stream": 1, "below": first, "above": first + 80}
    for key, score in (("below", 2000), ("above", 2001)):
        case.exact_preamble(1, plan[key], [split_box(score + 300)] * 3 + [split_box(score)], gap=1000)
        plan[key + "_score"] = score
    plans.append(plan)

    # EDGE TERM AT RESET: trailing box on stream 2, leading box on stream 3
    trailing = edge_pair(case, 2, first, EDGE_RESET, "trail", 125)
    leading = edge_pair(case, 3, first, EDGE_RESET, "lead", 125)
    last = case.decision_edge(first + 80)
    reads = gen_cases.counter_reads(traffic.at_smp(last + 100), addresses=(MODES_CNT,))
    expect(traffic.cursor + 20 < case.ring_cycles, "edges: too short for its ring traffic")
    writes = Writes(case)
    below = case.decision_edge(first)
    middle = {stream: writes.read(stream, MODES_CNT, below + 150, below + 900, f"middle {stream}")
              for stream in range(4)}
    writes.settle(depth)

    def check(result, frames, released):
        for stream in range(4):
            boxes = gen_cases.stream_boxes(case, stream)[0]
            found = result.select("modes", stream=stream)
            if stream < 2:
                plan = plans[stream]
                for key, wanted in (("below", False), ("above", True)):
                    k = plan[key]
                    score, gap, lead, trail = terms(boxes, k)
                    expect(score == plan[key + "_score"], f"{plan['kind']} {key}: P {score}")
                    others = [score > 2 * gap, score > min(lead, trail) << EDGE_RESET]
                    if stream == 0:
                        decided = score > T_MODES_RESET
                        others.append(score <= T_MODES_RESET + 1)
                    else:
                        decided = score > 2 * gap
                        others = [score > T_MODES_RESET, score > min(lead, trail) << EDGE_RESET,
                                  score <= 2 * gap + 1]
                    expect(all(others) and decided == wanted,
                           f"{plan['kind']} {key}: P {score}, Q {gap}, edge boxes {lead} and {trail}")
                hits = [e["k"] for e in found]
                expect(hits == [plan["above"]], f"{plan['kind']}: detections at {hits}")
            else:
                check_edge_pair(trailing if stream == 2 else leading, boxes, found, EDGE_RESET)
            expect(read_value(frames, middle[stream]) == 0 and read_value(frames, reads[(stream, MODES_CNT)]) == 1,
                   f"stream {stream}: MODES_CNT not 0 after the preamble below and 1 at the end")
            window_at_output(case, result, stream, found[0])

    return case, check


def window_at_output(case, result, stream, event):
    """The window of a detection starts where the plan puts it and shows at chn_s<k>_blank."""
    k = event["k"]
    base = 16 * (k - 35)
    expect(event["window"] == ((base - GUARD) & 0xFFFF, (base + pbl_model.MODES_LENGTH + GUARD) & 0xFFFF)
           and event["edge"] == case.decision_edge(k),
           f"stream {stream}: window {event['window']} at edge {event['edge']} for k {k}")
    start = base - GUARD
    row = output_row(case, start)
    # The partner's windows blank this stream too, so the sample before the start is
    # judged only where no other window of either list covers it.
    others = [e["window"] for e in result.select("window", stream=stream)
              if e["window"] != event["window"] and e["window"][0] <= start - 1 <= e["window"][1]]
    expect(row < case.smp_cycles and blank_at(result, stream, row)
           and (others or not blank_at(result, stream, row - 1)),
           f"stream {stream}: window of k {k} does not start at output line {row}")


# CASE: DME PULSES BESIDE PREAMBLES, THE WORST DECIMATION PHASE AND MODES_EDGE 2
SIDE_LEVEL = 40
SIDE_OFFSETS_US = (1.6, 1.8, 2.0, 2.2, 2.5)


def worst_phase(case, stream, start):
    """Decimation phase and corner of a reply at 24 LSB whose edge term has the least
    margin (largest E / P at its detection) on the case's own noise."""
    worst = None
    first = start - 200
    for phase, corner in itertools.product(range(16), CORNERS):
        at = start + phase

        def extra(n, at=at, corner=corner):
            return reply_value(n, at, corner)

        rows = span_rows(case, stream, first, at + 1000, extra)
        found, _ = run_stream(rows, "edge")
        expect(len(found) == 1, f"reply at phase {phase}, corner {corner}: {len(found)} detections")
        event = found[0]
        ratio = event["edge_box"] / event["score"]
        if worst is None or ratio > worst[0]:
            worst = (ratio, phase, corner, event["k"] + first // 16)
    return worst


def reply_value(n, start, corner):
    width, rise, decay, first_shift, last_shift = corner
    time_us = (n - start) / gen_cases.SAMPLE_RATE_MHZ
    shifts = (first_shift, 0, 0, last_shift)
    return WORST_LEVEL * sum(envelope(time_us, at + shift, width, rise, decay)
                             for at, shift in zip(gen_cases.MODES_PREAMBLE_US, shifts))


def scenario_sides(depth):
    case = PreambleCase("sides", LENGTHS["sides"], seed=SEEDS["sides"])
    case.noise()
    traffic = Traffic(case)

    # DME PULSE BEFORE, AFTER AND ON BOTH SIDES
    # The preamble with pulses on both sides comes first, so that the window of its
    # partner's detection on stream 3 does not hide a false one at the outputs.
    reply_at = {0: 1600, 1: 1600, 2: 500}
    sides = {0: ("before",), 1: ("after",), 2: ("before", "after")}
    offsets = {}
    for stream, where in sides.items():
        case.reply(stream, reply_at[stream], SIDE_LEVEL)
    for stream, where in sides.items():
        offsets[stream] = side_offset(case, stream, reply_at[stream], where)
        for side in where:
            centre = dme_centre(reply_at[stream], side, offsets[stream])
            case.pulse(stream, centre, SIDE_LEVEL, 57, 0.0)

    # WORST PHASE ON STREAM 3
    start = 1600
    ratio, phase, corner, worst_k = worst_phase(case, 3, start)
    case.reply(3, start + phase, WORST_LEVEL, corner, data_bits=56)

    # MODES_EDGE 2 ON STREAM 2
    k2 = (reply_at[0] + 2200) // 16 + 45
    traffic.at_smp(case.at(16 * (k2 - 40)))
    traffic.write(2, MODES_EDGE, 2)
    two = edge_pair(case, 2, k2, 2, "trail", 500)
    reads = gen_cases.counter_reads(traffic.at_smp(case.decision_edge(two["above"]) + 100),
                                    addresses=(MODES_CNT,))
    expect(traffic.cursor + 20 < case.ring_cycles, "sides: too short for its ring traffic")

    # MODES_CNT after each preamble that must not pass, and on stream 3 between
    # e_k + 8 and e_k + 88, where only the release 1.2 rule has counted it
    writes = Writes(case)
    both = (reply_at[2] + 600) // 16
    middle = [writes.read(2, MODES_CNT, case.decision_edge(both) + 150, case.decision_edge(both) + 900, "both"),
              writes.read(2, MODES_CNT, case.decision_edge(k2) + 150, case.decision_edge(k2) + 700, "below")]
    decision = case.decision_edge(worst_k)
    early_count = writes.read(3, MODES_CNT, decision - 70, decision - 20, "count")
    writes.settle(depth)

    def check(result, frames, released):
        found = {stream: result.select("modes", stream=stream) for stream in range(4)}

        # WORST PHASE: detected where the released rule puts it, window in place
        expect(len(found[3]) == 1, f"stream 3: {len(found[3])} detections")
        event = found[3][0]
        other = [e for e in released.select("modes", stream=3)]
        expect(other and other[0]["k"] == event["k"] and other[0]["window"] == event["window"],
               f"stream 3: released rule puts the window at {other[:1]}")
        expect(event["edge_box"] / event["score"] == ratio and 16 * event["edge_box"] < event["score"],
               f"stream 3: E {event['edge_box']}, P {event['score']}, not the scanned worst {ratio}")
        window_at_output(case, result, 3, event)
        expect(event["k"] == worst_k, f"stream 3: detected at k {event['k']}, scanned {worst_k}")
        access = writes.access_edge(result, writes.planned[2])
        expect(case.decision_edge(worst_k) - 80 < access < case.decision_edge(worst_k)
               and read_value(frames, early_count) == 0,
               f"stream 3: MODES_CNT read at {access} finds the detection before e_k + 88")

        # DME BESIDE A PREAMBLE
        for stream, where in sides.items():
            boxes = gen_cases.stream_boxes(case, stream)[0]
            near = [e for e in found[stream] if abs(16 * e["k"] - reply_at[stream] - 560) < 800]
            if len(where) == 1:
                expect(len(near) == 1, f"stream {stream}: DME {where[0]}: {len(near)} detections")
                k = near[0]["k"]
                score, gap, lead, trail = terms(boxes, k)
                covered, sharp = (lead, trail) if where[0] == "before" else (trail, lead)
                # The covered edge alone fails the term, so the sharp edge decided it.
                expect(covered << EDGE_RESET >= score > sharp << EDGE_RESET,
                       f"stream {stream}: DME {where[0]}: P {score}, edge boxes {lead} and {trail}")
                window_at_output(case, result, stream, near[0])
            else:
                # The model detects nothing: wherever P passes both released terms, both
                # edge boxes hold P / 16 or more.
                expect(not near, f"stream {stream}: pulses on both sides detected at {[e['k'] for e in near]}")
                passing = [k for k in range(reply_at[stream] // 16, reply_at[stream] // 16 + 80)
                           if passes(*terms(boxes, k)[:2], 0, 0)]
                expect(passing and all(min(terms(boxes, k)[2:]) << EDGE_RESET >= terms(boxes, k)[0]
                                       for k in passing), f"stream {stream}: released terms pass at {passing}")
        check_edge_pair(two, gen_cases.stream_boxes(case, 2)[0], found[2], 2)
        expect([read_value(frames, tag) for tag in middle] == [0, 0],
               "stream 2: MODES_CNT not 0 before its detection")
        for stream in range(4):
            expect(read_value(frames, reads[(stream, MODES_CNT)]) == len(found[stream]) == 1,
                   f"stream {stream}: MODES_CNT not 1")

    return case, check


def dme_centre(reply_at, side, offset_us):
    if side == "before":
        return reply_at - gen_cases.us(offset_us)
    return reply_at + gen_cases.us(4.5 + 0.5 + offset_us)


def side_offset(case, stream, reply_at, where):
    """Nearest offset at which each DME pulse holds its edge box above P / 16."""
    for offset in SIDE_OFFSETS_US:
        centres = [dme_centre(reply_at, side, offset) for side in where]

        def extra(n, centres=centres):
            total = 0j
            for centre in centres:
                gap = n - centre
                if abs(gap) <= REACH:
                    total += SIDE_LEVEL * math.exp(-gap * gap / (2.0 * DME_SIGMA * DME_SIGMA))
            return total

        rows = span_rows(case, stream, reply_at - 1200, reply_at + 2000, extra)
        found, boxes = run_stream(rows, "edge")
        if len(where) == 2:
            return offset
        if len(found) != 1:
            continue
        score, gap, lead, trail = terms(boxes, found[0]["k"])
        covered = lead if where[0] == "before" else trail
        if covered << EDGE_RESET >= score:
            return offset
    raise CaseError(f"stream {stream}: no DME offset covers the edge")


SCENARIOS = {"pairs": scenario_pairs, "edges": scenario_edges, "sides": scenario_sides}


def main():
    parser = argparse.ArgumentParser(
        description="Write the testbench's Mode S preamble cases tests/cases/vectors/pairs, edges and sides. "
                    "Their files are generated: stimulus built here, expected outputs from the reference model.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases" / "vectors")
    parser.add_argument("--case", action="append", choices=NAMES, help="case to build (default: all)")
    parser.add_argument("--rule", choices=pbl_model.MODES_RULES, default="edge",
                        help="Mode S rule whose results the checks judge; 'released' must stop every case")
    args = parser.parse_args()
    try:
        depth = gen_cases.rtl_ppl_depth()
    except gen_cases.DepthError as error:
        print(f"FAILED: {error}")
        return 1

    failed = []
    for name in args.case or NAMES:
        try:
            case, check = SCENARIOS[name](depth)
            model_case = case.model_case()
            result = pbl_model.simulate(model_case, depth, modes_rule=args.rule)
            released = pbl_model.simulate(model_case, depth, modes_rule="released")
            gen_cases.quiet_config_writes(result)
            check(result, decode_ring(result.exp_ring), released)
        except CaseError as error:
            print(f"{name}: FAILED: {error}")
            failed.append(name)
            continue
        if args.rule != "edge":
            print(f"{name}: the check passed on the {args.rule} rule")
            failed.append(name)
            continue
        model_case.meta = dict(case.meta)
        gen_cases.vectors.write_case(str(args.out / name), model_case, result)
        print(f"{name}: {case.smp_cycles} sample cycles, {case.ring_cycles} ring cycles, "
              f"{len(result.select('modes'))} Mode S detections, {len(decode_ring(result.exp_ring))} frames out")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
