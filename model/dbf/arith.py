"""Rounding and saturation shared by every stage of the datapath."""

import numpy as np


def rnd(x, s):
    """Add half an LSB of 2**s, then shift right arithmetically by s."""
    if isinstance(x, (int, np.integer)):
        return (int(x) + (1 << (s - 1))) >> s
    x = np.asarray(x, dtype=np.int64)
    return (x + (np.int64(1) << (s - 1))) >> s


def sat(x, w):
    """Clamp to the signed w-bit range."""
    low, high = -(1 << (w - 1)), (1 << (w - 1)) - 1
    if isinstance(x, (int, np.integer)):
        return max(low, min(high, int(x)))
    return np.clip(np.asarray(x, dtype=np.int64), low, high)


def sat16(x):
    """Clamp to 16 bits."""
    return sat(x, 16)


def to_signed(value, w):
    """Read the low w bits of value as two's complement."""
    value = int(value) & ((1 << w) - 1)
    return value - (1 << w) if value >> (w - 1) else value


def to_unsigned(value, w):
    """Two's complement bits of value in w bits."""
    return int(value) & ((1 << w) - 1)
