"""Prototype and coefficient bank design for the rational interpolator."""

import numpy as np
from scipy.signal import firls

from .interp import bank_prototype, prototype_length, quantize_bank

PASS_EDGE = 0.40
TAPS = {"A": 18, "B": 21}
LIMIT_DB = {"A": 70.0, "B": 80.0}
RIPPLE_LIMIT_DB = 0.1


def design_prototype(K, M, stop_weight=1000.0):
    """Least-squares prototype of length N with stopbands only around the images."""
    bands, desired, weight = [0.0, PASS_EDGE / M], [1, 1], [1.0]
    for k in range(1, M // 2 + 1):
        low, high = (k - PASS_EDGE) / M, min((k + PASS_EDGE) / M, 0.5)
        bands += [low, high]
        desired += [0, 0]
        weight.append(stop_weight)
    h = firls(prototype_length(K, M), np.array(bands) * 2, desired, weight=weight)
    return h / h.sum()


def design_bank(K, M):
    """Quantized (M, K) coefficient bank for ratio L/M, independent of L."""
    return quantize_bank(design_prototype(K, M), M, K)
