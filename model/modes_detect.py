#!/usr/bin/env python3
import argparse
import itertools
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
import w1_rate  # noqa: E402

SAMPLE_RATE = w1_rate.SAMPLE_RATE
PER_US = SAMPLE_RATE / 1e6
CHUNK = w1_rate.CHUNK

# MODE S AND MODE A/C REPLIES
PREAMBLE_US = (0.0, 1.0, 3.5, 4.5)
DATA_START_US = 8.0
WIDTH_US = (0.45, 0.55)
RISE_US = (0.05, 0.1)
DECAY_US = (0.05, 0.2)
POSITION_US = 0.05
MODEAC_FRAME_US = 20.3
MODEAC_CODE_US = 1.45
MODEAC_WIDTH_US = (0.35, 0.55)
CARRIER = 0.45                  # largest carrier offset, as a fraction of the sample rate
MATCH = 4                       # decimated samples between a detection and the nominal k

ALONE_KEYS = {"amplitude_lsb": list, "spacing_us": (int, float), "noise_lsb": (int, float)}
TRAFFIC_KEYS = {"dme": str, "amplitude_lsb": list, "spacing_us": (int, float),
                "modeac_per_second": (int, float), "modes_per_second": (int, float),
                "fruit_amplitude_lsb": list}


class LoadError(Exception):
    pass


# LOAD FILE

def read_loads(path, dme_path):
    try:
        with open(path, "rb") as handle:
            tables = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise LoadError(f"{path}: {error}") from None
    dme_loads = w1_rate.read_loads(dme_path)
    loads = {}
    for name, table in tables.items():
        where = f"{path} [{name}]"
        if not isinstance(table, dict):
            raise LoadError(f"{where}: not a table")
        keys = TRAFFIC_KEYS if "dme" in table else ALONE_KEYS
        unknown = sorted(set(table) - set(keys))
        missing = sorted(set(keys) - set(table))
        if unknown or missing:
            raise LoadError(f"{where}: unknown keys {unknown}, missing keys {missing}")
        for key, kind in keys.items():
            if isinstance(table[key], bool) or not isinstance(table[key], kind):
                raise LoadError(f"{where}: {key} = {table[key]!r} has the wrong type")
        amplitudes = table["amplitude_lsb"]
        if not amplitudes or not all(isinstance(value, (int, float)) and 1 <= value <= 127
                                     for value in amplitudes):
            raise LoadError(f"{where}: amplitude_lsb must list values from 1 to 127")
        if not 130 <= table["spacing_us"] <= 2000:
            raise LoadError(f"{where}: spacing_us must be 130 to 2000, beyond one hold-off")
        if "dme" in table:
            if table["dme"] not in dme_loads:
                raise LoadError(f"{where}: {dme_path} has no load {table['dme']}")
            low, high = table["fruit_amplitude_lsb"] if len(table["fruit_amplitude_lsb"]) == 2 else (0, 0)
            if not 1 <= low <= high <= 127:
                raise LoadError(f"{where}: fruit_amplitude_lsb must be [low, high] within 1 to 127")
            for key in ("modeac_per_second", "modes_per_second"):
                if not 0 <= table[key] <= 1e5:
                    raise LoadError(f"{where}: {key} must be 0 to 100000")
            table = dict(table, dme_load=dme_loads[table["dme"]])
        elif not 0 <= table["noise_lsb"] <= 16:
            raise LoadError(f"{where}: noise_lsb must be 0 to 16")
        loads[name] = dict(table)
    if not loads:
        raise LoadError(f"{path}: no load defined")
    return loads


# SIGNALS

class Emitter:
    """Pulses of one reply or DME pulse, added to the stream chunk by chunk."""

    def __init__(self, start, amplitude, leads, width, rise, decay, generator, gaussian=False, channel=None):
        self.start = start
        self.amplitude = amplitude
        self.leads = numpy.asarray(leads)
        self.width = width
        self.rise = rise
        self.decay = decay
        self.gaussian = gaussian
        if channel is None:
            self.step = 2.0 * math.pi * generator.uniform(-CARRIER, CARRIER)
        else:
            self.step = 2.0 * math.pi * (channel - 57) / pbl_model.CHANNELS_PER_SUBBAND
        self.phase = generator.uniform(0.0, 2.0 * math.pi)
        if gaussian:
            self.first = int(start) - w1_rate.PULSE_REACH
            self.last = int(start) + w1_rate.PULSE_REACH + 1
        else:
            self.first = int(math.floor(start + (self.leads.min() - rise) * PER_US)) - 1
            self.last = int(math.ceil(start + (self.leads.max() + width + decay) * PER_US)) + 2

    def envelope(self, times):
        if self.gaussian:
            offset = times - self.start
            return numpy.exp(-offset * offset / (2.0 * w1_rate.DME_SIGMA ** 2))
        micro = (times - self.start) / PER_US
        level = numpy.zeros(len(times))
        ramp_up = self.rise / 0.8
        ramp_down = self.decay / 0.8
        for lead in self.leads:
            if lead + self.width + ramp_down < micro[0] or lead - ramp_up > micro[-1]:
                continue
            up = numpy.clip((micro - lead + ramp_up / 2) / ramp_up, 0.0, 1.0)
            down = numpy.clip((lead + self.width + ramp_down / 2 - micro) / ramp_down, 0.0, 1.0)
            level = numpy.maximum(level, numpy.minimum(up, down))
        return level

    def add(self, signal, base):
        low = max(base, self.first)
        high = min(base + len(signal), self.last)
        if low >= high:
            return
        times = numpy.arange(low, high, dtype=numpy.float64)
        carrier = numpy.exp(1j * (self.phase + self.step * (times - self.start)))
        signal[low - base:high - base] += self.amplitude * self.envelope(times) * carrier


def modes_reply(start, amplitude, generator, bits, width=None, rise=None, decay=None, shift=None):
    """Preamble and pulse-position data. shift moves the first two pulses early and the
    last two late by the same amount, the worst change of their spacing."""
    width = generator.uniform(*WIDTH_US) if width is None else width
    rise = generator.uniform(*RISE_US) if rise is None else rise
    decay = generator.uniform(*DECAY_US) if decay is None else decay
    if shift is None:
        preamble = numpy.array(PREAMBLE_US) + generator.uniform(-POSITION_US, POSITION_US, 4)
    else:
        preamble = numpy.array(PREAMBLE_US) + numpy.array((-shift, -shift, shift, shift))
    data = generator.integers(0, 2, bits)
    leads = [DATA_START_US + bit + (0.0 if value else 0.5) for bit, value in enumerate(data)]
    leads = numpy.array(leads) + generator.uniform(-POSITION_US, POSITION_US, bits)
    return Emitter(start, amplitude, numpy.concatenate((preamble, leads)), width, rise, decay, generator)


def modeac_reply(start, amplitude, generator):
    code = generator.integers(0, 2, 12)
    slots = [slot for slot in range(1, 14) if slot != 7]
    leads = [0.0, MODEAC_FRAME_US] + [MODEAC_CODE_US * slot for slot, bit in zip(slots, code) if bit]
    leads = numpy.array(leads) + generator.uniform(-0.1, 0.1, len(leads))
    return Emitter(start, amplitude, leads, generator.uniform(*MODEAC_WIDTH_US), 0.075, 0.15, generator)


def log_uniform(generator, bounds):
    return math.exp(generator.uniform(math.log(bounds[0]), math.log(bounds[1])))


def alone_stream(load, seed):
    """Every tolerance corner at every decimation phase, for each amplitude, in noise."""
    generator = numpy.random.default_rng(seed)
    step = load["spacing_us"] * PER_US
    corners = list(itertools.product((56, 112), WIDTH_US, RISE_US, DECAY_US,
                                     (-POSITION_US, 0.0, POSITION_US), range(16)))
    emitters = []
    nominal = []
    for amplitude in load["amplitude_lsb"]:
        for bits, width, rise, decay, shift, phase in corners:
            start = 1000 + len(emitters) * step
            start = 16 * math.floor(start / 16) + phase + generator.uniform(0.0, 1.0)
            emitters.append(modes_reply(start, amplitude, generator, bits, width, rise, decay, shift))
            nominal.append((start, amplitude))
    samples = int(emitters[-1].last + 2000)
    return emitters, nominal, samples, load["noise_lsb"], generator


def traffic_stream(load, seed):
    """A DME load of w1_rate with fruit and replies to be found, spaced beyond one hold-off."""
    dme = load["dme_load"]
    generator = numpy.random.default_rng(seed)
    samples = int(round(dme["seconds"] * SAMPLE_RATE))
    stations = w1_rate.make_stations(dme, generator)
    emitters = [Emitter(centre, amplitude, (0.0,), 0.0, 0.0, 0.0, generator, gaussian=True, channel=channel)
                for centre, amplitude, channel in w1_rate.make_pulses(dme, stations, samples, generator)]
    fruit = numpy.random.default_rng(seed + 1000)
    for _ in range(fruit.poisson(load["modeac_per_second"] * dme["seconds"])):
        emitters.append(modeac_reply(fruit.uniform(0, samples), log_uniform(fruit, load["fruit_amplitude_lsb"]),
                                     fruit))
    for _ in range(fruit.poisson(load["modes_per_second"] * dme["seconds"])):
        emitters.append(modes_reply(fruit.uniform(0, samples), log_uniform(fruit, load["fruit_amplitude_lsb"]),
                                    fruit, int(fruit.choice((56, 112)))))
    step = load["spacing_us"] * PER_US
    count = int((samples - 20000) // step)
    amplitudes = load["amplitude_lsb"]
    order = fruit.permutation(numpy.arange(count) % len(amplitudes))
    nominal = []
    for index in range(count):
        start = 1000 + index * step + fruit.uniform(0.0, 16.0)
        amplitude = amplitudes[order[index]]
        emitters.append(modes_reply(start, amplitude, fruit, int(fruit.choice((56, 112)))))
        nominal.append((start, amplitude))
    return emitters, nominal, samples, dme["noise_lsb"], fruit


def chunks(emitters, samples, noise, generator):
    emitters = sorted(emitters, key=lambda emitter: emitter.first)
    active = []
    following = 0
    for base in range(0, samples, CHUNK):
        stop = min(samples, base + CHUNK)
        signal = numpy.zeros(stop - base, dtype=numpy.complex128)
        if noise > 0:
            signal.real = generator.normal(0.0, noise, stop - base)
            signal.imag = generator.normal(0.0, noise, stop - base)
        while following < len(emitters) and emitters[following].first < stop:
            active.append(emitters[following])
            following += 1
        active = [emitter for emitter in active if emitter.last > base]
        for emitter in active:
            emitter.add(signal, base)
        i = numpy.clip(numpy.rint(signal.real), -127, 127).astype(numpy.int64)
        q = numpy.clip(numpy.rint(signal.imag), -127, 127).astype(numpy.int64)
        yield i.tolist(), q.tolist()


# MODEL RUN

def detect(kind, load, seed, rule, depth):
    make = traffic_stream if kind == "traffic" else alone_stream
    emitters, nominal, samples, noise, generator = make(load, seed)
    detections, _, _, partition = w1_rate.run_partition(chunks(emitters, samples, noise, generator),
                                                        samples, depth, rule)
    detections = numpy.sort(numpy.array(detections, dtype=numpy.int64))
    box = partition.box
    found = {}
    worst = {}
    for start, amplitude in nominal:
        k = int((start + PREAMBLE_US[-1] * PER_US + 0.5 * PER_US) // 16)
        index = numpy.searchsorted(detections, k - MATCH)
        hit = index < len(detections) and detections[index] <= k + MATCH
        found.setdefault(amplitude, []).append(bool(hit))
        if hit:
            at = int(detections[index])
            score = min(box[at], box[at - 7], box[at - 25], box[at - 32])
            ratio = min(box[at - 37], box[at + 5]) / score
            worst[amplitude] = max(worst.get(amplitude, 0.0), ratio)
    return found, len(detections), samples, worst


def main():
    parser = argparse.ArgumentParser(
        description="Count the Mode S replies that one stream of the model detects, alone or in traffic.")
    parser.add_argument("loads", help="TOML file with the reply loads")
    parser.add_argument("name", help="load to run")
    parser.add_argument("--dme-loads", default=str(ROOT / "model" / "w1_loads.toml"),
                        help="TOML file with the DME loads that traffic loads name")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rule", choices=pbl_model.MODES_RULES, default="edge")
    arguments = parser.parse_args()

    try:
        loads = read_loads(arguments.loads, arguments.dme_loads)
        depth = gen_cases.rtl_ppl_depth()
    except (LoadError, w1_rate.LoadError, gen_cases.DepthError) as error:
        print(f"modes_detect: {error}", file=sys.stderr)
        return 2
    if arguments.name not in loads:
        print(f"modes_detect: {arguments.loads} has no load {arguments.name}", file=sys.stderr)
        return 2

    load = loads[arguments.name]
    kind = "traffic" if "dme" in load else "alone"
    found, detections, samples, worst = detect(kind, load, arguments.seed, arguments.rule, depth)
    print(f"load {arguments.name} ({kind}), seed {arguments.seed}, Mode S rule {arguments.rule}, "
          f"{samples / SAMPLE_RATE:.3f} s, {detections} detections")
    for amplitude in load["amplitude_lsb"]:
        hits = found.get(amplitude, [])
        if not hits:
            print(f"modes_detect: no reply at {amplitude} LSB", file=sys.stderr)
            return 2
        largest = f"  largest E/P at a detection {worst[amplitude]:.4f}" if kind == "alone" and amplitude in worst else ""
        print(f"  {amplitude:5g} LSB  {sum(hits):5d} of {len(hits):5d}  {100.0 * sum(hits) / len(hits):6.2f}%{largest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
