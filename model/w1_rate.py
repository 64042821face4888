#!/usr/bin/env python3
import argparse
import bisect
import math
import sys
import tomllib
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import gen_cases  # noqa: E402
import pbl_model  # noqa: E402

SAMPLE_RATE = 115e6
DME_SIGMA = gen_cases.DME_SIGMA
PULSE_REACH = int(4.5 * DME_SIGMA)
PAIR_SPACINGS_US = (12.0, 30.0, 36.0)
PREAMBLE_SPAN = 512
PAIR_BEFORE = 1100
PAIR_AFTER = 300
CHUNK = 1 << 16

LOAD_KEYS = {
    "stations": int,
    "pairs_per_second": (int, float),
    "spacing_us": list,
    "amplitude_lsb": list,
    "noise_lsb": (int, float),
    "seconds": (int, float),
}


class LoadError(Exception):
    pass


# LOAD FILE

def read_loads(path):
    try:
        with open(path, "rb") as handle:
            tables = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise LoadError(f"{path}: {error}") from None
    if not tables:
        raise LoadError(f"{path}: no load defined")
    return {name: check_load(path, name, table) for name, table in tables.items()}


def check_load(path, name, table):
    where = f"{path} [{name}]"
    if not isinstance(table, dict):
        raise LoadError(f"{where}: not a table")
    unknown = sorted(set(table) - set(LOAD_KEYS))
    missing = sorted(set(LOAD_KEYS) - set(table))
    if unknown or missing:
        raise LoadError(f"{where}: unknown keys {unknown}, missing keys {missing}")
    for key, kind in LOAD_KEYS.items():
        if isinstance(table[key], bool) or not isinstance(table[key], kind):
            raise LoadError(f"{where}: {key} = {table[key]!r} has the wrong type")

    if not 1 <= table["stations"] <= 115:
        raise LoadError(f"{where}: stations must be 1 to 115, one channel each")
    if not 0 < table["pairs_per_second"] <= 1e5:
        raise LoadError(f"{where}: pairs_per_second must lie above 0 and at most 100000")
    spacings = table["spacing_us"]
    if not spacings or any(value not in PAIR_SPACINGS_US for value in spacings):
        raise LoadError(f"{where}: spacing_us must list values from {PAIR_SPACINGS_US}")
    amplitude = table["amplitude_lsb"]
    if len(amplitude) != 2 or not all(isinstance(value, (int, float)) for value in amplitude) \
            or not 1 <= amplitude[0] <= amplitude[1] <= 127:
        raise LoadError(f"{where}: amplitude_lsb must be [low, high] with 1 <= low <= high <= 127")
    if not 0 <= table["noise_lsb"] <= 16:
        raise LoadError(f"{where}: noise_lsb must be 0 to 16")
    if not 0.001 <= table["seconds"] <= 10:
        raise LoadError(f"{where}: seconds must be 0.001 to 10")
    return dict(table)


# STIMULUS

def make_stations(load, generator):
    channels = generator.choice(pbl_model.CHANNELS_PER_SUBBAND, load["stations"], replace=False)
    low, high = load["amplitude_lsb"]
    stations = []
    for channel in channels:
        amplitude = math.exp(generator.uniform(math.log(low), math.log(high)))
        spacing = load["spacing_us"][generator.integers(len(load["spacing_us"]))]
        stations.append({"channel": int(channel), "amplitude": amplitude, "spacing": spacing})
    return stations


def make_pulses(load, stations, samples, generator):
    pulses = []
    mean_gap = SAMPLE_RATE / load["pairs_per_second"]
    for station in stations:
        spacing = round(station["spacing"] * 1e-6 * SAMPLE_RATE)
        time = generator.exponential(mean_gap)
        while time < samples:
            for centre in (int(time), int(time) + spacing):
                if centre < samples:
                    pulses.append((centre, station["amplitude"], station["channel"]))
            time += generator.exponential(mean_gap)
    pulses.sort()
    return pulses


def stream_chunks(load, pulses, samples, generator):
    offsets = numpy.arange(-PULSE_REACH, PULSE_REACH + 1)
    envelope = numpy.exp(-offsets * offsets / (2.0 * DME_SIGMA * DME_SIGMA))
    phases = generator.uniform(0.0, 2.0 * math.pi, len(pulses))
    first_pulse = 0
    for start in range(0, samples, CHUNK):
        stop = min(samples, start + CHUNK)
        signal = numpy.zeros(stop - start, dtype=numpy.complex128)
        if load["noise_lsb"] > 0:
            signal.real = generator.normal(0.0, load["noise_lsb"], stop - start)
            signal.imag = generator.normal(0.0, load["noise_lsb"], stop - start)

        while first_pulse < len(pulses) and pulses[first_pulse][0] + PULSE_REACH < start:
            first_pulse += 1
        index = first_pulse
        while index < len(pulses) and pulses[index][0] - PULSE_REACH < stop:
            centre, amplitude, channel = pulses[index]
            low = max(start, centre - PULSE_REACH)
            high = min(stop, centre + PULSE_REACH + 1)
            if low < high:
                times = numpy.arange(low, high)
                step = 2.0 * math.pi * (channel - 57) / 115.0
                shape = envelope[low - centre + PULSE_REACH:high - centre + PULSE_REACH]
                signal[low - start:high - start] += \
                    amplitude * shape * numpy.exp(1j * (phases[index] + step * times))
            index += 1

        i = numpy.clip(numpy.rint(signal.real), -127, 127).astype(numpy.int64)
        q = numpy.clip(numpy.rint(signal.imag), -127, 127).astype(numpy.int64)
        yield i.tolist(), q.tolist()


# MODEL RUN

def unwrap(value, reference):
    offset = (value - reference) & pbl_model.MASK16
    return reference + (offset - 0x10000 if offset >= 0x8000 else offset)


def run_partition(chunks, samples, depth, rule="edge"):
    events = []
    partition = pbl_model.Partition(0, depth, events, rule)
    partition.release = 0
    detections = []
    dme_windows = []
    blanked = 0

    # Sample n enters at edge n + 1. Zeros follow the last sample so that every
    # sample is judged, at edge n + 5644.
    quiet = [0] * CHUNK
    last_edge = samples + pbl_model.JUDGE_OFFSET
    edge = 1
    while edge <= last_edge:
        i, q = next(chunks, (quiet, quiet))
        for i_value, q_value in zip(i, q):
            if edge > last_edge:
                break
            partition.edge(edge, i_value, q_value, None, None)
            if edge >= pbl_model.JUDGE_OFFSET:
                blanked += partition.judged
            edge += 1

        modes_edges = set()
        for event in events:
            if event["type"] == "modes":
                modes_edges.add(event["edge"])
                detections.append(event["k"])
        for event in events:
            if event["type"] == "window" and event["edge"] not in modes_edges:
                judged = event["edge"] - pbl_model.JUDGE_OFFSET
                start, end = event["window"]
                dme_windows.append((unwrap(start, judged), unwrap(end, judged)))
        events.clear()
    return detections, dme_windows, blanked, partition


def coverage(intervals, samples):
    mask = numpy.zeros(samples, dtype=bool)
    for start, end in intervals:
        mask[max(0, start):max(0, min(samples, end + 1))] = True
    return mask


def nearest_pair(pulses, centres, detection):
    # The pair is the one whose spacing lies nearest the preamble's 4.45 us.
    box_end = 16 * detection + 16
    low = bisect.bisect_left(centres, box_end - PAIR_BEFORE)
    high = bisect.bisect_right(centres, box_end + PAIR_AFTER)
    near = pulses[low:high]
    best = None
    for index, earlier in enumerate(near):
        for later in near[index + 1:]:
            error = abs(later[0] - earlier[0] - PREAMBLE_SPAN)
            if best is None or error < best[0]:
                best = (error, earlier, later)
    return None if best is None else best[1:]


# REPORT

def percentiles(values, points=(0, 50, 100)):
    if not values:
        return "none"
    return " / ".join(f"{numpy.percentile(values, point):.1f}" for point in points)


def edge_margins(boxes, t_modes):
    """Smallest E/P of the edge term over every position k where P > T_MODES,
    and where P > 2 Q holds as well."""
    box = numpy.asarray(boxes, dtype=numpy.int64)
    k = numpy.arange(40, len(box) - 5)
    score = numpy.minimum.reduce([box[k], box[k - 7], box[k - 25], box[k - 32]])
    gap = numpy.maximum(box[k - 14], box[k - 20])
    edge = numpy.minimum(box[k - 37], box[k + 5])
    over = score > t_modes
    both = over & (score > 2 * gap)
    ratio = edge / numpy.maximum(score, 1)
    return [(float(ratio[mask].min()), int(k[mask][ratio[mask].argmin()])) if mask.any() else None
            for mask in (over, both)]


def measure(name, load, seed, depth, rule):
    generator = numpy.random.default_rng(seed)
    samples = int(round(load["seconds"] * SAMPLE_RATE))
    stations = make_stations(load, generator)
    pulses = make_pulses(load, stations, samples, generator)
    chunks = stream_chunks(load, pulses, samples, generator)
    detections, dme_windows, blanked, partition = run_partition(chunks, samples, depth, rule)
    guard = partition.guard

    modes_windows = [(16 * (k - 35) - guard, 16 * (k - 35) + pbl_model.MODES_LENGTH + guard)
                     for k in detections]
    modes_mask = coverage(modes_windows, samples)
    dme_mask = coverage(dme_windows, samples)

    centres = [pulse[0] for pulse in pulses]
    pairs = [pair for pair in (nearest_pair(pulses, centres, k) for k in detections) if pair]
    spacings = [(later[0] - earlier[0]) / SAMPLE_RATE * 1e6 for earlier, later in pairs]
    weaker = [min(earlier[1], later[1]) for earlier, later in pairs]
    same_channel = sum(earlier[2] == later[2] for earlier, later in pairs)

    seconds = samples / SAMPLE_RATE
    low, high = load["amplitude_lsb"]
    spacing_list = "/".join(f"{value:g}" for value in load["spacing_us"])
    print(f"load {name}: {load['stations']} stations, {load['pairs_per_second']:g} pairs/s each, "
          f"spacing {spacing_list} us, amplitude {low:g} to {high:g} LSB log-uniform, "
          f"noise {load['noise_lsb']:g} LSB, {seconds:g} s, seed {seed}, PPL_DEPTH {depth}, "
          f"Mode S rule {rule}")
    for station in stations:
        print(f"  station  channel {station['channel']:3d}  amplitude {station['amplitude']:5.1f} LSB  "
              f"spacing {station['spacing']:g} us")
    print(f"  pulses                             {len(pulses)}")
    print(f"  Mode S windows, no Mode S sent     {len(detections)} ({len(detections) / seconds:.1f} per s)")
    print(f"  with two pulses near               {len(pairs)}, {same_channel} of them on one channel")
    print(f"  their spacing, min/median/max      {percentiles(spacings)} us")
    print(f"  weaker pulse, min/median/max       {percentiles(weaker)} LSB")
    print(f"  samples in those windows           {modes_mask.mean() * 100:.3f}%")
    print(f"  of them in no DME window           {(modes_mask & ~dme_mask).mean() * 100:.3f}%")
    print(f"  samples in DME windows             {dme_mask.mean() * 100:.3f}%")
    print(f"  samples blanked at the output      {blanked / samples * 100:.3f}%")
    for label, margin in zip(("P > T_MODES", "P > T_MODES and P > 2 Q"),
                             edge_margins(partition.box, partition.t_modes)):
        text = "no such position" if margin is None else f"{margin[0]:.4f} at k = {margin[1]}"
        print(f"  smallest E/P where {label:24s} {text}")


def main():
    parser = argparse.ArgumentParser(
        description="Count the Mode S windows that DME pulses alone open in one stream of the model.")
    parser.add_argument("loads", help="TOML file with one table per load")
    parser.add_argument("names", nargs="*", help="loads to run (all when none is given)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rule", choices=pbl_model.MODES_RULES, default="edge",
                        help="Mode S preamble test (default: the edge rule of the RTL)")
    arguments = parser.parse_args()

    try:
        loads = read_loads(arguments.loads)
        depth = gen_cases.rtl_ppl_depth()
    except (LoadError, gen_cases.DepthError) as error:
        print(f"w1_rate: {error}", file=sys.stderr)
        return 2
    names = arguments.names or list(loads)
    unknown = [name for name in names if name not in loads]
    if unknown:
        print(f"w1_rate: {arguments.loads} has no load {', '.join(unknown)}", file=sys.stderr)
        return 2

    for name in names:
        measure(name, loads[name], arguments.seed, depth, arguments.rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
