#!/usr/bin/env python3
"""Write vectors for the weighting and antenna stage from the bit-exact model.

samples.hex: one line per sample, beam 0 last, each beam {I, Q} as 8 hex digits.
weights.hex: antenna-major, one {I[16:0], Q[16:0]} per line as 9 hex digits.
gains.hex: one 18-bit gain per antenna.
expect.hex: one line per sample, antenna 0 last, each {I, Q} as 8 hex digits.
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../model"))

from dbf.arith import to_unsigned  # noqa: E402
from dbf.top import ANTENNAS, antenna_stage, weigh  # noqa: E402


def extremes(rng, shape, bits):
    """Random values with a share of full-scale ones to reach the clips."""
    top, bottom = (1 << (bits - 1)) - 1, -(1 << (bits - 1))
    values = rng.integers(bottom, top + 1, size=shape)
    pick = rng.random(shape)
    values[pick < 0.15] = top
    values[(pick >= 0.15) & (pick < 0.3)] = bottom
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--beams", type=int, required=True)
    parser.add_argument("--samples", type=int, default=300)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(20 + args.beams)
    # Most samples are scaled down so that the sums sit between the clips
    mixed = extremes(rng, (args.samples, args.beams, 2), 16)
    mixed >>= rng.integers(0, 6, size=(args.samples, 1, 1))
    weights = extremes(rng, (ANTENNAS, args.beams, 2), 17)
    gains = extremes(rng, (ANTENNAS,), 18)
    gains[:2] = [16384, 0x1FFFF]

    per_frame = np.broadcast_to(weights, (args.samples // 80 + 1,) + weights.shape)
    out = antenna_stage(weigh(mixed, per_frame), gains, [1] * ANTENNAS)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "samples.hex"), "w") as f:
        for n in range(args.samples):
            f.write("".join("%04x%04x" % (to_unsigned(int(mixed[n, b, 0]), 16), to_unsigned(int(mixed[n, b, 1]), 16))
                            for b in reversed(range(args.beams))) + "\n")
    with open(os.path.join(args.out, "weights.hex"), "w") as f:
        for a in range(ANTENNAS):
            for b in range(args.beams):
                word = (to_unsigned(int(weights[a, b, 0]), 17) << 17) | to_unsigned(int(weights[a, b, 1]), 17)
                f.write("%09x\n" % word)
    with open(os.path.join(args.out, "gains.hex"), "w") as f:
        for a in range(ANTENNAS):
            f.write("%05x\n" % to_unsigned(int(gains[a]), 18))
    with open(os.path.join(args.out, "expect.hex"), "w") as f:
        for n in range(args.samples):
            f.write("".join("%04x%04x" % (to_unsigned(int(out[n, a, 0]), 16), to_unsigned(int(out[n, a, 1]), 16))
                            for a in reversed(range(ANTENNAS))) + "\n")


if __name__ == "__main__":
    main()
