"""Numerically controlled oscillator and mixer, bit-exact."""

import numpy as np

from .arith import rnd, sat16
from .cmul import cmul3

TABLE_SIZE = 1024
TABLE = np.round(65535 * np.sin(np.pi / 2 * (np.arange(TABLE_SIZE) + 0.5) / TABLE_SIZE)).astype(np.int64)


def phase_words(start, words):
    """Accumulator value used by each sample: P[0] = start, P[n+1] = P[n] + words[n] mod 2**32."""
    words = np.asarray(words, dtype=np.uint64) & np.uint64(0xFFFFFFFF)
    steps = np.concatenate(([np.uint64(start) & np.uint64(0xFFFFFFFF)], words[:-1]))
    return (np.cumsum(steps, dtype=np.uint64) & np.uint64(0xFFFFFFFF)).astype(np.int64)


def nco(phases):
    """17-bit (cos, sin) for a sequence of 32-bit phase words."""
    phase = np.asarray(phases, dtype=np.int64) & 0xFFFFFFFF
    quadrant = phase >> 30
    address = (phase >> 20) & 0x3FF
    delta = ((phase >> 8) & 0xFFF) - 2048
    dpi = 3 * delta + (delta >> 3) + (delta >> 6)

    s0 = TABLE[address]
    c0 = TABLE[TABLE_SIZE - 1 - address]
    sq = np.clip(s0 + rnd(c0 * dpi, 23), 0, 65535)
    cq = np.clip(c0 - rnd(s0 * dpi, 23), 0, 65535)

    cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [cq, -sq, -cq], sq)
    sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [sq, cq, -sq], -cq)
    return cos.astype(np.int64), sin.astype(np.int64)


def mix(i, q, cos, sin):
    """Interpolator sample times NCO value, rounded and clipped to 16 bits."""
    re, im = cmul3(i, q, cos, sin)
    return sat16(rnd(re, 16)), sat16(rnd(im, 16))


def frequency_word(offset_hz, sample_rate=30e6):
    """Nearest 32-bit frequency word for a carrier offset."""
    return int(round(offset_hz / sample_rate * 2**32)) & 0xFFFFFFFF
