import numpy as np
import pytest

from dbf.interp import interpolate

LIMIT_DB = {"A": 70.0, "B": 80.0}
TAPS = {"A": 18, "B": 21}
RATIOS = {
    "A": [(1, 10), (13, 128), (16, 125), (24, 125), (32, 125), (1, 3)],
    "B": [(16, 125), (32, 125), (64, 125), (2, 3), (96, 125), (4, 5)],
}
POINTS_PER_FIN = 200
EDGE = 80


def spectral_figures(bank):
    # Rebuild h[p + kM] = c[p][k] / (M 2^16) and look at the images k Fin away from each passband point
    M, K = bank.shape
    h = bank.T.reshape(-1) / (M * 2.0 ** 16)
    size = M * POINTS_PER_FIN
    power = np.abs(np.fft.fft(h, size)) ** 2
    offsets = np.arange(-EDGE, EDGE + 1)
    carrier = power[offsets % size]
    images = np.array([power[(k * POINTS_PER_FIN + offsets) % size] for k in range(1, M)])
    ripple = 10 * np.log10(carrier.max() / carrier.min())
    worst = -10 * np.log10((images / carrier).max())
    summed = -10 * np.log10(images.sum() / carrier.sum())
    return ripple, worst, summed


def cases():
    return [(variant, L, M) for variant, ratios in RATIOS.items() for L, M in ratios]


@pytest.mark.parametrize("variant, L, M", cases())
def test_bank_meets_limits(designed_bank, variant, L, M):
    bank = designed_bank(variant, M)
    assert bank.shape == (M, TAPS[variant])
    ripple, worst, summed = spectral_figures(bank)
    assert ripple <= 0.1
    assert worst >= LIMIT_DB[variant]
    assert summed >= LIMIT_DB[variant]


def test_figures_catch_a_plain_windowed_sinc():
    # A Hamming-windowed sinc of the same length reaches only about 53 dB and must fail
    M, K = 10, 18
    n = np.arange(K * M - 1) - (K * M - 2) / 2
    h = np.concatenate((np.sinc(n / M) / M * np.hamming(K * M - 1), [0.0]))
    bank = np.round(M * h.reshape(K, M).T * 2 ** 16)
    _, worst, summed = spectral_figures(bank)
    assert worst < 70 and summed < 70


# Tones through the bit-exact interpolator, every image on its own bin
TONE_CASES = [("A", 1, 10, 1000), ("A", 1, 3, 1000), ("A", 13, 128, 50), ("B", 4, 5, 1000),
              ("B", 2, 3, 2000), ("B", 96, 125, 50)]
TONES = [-0.4, -0.2, 0.1, 0.3, 0.4]


@pytest.mark.parametrize("variant, L, M, repeat", TONE_CASES)
def test_tones_through_the_interpolator(designed_bank, variant, L, M, repeat):
    bank = designed_bank(variant, M)
    K = TAPS[variant]
    outputs = M * repeat
    warmup = (K * M) // L + 2
    period = L * repeat
    gains = []
    for nu in TONES:
        tone_bin = int(round(nu * period))
        n = np.arange((outputs + warmup) * L // M + K + 2)
        x = np.round(0.7 * 32767 * np.exp(2j * np.pi * tone_bin * n / period))
        out_i, out_q = interpolate(x, L, M, bank, outputs + warmup)
        y = (out_i[warmup:] + 1j * out_q[warmup:]).astype(complex)
        power = np.abs(np.fft.fft(y)) ** 2
        carrier = power[tone_bin % outputs]
        others = np.delete(power, tone_bin % outputs)
        assert 10 * np.log10(carrier / others.max()) >= LIMIT_DB[variant]
        gains.append(np.sqrt(carrier) / outputs / (0.7 * 32767))
    assert 20 * np.log10(max(gains) / min(gains)) <= 0.1
