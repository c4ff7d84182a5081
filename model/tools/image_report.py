#!/usr/bin/env python3
"""Image-rejection report of both variants through the bit-exact interpolator."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from dbf.bankdesign import LIMIT_DB, PASS_EDGE, RIPPLE_LIMIT_DB, TAPS, bank_figures, design_bank, response  # noqa: E402
from dbf.images import band_edge_tones, measure_tone  # noqa: E402
from dbf.interp import bank_prototype  # noqa: E402

RATES = {
    "A": [(3.0, 1, 10), (3.046875, 13, 128), (3.84, 16, 125), (5.76, 24, 125), (7.68, 32, 125), (10.0, 1, 3)],
    "B": [(3.84, 16, 125), (7.68, 32, 125), (15.36, 64, 125), (20.0, 2, 3), (23.04, 96, 125), (24.0, 4, 5)],
}

# Occupied half-bandwidth in MHz: 0.45 of the channel for LTE, resource blocks for NR
CARRIERS = [
    ("LTE 3 MHz", 3.84, 1.35),
    ("LTE 5 MHz", 5.76, 2.25),
    ("LTE 5 MHz", 7.68, 2.25),
    ("NR 5 MHz 15 kHz", 7.68, 25 * 0.18 / 2),
    ("LTE 10 MHz", 15.36, 4.5),
    ("NR 10 MHz 15 kHz", 15.36, 52 * 0.18 / 2),
    ("NR 10 MHz 30 kHz", 15.36, 24 * 0.36 / 2),
    ("LTE 15 MHz", 23.04, 6.75),
    ("LTE 20 MHz", 23.04, 9.0),
    ("NR 15 MHz 15 kHz", 23.04, 79 * 0.18 / 2),
    ("NR 20 MHz 30 kHz", 23.04, 51 * 0.36 / 2),
]


def db(value):
    return 10 * np.log10(value)


def measure_ratio(bank, L, M, tones):
    """Gains and image powers for a list of tone positions."""
    gains, images, used = [], [], []
    for nu in tones:
        gain, power, nu_used = measure_tone(bank, L, M, nu)
        gains.append(gain)
        images.append(power)
        used.append(nu_used)
    return np.array(gains), np.array(images), np.array(used)


def variant_report(variant, lines):
    K, limit = TAPS[variant], LIMIT_DB[variant]
    lines += ["", "Variant %s, K = %d taps per phase, limit %.0f dB, ripple limit %.1f dB" % (
        variant, K, limit, RIPPLE_LIMIT_DB), ""]
    lines.append("%-9s %-7s %9s %9s %10s %10s %9s  %s" % (
        "rate", "L/M", "worst dB", "at Fin", "summed dB", "spectr dB", "ripple", "result"))
    rows, banks = [], {}
    verdicts = []
    for rate, L, M in RATES[variant]:
        bank = banks.setdefault(M, design_bank(K, M, limit))
        gains, images, used = measure_ratio(bank, L, M, band_edge_tones(PASS_EDGE, 17))
        worst_index = np.unravel_index(np.argmax(images), images.shape)
        worst = -db(images.max())
        summed = -db(np.sum(images * gains[:, None] ** 2) / np.sum(gains ** 2))
        ripple = 20 * np.log10(gains.max() / gains.min())
        _, _, spectral = bank_figures(bank)
        ok = worst >= limit and min(summed, spectral) >= limit and ripple <= RIPPLE_LIMIT_DB
        verdicts.append(ok)
        rows.append((rate, L, M, worst, summed, ripple))
        lines.append("%-9.6g %-7s %9.1f %+9.3f %10.1f %10.1f %9.3f  %s" % (
            rate, "%d/%d" % (L, M), worst, used[worst_index[0]], summed, spectral, ripple,
            "pass" if ok else "FAIL"))

    carrier_lines = []
    for name, rate, half in CARRIERS:
        match = [(L, M) for r, L, M in RATES[variant] if abs(r - rate) < 1e-9]
        if not match:
            continue
        L, M = match[0]
        edge = half / rate
        gains, images, used = measure_ratio(banks[M], L, M, [-edge, edge])
        worst = -db(images.max())
        ok = worst >= limit
        verdicts.append(ok)
        carrier_lines.append("%-18s %-7.5g %-7s  +-%.3f %9.1f  %s" % (
            name, rate, "%d/%d" % (L, M), edge, worst, "pass" if ok else "FAIL"))
    if carrier_lines:
        lines += ["", "Band-edge tones of standard carriers", ""]
        lines.append("%-18s %-7s %-7s %8s %9s  %s" % ("carrier", "rate", "L/M", "edge Fin", "worst dB", "result"))
        lines += carrier_lines
    return rows, banks, all(verdicts)


def plot(variant, banks, path):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt

    limit = LIMIT_DB[variant]
    figure, axis = plt.subplots(figsize=(6.4, 3.6), dpi=100)
    for M, bank in sorted(banks.items()):
        frequency, magnitude = response(bank_prototype(bank), M, grid=64)
        keep = frequency <= 12
        axis.plot(frequency[keep], 20 * np.log10(np.maximum(magnitude[keep], 1e-9)), lw=0.8, label="M = %d" % M)
    for k in range(1, 13):
        axis.axvspan(k - PASS_EDGE, k + PASS_EDGE, color="0.92", lw=0)
    axis.axhline(-limit, color="red", lw=0.8, ls="--")
    axis.set_xlim(0, 12)
    axis.set_ylim(-130, 10)
    axis.set_xlabel("frequency / Fin")
    axis.set_ylabel("prototype response (dB)")
    axis.set_title("Variant %s quantized prototypes, image bands shaded" % variant, fontsize=10)
    axis.legend(fontsize=8, loc="upper right")
    figure.tight_layout()
    figure.savefig(path)
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="runs/model/image_rejection.txt")
    parser.add_argument("--figures", default="doc/figures")
    args = parser.parse_args()

    lines = ["Image and alias rejection through the bit-exact interpolator",
             "",
             "worst: largest single image or alias of 17 tones across +-0.40 Fin, relative to the tone.",
             "summed: all M - 1 images of those tones together, power-averaged as for a flat carrier.",
             "spectr: the same sum for a flat carrier from the exact spectrum of the quantized bank.",
             "ripple: peak-to-peak tone gain across +-0.40 Fin, in dB."]
    passed = True
    for variant in ("A", "B"):
        _, banks, ok = variant_report(variant, lines)
        passed &= ok
        if args.figures:
            os.makedirs(args.figures, exist_ok=True)
            plot(variant, banks, os.path.join(args.figures, "image_rejection_%s.png" % variant.lower()))
    lines += ["", "overall: %s" % ("pass" if passed else "FAIL")]

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
