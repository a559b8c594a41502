#!/usr/bin/env python3
"""Steps N for the bench run test=farrow_carry.

The middle Horner step of the resampler forms a1 = (a2 * mu + c1 * 2^16) >>> 16
with a2 = c2 + ((c3 * mu) >>> 16). Its low bits reach a carry into bit 16 only
when (a2 * mu) mod 2^16 lies in the top few codes, and that carry moves y only
when a1 * mu + c0 * 2^16 + 2^17 lies within mu of a multiple of 2^18. Random
samples meet both about once in 130,000 outputs. This script replays the
bench's deterministic I samples (pattern_level in tb/duc_tb.sv) through the
channel model for each rate and step N (M = 53125, R = 80846, s = 0) and lists
the steps with the earliest output at which a1 moves when a2 * mu + c1 * 2^16
is 4 higher, and y with it. The coefficients are those of the level's own
package, so each TAPS value has its own steps.

    python3 tests/cases/farrow_carry_search.py [--level duc] [--outputs 600] [--first 20000]
"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import duc_model  # noqa: E402

MASK32 = 0xFFFFFFFF
MODULUS = 53125
RECIP = 80846
SHIFT = 0


def pattern_level(n):
    value = (n * 0x9E3779B1 + 0x85EBCA77) & MASK32
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & MASK32
    value ^= value >> 12
    return value % 32001 - 16000


def carry_outputs(stream, branches, step, outputs):
    """Output numbers (from 0) whose y moves when the middle step is 4 higher."""
    taps = len(branches[0])
    samples = np.concatenate([np.zeros(taps, dtype=np.int64), np.array(stream, dtype=np.int64)])
    number = np.arange(1, outputs + 1, dtype=np.int64)
    phase = (number * step) % MODULUS
    taken = (number * step) // MODULUS
    mu = np.minimum(65535, (((phase >> SHIFT) & 0xFFFF) * RECIP) >> 16)
    index = np.clip(taken[:, None] + taps - 1 - np.arange(taps)[None, :], 0, len(samples) - 1)
    coef = (samples[index] @ np.array(branches, dtype=np.int64).T) >> 14
    a2 = ((coef[:, 3] * mu) >> 16) + coef[:, 2]
    middle = a2 * mu + coef[:, 1] * 65536
    y = np.clip(((((middle >> 16) * mu) >> 16) + coef[:, 0] + 2) >> 2, -32768, 32767)
    moved = np.clip((((((middle + 4) >> 16) * mu) >> 16) + coef[:, 0] + 2) >> 2, -32768, 32767)
    return np.nonzero((taken <= len(stream)) & (y != moved))[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--outputs", type=int, default=600)
    parser.add_argument("--first", type=int, default=20000, help="smallest step N")
    parser.add_argument("--show", type=int, default=8)
    parser.add_argument("--level", default="duc", help="duc, or a derivative level such as duc_t6")
    args = parser.parse_args()
    taps = duc_model.package_taps(duc_model.level_package(args.level))
    hb, branches = duc_model.coefficients(taps)
    print("%s, TAPS = %d" % (args.level, taps))
    for rate in (0, 1, 2):
        stream = duc_model.interpolate([pattern_level(n) for n in range(args.outputs)], rate, hb)
        found = []
        for step in range(args.first, MODULUS):
            hits = carry_outputs(stream, branches, step, args.outputs)
            if len(hits):
                found.append((int(hits[0]), step))
        found.sort()
        print("rate %d: %d steps; first output, N: %s" % (rate, len(found), found[:args.show]))


if __name__ == "__main__":
    main()
