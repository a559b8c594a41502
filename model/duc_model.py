#!/usr/bin/env python3

import argparse
import functools
import json
import math
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_coeffs  # noqa: E402

MARKER = gen_coeffs.MARKER
FRAME_WORDS = 64
LANES = 4
MAX_PAYLOAD = 62

TYPE_IDLE = 0
TYPE_SAMPLES = 1
TYPE_WRITE = 2
TYPE_READ = 3

RATE_PASSES = {0: 3, 1: 2, 2: 1, 3: 1}
RATE_MSPS = {0: 30.72, 1: 61.44, 2: 122.88, 3: 122.88}

HB_HISTORY = 23

RESET_STEP = 49152
RESET_MODULUS = 53125
RESET_RECIP = 80846
RESET_SHIFT = 0
RESET_GAIN = 16384


# ARITHMETIC

def sat16(value):
    return max(-32768, min(32767, value))


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# The model follows the TAPS value that the package was generated with.
def package_taps(path=gen_coeffs.PACKAGE_PATH):
    match = re.search(r"localparam int TAPS = (\d+);", pathlib.Path(path).read_text())
    if match is None:
        sys.exit("no TAPS in %s" % path)
    return int(match.group(1))


# LEVELS
# duc is described by design.json and a derivative level by
# designs/LEVEL.json. Each names the one coefficient package it is built with.
def level_package(level="duc"):
    if level == "duc":
        design = gen_coeffs.ROOT / "design.json"
    else:
        design = gen_coeffs.ROOT / "designs" / ("%s.json" % level)
    if not design.exists():
        sys.exit("no design JSON for level %s (%s)" % (level, design))
    packages = [name for name in json.loads(design.read_text())["files"] if name.endswith("_coeffs_pkg.sv")]
    if len(packages) != 1:
        sys.exit("%s names %d coefficient packages, not one" % (design, len(packages)))
    return gen_coeffs.ROOT / packages[0]


# HALF-BAND

def hb_pass(samples, coefs):
    line = [0] * HB_HISTORY
    result = []
    for sample in samples:
        line.append(sample)
        window = line[-(HB_HISTORY + 1):]
        acc = 0
        for k, coef in enumerate(coefs):
            acc += coef * (window[11 - k] + window[12 + k])
        result.append(window[11])
        result.append(sat16((acc + 65536) >> 17))
        del line[0]
    return result


def interpolate(samples, rate, coefs):
    stream = [x >> 1 for x in samples]
    for _ in range(RATE_PASSES[rate]):
        stream = hb_pass(stream, coefs)
    return stream


# RESAMPLER

class Resampler:
    def __init__(self, branches, step=RESET_STEP, modulus=RESET_MODULUS,
                 recip=RESET_RECIP, shift=RESET_SHIFT):
        self.branches = branches
        self.taps = len(branches[0])
        self.step = step
        self.modulus = modulus
        self.recip = recip
        self.shift = shift
        self.phase = 0
        self.history = [0] * self.taps

    # true when the next sample enters the history
    def advance(self):
        total = self.phase + self.step
        if total >= self.modulus:
            self.phase = total - self.modulus
            return True
        self.phase = total
        return False

    def mu(self):
        scaled = (self.phase >> self.shift) & 0xFFFF
        return min(65535, (scaled * self.recip) >> 16)

    def evaluate(self, history, mu):
        terms = []
        for branch in self.branches:
            terms.append(sum(coef * sample for coef, sample in zip(branch, history)) >> 14)
        acc = terms[3]
        for k in (2, 1, 0):
            acc = ((acc * mu) >> 16) + terms[k]
        return sat16((acc + 2) >> 2)


# Stops before the first output whose input sample is not in the streams,
# where the hardware would underrun.
def resample(stream_i, stream_q, branches, **phase_settings):
    resampler = Resampler(branches, **phase_settings)
    history_i = [0] * resampler.taps
    history_q = [0] * resampler.taps
    position = 0
    result = []
    while True:
        if resampler.advance():
            if position >= len(stream_i):
                return result
            history_i = [stream_i[position]] + history_i[:-1]
            history_q = [stream_q[position]] + history_q[:-1]
            position += 1
        mu = resampler.mu()
        result.append((resampler.evaluate(history_i, mu), resampler.evaluate(history_q, mu)))


# OUTPUT STAGE

def output_stage(value, gain):
    return sat16((value * gain + 4096) >> 13)


# CHANNEL

@functools.lru_cache(maxsize=None)
def coefficients(taps):
    return gen_coeffs.hb_integer(), gen_coeffs.farrow_integer(taps)


def channel(samples, rate, taps=None, gain=RESET_GAIN, **phase_settings):
    if taps is None:
        taps = package_taps()
    coefs, branches = coefficients(taps)
    stream_i = interpolate([s[0] for s in samples], rate, coefs)
    stream_q = interpolate([s[1] for s in samples], rate, coefs)
    result = []
    for value_i, value_q in resample(stream_i, stream_q, branches, **phase_settings):
        result.append((output_stage(value_i, gain), output_stage(value_q, gain)))
    return result


# LINK FRAMES

def pack_sample(value_i, value_q):
    return ((value_i & 0xFFFF) << 16) | (value_q & 0xFFFF)


def idle_word():
    return (TYPE_IDLE << 28, 0, 0, 0)


# link words as tuples of four lane words
def packet_words(packet):
    kind = packet[0]
    if kind == "idle":
        return [idle_word()]
    if kind == "samples":
        _, chan, samples = packet
        if len(samples) % LANES or not 1 <= len(samples) // LANES <= MAX_PAYLOAD:
            raise ValueError("a sample packet carries 4 to 248 samples, a multiple of 4")
        length = len(samples) // LANES
        header = (TYPE_SAMPLES << 28) | ((chan & 3) << 24) | length
        words = [(header, 0, 0, 0)]
        for index in range(0, len(samples), LANES):
            words.append(tuple(samples[index:index + LANES]))
        return words
    if kind == "write":
        _, address, data = packet
        return [(TYPE_WRITE << 28, address & 0xFFFF, data & 0xFFFFFFFF, 0)]
    if kind == "read":
        _, tag, address = packet
        return [((TYPE_READ << 28) | (tag & 0xFF), address & 0xFFFF, 0, 0)]
    raise ValueError("unknown packet %r" % (kind,))


# A packet that would cross the next marker moves to the next frame, and
# idle words fill the rest of the frame it leaves.
def format_frames(packets):
    link = []
    for packet in packets:
        words = packet_words(packet)
        if len(words) > FRAME_WORDS - 1:
            raise ValueError("packet longer than a frame")
        if len(link) % FRAME_WORDS == 0:
            link.append((MARKER,) * LANES)
        if len(link) % FRAME_WORDS + len(words) > FRAME_WORDS:
            while len(link) % FRAME_WORDS:
                link.append(idle_word())
            link.append((MARKER,) * LANES)
        link.extend(words)
    if not link:
        link.append((MARKER,) * LANES)
    while len(link) % FRAME_WORDS:
        link.append(idle_word())
    return link


# COMMAND LINE

def read_samples(path):
    samples = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) == 1:
            word = int(fields[0], 16)
            samples.append((to_signed16(word >> 16), to_signed16(word)))
        else:
            samples.append((int(fields[0]), int(fields[1])))
    return samples


def make_samples(args):
    if args.input:
        return read_samples(args.input)
    if args.tone is not None:
        rate = RATE_MSPS[args.rate]
        samples = []
        for n in range(args.count):
            angle = 2 * math.pi * args.tone * n / rate
            samples.append((round(args.amplitude * math.cos(angle)), round(args.amplitude * math.sin(angle))))
        return samples
    generator = random.Random(args.seed)
    limit = min(args.amplitude, 32767)
    return [(generator.randint(-limit - 1, limit), generator.randint(-limit - 1, limit))
            for _ in range(args.count)]


def command_run(args):
    samples = make_samples(args)
    outputs = channel(samples, args.rate, taps=args.taps, gain=args.gain, step=args.step,
                      modulus=args.modulus, recip=args.recip, shift=args.shift)
    for value_i, value_q in outputs:
        if args.hex:
            print("%08X" % pack_sample(value_i, value_q))
        else:
            print("%d %d" % (value_i, value_q))


def command_frames(args):
    generator = random.Random(args.seed)
    samples = [pack_sample(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
               for _ in range(4 * args.length)]
    packets = [
        ("write", 0x0100 + 0x10 * args.channel, 1),
        ("read", 1, 0x0100 + 0x10 * args.channel),
        ("samples", args.channel, samples),
        ("idle",),
    ]
    for index, word in enumerate(format_frames(packets)):
        print("%3d %3d  %s" % (index // FRAME_WORDS, index % FRAME_WORDS,
                               " ".join("%08X" % lane_word for lane_word in word)))


def main():
    parser = argparse.ArgumentParser(description="Bit-accurate model of one channel and of the link framing.")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="print dac_i and dac_q of one channel")
    run.add_argument("--rate", type=int, choices=[0, 1, 2, 3], default=2,
                     help="CH_CTRL rate field")
    source = run.add_mutually_exclusive_group()
    source.add_argument("--input", help="file of samples, 'I Q' or one hex word a line")
    source.add_argument("--tone", type=float, help="complex tone in MHz")
    source.add_argument("--seed", type=int, default=1, help="seed of random samples")
    run.add_argument("--count", type=int, default=64)
    run.add_argument("--amplitude", type=int, default=32767)
    run.add_argument("--taps", type=int, choices=list(gen_coeffs.TAPS_RANGE))
    run.add_argument("--step", type=int, default=RESET_STEP)
    run.add_argument("--modulus", type=int, default=RESET_MODULUS)
    run.add_argument("--recip", type=int, default=RESET_RECIP)
    run.add_argument("--shift", type=int, default=RESET_SHIFT)
    run.add_argument("--gain", type=int, default=RESET_GAIN)
    run.add_argument("--hex", action="store_true", help="print 32-bit words, I in 31:16")
    run.set_defaults(handler=command_run)

    frames = commands.add_parser("frames", help="print an example of link frames")
    frames.add_argument("--channel", type=int, choices=range(4), default=0)
    frames.add_argument("--length", type=int, default=3, help="payload link words")
    frames.add_argument("--seed", type=int, default=1)
    frames.set_defaults(handler=command_frames)

    args = parser.parse_args()
    args.handler(args)


if __name__ == "__main__":
    main()
