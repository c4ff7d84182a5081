"""Image and alias measurement of the bit-exact interpolator with single tones."""

import math

import numpy as np

from .interp import interpolate, prototype_length

TONE_AMPLITUDE = 0.7 * 32767


def tone_grid(L, M, minimum_outputs=16384, resolution=1024):
    """Output length that is a multiple of M and resolves tones to 1/(L*R) of Fin."""
    R = max(math.ceil(minimum_outputs / M), math.ceil(resolution / L))
    R = 5 * math.ceil(R / 5)
    return M * R, R


def measure_tone(bank, L, M, nu):
    """Run a complex tone at nu * Fin through the bit-exact interpolator.

    Returns the tone's gain, the power of each of the M - 1 images relative to the tone, and the
    frequency actually used (snapped towards zero onto the analysis grid so that every image sits on its own bin).
    """
    K = bank.shape[1]
    size, R = tone_grid(L, M)
    tone_bin = int(np.trunc(round(nu * L * R, 6)))
    nu = tone_bin / (L * R)

    warmup = prototype_length(K, M) // L + 2
    outputs = size + warmup
    inputs = outputs * L // M + K + 2
    t = np.arange(inputs)
    x = np.round(TONE_AMPLITUDE * np.cos(2 * np.pi * nu * t)) + 1j * np.round(TONE_AMPLITUDE * np.sin(2 * np.pi * nu * t))
    yi, yq = interpolate(x, L, M, bank, outputs)
    y = (yi[warmup:] + 1j * yq[warmup:]).astype(complex)

    spectrum = np.abs(np.fft.fft(y)) ** 2 / size ** 2
    carrier = spectrum[tone_bin % size]
    image_bins = (np.arange(1, M) * L * R + tone_bin) % size
    gain = math.sqrt(carrier) / TONE_AMPLITUDE
    return gain, spectrum[image_bins] / carrier, nu


def band_edge_tones(edge, count=9):
    """Tone positions across +-edge (in Fin), both edges included."""
    return np.linspace(-edge, edge, count)
