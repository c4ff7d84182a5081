#!/usr/bin/env python3
"""NCO spurious-free range and retune phase continuity from the bit-exact NCO."""

import argparse
import os
import sys

import numpy as np
from scipy.signal.windows import kaiser

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from dbf.interp import FRAME_SAMPLES  # noqa: E402
from dbf.nco import frequency_word, nco, phase_words  # noqa: E402

SIZE = 1 << 18
BETA = 20.0
MAIN_LOBE_BINS = 40
SFDR_LIMIT_DB = 90.0

WORDS = [
    ("1 MHz", frequency_word(1e6)),
    ("-4.8 MHz", frequency_word(-4.8e6)),
    ("10.24 MHz", frequency_word(10.24e6)),
    ("odd word", 0x12345679),
    ("fs/3", 0x55555555),
    ("fs/4 + 1 LSB", 0x40000001),
    ("step of one table entry", 0x00100000),
    ("table step + 1/2 delta", 0x00100800),
    ("256 LSB", 0x00000100),
    ("slow sweep", 0x0000A001),
    ("near Nyquist", 0x7FFFF001),
    ("-1 LSB of fs/2", 0x80000001),
]


def sfdr(word):
    """Spurious-free range in dB of the complex NCO output at one frequency word."""
    cos, sin = nco(phase_words(0x1234567, [word] * SIZE))
    signal = (cos + 1j * sin) * kaiser(SIZE, BETA)
    power = np.abs(np.fft.fft(signal)) ** 2
    peak = int(np.argmax(power))
    mask = np.ones(SIZE, bool)
    mask[(peak + np.arange(-MAIN_LOBE_BINS, MAIN_LOBE_BINS + 1)) % SIZE] = False
    spur = int(np.argmax(np.where(mask, power, 0)))
    return 10 * np.log10(power[peak] / power[spur]), (spur if spur < SIZE // 2 else spur - SIZE) * 30e6 / SIZE


def accuracy(count=1 << 20, seed=7):
    """Largest amplitude error and phase error over random phases."""
    phase = np.random.default_rng(seed).integers(0, 2**32, count, dtype=np.int64)
    cos, sin = nco(phase)
    ideal = 2 * np.pi * phase / 2**32
    value = cos + 1j * sin
    amplitude = np.abs(value) / 65535 - 1
    error = np.angle(value * np.exp(-1j * ideal))
    return np.max(np.abs(amplitude)), np.max(np.abs(error))


def retune(old_word, new_word, frame=3, span=4):
    """Phase of consecutive samples around a retune that takes effect at the start of the given frame."""
    switch = frame * FRAME_SAMPLES
    total = switch + FRAME_SAMPLES
    words = np.where(np.arange(total) < switch, old_word, new_word)
    phase = phase_words(0, words)
    cos, sin = nco(phase)
    angle = np.angle(cos + 1j * sin)
    step = np.angle(np.exp(1j * np.diff(angle)))
    word_step = 2 * np.pi * np.array([(w if w < 2**31 else w - 2**32) / 2**32 for w in words[:-1]])
    return switch, phase, angle, step, word_step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="runs/model/nco.txt")
    parser.add_argument("--figure", default="doc/figures/nco.png")
    args = parser.parse_args()

    lines = ["NCO of the bit-exact model: 32-bit accumulator, 1024 x 18 quarter-wave table, first-order correction",
             "",
             "SFDR of the complex output, %d samples, Kaiser window beta %.0f, +-%d bins around the carrier excluded" % (
                 SIZE, BETA, MAIN_LOBE_BINS),
             "",
             "%-26s %-10s %12s %9s %14s" % ("case", "word", "offset MHz", "SFDR dB", "worst spur MHz")]
    results = []
    for name, word in WORDS:
        value, where = sfdr(word)
        results.append(value)
        signed = word - 2**32 if word >= 2**31 else word
        lines.append("%-26s %08x %12.6f %9.1f %14.6f" % (name, word, signed / 2**32 * 30, value, where / 1e6))
    worst = min(results)
    amplitude, phase_error = accuracy()
    lines += ["", "lowest SFDR %.1f dB, limit %.0f dB: %s" % (worst, SFDR_LIMIT_DB, "pass" if worst >= SFDR_LIMIT_DB else "FAIL"),
              "largest amplitude error %.2e of full scale, largest phase error %.2e rad over 2^20 random phases" % (
                  amplitude, phase_error)]

    old_word, new_word = frequency_word(1.5e6), frequency_word(-3.2e6)
    switch, phase, angle, step, word_step = retune(old_word, new_word)
    deviation = np.max(np.abs(step - word_step))
    lines += ["", "Retune from %08x (+1.5 MHz) to %08x (-3.2 MHz) at the boundary of frame 3 (sample %d)" % (
        old_word, new_word, switch), "",
        "%-7s %-9s %10s %10s %11s %11s" % ("sample", "P", "cos", "sin", "step rad", "word rad")]
    cos, sin = nco(phase)
    for n in range(switch - 4, switch + 5):
        lines.append("%-7d %08x %10d %10d %+11.6f %+11.6f" % (n, phase[n], cos[n], sin[n], step[n - 1], word_step[n - 1]))
    continuous = deviation < 1e-3
    lines += ["",
              "The sample at the boundary keeps the old step and the next one takes the new step, so the phase",
              "is continuous. Largest difference between measured and nominal step over the run: %.2e rad (%s)." % (
                  deviation, "pass" if continuous else "FAIL")]
    passed = worst >= SFDR_LIMIT_DB and continuous
    lines += ["", "overall: %s" % ("pass" if passed else "FAIL")]

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.figure:
        import matplotlib
        matplotlib.use("Agg")
        import matplotlib.pyplot as plt

        word = 0x12345679
        cos, sin = nco(phase_words(0x1234567, [word] * SIZE))
        spectrum = np.abs(np.fft.fftshift(np.fft.fft((cos + 1j * sin) * kaiser(SIZE, BETA)))) ** 2
        spectrum = 10 * np.log10(spectrum / spectrum.max() + 1e-30)
        frequency = (np.arange(SIZE) - SIZE // 2) * 30.0 / SIZE
        figure, (left, right) = plt.subplots(1, 2, figsize=(8.0, 3.2), dpi=100)
        left.plot(frequency.reshape(-1, 8).mean(1), spectrum.reshape(-1, 8).max(1), lw=0.5)
        left.set_ylim(-160, 5)
        left.set_xlabel("frequency (MHz)")
        left.set_ylabel("dBc")
        left.set_title("word %08x" % word, fontsize=9)
        n = np.arange(switch - 12, switch + 12)
        unwrapped = np.unwrap(angle)
        right.plot(n, unwrapped[n], "o-", ms=3, lw=0.8)
        right.axvline(switch, color="red", lw=0.8, ls="--")
        right.set_xlabel("output sample")
        right.set_ylabel("phase (rad)")
        right.set_title("retune at frame 3, +1.5 to -3.2 MHz", fontsize=9)
        figure.tight_layout()
        os.makedirs(os.path.dirname(args.figure) or ".", exist_ok=True)
        figure.savefig(args.figure)
        plt.close(figure)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
