#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import re
import sys
import types
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
STREAM_RTL = ROOT / "rtl" / "pbl_stream.sv"
sys.path.insert(0, str(ROOT / "model"))

import pbl_model  # noqa: E402
import vectors  # noqa: E402

# CLOCKS
SMP_FIRST_PS = 10000
SMP_PERIOD_PS = 8695
RING_FIRST_PS = 13001
RING_PERIOD_PS = 40000
SAMPLE_RATE_MHZ = 115.0
LATENCY = 5648
MIN_RESET_PS = 3 * RING_PERIOD_PS + 300

# SIGNALS
DME_FWHM_US = 3.5
DME_SIGMA = DME_FWHM_US * SAMPLE_RATE_MHZ / (2.0 * math.sqrt(2.0 * math.log(2.0)))
MODES_PULSE_US = 0.5
MODES_PREAMBLE_US = (0.0, 1.0, 3.5, 4.5)
MODES_OFFSETS = (32, 25, 7, 0)
NOISE_SIGMA = 1.0
MARKER = (-128, -128)

# SPACINGS AND FRAMES
SPACING = {1: 1380, 2: 3450, 3: 4140}
FRAME_BYTES = 11
TOP_NODE = 4
ID_BASE = 0x50424C00
TOP_ID = 0x50424C54


class DepthError(Exception):
    pass


def rtl_ppl_depth(path=STREAM_RTL):
    """PPL_DEPTH as the partition's RTL sets it, so the model and the RTL use one value."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DepthError(f"cannot read PPL_DEPTH: {error}") from None
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    found = re.findall(r"\bparameter\s+int\s+PPL_DEPTH\s*=\s*(\d+)\s*[,)]", text)
    if len(found) != 1:
        raise DepthError(f"{path}: {len(found)} lines of the form 'parameter int PPL_DEPTH = N', "
                         "expected exactly one")
    depth = int(found[0])
    if not 8 <= depth <= 24:
        raise DepthError(f"{path}: PPL_DEPTH = {depth} is outside 8 to 24")
    return depth


def us(value):
    return int(round(value * SAMPLE_RATE_MHZ))


def smp_edge_ps(t):
    return SMP_FIRST_PS + SMP_PERIOD_PS * t


def ring_edge_ps(r):
    return RING_FIRST_PS + RING_PERIOD_PS * r


def ring_edge_after(t):
    """First ring edge after sample edge t."""
    return max(0, -(-(smp_edge_ps(t) - RING_FIRST_PS) // RING_PERIOD_PS))


def smp_edge_after_ps(time_ps):
    return max(0, -(-(time_ps - SMP_FIRST_PS) // SMP_PERIOD_PS))


def ring_edge_after_ps(time_ps):
    return max(0, -(-(time_ps - RING_FIRST_PS) // RING_PERIOD_PS))


def clear_of_edges(time_ps, margin=200):
    """True when time_ps is more than margin away from every rising edge."""
    for first, period in ((SMP_FIRST_PS, SMP_PERIOD_PS), (RING_FIRST_PS, RING_PERIOD_PS)):
        phase = (time_ps - first) % period
        if phase <= margin or period - phase <= margin:
            return False
    return True


def safe_time(time_ps):
    """Nearest later time that keeps a reset event clear of both clocks."""
    while not clear_of_edges(time_ps):
        time_ps += 50
    return time_ps


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ 0x04C11DB7) & 0xFFFFFFFF
            else:
                crc = (crc << 1) & 0xFFFFFFFF
    return crc


def frame_bytes(node, write, address, data=0, tag=0):
    head = [(node << 5) | (int(write) << 4) | ((tag >> 5) & 0xF),
            address & 0xFF,
            (tag & 0x1F) << 3,
            (data >> 24) & 0xFF, (data >> 16) & 0xFF, (data >> 8) & 0xFF, data & 0xFF]
    crc = crc32(head)
    return head + [(crc >> 24) & 0xFF, (crc >> 16) & 0xFF, (crc >> 8) & 0xFF, crc & 0xFF]


class Frame:
    """One frame as it leaves ring_out, decoded."""

    def __init__(self, edge, raw):
        self.edge = edge
        self.raw = raw
        self.node = raw[0] >> 5
        self.write = bool(raw[0] & 0x10)
        self.address = raw[1]
        self.status = raw[2] & 0x7
        self.tag = ((raw[0] & 0xF) << 5) | (raw[2] >> 3)
        self.data = int.from_bytes(bytes(raw[3:7]), "big")
        crc = int.from_bytes(bytes(raw[7:11]), "big")
        good = crc32(raw[:7])
        self.crc_good = crc == good
        self.crc_complement = crc == good ^ 0xFFFFFFFF

    @property
    def error(self):
        return bool(self.status & 1)

    @property
    def done(self):
        return bool(self.status & 2)

    @property
    def not_ready(self):
        return bool(self.status & 4)

    def __repr__(self):
        return (f"Frame(edge={self.edge}, node={self.node}, write={self.write}, "
                f"address=0x{self.address:02x}, status={self.status}, tag={self.tag}, "
                f"data=0x{self.data:08x}, crc_good={self.crc_good})")


def decode_ring(exp_ring):
    """Split the expected ring output into frames of up to eleven bytes."""
    frames = []
    run = []
    start = 0
    for edge, word in enumerate(exp_ring + [0]):
        if word & 0x100:
            if not run:
                start = edge
            run.append(word & 0xFF)
            continue
        if run:
            if len(run) != FRAME_BYTES:
                raise CaseError(f"ring_out run of {len(run)} bytes at ring edge {start}")
            frames.append(Frame(start, run))
            run = []
    return frames


class CaseError(Exception):
    pass


class Case:
    """Stimulus of one testbench run, built in sample and ring edges."""

    def __init__(self, name, smp_cycles, seed, smp_release_ps=200000, ring_release_ps=150000):
        self.name = name
        self.smp_cycles = smp_cycles
        self.ring_cycles = ring_edge_after(smp_cycles - 1)
        self.random = random.Random(seed)
        self.signal = [[0j] * smp_cycles for _ in range(4)]
        self.ring = [[0, 0, 0] for _ in range(self.ring_cycles)]
        self.ring_busy = [False] * self.ring_cycles
        self.resets = []
        self.meta = {}
        self.next_tag = 1
        self.markers = {}
        self.smp_release_ps = safe_time(smp_release_ps)
        self.ring_release_ps = safe_time(ring_release_ps)
        self.resets.append((self.ring_release_ps, "ring", 1))
        self.resets.append((self.smp_release_ps, "smp", 1))

    # EDGES AFTER THE FIRST RELEASE
    @property
    def edge_r(self):
        return smp_edge_after_ps(self.smp_release_ps) + 1

    @property
    def first_frame_edge(self):
        return ring_edge_after_ps(self.ring_release_ps) + 2

    # SAMPLE SIGNALS
    def tone(self, channel):
        return 2.0 * math.pi * (channel - 57) / SAMPLE_RATE_MHZ

    def dme(self, streams, centre, amplitude, channel):
        """Gaussian pulse of 3.5 us FWHM centred on sample edge centre."""
        if isinstance(streams, int):
            streams = (streams,)
        if not isinstance(amplitude, (tuple, list)):
            amplitude = [amplitude] * len(streams)
        step = self.tone(channel)
        reach = int(4.5 * DME_SIGMA)
        for stream, level in zip(streams, amplitude):
            start = self.random.uniform(0.0, 2.0 * math.pi)
            row = self.signal[stream]
            for t in range(max(0, centre - reach), min(self.smp_cycles, centre + reach + 1)):
                offset = t - centre
                envelope = level * math.exp(-offset * offset / (2.0 * DME_SIGMA * DME_SIGMA))
                row[t] += envelope * cmath.exp(1j * (start + step * t))

    def dme_train(self, streams, first, spacings_us, amplitude, channel):
        """Pulses at first and at first plus each spacing, in microseconds."""
        self.dme(streams, first, amplitude, channel)
        for spacing in spacings_us:
            self.dme(streams, first + us(spacing), amplitude, channel)

    def burst(self, streams, start, length, amplitude, channel):
        """Rectangular pulse of length samples with a short cosine edge."""
        if isinstance(streams, int):
            streams = (streams,)
        step = self.tone(channel)
        edge = 6
        for stream in streams:
            phase = self.random.uniform(0.0, 2.0 * math.pi)
            row = self.signal[stream]
            for t in range(max(0, start - edge), min(self.smp_cycles, start + length + edge)):
                if t < start:
                    gain = 0.5 - 0.5 * math.cos(math.pi * (t - start + edge) / edge)
                elif t >= start + length:
                    gain = 0.5 + 0.5 * math.cos(math.pi * (t - start - length + 1) / edge)
                else:
                    gain = 1.0
                row[t] += amplitude * gain * cmath.exp(1j * (phase + step * t))

    def blocks(self, stream, first, count, amplitude, channel=57):
        """Flat tone over decimated samples first to first + count - 1 after the first release."""
        step = self.tone(channel)
        phase = self.random.uniform(0.0, 2.0 * math.pi)
        row = self.signal[stream]
        for t in range(self.edge_r + 16 * first, self.edge_r + 16 * (first + count)):
            row[t] += amplitude * cmath.exp(1j * (phase + step * t))

    def preamble(self, stream, last, levels, channel=57):
        """Mode S preamble of four-block pulses whose boxes all end exactly at the decimated
        offsets 32, 25, 7 and 0 before last, with one level for each pulse."""
        for back, level in zip(MODES_OFFSETS, levels):
            self.blocks(stream, last - back - 3, 4, level, channel)

    def modes(self, streams, start, amplitude, channel=57, data_bits=112):
        """Mode S preamble at start, then pulse-position data from 8 us."""
        half = us(MODES_PULSE_US)
        for at in MODES_PREAMBLE_US:
            self.burst(streams, start + us(at), half, amplitude, channel)
        for bit in range(data_bits):
            value = self.random.getrandbits(1)
            self.burst(streams, start + us(8.0 + bit + (0.0 if value else 0.5)), half, amplitude, channel)

    def noise(self, sigma=NOISE_SIGMA):
        for row in self.signal:
            for t in range(self.smp_cycles):
                row[t] += complex(self.random.gauss(0.0, sigma), self.random.gauss(0.0, sigma))

    def marker(self, t):
        """A sample that no other stimulus uses, for the latency figure."""
        self.markers[t] = MARKER
        self.meta["latency_marker_cycle"] = t

    def quantized(self):
        rows = []
        for t in range(self.smp_cycles):
            word = []
            for stream in range(4):
                value = self.signal[stream][t]
                for part in (value.real, value.imag):
                    word.append(max(-127, min(127, int(round(part)))))
            if t in self.markers:
                word[0], word[1] = self.markers[t]
            rows.append(tuple(word))
        return rows

    # RING TRAFFIC
    def raw_bytes(self, edge, data):
        for offset, byte in enumerate(data):
            r = edge + offset
            if r >= self.ring_cycles:
                raise CaseError(f"{self.name}: ring bytes past the end at edge {r}")
            if self.ring_busy[r]:
                raise CaseError(f"{self.name}: ring edge {r} used twice")
            self.ring[r][0] = byte
            self.ring[r][1] = 1
            self.ring_busy[r] = True

    def take_tag(self):
        """Frames are told apart at ring_out by nine host bits that every node forwards."""
        tag = self.next_tag
        self.next_tag += 1
        if tag >= 512:
            raise CaseError(f"{self.name}: more than 511 frames")
        return tag

    def frame(self, edge, node, address, write=False, data=0, corrupt=None, length=FRAME_BYTES):
        """Queue one frame on ring_in from ring edge edge; returns its tag."""
        if edge < self.first_frame_edge:
            raise CaseError(f"{self.name}: frame at ring edge {edge} before the ring may start")
        if edge > 0 and self.ring[edge - 1][1]:
            raise CaseError(f"{self.name}: frame at ring edge {edge} does not start on a rising valid")
        tag = self.take_tag()
        data_bytes = frame_bytes(node, write, address, data, tag)
        if corrupt is not None:
            index, mask = corrupt
            data_bytes[index] ^= mask
        self.raw_bytes(edge, data_bytes[:length])
        return tag

    def ts_reset(self, edge, length=4):
        for r in range(edge, min(self.ring_cycles, edge + length)):
            self.ring[r][2] = 1

    # RESETS
    def reset(self, domain, at_ps, length_ps=MIN_RESET_PS):
        """Assert one reset at at_ps for length_ps, both kept clear of every edge."""
        start = safe_time(at_ps)
        end = safe_time(start + length_ps)
        self.resets.append((start, domain, 0))
        self.resets.append((end, domain, 1))
        return start, end

    # MODEL
    def model_case(self):
        return types.SimpleNamespace(
            name=self.name,
            smp_cycles=self.smp_cycles,
            ring_cycles=self.ring_cycles,
            ddc=self.quantized(),
            ring=[tuple(entry) for entry in self.ring],
            resets=sorted(self.resets),
        )


# CASE CHECKS
def expect(condition, message):
    if not condition:
        raise CaseError(message)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def confirmations(result):
    found = []
    for event in result.select("candidate", outcome="confirmed"):
        modes = [match["mode"] for match in event["matches"]]
        found.append(dict(event, mode=min(modes), matched=event["matches"]))
    return found


def windows(result):
    found = []
    for event in result.select("window"):
        margin = signed16(event["window"][0] - event["judged"])
        found.append(dict(event, start_margin=margin))
    return found


def records(result):
    return result.select("record")


def response(frames, tag):
    found = [frame for frame in frames if frame.tag == tag]
    expect(len(found) == 1, f"tag {tag}: {len(found)} responses at ring_out")
    return found[0]


def blank_count(result, stream, first=0, last=None):
    rows = result.exp_smp[first:last]
    return sum(1 for word in rows if (word >> (64 + stream)) & 1)


def blank_at(result, stream, t):
    return bool((result.exp_smp[t] >> (64 + stream)) & 1)


def valid_at(result, t):
    return bool((result.exp_smp[t] >> 68) & 1)


def output_row(case, tc):
    """Line of exp_smp that carries the sample with counter tc after the first release."""
    return case.edge_r + tc + LATENCY


def tracker_entry(result, channel):
    """The entry of a global channel after its last record, packed as TRK_HI and TRK_LO read it."""
    updates = result.select("tracker", operation="record", channel=channel)
    expect(updates, f"no record reached tracker channel {channel}")
    return pbl_model.pack_entry(*updates[-1]["entry"])


def quiet_config_writes(result):
    """A detection decided within 64 cycles after a configuration write of its partition
    may take either value, so no case may let the value change its outcome there."""
    def near(events, access, offset=0):
        return [event for event in events if event["stream"] == access["node"]
                and access["edge"] <= event["edge"] + offset < access["edge"] + 64]

    peaks = [event for event in result.select("peak") if event["amplitude"] > 150]
    candidates = result.select("candidate")
    windowed = [event for event in candidates if event["outcome"] != "pending"]
    modes = result.select("modes")
    for access in result.select("access", clock="smp"):
        register = access["register"]
        if access["node"] >= 4 or not access["write"]:
            continue
        low, high = sorted((access["read"], access["data"]))
        if register in (T_LOW, T_HIGH):
            found = [e for e in near(peaks, access, 47) if low < e["amplitude"] <= high]
        elif register == CTRL:
            found = near(peaks, access, 47) + near(modes, access)
        elif register == TOL:
            found = near(candidates, access)
        elif register == GUARD or EXT <= register < EXT + 8:
            found = near(windowed, access) + near(modes, access)
        elif register in (T_MODES, MODES_EDGE):
            found = near(modes, access)
        else:
            continue
        if found:
            raise CaseError(f"write to 0x{register:02x} at node {access['node']}, edge "
                            f"{access['edge']}, meets the detection at edge {found[0]['edge']}")


# REGISTERS
ID, CTRL, T_LOW, T_HIGH, T_MODES, TOL, GUARD, MODES_EDGE = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07
EXT = 0x08
PPL_OVF, WIN_FULL, WIN_CUT, PULSE_CNT, MODES_CNT = 0x10, 0x11, 0x12, 0x13, 0x14
CRC_ERR, OVR = 0xF0, 0xF1
ACT_COUNT, AGE_LIMIT, TSC_LO, TSC_HI, TRK_SEL = 0x02, 0x03, 0x04, 0x05, 0x06
REC_DROP, TRK_LO, TRK_HI, MAP = 0x08, 0x0C, 0x0D, 0x10
COUNTERS = (PPL_OVF, WIN_FULL, WIN_CUT, PULSE_CNT, MODES_CNT)
DEFAULT_GUARD = 115

# AMPLITUDES (fitted amplitude a is about 0.476 A^2 for a 3.5 us pulse)
WEAK = 30
LOW = 50
HIGH = 105
QUIET = 30  # two pulses 4.5 to 8 us apart pass the Mode S preamble test from about 34


class Traffic:
    """Sequential ring traffic on top of a case: frames placed one after another."""

    def __init__(self, case, gap=12):
        self.case = case
        self.cursor = case.first_frame_edge
        self.gap = gap

    def at_smp(self, t):
        self.cursor = max(self.cursor, ring_edge_after(t))
        return self

    def at(self, edge):
        self.cursor = max(self.cursor, edge)
        return self

    def send(self, node, address, write=False, data=0, gap=None, **options):
        tag = self.case.frame(self.cursor, node, address, write, data, **options)
        self.cursor += FRAME_BYTES + (self.gap if gap is None else gap)
        return tag

    def read(self, node, address, **options):
        return self.send(node, address, **options)

    def write(self, node, address, data, **options):
        return self.send(node, address, True, data, **options)


def read_value(frames, tag):
    frame = response(frames, tag)
    expect(frame.crc_good and frame.done and not frame.error and not frame.not_ready,
           f"tag {tag}: access not done cleanly: {frame}")
    return frame.data


def counter_reads(traffic, nodes=range(4), addresses=COUNTERS):
    return {(node, address): traffic.read(node, address) for node in nodes for address in addresses}


# SCENARIOS
def scenario_workload(ppl_depth):
    case = Case("workload", 30000, seed=11)
    traffic = Traffic(case, gap=14)
    case.marker(600)
    rng = case.random

    # DME and Mode S traffic on both sub-bands, every pulse resolvable in its stream
    busy = [[] for _ in range(4)]

    def free(streams, times, reach=us(9.5)):
        return all(abs(t - other) >= reach for stream in streams for t in times for other in busy[stream])

    for band in range(2):
        streams = (2 * band, 2 * band + 1)
        for start in (4200 + 700 * band, 15500 + 500 * band):
            case.modes(streams, start, rng.choice((45, 60)), channel=57, data_bits=56)
            for stream in streams:
                busy[stream].extend(range(start, start + us(64), 400))

    channels = [(12, 33, 57, 78, 101), (8, 45, 64, 90, 110)]
    tries = 0
    while tries < 4000:
        tries += 1
        band = rng.randrange(2)
        streams = (2 * band, 2 * band + 1)
        t = rng.randrange(1800, 21500)
        kind = rng.random()
        spacing = 12 if kind < 0.5 else rng.choice((30, 36)) if kind < 0.75 else None
        times = [t] if spacing is None else [t, t + us(spacing)]
        pols = streams if rng.random() < 0.8 else (rng.choice(streams),)
        if not free(pols, times):
            continue
        level = rng.choice((WEAK, LOW, LOW, 70, HIGH, 115))
        share = rng.uniform(0.55, 1.0)
        amplitudes = [level if s % 2 == 0 else level * share for s in pols]
        channel = rng.choice(channels[band])
        if spacing is None:
            case.dme(pols, t, amplitudes, channel)
        else:
            case.dme_train(pols, t, (spacing,), amplitudes, channel)
        for stream in pols:
            busy[stream].extend(times)
    case.noise()

    # register traffic all along the run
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
    case.meta["steady_from"] = case.edge_r + LATENCY
    case.meta["steady_to"] = case.smp_cycles

    def check(result, frames):
        for tag in reads:
            read_value(frames, tag)
        for stream in range(4):
            expect(blank_count(result, stream) > 2000, f"stream {stream}: too little blanking")
        for stream in range(4):
            expect(len([c for c in confirmations(result) if c["stream"] == stream]) >= 5,
                   f"stream {stream}: few confirmations")
            expect(result.select("modes", stream=stream), f"stream {stream}: no Mode S detection")
        marker = case.meta["latency_marker_cycle"]
        word = result.exp_smp[marker + LATENCY]
        expect((word & 0xFFFF) == 0x8080 and valid_at(result, marker + LATENCY)
               and not blank_at(result, 0, marker + LATENCY), "latency marker not on chn_s0 at 5648")
    return case, check


# X pairs whose second pulse lies just inside a channel edge, where one LSB
# of the lag sum moves the channel: the upper edge for the first pair, the
# lower edge for the second. Partners are 400 samples apart, so that each
# stream's blank is its own.
BOUNDARY_PAIRS = ((10500, 1, (66, 68, 64, 70)), (13400, -1, (75, 77, 73, 79)))
BOUNDARY_LEVEL = 26
DME_X_EDGE = 16300


def boundary_plan():
    plan = []
    for first, side, channels in BOUNDARY_PAIRS:
        for stream in range(4):
            plan.append({"stream": stream, "centre": first + 400 * (stream % 2) + SPACING[1],
                         "channel": channels[stream], "side": side})
    return plan


def dme_x_edge_plan():
    """Pairs at 12 us plus TOL on stream 0 and one sample beyond it on stream 1."""
    plan = []
    for stream, distance in ((0, SPACING[1] + 57), (1, SPACING[1] + 58)):
        plan.append({"stream": stream, "centre": DME_X_EDGE + distance})
        plan.append({"stream": stream, "centre": DME_X_EDGE, "reference": len(plan) - 1,
                     "distance": distance})
    return plan


# A single pulse above T_HIGH on stream 0 alone, before any other pulse,
# whose window starts at sample counter 1, so that the first accepted sample
# must stay unblanked.
FIRST_WINDOW_START = 1
FIRST_WINDOW_CHANNEL = 100


def first_window_start(peak):
    return pbl_model.window_of(peak["tc"], peak["amplitude"], pbl_model.EXT_RESET, DEFAULT_GUARD)[0]


def scenario_dme_x(ppl_depth, offsets=None, centres=None, opening=None):
    case = Case("dme_x", 25500, seed=21)
    traffic = Traffic(case)
    all_streams = (0, 1, 2, 3)

    # X pairs, both partners, all streams, 25 us apart so that no two pulses
    # of a stream look like a Mode S preamble
    pairs = [
        (1800, (0, 1), 20, (LOW, 0.7 * LOW)),
        (1800, (2, 3), 95, (HIGH, 0.8 * HIGH)),
        (4700, all_streams, 40, (WEAK + 5, WEAK + 5, 40, 40)),
        (7600, (0, 1), 57, (HIGH, 0.6 * HIGH)),
        (7600, (2, 3), 7, (LOW, LOW)),
    ]
    for first, streams, channel, amplitudes in pairs:
        case.dme_train(streams, first, (12,), amplitudes, channel)

    # pairs at channel edges
    edges = boundary_plan()
    if offsets is None:
        offsets = [pulse["side"] * 0.3 for pulse in edges]
    for pulse, offset in zip(edges, offsets):
        case.dme(pulse["stream"], pulse["centre"] - SPACING[1], BOUNDARY_LEVEL, pulse["channel"])
        case.dme(pulse["stream"], pulse["centre"], BOUNDARY_LEVEL, pulse["channel"] + offset)

    # spacing exactly at the tolerance edge and one sample beyond it
    tolerance = dme_x_edge_plan()
    if centres is None:
        centres = [pulse["centre"] for pulse in tolerance]
    for pulse, centre in zip(tolerance, centres):
        case.dme(pulse["stream"], centre, LOW, 30)

    # single pulses below T_HIGH on neighbouring channels, then one above it
    case.dme((2, 3), 16300, LOW, 50)
    case.dme((2, 3), 16300 + SPACING[1], LOW, 53)
    case.dme(all_streams, 19200, HIGH, 66)
    case.noise()

    # drawn after the noise, so that the other pulses keep their noise
    if opening is None:
        opening = case.edge_r + 500
    case.opening = opening
    case.dme(0, opening, HIGH, FIRST_WINDOW_CHANNEL)

    reads = counter_reads(traffic.at_smp(21000), addresses=(PULSE_CNT, PPL_OVF, WIN_CUT))

    def check(result, frames):
        confirmed = confirmations(result)
        for stream in all_streams:
            modes = [entry["mode"] for entry in confirmed if entry["stream"] == stream]
            expect(modes.count(1) >= 4, f"stream {stream}: {modes.count(1)} X confirmations")
        near = [c for c in confirmed if c["stream"] == 0 and c["channel"] == 30]
        far = [c for c in confirmed if c["stream"] == 1 and c["channel"] == 30]
        expect(len(near) == 1 and not far, "tolerance edge pairs not as planned")
        found = [e["tc"] for e in result.select("candidate") if e["channel"] == 30]
        expect(len(found) == 4 and (found[2] - found[0]) & 0xFFFF == SPACING[1] + 57
               and (found[3] - found[1]) & 0xFFFF == SPACING[1] + 58,
               "tolerance edge pairs not exactly at TOL and TOL + 1")
        expect(not [c for c in confirmed if c["stream"] in (2, 3) and c["channel"] in (50, 53)],
               "pulses on neighbouring channels paired")
        for stream in all_streams:
            expect(read_value(frames, reads[(stream, PULSE_CNT)]) >= 10, f"stream {stream}: few candidates")

        # the first window of stream 0 starts one sample after the first accepted sample
        opened = result.select("window", stream=0, list="local")[0]
        expect(opened["window"][0] == FIRST_WINDOW_START and opened["outcome"] == "written"
               and not blank_at(result, 0, output_row(case, 0)) and blank_at(result, 0, output_row(case, 1)),
               f"first window of stream 0 is {opened['window']}, not from sample {FIRST_WINDOW_START}")

        # each edge pair confirmed on its channel, its second pulse one LSB from the next
        # channel, and its blank not covered by the partner's
        peaks = result.select("peak")
        for pulse in edges:
            where = f"stream {pulse['stream']} edge pair on channel {pulse['channel']}"
            tc = pulse["centre"] - case.edge_r
            peak = peak_near([e for e in peaks if e["stream"] == pulse["stream"]
                              and e["amplitude"] > 200], tc)
            wanted = EDGE_SENSITIVITY[pulse["side"]]
            expect(peak["channel"] == pulse["channel"] and wanted <= lag_sensitivity(peak),
                   f"{where}: not at the channel edge ({lag_sensitivity(peak)})")
            expect(any(c["stream"] == pulse["stream"] and c["channel"] == pulse["channel"]
                       and c["mode"] == 1 for c in confirmed), f"{where}: not confirmed")
            partner = pulse["stream"] ^ 1
            rows = [output_row(case, tc + step) for step in range(-150, 151, 10)]
            crossing = [w for w in result.select("window", stream=partner, list="local")
                        if signed16(w["window"][0] - tc) <= 150 and signed16(tc - w["window"][1]) <= 150]
            expect(all(blank_at(result, pulse["stream"], row) for row in rows) and not crossing,
                   f"{where}: blank not its own")
    return case, check


def calibrate_dme_x(ppl_depth):
    """Tune the edge pairs' second pulses onto their channel edges, place the
    pairs at the 12 us tolerance edge, then move the first pulse of stream 0
    until its window starts at FIRST_WINDOW_START."""
    offsets = boundary_pulses(lambda moved: scenario_dme_x(ppl_depth, moved)[0], boundary_plan())
    centres, _ = place_pulses(lambda moved: scenario_dme_x(ppl_depth, offsets, moved)[0],
                              dme_x_edge_plan())
    opening = None
    tried = set()
    for _ in range(20):
        case = scenario_dme_x(ppl_depth, offsets, centres, opening)[0]
        opening = case.opening
        peaks = [e for e in stream_peaks(case, (0,))[0] if e["amplitude"] > 200]
        error = signed16(first_window_start(peaks[0]) - FIRST_WINDOW_START)
        if error == 0:
            return offsets, centres, opening
        tried.add(opening)
        opening -= error
        while opening in tried:
            opening += 1
    raise CaseError("first window of stream 0 not placed")


# Pair tests at the tolerance edge: six groups a stream, each a pulse P with
# one earlier pulse at 36 us and one at 30 us from it. A test (parity of P's
# centre, code at 30 us, code at 36 us) has codes +-1 for S +- TOL and +-2 for
# S +- (TOL + 1), so each spacing meets both edges and one step beyond them
# with either parity. The offsets of the P pulses keep every pulse of a
# stream at least 570 samples from the others.
TOLERANCE_GROUPS = (0, 1260, 2520, 7180, 8440, 9700)
TOLERANCE_TESTS = ((0, -1, -2), (1, 1, -1), (0, -2, 1), (0, 1, -1), (1, 2, 1), (1, -1, 2))
TOLERANCE_CHANNELS = ((10, 22, 34, 46, 70, 82), (16, 28, 52, 64, 76, 88),
                      (10, 22, 34, 46, 70, 82), (16, 28, 52, 64, 76, 88))
TOLERANCE_LEVEL = 100
TOLERANCE_TOL = 57


def tolerance_distance(spacing, code, tol=TOLERANCE_TOL):
    reach = tol + (1 if abs(code) == 2 else 0)
    return spacing + (reach if code > 0 else -reach)


def tolerance_points(base):
    points = []
    for offset, (_, code30, code36) in zip(TOLERANCE_GROUPS, TOLERANCE_TESTS):
        points += [base + offset - tolerance_distance(SPACING[3], code36),
                   base + offset - tolerance_distance(SPACING[2], code30), base + offset]
    return points


def tolerance_base(occupied, earliest, gap=1100):
    """First P offset from which every pulse of the groups keeps gap samples from occupied,
    which also keeps it out of their widest windows."""
    base = earliest
    while not all(abs(point - other) >= gap for point in tolerance_points(base) for other in occupied):
        base += 10
    return base


def tolerance_plan(bases):
    """Pulses of the tolerance groups of all four streams, for place_pulses."""
    plan = []
    for stream in range(4):
        for group, (offset, test) in enumerate(zip(TOLERANCE_GROUPS, TOLERANCE_TESTS)):
            parity, code30, code36 = test
            centre = bases[stream] + offset
            reference = len(plan)
            plan.append({"stream": stream, "centre": centre, "parity": parity, "group": group,
                         "role": "P", "channel": TOLERANCE_CHANNELS[stream][group]})
            for spacing, code in ((SPACING[3], code36), (SPACING[2], code30)):
                distance = tolerance_distance(spacing, code)
                plan.append({"stream": stream, "centre": centre - distance, "reference": reference,
                             "distance": distance, "spacing": spacing, "code": code, "group": group,
                             "role": "E", "channel": TOLERANCE_CHANNELS[stream][group],
                             "match": abs(distance - spacing) <= TOLERANCE_TOL})
    return plan


# The tolerance groups follow the other pulses of their stream, partners 40
# samples apart so that their one-sample windows never meet.
DME_Y_FOUR = 1800
DME_Y_TOL = 74
DME_Y_LATE = SPACING[3] + DME_Y_TOL
# Every node is written above the TOL limit, node 1 with a value whose bits 6:0
# alone are below it, and each must read back the limit.
DME_Y_TOL_WRITES = (75, 0x85, 127, 0xFFFFFFFF)
# Pairs beyond the limit on sub-band 1: stream 2's fitted exactly one sample
# beyond it, and stream 3's at 36 us + 120, whose first window a TOL of 127
# would have cut. Both pulses of stream 2's pair stay in the pending list,
# which puts that stream's write pointer where a match below its spacing in
# the tolerance groups lands in entry 2.
DME_Y_WIDE = 1800
DME_Y_BEYOND = SPACING[3] + DME_Y_TOL + 1
DME_Y_FAR = SPACING[3] + 120
DME_Y_BEYOND_PLAN = ({"stream": 2, "centre": DME_Y_WIDE + DME_Y_BEYOND},
                     {"stream": 2, "centre": DME_Y_WIDE, "reference": 0, "distance": DME_Y_BEYOND})
DME_Y_OCCUPIED = ((DME_Y_FOUR, DME_Y_FOUR + DME_Y_LATE - SPACING[2], DME_Y_FOUR + DME_Y_LATE - SPACING[1],
                   DME_Y_FOUR + DME_Y_LATE),) * 2 + ((DME_Y_WIDE, 3000, 3690, DME_Y_WIDE + DME_Y_BEYOND, 7140),
                                                     (DME_Y_WIDE, 3000, 3690, DME_Y_WIDE + DME_Y_FAR, 7140))
DME_Y_BASES = [tolerance_base(DME_Y_OCCUPIED[stream], 0) + 40 * (stream % 2) for stream in range(4)]


def scenario_dme_y(ppl_depth, shifts=(0, 0), centres=None, beyond=None):
    plan = tolerance_plan(DME_Y_BASES)
    if centres is None:
        centres = [pulse["centre"] for pulse in plan]
    if beyond is None:
        beyond = [pulse["centre"] for pulse in DME_Y_BEYOND_PLAN]
    last = max(centres)
    case = Case("dme_y", last + LATENCY + 400, seed=31)
    traffic = Traffic(case)

    # strong tolerance pulses stay below T_HIGH and clear of the Mode S test
    for node in range(4):
        traffic.write(node, T_HIGH, 0xFFFF)
        traffic.write(node, T_MODES, 0x3FFFF)

    # TOL, GUARD and EXT written above their limits everywhere
    for node, value in enumerate(DME_Y_TOL_WRITES):
        traffic.write(node, TOL, value)
    for node in range(4):
        traffic.write(node, GUARD, 400)
        for octave in range(8):
            traffic.write(node, EXT + octave, 1000)
    limits = [traffic.read(0, GUARD), traffic.read(0, EXT + 4)]
    tolerances = [traffic.read(node, TOL) for node in range(4)]

    # four-pulse confirmation at the latency budget's worst case: the last
    # pulse is 36 us plus the TOL limit after the first, and the first
    # pulse's window is the fourth one written
    start = DME_Y_FOUR
    for stream, shift in enumerate(shifts):
        late = DME_Y_LATE + shift
        level = QUIET
        case.dme(stream, start, level, 60)
        case.dme(stream, start + late - SPACING[2], level, 60)
        case.dme(stream, start + late - SPACING[1], level, 60)
        case.dme(stream, start + late, level, 60)

    # pairs beyond the TOL limit and a three-pulse confirmation on sub-band 1
    case.dme(2, beyond[1], LOW, 40)
    case.dme(2, beyond[0], LOW, 40)
    case.dme(3, DME_Y_WIDE, LOW, 40)
    case.dme(3, DME_Y_WIDE + DME_Y_FAR, LOW, 40)
    case.dme((2, 3), 3000, QUIET, 100)
    case.dme((2, 3), 3000 + us(6), QUIET, 100)
    case.dme((2, 3), 3000 + SPACING[3], QUIET, 100)

    # one-sample windows for the tolerance groups, so that each pulse's own
    # blank shows whether it was paired
    traffic.at_smp(7600)
    for node in range(4):
        traffic.write(node, TOL, TOLERANCE_TOL)
    for node in range(4):
        traffic.write(node, GUARD, 0)
        traffic.write(node, EXT + 4, 0)
    for pulse, centre in zip(plan, centres):
        case.dme(pulse["stream"], centre, TOLERANCE_LEVEL, pulse["channel"])
    case.noise()

    reads = counter_reads(traffic.at_smp(last + 600), addresses=(WIN_CUT, WIN_FULL, PPL_OVF))

    def check(result, frames):
        expect(read_value(frames, limits[0]) == 287, "GUARD not held at 287")
        expect(read_value(frames, limits[1]) == 736, "EXT[4] not held at 736")
        for node, tag in enumerate(tolerances):
            value = read_value(frames, tag)
            expect(value == DME_Y_TOL, f"node {node}: TOL written as 0x{DME_Y_TOL_WRITES[node]:x} "
                                       f"reads {value}, not {DME_Y_TOL}")
        confirmed = confirmations(result)
        sizes = {(c["stream"], c["channel"]): len(c["matched"]) + 1 for c in confirmed}
        for stream in (0, 1):
            expect(sizes.get((stream, 60)) == 4, f"stream {stream}: no four-pulse confirmation")
        for stream in (2, 3):
            expect(sizes.get((stream, 100)) == 3, f"stream {stream}: no three-pulse confirmation")

        # fitted spacings: the four-pulse ones beyond the reset TOL and within
        # the limit, stream 2's pair one beyond the limit
        def spacing(stream, channel):
            found = [e["tc"] for e in result.select("candidate", stream=stream) if e["channel"] == channel]
            return (found[-1] - found[0]) & 0xFFFF if len(found) >= 2 else None

        for stream in (0, 1):
            late = spacing(stream, 60)
            expect(late is not None and SPACING[3] + TOLERANCE_TOL < late <= SPACING[3] + DME_Y_TOL,
                   f"stream {stream}: four-pulse spacing {late} not between the reset TOL and the limit")
        beyond_spacing, far_spacing = spacing(2, 40), spacing(3, 40)
        expect(beyond_spacing == DME_Y_BEYOND, f"stream 2: pair spacing {beyond_spacing}, not {DME_Y_BEYOND}")
        expect(far_spacing is not None and far_spacing > SPACING[3] + DME_Y_TOL,
               f"stream 3: pair spacing {far_spacing} not beyond the limit")
        expect(not any(c["stream"] in (2, 3) and c["channel"] == 40 for c in confirmed),
               "pair beyond the TOL limit paired")
        margin = min(w["start_margin"] for w in windows(result) if w["stream"] in (0, 1))
        expect(0 <= margin <= 40, f"worst-case window margin {margin}, not at the cut edge")
        for stream in range(4):
            expect(read_value(frames, reads[(stream, PPL_OVF)]) == 0, f"stream {stream}: pulse lost")
            expect(read_value(frames, reads[(stream, WIN_CUT)]) == 0, f"stream {stream}: window cut")
        expect(not result.select("modes"), "a Mode S detection among the DME pulses")

        # every tolerance test decided as planned and shown by its own blank
        candidates = {}
        for event in result.select("candidate"):
            candidates.setdefault(event["stream"], []).append(event)
        fitted = []
        for pulse, centre in zip(plan, centres):
            found = [e for e in candidates.get(pulse["stream"], [])
                     if abs(signed16(e["tc"] - (centre - case.edge_r))) <= 48]
            expect(len(found) == 1 and found[0]["channel"] == pulse["channel"],
                   f"stream {pulse['stream']} group {pulse['group']}: pulse at {centre} not found")
            fitted.append(found[0])
        for index, pulse in enumerate(plan):
            event = fitted[index]
            where = f"stream {pulse['stream']} group {pulse['group']}"
            row = output_row(case, event["tc"])
            expect(blank_at(result, pulse["stream"], row) == (pulse["role"] == "P" or pulse["match"]),
                   f"{where}: blank of the {pulse['role']} pulse not as planned")
            if pulse["role"] == "P":
                expect(event["tc"] % 2 == pulse["parity"] and event["outcome"] == "confirmed",
                       f"{where}: P pulse of the wrong parity or not confirmed")
                continue
            reference = fitted[pulse["reference"]]
            expect((reference["tc"] - event["tc"]) & 0xFFFF == pulse["distance"],
                   f"{where}: spacing not at the tolerance edge")
            expect(event["outcome"] == "pending" and not blank_at(result, pulse["stream"], row - 1)
                   and not blank_at(result, pulse["stream"], row + 1),
                   f"{where}: E pulse blank not its own")

        # stream 2's pointer puts a match below its spacing into entry 2
        below = {(event["stream"], match["index"]) for event in confirmed for match in event["matched"]
                 if signed16(event["tc"] - SPACING[match["mode"]] - match["tc"]) < 0}
        expect((2, 2) in below, f"matches below their spacing in entries {sorted(below)}")
    return case, check


# Stream 3 meets two preambles of four-block pulses, aligned to the
# decimation, after its first message: one that its gap box B[k - 14]
# vetoes through the single term pw[k - 16], and one whose weakest pulse box
# B[k - 25] clears T_MODES by less than the weight of bit 7 of each of its
# terms. T_MODES is set between the best and the next best alignment.
MODES_GAP_AT = 13000
MODES_GAP_LEVELS = (20, 20, 20, 20)
MODES_GAP_BURST = 40
MODES_GAP_TERM = 16
MODES_BOX_AT = 17500
MODES_BOX_LEVELS = (30, 21, 30, 30)
MODES_PULSE_AT = 1800 + us(75) + SPACING[1]


def modes_last_block(case, start):
    return (start - case.edge_r) // 16 + 35


def preamble_score(boxes, k):
    box = lambda index: boxes[index] if index >= 0 else 0
    return min(box(k - back) for back in MODES_OFFSETS), max(box(k - 14), box(k - 20))


def scenario_modes(ppl_depth, read_host=None, thresholds=(0x3FFFF, 0x3FFFF)):
    case = Case("modes", 27500, seed=41)
    traffic = Traffic(case)
    traffic.write(3, T_MODES, 200000)

    # a message, a second one inside the hold-off, a third after it
    first = 1800
    case.modes((0, 1, 2, 3), first, 60, channel=57, data_bits=56)
    case.modes((0, 1), first + us(100), 55, channel=57, data_bits=56)
    case.modes((0, 1, 2), first + us(180), 50, channel=57, data_bits=56)

    # a DME pair inside the first window after the message has ended
    case.dme_train((0, 1), first + us(75), (12,), (LOW, 0.8 * LOW), 20)
    case.dme_train((2, 3), first + us(75), (12,), (HIGH, HIGH), 90)

    # box taps on stream 3
    gap_last = modes_last_block(case, MODES_GAP_AT)
    box_last = modes_last_block(case, MODES_BOX_AT)
    case.preamble(3, gap_last, MODES_GAP_LEVELS)
    case.blocks(3, gap_last - MODES_GAP_TERM, 1, MODES_GAP_BURST)
    case.preamble(3, box_last, MODES_BOX_LEVELS)
    case.noise()

    # PULSE_CNT read while the second pulse of the pair is counted
    if read_host is None:
        read_host = ring_edge_after(MODES_PULSE_AT + 370) - 12
    case.read_host = read_host
    count_read = traffic.at(read_host).read(0, PULSE_CNT)
    traffic.at_smp(MODES_GAP_AT - 600).write(3, T_MODES, thresholds[0])
    traffic.at_smp(MODES_BOX_AT - 600).write(3, T_MODES, thresholds[1])

    reads = counter_reads(traffic.at_smp(26000), addresses=(MODES_CNT, WIN_FULL))

    def check(result, frames):
        for stream in range(3):
            expect(read_value(frames, reads[(stream, MODES_CNT)]) == 2,
                   f"stream {stream}: MODES_CNT not 2")
        confirmed = confirmations(result)
        for stream in range(3):
            expect(any(c["stream"] == stream and c["channel"] in (20, 90) for c in confirmed),
                   f"stream {stream}: no DME pair inside the Mode S window")
        opened = first + LATENCY + us(10)
        for stream in range(3):
            expect(blank_count(result, stream, opened, opened + us(110)) > us(100),
                   f"stream {stream}: Mode S window not blanked")

        # stream 3: no detection of the first message or of the gap test, one of the box test
        found = result.select("modes", stream=3)
        expect(read_value(frames, reads[(3, MODES_CNT)]) == 1 and len(found) == 1
               and found[0]["k"] == box_last, f"stream 3 detections at {[e['k'] for e in found]}")
        boxes, power = stream_boxes(case, 3)
        score, gap = preamble_score(boxes, gap_last)
        remainder = max(boxes[gap_last - 14] - power[gap_last - MODES_GAP_TERM], boxes[gap_last - 20])
        expect(thresholds[0] < score <= 2 * gap and score > 2 * remainder,
               f"gap test at k = {gap_last}: P {score}, Q {gap}, Q without the burst {remainder}")
        score, gap = preamble_score(boxes, box_last)
        weakest = boxes[box_last - 25]
        terms = power[box_last - 28:box_last - 24]
        expect(score == weakest < min(boxes[box_last - back] for back in (0, 7, 32))
               and all(term & 0x80 for term in terms) and score - 128 <= thresholds[1] < score,
               f"box test at k = {box_last}: P {score}, B[k - 25] terms {terms}, T_MODES {thresholds[1]}")
        opened = output_row(case, found[0]["window"][0])
        expect(case.smp_cycles - opened > 4000 and blank_count(result, 3, opened) == case.smp_cycles - opened,
               "stream 3: box test window not blanked to the end of the run")

        # the read's access edge just before a count, so the value is the one before it
        access = [e for e in result.select("access", clock="smp") if e["node"] == 0
                  and e["register"] == PULSE_CNT and e["edge"] < 20000]
        counts = [e["edge"] - 18 for e in result.select("candidate", stream=0)]
        expect(len(access) == 1, "PULSE_CNT read not found")
        edge = access[0]["edge"]
        expect(any(2 <= count - edge <= 5 for count in counts),
               f"no count 2 to 5 edges after the PULSE_CNT access at {edge}")
        expect(read_value(frames, count_read) == len([count for count in counts if count < edge]),
               "PULSE_CNT read not the value before its access edge")
    return case, check


def calibrate_modes(ppl_depth):
    """T_MODES for each box test, just below the wanted alignment and above
    every other one, and a host edge that puts the PULSE_CNT access four edges
    before the pair's second count."""
    case, _ = scenario_modes(ppl_depth)
    boxes, _ = stream_boxes(case, 3)
    thresholds = []
    for start in (MODES_GAP_AT, MODES_BOX_AT):
        last = modes_last_block(case, start)
        best = preamble_score(boxes, last)[0]
        other = max(preamble_score(boxes, k)[0] for k in range(last - 40, last + 41) if k != last)
        threshold = max(other, best - 64)
        expect(threshold < best, f"preamble at {start}: best P {best}, next {other}")
        thresholds.append(threshold)

    peaks = stream_peaks(case, (0,))[0]
    peak = peak_near([e for e in peaks if e["amplitude"] > 200], MODES_PULSE_AT - case.edge_r)
    count = peak["edge"] + 29
    result = pbl_model.simulate(case.model_case(), ppl_depth)
    access = [e["edge"] for e in result.select("access", clock="smp") if e["node"] == 0
              and e["register"] == PULSE_CNT and e["edge"] < 20000]
    expect(len(access) == 1, "provisional PULSE_CNT read not found")

    def lead(host):
        moved = smp_edge_after_ps(ring_edge_ps(host + 12)) - smp_edge_after_ps(ring_edge_ps(case.read_host + 12))
        return count - access[0] - moved

    host = min(range(case.read_host - 30, case.read_host + 30), key=lambda h: abs(lead(h) - 4))
    expect(2 <= lead(host) <= 5, "no host edge puts the access before the count")
    return host, tuple(thresholds)


def scenario_active(ppl_depth):
    case = Case("active", 26000, seed=51)
    traffic = Traffic(case)
    traffic.write(TOP_NODE, AGE_LIMIT, 6)
    limit = traffic.read(TOP_NODE, AGE_LIMIT)

    # channel 30 of sub-band 0: three records, then the fourth makes it active
    channel = 30
    case.dme_train(0, 1800, (12,), LOW, channel)
    case.dme(1, 4500, HIGH, channel)
    case.dme(0, 6500, LOW, channel)
    case.dme(0, 8500, HIGH, channel)

    # single low pulses: blanked at once while active, sending no record
    quiet = [10500, 12500, 14500, 18500]
    for t in quiet:
        case.dme((0, 1), t, LOW, channel)

    # sub-band 1: an X pair on both partners makes channel 77 active, and a
    # single pulse on it is blanked while one on channel 76 is not
    case.dme_train((2, 3), 2500, (12,), (LOW, LOW), 77)
    case.dme((2, 3), 7000, LOW, 77)
    case.dme((2, 3), 9500, LOW, 76)
    case.noise()

    maps = {}
    for t in (3000, 6000, 10000, 13500, 17500, 20500):
        traffic.at_smp(t)
        maps[t] = (traffic.read(TOP_NODE, MAP), traffic.read(TOP_NODE, MAP + 6))

    def pulse_blanked(result, stream, t):
        return blank_at(result, stream, t + LATENCY)

    def check(result, frames):
        expect(read_value(frames, limit) == 6, "AGE_LIMIT not written")
        bit = 1 << channel
        global_bit = 115 + 77
        word = lambda t, i: read_value(frames, maps[t][i])
        expect(not word(6000, 0) & bit, "channel 30 active after three records")
        expect(word(10000, 0) & bit, "channel 30 not active after four records")
        expect(word(13500, 0) & bit, "channel 30 inactive before ageing")
        expect(not word(20500, 0) & bit, "channel 30 not aged out")
        expect(word(10000, 1) & (1 << (global_bit - 192)), "channel 77 of sub-band 1 not active")
        expect(not pulse_blanked(result, 0, 6500), "pulse at 6500 blanked before the channel was active")
        for t in quiet[:3]:
            for stream in (0, 1):
                expect(pulse_blanked(result, stream, t), f"stream {stream}: pulse at {t} not blanked")
        expect(not pulse_blanked(result, 0, quiet[3]), "pulse after ageing still blanked")
        expect(pulse_blanked(result, 2, 7000) and not pulse_blanked(result, 2, 9500),
               "channel 77 or its neighbour blanked wrongly")
        recorded = [r for r in records(result) if r["channel"] == channel and r["stream"] in (0, 1)]
        expect(len(recorded) == 4, f"{len(recorded)} records on channel 30, expected 4")
    return case, check


def scenario_exchange(ppl_depth):
    case = Case("exchange", 24000, seed=61)
    traffic = Traffic(case)
    all_streams = (0, 1, 2, 3)

    # four-pulse confirmation on every stream at once
    for t in (0, us(6), us(24), us(36)):
        case.dme((0, 1), 1800 + t, QUIET, 20)
        case.dme((2, 3), 1800 + t, QUIET, 90)

    # three-pulse confirmation on every stream at once
    for t in (0, us(6), us(36)):
        case.dme((0, 1), 7000 + t, QUIET, 45)
        case.dme((2, 3), 7000 + t, QUIET, 65)

    # pairs in one polarization only, first with the exchange on, then off
    case.dme_train((0, 2), 12000, (12,), LOW, 33)
    case.dme_train((1, 3), 13400, (12,), LOW, 34)
    case.dme_train((0, 2), 16200, (12,), LOW, 35)
    case.noise()

    maps = [traffic.at_smp(6500).read(TOP_NODE, MAP), traffic.read(TOP_NODE, MAP + 6),
            traffic.at_smp(12000).read(TOP_NODE, MAP + 1), traffic.read(TOP_NODE, MAP + 5)]
    traffic.at_smp(15500)
    traffic.write(TOP_NODE, CTRL, 0)
    xchg = traffic.read(TOP_NODE, CTRL)
    drops = [traffic.read(TOP_NODE, REC_DROP + k) for k in range(4)]
    traffic.at_smp(20000)
    traffic.write(TOP_NODE, CTRL, 1)

    def check(result, frames):
        expect(read_value(frames, xchg) == 0, "XCHG_EN not cleared")
        for k in range(4):
            expect(read_value(frames, drops[k]) == 0, f"record dropped for partition {k}")
        active = [read_value(frames, tag) for tag in maps]
        expect(active[0] >> 20 & 1 and active[1] >> (115 + 90 - 192) & 1,
               "four-pulse channels not active after eight records each")
        expect(active[2] >> (45 - 32) & 1 and active[3] >> (115 + 65 - 160) & 1,
               "three-pulse channels not active after six records each")
        confirmed = confirmations(result)
        sizes = {(c["stream"], c["channel"]): len(c["matched"]) + 1 for c in confirmed}
        for stream in all_streams:
            four = 20 if stream < 2 else 90
            three = 45 if stream < 2 else 65
            expect(sizes.get((stream, four)) == 4, f"stream {stream}: no four-pulse confirmation")
            expect(sizes.get((stream, three)) == 3, f"stream {stream}: no three-pulse confirmation")
        for first, own, partner in ((12000, 0, 1), (12000, 2, 3), (13400, 1, 0), (13400, 3, 2)):
            t = first + LATENCY
            expect(blank_at(result, own, t) and blank_at(result, partner, t),
                   f"pair at {first} on stream {own} not blanked at partner {partner}")
        for own, partner in ((0, 1), (2, 3)):
            t = 16200 + LATENCY
            expect(blank_at(result, own, t) and not blank_at(result, partner, t),
                   f"pair at 16200 crossed to stream {partner} with the exchange off")
    return case, check


# Window list fills: trains of 19 bursts, whose 17 inner bursts each make a
# one-sample window, so that every list of every stream holds 16 live windows
# and then meets a 17th. The second fill comes 10,240 samples after the
# first, when every window of the first has expired, and that interval
# inverts bit 11 of each entry's end, so each entry's expiry compare meets
# both values of that bit.
FILL_STARTS = (1800, 1800 + 10240)
FILL_BURSTS = 19
FILL_PERIOD = us(2.2)
FILL_PARTNER_OFFSET = FILL_PERIOD // 2
FILL_CHANNEL = 40
FILL_OCTAVE = 2


def scenario_overflow(ppl_depth):
    last = FILL_STARTS[-1] + FILL_PERIOD * (FILL_BURSTS - 1) + FILL_PARTNER_OFFSET
    case = Case("overflow", last + LATENCY + 400, seed=71)
    traffic = Traffic(case)

    # every candidate blanked with a one-sample window
    for node in range(4):
        traffic.write(node, T_HIGH, 500)
        traffic.write(node, GUARD, 0)
        traffic.write(node, EXT + FILL_OCTAVE, 0)

    # a train of 1 us pulses every 2.2 us resolves one candidate a pulse, and
    # 2.2 us is far enough from every pair spacing divided by an integer;
    # partners are half a period apart, so that each window has samples of its own
    for start in FILL_STARTS:
        for index in range(FILL_BURSTS):
            for stream in range(4):
                at = start + index * FILL_PERIOD + FILL_PARTNER_OFFSET * (stream % 2)
                case.burst(stream, at, us(1.0), 60, FILL_CHANNEL)
    case.noise()

    # records held in the queues while repeated time-stamp resets stop the tracker
    hold_from = ring_edge_after(FILL_STARTS[1] + 1000)
    for edge in range(hold_from, hold_from + 380, 10):
        case.ts_reset(edge, 3)

    between = counter_reads(traffic.at_smp(FILL_STARTS[0] + 6000), addresses=(PPL_OVF, WIN_FULL))
    traffic.at_smp(last + 800)
    reads = counter_reads(traffic, addresses=(PPL_OVF, WIN_FULL, WIN_CUT, PULSE_CNT))
    drops = [traffic.read(TOP_NODE, REC_DROP + k) for k in range(4)]
    traffic.write(TOP_NODE, REC_DROP + 2, 0)
    cleared = traffic.read(TOP_NODE, REC_DROP + 2)

    def check(result, frames):
        value = lambda node, address: read_value(frames, reads[(node, address)])
        candidates = [c for c in result.select("candidate", stream=0) if c["channel"] == FILL_CHANNEL]
        expect(len(candidates) >= ppl_depth + 1, f"{len(candidates)} train candidates on stream 0")
        span = candidates[ppl_depth]["tc"] - candidates[0]["tc"]
        expect(span <= us(36), f"{ppl_depth + 1} candidates span {span} samples")
        expect(not confirmations(result), "train candidates paired")
        for stream in range(4):
            expect(value(stream, PPL_OVF) >= 1, f"no pending list overflow on stream {stream}")
        lost = result.select("ppl_write", stream=0)
        expect(any(entry["lost"] for entry in lost), "no overwritten entry in the log")
        expect(any(read_value(frames, tag) > 0 for tag in drops), "no record dropped")
        expect(read_value(frames, cleared) == 0, "REC_DROP not cleared by a write")

        # each list of each stream fills its 16 entries in order in both fills,
        # then merges a 17th; every written window shows as its own blank
        ends = {}
        middle = (FILL_STARTS[0] + FILL_STARTS[1]) // 2
        for stream in range(4):
            expect(read_value(frames, between[(stream, WIN_FULL)]) == 2
                   and value(stream, WIN_FULL) == 4, f"stream {stream}: WIN_FULL not 2 in each fill")
            for name in ("local", "partner"):
                events = result.select("window", stream=stream, list=name)
                for fill in range(2):
                    part = [w for w in events if (w["edge"] < middle) == (fill == 0)]
                    outcomes = [w["outcome"] for w in part]
                    expect(outcomes == ["written"] * 16 + ["full"],
                           f"stream {stream} {name} list, fill {fill}: {outcomes}")
                    expect([w["index"] for w in part[:16]] == list(range(16)),
                           f"stream {stream} {name} list, fill {fill}: entries out of order")
                    for w in part[:15]:
                        row = output_row(case, w["window"][0])
                        expect(w["window"][0] == w["window"][1] and blank_at(result, stream, row)
                               and not blank_at(result, stream, row - 1)
                               and not blank_at(result, stream, row + 1),
                               f"stream {stream} {name} window at {w['window'][0]} not its own blank")
                    for w in part[:16]:
                        ends.setdefault((stream, name, w["index"]), []).append(w["window"][1])
        for key, (first, second) in ends.items():
            expect((first ^ second) & 0x800, f"{key}: ends {first} and {second} do not differ in bit 11")
    return case, check


# Records of every mode from every partition, each group on a channel of its
# own: (time in us, level, channel index, pulse count) with the pair's second
# pulse at the given spacing. The record counts 1, 2, 1, 2, 2 leave the last
# record of the five channels in all four queue positions.
RECORD_GROUPS = ((0, HIGH, 0, None), (10, QUIET, 1, 36), (55, HIGH, 3, None), (34, QUIET, 2, 30),
                 (74, QUIET, 4, 12))
RECORD_CHANNELS = ((5, 15, 25, 35, 45), (10, 20, 30, 40, 50), (5, 15, 25, 35, 45), (10, 20, 30, 40, 50))
RECORD_START = 600


def scenario_ring(ppl_depth):
    case = Case("ring", 18000, seed=81)
    traffic = Traffic(case)
    nodes = range(5)
    for stream in range(4):
        for at, level, index, spacing in RECORD_GROUPS:
            channel = RECORD_CHANNELS[stream][index]
            if spacing is None:
                case.dme(stream, RECORD_START + us(at), level, channel)
            else:
                case.dme_train(stream, RECORD_START + us(at), (spacing,), level, channel)
    case.noise()

    # identity, a write and its read-back at every node
    ids = [traffic.read(node, ID) for node in nodes]
    written = {}
    for node in range(4):
        traffic.write(node, T_LOW, 210 + node)
        written[node] = traffic.read(node, T_LOW)
    traffic.write(TOP_NODE, ACT_COUNT, 9)
    written[TOP_NODE] = traffic.read(TOP_NODE, ACT_COUNT)
    limits = [traffic.write(0, EXT + 7, 1023), traffic.read(0, EXT + 7),
              traffic.write(0, GUARD, 511), traffic.read(0, GUARD)]
    ignored = [traffic.write(2, ID, 5), traffic.read(2, ID),
               traffic.write(3, 0x30, 77), traffic.read(3, 0x30), traffic.read(TOP_NODE, 0x40)]
    tsc = [traffic.read(TOP_NODE, TSC_LO), traffic.read(TOP_NODE, TSC_HI)]
    clean = {node: (traffic.read(node, CRC_ERR), traffic.read(node, OVR)) for node in nodes}
    detection = {node: [traffic.read(node, register) for register in (CTRL, MODES_EDGE)]
                 for node in range(4)}

    # a corrupted byte in a write to each node in turn
    corrupted = []
    for node in nodes:
        address = T_LOW if node < 4 else ACT_COUNT
        index = 3 + node % 4
        corrupted.append(traffic.write(node, address, 0x5A5A, corrupt=(index, 0x10)))
    corrupted.append(traffic.write(1, T_HIGH, 1234, corrupt=(8, 0x01)))

    # the last CRC byte alone complemented: bytes 7 to 9 still match the
    # correct CRC, so only a check of all four bytes against the complement
    # tells this frame from a marked one
    corrupted.append(traffic.write(2, T_LOW, 0x5A5A, corrupt=(10, 0xFF)))

    after_corrupt = {node: traffic.read(node, T_LOW if node < 4 else ACT_COUNT) for node in nodes}
    after_high = traffic.read(1, T_HIGH)

    # a frame that already carries the complement, a short one, a long one
    marked = case.take_tag()
    data = frame_bytes(2, False, T_LOW, 0, marked)
    crc = crc32(data[:7]) ^ 0xFFFFFFFF
    data[7:11] = list(crc.to_bytes(4, "big"))
    case.raw_bytes(traffic.cursor, data)
    traffic.cursor += FRAME_BYTES + traffic.gap
    short = traffic.read(3, T_LOW, length=7)
    long_tag = traffic.read(1, T_LOW)
    case.raw_bytes(traffic.cursor - traffic.gap, [0xAA, 0x55, 0x0F])
    traffic.cursor += 3
    passing = [traffic.read(node, ID) for node in (5, 6, 7)]
    errors = {node: traffic.read(node, CRC_ERR) for node in nodes}

    # frames at exactly four idle cycles, mixed addresses, then one at three
    tight = []
    for first, second in ((3, 1), (1, 3), (TOP_NODE, 0), (0, TOP_NODE), (2, 2)):
        tight.append(traffic.read(first, ID, gap=4))
        tight.append(traffic.read(second, ID))
    overrun = []
    for first, second in ((1, 3), (2, 2), (3, TOP_NODE)):
        overrun.append(traffic.read(first, T_LOW, gap=3))
        overrun.append(traffic.read(second, ID))
    tight.append(traffic.read(1, CRC_ERR, gap=3))
    tight.append(traffic.read(2, ID))
    tight.append(traffic.read(TOP_NODE, T_LOW, gap=3))
    tight.append(traffic.read(1, ID))
    overruns = {node: traffic.read(node, OVR) for node in nodes}

    # counters cleared by writes
    for node in nodes:
        traffic.write(node, CRC_ERR, 0)
        traffic.write(node, OVR, 1)
    final = {node: (traffic.read(node, CRC_ERR), traffic.read(node, OVR)) for node in nodes}

    # the tracker entries of every group read back, two of them whole, and an empty one
    traffic.at_smp(RECORD_START + us(86) + 600)
    probes = {}
    for stream in range(4):
        for index, channel in enumerate(RECORD_CHANNELS[stream]):
            tracked = channel + 115 * (stream // 2)
            traffic.write(TOP_NODE, TRK_SEL, tracked)
            probes[tracked] = [traffic.read(TOP_NODE, TRK_LO)]
            if (stream, index) in ((1, 2), (2, 4)):
                probes[tracked].append(traffic.read(TOP_NODE, TRK_HI))
    selected = traffic.read(TOP_NODE, TRK_SEL)
    traffic.write(TOP_NODE, TRK_SEL, 229)
    empty = [traffic.read(TOP_NODE, TRK_LO), traffic.read(TOP_NODE, TRK_HI), traffic.read(TOP_NODE, TRK_SEL)]

    # TOL written and read back at every node once the pulses are over
    tolerances = {}
    for node in range(4):
        traffic.write(node, TOL, 40 + node)
        tolerances[node] = traffic.read(node, TOL)
    expect(traffic.cursor + 80 < case.ring_cycles, "ring case too short for the tracker reads")

    def check(result, frames):
        for node, tag in enumerate(ids):
            want = TOP_ID if node == TOP_NODE else ID_BASE + node
            expect(read_value(frames, tag) == want, f"node {node}: wrong ID")
        for node in range(4):
            expect(read_value(frames, written[node]) == 210 + node, f"node {node}: T_LOW write lost")
        expect(read_value(frames, written[TOP_NODE]) == 9, "ACT_COUNT write lost")
        expect(read_value(frames, limits[1]) == 736 and read_value(frames, limits[3]) == 287,
               "EXT or GUARD not held at the limit")
        expect(read_value(frames, ignored[1]) == ID_BASE + 2, "ID overwritten")
        expect(read_value(frames, ignored[3]) == 0 and read_value(frames, ignored[4]) == 0,
               "unlisted address reads non-zero")
        expect(read_value(frames, tsc[0]) > 0 and read_value(frames, tsc[1]) == 0, "time stamp not counting")
        for node in nodes:
            expect(read_value(frames, clean[node][0]) == 0, f"node {node}: early CRC error")
        for node in range(4):
            values = [read_value(frames, tag) for tag in detection[node]]
            expect(values == [1, pbl_model.MODES_EDGE_RESET],
                   f"node {node}: CTRL and MODES_EDGE read {values} after reset")
        for tag in corrupted:
            frame = response(frames, tag)
            expect(frame.error and not frame.done and frame.crc_complement,
                   f"corrupted frame {tag} returned as {frame}")
        for node in range(4):
            expect(read_value(frames, after_corrupt[node]) == 210 + node, f"node {node}: written by a bad frame")
        expect(read_value(frames, after_corrupt[TOP_NODE]) == 9, "top written by a bad frame")
        expect(read_value(frames, after_high) == 4000, "T_HIGH written by a bad frame")
        expect(read_value(frames, errors[0]) == len(corrupted) + 1,
               f"node 0 counted {read_value(frames, errors[0])} CRC errors")
        for node in range(1, 5):
            expect(read_value(frames, errors[node]) == 0, f"node {node}: counted a marked frame")
        marked_out = [frame for frame in frames if frame.tag == marked]
        expect(len(marked_out) == 1 and marked_out[0].crc_complement and not marked_out[0].done,
               "frame with the complement CRC changed")
        expect(not [frame for frame in frames if frame.tag == short], "short frame came out")
        read_value(frames, long_tag)
        for tag in passing:
            frame = response(frames, tag)
            expect(frame.crc_good and frame.status == 0, "frame to an absent node changed")
        for tag in tight:
            read_value(frames, tag)
        for index in range(0, len(overrun), 2):
            read_value(frames, overrun[index])
            expect(not [frame for frame in frames if frame.tag == overrun[index + 1]],
                   f"frame {overrun[index + 1]} at three idle cycles not dropped")
        counted = sum(read_value(frames, overruns[node]) for node in nodes)
        expect(counted == len(overrun) // 2, f"{counted} overruns counted")
        for node in nodes:
            expect(read_value(frames, final[node][0]) == 0 and read_value(frames, final[node][1]) == 0,
                   f"node {node}: ring counters not cleared")

        # every read entry is the tracker's last update, and each partition's
        # entries hold all four modes, last written from all four queue positions
        for stream in range(4):
            sent = [r for r in records(result) if r["stream"] == stream]
            modes = set()
            positions = set()
            for channel in RECORD_CHANNELS[stream]:
                tracked = channel + 115 * (stream // 2)
                entry = tracker_entry(result, tracked)
                reads = [read_value(frames, tag) for tag in probes[tracked]]
                expect(reads[0] == entry & 0xFFFFFFFF and reads[1:] in ([], [entry >> 32]),
                       f"tracker channel {tracked}: read {reads}, entry {entry:016x}")
                modes.add(entry & 7)
                positions.add(max(i for i, r in enumerate(sent) if r["channel"] == channel) % 4)
            expect(modes == {0, 1, 2, 3}, f"stream {stream}: modes {sorted(modes)} read back")
            expect(positions == {0, 1, 2, 3}, f"stream {stream}: last records at queue positions "
                                              f"{sorted(positions)}")
        expect(read_value(frames, selected) == RECORD_CHANNELS[3][-1] + 115, "TRK_SEL not read back")
        expect([read_value(frames, tag) for tag in empty] == [0, 0, 229], "empty entry not read as zero")
        for node, tag in tolerances.items():
            expect(read_value(frames, tag) == 40 + node, f"node {node}: TOL write lost")
    return case, check


def sample_ready_edge(end_ps):
    """First ring edge at which a node may decide on a sample-domain access after
    a sample reset released at end_ps: two ring edges after edge R."""
    edge_r = smp_edge_after_ps(end_ps) + 1
    return ring_edge_after_ps(smp_edge_ps(edge_r)) + 2


def decide_edge(host_edge, node):
    """Ring edge at which node decides on a frame sent from host_edge."""
    return host_edge + 12 + 14 * node


def traffic_pulses(case, first, last, step=us(10)):
    """Steady DME traffic: X pairs and singles on both sub-bands."""
    t = first
    index = 0
    while t + SPACING[1] < last:
        channel = (15, 48, 70, 99)[index % 4]
        if index % 3 == 2:
            case.dme((0, 1, 2, 3), t, HIGH, channel)
            t += step
        else:
            case.dme_train((0, 1, 2, 3), t, (12,), (LOW, 0.8 * LOW, 70, 45), channel)
            t += SPACING[1] + step
        index += 1


def sweep_sample_reset(case, traffic, node, start_edge, offsets_ps):
    """Sample reset at each offset from the decision edge of a read and a write. Each read
    finds T_LOW just written away from its reset value, so a read that completes across
    the reset shows whether its data survived it."""
    plan = []
    edge = start_edge
    for write in (False, True):
        for index, offset in enumerate(offsets_ps):
            traffic.at(edge)
            held = None
            if not write:
                held = 500 + index
                traffic.write(node, T_LOW, held, gap=4)
            host = traffic.cursor
            tag = traffic.send(node, T_LOW, write, 300 + index, gap=4)
            decided = decide_edge(host, node)
            start, end = case.reset("smp", ring_edge_ps(decided) + offset)
            released = sample_ready_edge(end)
            follow_host = max(traffic.cursor, released - 12)
            traffic.at(follow_host)
            follow = traffic.read(0, T_LOW, gap=4)
            plan.append(types.SimpleNamespace(tag=tag, write=write, held=held, data=300 + index,
                                              decided=decided, start=start, end=end,
                                              released=released, follow=follow))
            edge = traffic.cursor
    return plan


def scenario_rst_smp(ppl_depth):
    case = Case("rst_smp", 30000, seed=91)
    traffic = Traffic(case)
    traffic_pulses(case, 1800, 28500)
    case.noise()

    # a first reset in mid-traffic, while blanked output is flowing
    mid_ps = smp_edge_ps(9000) + 3000
    first_start, first_end = case.reset("smp", mid_ps)
    first_access = traffic.at(sample_ready_edge(first_end) - 12).read(0, T_LOW)
    top_access = traffic.read(TOP_NODE, ACT_COUNT)

    # every sample cycle of a read and of a write at node 1
    offsets = [-30000 + SMP_PERIOD_PS * step for step in range(29)]
    plan = sweep_sample_reset(case, traffic, 1, traffic.cursor + 64, offsets)
    last_end = max(item.end for item in plan)
    settle = traffic.at(ring_edge_after_ps(last_end) + 30).read(1, T_LOW)
    traffic.at_smp(smp_edge_after_ps(last_end) + LATENCY + 800)
    late = [traffic.read(node, PULSE_CNT) for node in range(4)]

    def check(result, frames):
        expect(smp_edge_after_ps(last_end) + LATENCY + 2000 < case.smp_cycles, "run ends before the refill")
        before = smp_edge_after_ps(first_start)
        expect(valid_at(result, before - 1) and blank_count(result, 0, before - 3000, before) > 0,
               "first reset not in blanked traffic")
        expect(not valid_at(result, before + 1), "chn_valid high inside the reset")
        read_value(frames, first_access)
        read_value(frames, top_access)
        outcomes = set()
        crossed = 0
        for item in plan:
            decided = [e for e in result.select("frame_in", node=1) if e["edge"] == item.decided]
            expect(len(decided) == 1, f"frame {item.tag} not decided at ring edge {item.decided}")
            frame = response(frames, item.tag)
            outcomes.add("done" if frame.done else "not_ready" if frame.not_ready else "lost")
            if frame.done and not item.write:
                expect(frame.data == item.held, f"read {item.tag} across the reset at {item.start} ps "
                                                f"returned {frame.data}, not {item.held}")
                access = [e["edge"] for e in result.select("access", clock="smp", node=1)
                          if not e["write"] and e["data"] == item.data]
                expect(len(access) == 1, f"read {item.tag}: {len(access)} access edges")
                crossed += smp_edge_ps(access[0]) < item.start
            follow = response(frames, item.follow)
            expect(follow.done, f"access after the reset at {item.start} ps answered {follow}")
            first = [e for e in result.select("frame_in", node=0) if e["frame"][0] & 0xF == item.follow >> 5
                     and e["frame"][2] >> 3 == item.follow & 0x1F]
            expect(first and first[0]["edge"] == item.released,
                   f"access {item.follow} not decided at the first allowed ring edge {item.released}")
        expect(outcomes == {"done", "not_ready"}, f"sweep outcomes {outcomes}")
        expect(crossed >= 2, f"{crossed} reads done with the reset asserted after their access edge")
        read_value(frames, settle)
        for tag in late:
            expect(read_value(frames, tag) > 0, "no candidates after the last reset")
        t = smp_edge_after_ps(last_end) + LATENCY + 1000
        expect(valid_at(result, t), "chn_valid low after the refill")
    return case, check


def scenario_rst_ring(ppl_depth):
    case = Case("rst_ring", 20000, seed=101)
    traffic = Traffic(case)
    traffic_pulses(case, 1800, 18000)
    case.noise()
    traffic.write(1, T_LOW, 250)

    # ring reset at each offset from the decision edge of a read and a write
    offsets = [-20000, 5000, 13700, 22400, 31100, 45000, 65000, 85000, 105000, 125000, 165000, 205000]
    plan = []
    edge = ring_edge_after(6000)
    for write in (False, True):
        for index, offset in enumerate(offsets):
            traffic.at(edge)
            host = traffic.cursor
            data = 400 + index + (20 if write else 0)
            tag = traffic.send(1, T_LOW, write, data)
            decided = decide_edge(host, 1)
            start, end = case.reset("ring", ring_edge_ps(decided) + offset, MIN_RESET_PS)
            released = ring_edge_after_ps(end)
            traffic.cursor = released + 2
            follow = traffic.read(1, T_LOW)
            if index == 3:
                case.ts_reset(released + 3, 2)
            plan.append(types.SimpleNamespace(tag=tag, write=write, data=data, start=start, end=end,
                                              decided=decided, released=released, follow=follow))
            edge = released + 2 + 62
    final = traffic.at(edge).read(1, T_LOW)

    def check(result, frames):
        expect(case.first_frame_edge < plan[0].decided, "sweep starts before the ring is up")
        for t in range(smp_edge_after_ps(plan[0].start), smp_edge_after_ps(plan[-1].end)):
            if not valid_at(result, t):
                raise CaseError(f"chn_valid low at {t} during ring resets")
        values = []
        for item in plan:
            expect(not [f for f in frames if f.tag == item.tag], f"frame {item.tag} survived its ring reset")
            values.append(read_value(frames, item.follow))
        written = [item for item in plan if item.write]
        applied = [item for item, value in zip(plan, values) if item.write and value == item.data]
        expect(0 < len(applied) < len(written), f"{len(applied)} of {len(written)} writes applied")
        requests = [e["edge"] for e in result.select("ts_request")]
        wanted = [item.released + 4 for item in plan[3::len(offsets)]]
        expect(requests == wanted, f"time-stamp resets at the fourth ring edge taken at {requests}")
        read_value(frames, final)
    return case, check


def scenario_rst_both(ppl_depth):
    case = Case("rst_both", 24000, seed=111)
    traffic = Traffic(case)
    channel = 30

    # channel 30 active before the reset, so the tracker SRAM holds a count of four
    case.dme_train((0, 1), 1800, (12,), LOW, channel)
    case.dme((0, 1), 4000, LOW, channel)
    case.dme_train((2, 3), 2600, (30,), (70, 60), 80)
    before = traffic.at_smp(5000).read(TOP_NODE, MAP)

    # both resets asserted together in mid-traffic
    together = smp_edge_ps(10000) + 4000
    _, end = case.reset("smp", together)
    case.reset("ring", together)
    traffic.cursor = max(ring_edge_after_ps(end) + 2, sample_ready_edge(end) - 12)
    after_first = [traffic.read(0, T_LOW), traffic.read(TOP_NODE, ACT_COUNT)]
    case.dme(0, 10800, HIGH, channel)
    case.dme_train((0, 1), 12000, (12,), LOW, 31)
    case.dme((0, 1), 15000, LOW, channel)
    map_late = traffic.at_smp(16500).read(TOP_NODE, MAP)

    # overlapping, sample domain first, then ring domain first
    smp_first = smp_edge_ps(21000) + 2500
    case.reset("smp", smp_first, 300000)
    _, ring_end = case.reset("ring", smp_first + 150000, 200000)
    traffic.cursor = ring_edge_after_ps(ring_end) + 2
    after_second = [traffic.read(TOP_NODE, MAP), traffic.read(2, CRC_ERR)]
    ring_first = smp_edge_ps(22200) + 6000
    _, ring_end = case.reset("ring", ring_first, 160000)
    _, smp_end = case.reset("smp", ring_first + 60000, 250000)
    traffic.cursor = max(ring_edge_after_ps(ring_end) + 2, sample_ready_edge(smp_end) - 12)
    after_third = [traffic.read(1, ID), traffic.read(TOP_NODE, TSC_LO)]
    case.noise()

    def check(result, frames):
        expect(read_value(frames, before) & (1 << channel), "channel 30 not active before the reset")
        fresh = [e for e in result.select("tracker", operation="record", channel=channel)
                 if e["edge"] > smp_edge_after_ps(end)]
        expect(fresh and not fresh[0]["was_valid"] and fresh[0]["entry"][1] == 1,
               "first record after the reset did not start a fresh entry")
        expect(blank_at(result, 0, 4000 + LATENCY), "active channel not blanked before the reset")
        expect(not blank_at(result, 0, 15000 + LATENCY), "pulse on a stale active channel blanked")
        expect(blank_at(result, 0, 12000 + LATENCY), "pair after the reset not blanked")
        expect(not read_value(frames, map_late) & (1 << channel), "stale channel in the map")
        for tag in after_first + after_second + after_third:
            read_value(frames, tag)
        expect(read_value(frames, after_first[0]) == 200, "T_LOW not at its reset value")
        t = smp_edge_after_ps(smp_first) + 1
        expect(not valid_at(result, t) and result.exp_smp[t] == 0, "outputs not cleared by the reset")
    return case, check


# PULSE PLACEMENT
def stream_peaks(case, streams):
    """Peaks that the partition model alone finds in the case's samples, by stream. The fit
    does not depend on registers, so this stands in for a whole run while pulses are placed."""
    rows = case.quantized()
    release = case.edge_r
    found = {}
    for stream in streams:
        events = []
        partition = pbl_model.Partition(stream, 8, events)
        partition.release = release
        for edge in range(release + 1, case.smp_cycles):
            values = rows[edge - 1]
            partition.edge(edge, values[2 * stream], values[2 * stream + 1], None, None)
        found[stream] = [event for event in events if event["type"] == "peak"
                         and event["amplitude"] > 150]
    return found


def stream_boxes(case, stream):
    """Mode S box sums and decimated powers that the partition model finds in one stream."""
    rows = case.quantized()
    partition = pbl_model.Partition(stream, 8, [])
    partition.release = case.edge_r
    for edge in range(case.edge_r + 1, case.smp_cycles):
        values = rows[edge - 1]
        partition.edge(edge, values[2 * stream], values[2 * stream + 1], None, None)
    return partition.box, partition.power


def peak_near(peaks, tc, reach=48):
    near = [event for event in peaks if abs(signed16(event["tc"] - tc)) <= reach]
    if len(near) != 1:
        raise CaseError(f"{len(near)} peaks near sample {tc}")
    return near[0]


def place_pulses(build, plan, rounds=80):
    """Move pulses by whole samples until their fitted centres meet the plan.

    Each entry of plan is a dict with the stream and nominal centre, and
    'parity' (the fitted centre's lowest bit), or 'reference' and 'distance'
    (the fitted centre lies exactly distance before that of the reference
    pulse), or neither for a pulse that only serves as a reference.
    The fit bias changes in steps, so some distances can't be met from a given
    reference; the reference then moves by two samples, which keeps its parity.
    Returns the centres and the case built from them."""
    centres = [pulse["centre"] for pulse in plan]
    streams = sorted({pulse["stream"] for pulse in plan})
    seen = [dict() for _ in plan]
    for _ in range(rounds):
        case = build(centres)
        peaks = stream_peaks(case, streams)
        fitted = [peak_near(peaks[pulse["stream"]], centres[index] - case.edge_r)["tc"]
                  for index, pulse in enumerate(plan)]
        moves = {}
        for index, pulse in enumerate(plan):
            if "reference" not in pulse:
                if "parity" in pulse and fitted[index] % 2 != pulse["parity"]:
                    moves[index] = 1
                continue
            reference = pulse["reference"]
            target = (fitted[reference] - pulse["distance"]) & 0xFFFF
            error = signed16(fitted[index] - target)
            if error == 0:
                continue
            tried = seen[index].setdefault(target, {})
            tried[centres[index]] = error
            above = [c for c, e in tried.items() if e > 0]
            below = [c for c, e in tried.items() if e < 0]
            if above and below and min(above) - max(below) == 1:
                moves[reference] = moves.get(reference, 0) or 2
                continue
            # neighbours 600 samples apart pull on each other's fit, so large
            # errors are only partly corrected in one round
            step = -error if abs(error) <= 2 else -round(0.6 * error)
            while centres[index] + step in tried:
                step += 1 if step > 0 else -1
            moves[index] = step
        if not moves:
            return centres, case
        for index, step in moves.items():
            centres[index] += step
    raise CaseError("pulse centres did not settle")


def boundary_pulses(build, plan, rounds=12, scan=12, step=0.0012):
    """Tune the frequency of each planned pulse, in channels from its nominal, so that its
    fitted channel is still the nominal one while a change of one LSB in the lag sum
    moves it. Each entry of plan gives the stream, centre, channel and side (+1 for the
    upper edge of the channel, -1 for the lower). A bisection finds the edge, and a
    short scan about it finds a frequency at which the CORDIC's last steps turn on
    the lag sum's lowest bits. Noise makes the channel flicker near the edge, so the
    scan goes both ways. Returns the offsets."""
    low = [-0.3] * len(plan)
    high = [0.45] * len(plan)
    streams = sorted({pulse["stream"] for pulse in plan})

    def offsets(inside):
        return [pulse["side"] * (0.5 - depth) for pulse, depth in zip(plan, inside)]

    def fitted(inside):
        case = build(offsets(inside))
        peaks = stream_peaks(case, streams)
        return [peak_near(peaks[pulse["stream"]], pulse["centre"] - case.edge_r) for pulse in plan]

    for _ in range(rounds):
        middle = [(a + b) / 2 for a, b in zip(low, high)]
        for index, peak in enumerate(fitted(middle)):
            if peak["channel"] == plan[index]["channel"]:
                high[index] = middle[index]
            else:
                low[index] = middle[index]

    chosen = [None] * len(plan)
    for count in [0] + [sign * size for size in range(1, scan + 1) for sign in (1, -1)]:
        inside = [depth + count * step for depth in high]
        for index, peak in enumerate(fitted(inside)):
            wanted = EDGE_SENSITIVITY[plan[index]["side"]]
            if chosen[index] is None and peak["channel"] == plan[index]["channel"] \
                    and wanted <= lag_sensitivity(peak):
                chosen[index] = inside[index]
        if None not in chosen:
            return offsets(chosen)
    missed = [plan[index]["stream"] for index, depth in enumerate(chosen) if depth is None]
    raise CaseError(f"no channel-edge frequency found for pulses of streams {missed}")


EDGE_SENSITIVITY = {1: {"cr-", "ci+"}, -1: {"cr+", "ci-"}}


def lag_sensitivity(peak):
    """Which one-LSB changes of the lag sum move a peak's channel."""
    cr, ci, channel = peak["cr"], peak["ci"], peak["channel"]
    moved = set()
    for name, changed in (("cr-", (cr - 1, ci)), ("cr+", (cr + 1, ci)),
                          ("ci-", (cr, ci - 1)), ("ci+", (cr, ci + 1))):
        if pbl_model.channel_of(*changed) != channel:
            moved.add(name)
    return moved


def calibrate_dme_y(ppl_depth):
    """Place the tolerance groups and stream 2's pair beyond the TOL limit,
    then shift each stream's last pulse of the four-pulse confirmation to the
    widest fitted spacing that still matches 36 us at the limit, so the case
    sits as near the latency budget's edge as the fit's steps allow."""
    plan = tolerance_plan(DME_Y_BASES)
    centres, _ = place_pulses(lambda moved: scenario_dme_y(ppl_depth, (0, 0), moved)[0], plan)
    beyond, _ = place_pulses(lambda moved: scenario_dme_y(ppl_depth, (0, 0), centres, moved)[0],
                             DME_Y_BEYOND_PLAN)
    best = {0: (-1, 0), 1: (-1, 0)}
    for shift in range(-8, 5):
        case, _ = scenario_dme_y(ppl_depth, (shift, shift), centres, beyond)
        peaks = stream_peaks(case, (0, 1))
        for stream in (0, 1):
            found = [e["tc"] for e in peaks[stream] if e["channel"] == 60 and e["amplitude"] > 200]
            if len(found) < 4:
                continue
            spacing = (found[-1] - found[0]) & 0xFFFF
            if best[stream][0] < spacing <= SPACING[3] + DME_Y_TOL:
                best[stream] = (spacing, shift)
    expect(all(best[stream][0] > 0 for stream in (0, 1)), "four-pulse spacing not found")
    return (best[0][1], best[1][1]), centres, beyond


def ts_fire_edge(ring_edge):
    """Sample edge at which a rise of ring_ts_reset for ring_edge zeroes the time stamp."""
    return smp_edge_after_ps(ring_edge_ps(ring_edge + 1)) + 2


# Channels whose local index has bit 5 set, active on both sub-bands before
# the time-stamp reset: (stream, local channel) of the single pulses that
# make them active, and those that must find them inactive after the flush.
FLUSH_ACTIVE = ((0, 45), (1, 100), (2, 45), (3, 100))
FLUSH_AFTER = ((14000, ((0, 30), (1, 45), (2, 45), (3, 100))),
               (15200, ((0, 100), (1, 30), (2, 100), (3, 45))))
PROBE_CHANNEL = 70


def scenario_tsreset(ppl_depth, aims=None, probe=None):
    case = Case("tsreset", 21500, seed=121)
    traffic = Traffic(case)
    channel = 30

    # every record makes its channel active
    traffic.write(TOP_NODE, ACT_COUNT, 1)

    # active channels, then a burst of three-pulse confirmations on every
    # stream, without the 6 us gap that the preamble test would take for Mode S
    case.dme_train((0, 1), 1800, (12,), LOW, channel)
    for stream, local in FLUSH_ACTIVE:
        case.dme(stream, 4300, HIGH, local)
    case.dme((0, 1), 5500, LOW, channel)
    burst = 7000
    for t in (0, us(24), us(36)):
        case.dme((0, 1), burst + t, LOW, 20)
        case.dme((2, 3), burst + t, LOW, 60)

    # low single pulses after the flush, none of them paired
    for t, pulses in FLUSH_AFTER:
        for stream, local in pulses:
            case.dme(stream, t, LOW, local)

    # a record for the probes after the last reset
    case.dme(0, 17000, HIGH, PROBE_CHANNEL)
    case.noise()

    stamps = [traffic.at_smp(6000).read(TOP_NODE, TSC_LO), traffic.read(TOP_NODE, TSC_HI)]
    maps = [traffic.read(TOP_NODE, MAP + word) for word in (0, 1, 3, 5, 6)]
    if aims is not None:
        ring = min(r for r in range(case.ring_cycles) if ts_fire_edge(r) in aims)
        case.ts_reset(ring, 4)
    after = [traffic.at_smp(13000).read(TOP_NODE, TSC_LO), traffic.read(TOP_NODE, TSC_HI),
             traffic.read(TOP_NODE, MAP)]
    drops = [traffic.read(TOP_NODE, REC_DROP + k) for k in range(4)]

    # a second rise during each phase of a handshake, and one after it
    groups = []
    for index, second in enumerate((2, 3, 4, 8)):
        first = ring_edge_after(16000) + 20 * index
        case.ts_reset(first, 1)
        case.ts_reset(first + second, 2)
        groups.append(first)
    late = traffic.at(groups[-1] + 20).read(TOP_NODE, TSC_LO)

    # a probe of a live entry, then one abandoned by a time-stamp reset and
    # taken again after the flush, when the entry is empty
    traffic.at_smp(17600)
    traffic.write(TOP_NODE, TRK_SEL, PROBE_CHANNEL)
    live = traffic.read(TOP_NODE, TRK_LO)
    probe_at, probe_reset = probe if probe is not None else (traffic.cursor + 20, None)
    case.probe_at = traffic.at(probe_at).cursor
    traffic.write(TOP_NODE, TRK_SEL, PROBE_CHANNEL, gap=4)
    held = traffic.read(TOP_NODE, TRK_SEL)
    if probe_reset is not None:
        case.ts_reset(probe_reset, 4)
    retaken = [traffic.read(TOP_NODE, TRK_LO), traffic.read(TOP_NODE, TRK_SEL)]
    expect(traffic.cursor + 80 < case.ring_cycles, "tsreset case too short for the probes")

    def check(result, frames):
        fired = result.select("ts_reset")
        expect(len(fired) == 3 + len(groups), f"{len(fired)} time-stamp resets taken")
        expect(result.select("ts_ignored"), "no rise ignored during a handshake")
        abandoned = result.select("tracker_abandon")
        expect(len(abandoned) == 1, "no tracker operation abandoned")
        expect(sum(read_value(frames, tag) for tag in drops) == 1, "abandoned record not counted")
        expect(read_value(frames, stamps[0]) > 5000, "time stamp not counting")
        expect(read_value(frames, after[0]) < 2000, "time stamp not zeroed")
        expect(not read_value(frames, after[2]) & (1 << channel), "map not cleared")
        expect(blank_at(result, 0, 5500 + LATENCY), "active channel not blanked before the reset")
        expect(len(result.select("tracker", operation="record")) >= 12, "burst not tracked")
        read_value(frames, late)

        # channels with index bit 5 set were active on both sub-bands, and no
        # pulse on them is blanked after the flush
        words = [read_value(frames, tag) for tag in maps]
        for stream, local in FLUSH_ACTIVE:
            tracked = local + 115 * (stream // 2)
            word = words[(0, 1, 3, 5, 6).index(tracked // 32)]
            expect(local & 32 and word >> (tracked % 32) & 1, f"channel {tracked} not active before the reset")
        flush = fired[0]["edge"]
        for t, pulses in FLUSH_AFTER:
            for stream, local in pulses:
                found = [e for e in result.select("candidate", stream=stream) if e["channel"] == local
                         and abs(e["tc"] - (t - case.edge_r)) < 48]
                expect(len(found) == 1 and found[0]["outcome"] == "pending" and found[0]["edge"] > flush + 130,
                       f"stream {stream}: pulse on channel {local} at {t} not left pending after the flush")
                for stream_out in (stream, stream ^ 1):
                    expect(not blank_at(result, stream_out, t + LATENCY),
                           f"stream {stream_out}: pulse on channel {local} at {t} blanked after the flush")

        # the probes
        expect(read_value(frames, live) == tracker_entry(result, PROBE_CHANNEL) & 0xFFFFFFFF != 0,
               "live entry not read")
        abandoned = result.select("probe_abandon")
        expect(len(abandoned) == 1 and abandoned[0]["channel"] == PROBE_CHANNEL, "no probe abandoned")
        expect(read_value(frames, held) == 0x100 | PROBE_CHANNEL, "pending bit not held over the flush")
        expect([read_value(frames, tag) for tag in retaken] == [0, PROBE_CHANNEL],
               "abandoned probe not taken again on the emptied entry")
    return case, check


def calibrate_tsreset(ppl_depth):
    """Sample edges inside the record burst at which a tracker operation is in
    progress, then a probe write and a time-stamp rise that meet inside the probe."""
    case, _ = scenario_tsreset(ppl_depth)
    result = pbl_model.simulate(case.model_case(), ppl_depth)
    busy = [e["edge"] for e in result.select("tracker", operation="record") if e["edge"] > 10000]
    expect(len(busy) >= 10, "record burst not found")
    middle = busy[len(busy) // 4:]
    aims = {edge - 1 for edge in middle} | set(middle)

    first = case.probe_at
    for probe_at in range(first, first + 12):
        case, _ = scenario_tsreset(ppl_depth, aims, (probe_at, None))
        result = pbl_model.simulate(case.model_case(), ppl_depth)
        starts = [e["edge"] - 2 for e in result.select("probe")]
        expect(len(starts) == 2, "probes not found")
        for ring in range(probe_at, probe_at + 120):
            if ts_fire_edge(ring) - starts[1] in (1, 2):
                return aims, (probe_at, ring)
    raise CaseError("no time-stamp rise meets the probe")


SCENARIOS = {
    "workload": scenario_workload,
    "dme_x": scenario_dme_x,
    "dme_y": scenario_dme_y,
    "modes": scenario_modes,
    "active": scenario_active,
    "exchange": scenario_exchange,
    "overflow": scenario_overflow,
    "ring": scenario_ring,
    "rst_smp": scenario_rst_smp,
    "rst_ring": scenario_rst_ring,
    "rst_both": scenario_rst_both,
    "tsreset": scenario_tsreset,
}

README = """The case folders here are the testbench's cases. Each holds stimulus built
by a generator and the expected outputs that the reference model in model/
gives for it. Rebuild them from the project's root with

    python3 tests/cases/gen_cases.py     # workload, dme_x, dme_y, modes, active, exchange,
                                         # overflow, ring, rst_smp, rst_ring, rst_both, tsreset
    python3 tests/cases/gen_fields.py    # fields
    python3 tests/cases/gen_map.py       # map_even_low, map_even_high, map_odd_low, map_odd_high
    python3 tests/cases/gen_preamble.py  # pairs, edges, sides

gen_cases.py takes --case NAME for a few of its cases, and writes this file.
The testbench tb/pbl_tb.sv reads tests/cases/vectors/NAME/ for each NAME of its
+test=NAME[+NAME...] plusarg. PPL_DEPTH is read from the parameter's default in
rtl/pbl_stream.sv, which was {depth} when these were written.
"""


def write_bad_case(folder, ppl_depth):
    """A short case with two planted errors in its expected outputs, which the
    testbench must reject: one blank flag and one ring_out bit."""
    case = Case("bench_bad", 6400, seed=5)
    traffic = Traffic(case)
    case.dme_train((0, 1), 300, (12,), HIGH, 40)
    case.noise()
    traffic.read(TOP_NODE, ID)
    model_case = case.model_case()
    result = pbl_model.simulate(model_case, ppl_depth)
    blanked = [t for t in range(case.smp_cycles) if blank_at(result, 0, t)]
    sent = [r for r, word in enumerate(result.exp_ring) if word & 0x100]
    expect(blanked and sent, "bad case has no blank flag or no frame to corrupt")
    result.exp_smp[blanked[0]] ^= 1 << 64
    result.exp_ring[sent[0]] ^= 1
    model_case.meta = {}
    vectors.write_case(str(folder), model_case, result)
    return blanked[0], sent[0]


def build(name, ppl_depth):
    if name == "dme_x":
        return scenario_dme_x(ppl_depth, *calibrate_dme_x(ppl_depth))
    if name == "dme_y":
        return scenario_dme_y(ppl_depth, *calibrate_dme_y(ppl_depth))
    if name == "modes":
        return scenario_modes(ppl_depth, *calibrate_modes(ppl_depth))
    if name == "tsreset":
        return scenario_tsreset(ppl_depth, *calibrate_tsreset(ppl_depth))
    return SCENARIOS[name](ppl_depth)


def generate(name, ppl_depth, out):
    case, check = build(name, ppl_depth)
    model_case = case.model_case()
    result = pbl_model.simulate(model_case, ppl_depth)
    quiet_config_writes(result)
    check(result, decode_ring(result.exp_ring))
    model_case.meta = dict(case.meta)
    vectors.write_case(str(out / name), model_case, result)
    return case, result


def main():
    parser = argparse.ArgumentParser(description="Build the testbench cases and their expected vectors.")
    parser.add_argument("--case", action="append", choices=sorted(SCENARIOS),
                        help="case to build (default: all)")
    parser.add_argument("--stream-rtl", type=Path, default=STREAM_RTL,
                        help="RTL file that sets PPL_DEPTH (default rtl/pbl_stream.sv)")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases" / "vectors")
    parser.add_argument("--bad", action="store_true",
                        help="write the planted-error case tests/cases/bench_bad instead")
    args = parser.parse_args()
    try:
        args.ppl_depth = rtl_ppl_depth(args.stream_rtl)
    except DepthError as error:
        print(f"FAILED: {error}")
        return 1
    print(f"PPL_DEPTH {args.ppl_depth} from {args.stream_rtl}")

    if args.bad:
        smp, ring = write_bad_case(ROOT / "tests" / "cases" / "bench_bad", args.ppl_depth)
        print(f"bench_bad: planted errors at sample cycle {smp} and ring cycle {ring}")
        return 0

    names = args.case or list(SCENARIOS)
    failed = []
    for name in names:
        try:
            case, result = generate(name, args.ppl_depth, args.out)
        except CaseError as error:
            print(f"{name}: FAILED: {error}")
            failed.append(name)
            continue
        frames = len(decode_ring(result.exp_ring))
        print(f"{name}: {case.smp_cycles} sample cycles, {case.ring_cycles} ring cycles, "
              f"{len(confirmations(result))} confirmations, {frames} frames out")
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "README.txt").write_text(README.format(depth=args.ppl_depth))
    if failed:
        print("cases that missed their purpose: " + ", ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
