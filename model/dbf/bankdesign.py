"""Prototype and coefficient bank design for the rational interpolator."""

import functools

import numpy as np
from scipy.signal import firls

from .interp import bank_prototype, prototype_length, quantize_bank

PASS_EDGE = 0.40
TAPS = {"A": 18, "B": 21}
LIMIT_DB = {"A": 70.0, "B": 80.0}
RIPPLE_LIMIT_DB = 0.1
GRID = 160

PASS_PIECES = (0.0, 0.2, 0.3, 0.35, 0.38, 0.40)
STOP_PIECES = (-0.40, -0.37, -0.33, -0.2, 0.0, 0.2, 0.33, 0.37, 0.40)


def _pieces(M):
    """Frequency pieces in units of Fin: (low, high, image index), passband first."""
    pieces = [(low, high, 0) for low, high in zip(PASS_PIECES[:-1], PASS_PIECES[1:])]
    for k in range(1, M // 2 + 1):
        edges = [min(k + e, M / 2) for e in STOP_PIECES]
        for low, high in zip(edges[:-1], edges[1:]):
            if high > low:
                pieces.append((low, high, k))
    return pieces


def response(h, M, grid=GRID):
    """Magnitude of a prototype on a grid of `grid` points per Fin over half the upsampled rate."""
    size = M * grid
    magnitude = np.abs(np.fft.rfft(h, size))
    return np.arange(len(magnitude)) / grid, magnitude


def image_figures(h, M, grid=GRID):
    """Ripple (dB peak to peak), worst single image and summed image power (dB below the carrier)."""
    size = M * grid
    power = np.abs(np.fft.fft(h, size)) ** 2
    offsets = np.arange(-int(PASS_EDGE * grid), int(PASS_EDGE * grid) + 1)
    carrier = power[offsets % size]
    images = np.array([power[(k * grid + offsets) % size] for k in range(1, M)])
    ripple = 10 * np.log10(carrier.max() / carrier.min())
    worst = 10 * np.log10((images / carrier).max())
    summed = 10 * np.log10(images.sum() / carrier.sum())
    return ripple, -worst, -summed


def _targets(M, limit_db, margin_db, slope):
    pass_error = 10 ** (0.04 / 20) - 1
    first = 10 ** (-(limit_db + margin_db) / 20)
    return [pass_error if k == 0 else first / k ** slope for _, _, k in _pieces(M)]


@functools.lru_cache(maxsize=64)
def design_prototype(K, M, limit_db=70.0, margin_db=6.0, slope=1.0, iterations=25):
    """Weighted least-squares prototype of odd length N with stopbands only around the images.

    The band weights are refined so that the peak error of every piece meets a target that falls
    as 1/k with the image index k, which keeps the summed power of all images near the first one.
    """
    N = prototype_length(K, M)
    pieces = _pieces(M)
    targets = np.array(_targets(M, limit_db, margin_db, slope))
    bands = np.array([[low, high] for low, high, _ in pieces]).reshape(-1) * 2 / M
    desired = np.array([[1.0, 1.0] if k == 0 else [0.0, 0.0] for _, _, k in pieces]).reshape(-1)
    weight = 1.0 / targets ** 2

    frequency, _ = response(np.ones(1), M)
    masks = [(frequency >= low) & (frequency <= high) for low, high, _ in pieces]
    best, best_score = None, np.inf
    for _ in range(iterations):
        h = firls(N, bands, desired, weight=weight / weight.max())
        h = h / h.sum()
        _, magnitude = response(h, M)
        errors = np.array([np.max(np.abs(magnitude[mask] - (1.0 if k == 0 else 0.0)))
                           for mask, (_, _, k) in zip(masks, pieces)])
        ratio = errors / targets
        if ratio.max() < best_score:
            best, best_score = h, ratio.max()
        weight = weight * ratio ** 1.5
    return best


def design_bank(K, M, limit_db=70.0):
    """Quantized (M, K) coefficient bank for any ratio L/M, independent of L."""
    return quantize_bank(design_prototype(K, M, limit_db), M, K)


def bank_figures(bank):
    """Ripple, worst single image and summed image figures of a quantized bank."""
    M = bank.shape[0]
    return image_figures(bank_prototype(bank), M)
