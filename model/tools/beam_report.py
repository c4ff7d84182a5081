#!/usr/bin/env python3
"""Beam patterns on an eight-element half-wavelength line array from the model's antenna outputs."""

import argparse
import os
import sys
import warnings

import numpy as np
from scipy.signal.windows import chebwin

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from dbf.interp import FRAME_SAMPLES  # noqa: E402
from dbf.nco import frequency_word  # noqa: E402
from dbf.scenario import Beam, bank_for, build_scenario, config_messages, place_messages, steering_weights  # noqa: E402
from dbf.top import ANTENNAS, run  # noqa: E402

ANGLES = {"A": [-40, -15, 0, 20, 45, 30], "B": [-40, -15, 20, 45]}
RATIOS = {"A": (1, 3), "B": (4, 5)}
SIDELOBE_DB = 30
START_FRAME = 6
FRAMES = 18
GRID = np.linspace(-90, 90, 36001)
POINTING_LIMIT_DEG = 0.5
SIDELOBE_MARGIN_DB = 1.0


def array_factor(amplitudes):
    """Normalized pattern in dB over GRID of complex per-antenna amplitudes."""
    steering = np.exp(1j * np.pi * np.arange(ANTENNAS)[:, None] * np.sin(np.radians(GRID))[None, :])
    pattern = np.abs(amplitudes @ steering)
    return 20 * np.log10(pattern / pattern.max() + 1e-12)


def lobe_figures(pattern):
    """Peak angle and highest sidelobe outside the first nulls."""
    peak = int(np.argmax(pattern))
    left = peak
    while left > 0 and pattern[left - 1] <= pattern[left]:
        left -= 1
    right = peak
    while right < len(pattern) - 1 and pattern[right + 1] <= pattern[right]:
        right += 1
    outside = np.concatenate((pattern[:left], pattern[right + 1:]))
    return GRID[peak], outside.max() if outside.size else -np.inf


def measure(variant):
    """Run one variant with a tone per beam and fit each beam's complex amplitude at every antenna."""
    L, M = RATIOS[variant]
    angles = ANGLES[variant]
    offsets = np.linspace(-9e6, 9e6, len(angles))
    tones = [0.11 + 0.05 * b for b in range(len(angles))]
    beams = [Beam(L, M, frequency_word(f), 0, [(nu, 0.3, 0.7 * b)]) for b, (f, nu) in enumerate(zip(offsets, tones))]
    # The window warns about its noise bandwidth below 45 dB, which does not matter for an array taper
    with warnings.catch_warnings():
        warnings.simplefilter("ignore", UserWarning)
        taper = chebwin(ANTENNAS, SIDELOBE_DB)
    weights = steering_weights(angles, taper, scale=0.35)
    messages, _ = place_messages(config_messages(beams, weights), START_FRAME - 2, START_FRAME)
    banks = {(b, 0): bank_for(variant, M) for b in range(len(beams))}
    result = run(build_scenario(variant, FRAMES, beams, START_FRAME, messages, banks, trusted_block=0))

    n = np.arange((START_FRAME + 2) * FRAME_SAMPLES, (FRAMES - 2) * FRAME_SAMPLES)
    if not np.all(result.flags[n] == "E"):
        raise SystemExit("variant %s: samples used for the fit are not exact" % variant)
    y = result.output[n, :, 0] + 1j * result.output[n, :, 1]
    frequencies = [nu * L / M + beam.word / 2**32 for nu, beam in zip(tones, beams)]
    basis = np.exp(2j * np.pi * np.outer(n, frequencies))
    amplitudes, *_ = np.linalg.lstsq(basis, y, rcond=None)
    residual = y - basis @ amplitudes
    snr = 10 * np.log10(np.sum(np.abs(y) ** 2) / np.sum(np.abs(residual) ** 2))
    return angles, amplitudes, weights, snr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="runs/model/beam_pattern.txt")
    parser.add_argument("--figures", default="doc/figures")
    args = parser.parse_args()

    lines = ["Beam patterns of the bit-exact antenna outputs on an eight-element half-wavelength line array",
             "",
             "Each beam carries one tone at its own offset. The complex amplitude of every tone at every",
             "antenna is fitted from the model outputs, and the array factor is formed from those amplitudes.",
             "Weights steer with a %d dB Chebyshev taper. The design column uses the unquantized weights." % SIDELOBE_DB]
    passed = True
    for variant in ("A", "B"):
        angles, amplitudes, weights, snr = measure(variant)
        lines += ["", "Variant %s, fit residual %.1f dB below the signal" % (variant, snr), "",
                  "%-5s %9s %10s %9s %13s %13s  %s" % ("beam", "target", "measured", "error", "sidelobe dB",
                                                        "design dB", "result")]
        patterns = []
        for b, angle in enumerate(angles):
            pattern = array_factor(amplitudes[b])
            patterns.append(pattern)
            peak, sidelobe = lobe_figures(pattern)
            _, design = lobe_figures(array_factor(weights[:, b]))
            ok = abs(peak - angle) <= POINTING_LIMIT_DEG and sidelobe <= design + SIDELOBE_MARGIN_DB
            passed &= ok
            lines.append("%-5d %+9.1f %+10.3f %+9.3f %13.2f %13.2f  %s" % (
                b, angle, peak, peak - angle, sidelobe, design, "pass" if ok else "FAIL"))
        if args.figures:
            plot(variant, angles, patterns, os.path.join(args.figures, "beam_pattern_%s.png" % variant.lower()))
    lines += ["", "At 45 degrees the highest sidelobe is the rise towards -90 degrees that the grating lobe",
              "of a half-wavelength array gives at large steering angles. The design shows it as well."]
    lines += ["", "Limits: pointing error within %.1f degrees, sidelobe no more than %.1f dB above the design." % (
        POINTING_LIMIT_DEG, SIDELOBE_MARGIN_DB), "", "overall: %s" % ("pass" if passed else "FAIL")]

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


def plot(variant, angles, patterns, path):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt

    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    figure, axis = plt.subplots(figsize=(6.4, 3.4), dpi=100)
    for angle, pattern in zip(angles, patterns):
        axis.plot(GRID, pattern, lw=0.8, label="%+d deg" % angle)
    axis.set_xlim(-90, 90)
    axis.set_ylim(-60, 3)
    axis.set_xlabel("angle (degrees)")
    axis.set_ylabel("relative level (dB)")
    axis.set_title("Variant %s beams from the bit-exact antenna outputs" % variant, fontsize=10)
    axis.legend(fontsize=7, ncol=3, loc="lower center")
    axis.grid(lw=0.3)
    figure.tight_layout()
    figure.savefig(path)
    plt.close(figure)


if __name__ == "__main__":
    sys.exit(main())
