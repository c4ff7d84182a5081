#!/usr/bin/env python3
"""Write unit-test vectors for the RTL unit testbenches.

nco.hex: phase[31:0] cos[16:0] sin[16:0], hex, one sample per line.
mix.hex: in{I,Q}[31:0] cos[16:0] sin[16:0] out{I,Q}[31:0], hex, one sample per line.
cmul.hex: a[15:0] b[15:0] c[16:0] d[16:0] re[35:0] im[35:0], hex, one product per line.
interp_<name>.txt: key = value lines L, M, K, ph, phi0, D, inputs, outputs.
interp_<name>_bank.hex: coefficient[17:0] in address order p*K + k, hex, one per line.
interp_<name>_in.hex: input {I,Q}[31:0] in arrival order, hex, one per line.
interp_<name>_out.hex: output {I,Q}[31:0] for m = 0, 1, ..., hex, one per line.
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from dbf.arith import to_unsigned  # noqa: E402
from dbf.bankdesign import design_bank  # noqa: E402
from dbf.cmul import cmul3  # noqa: E402
from dbf.interp import delay, interpolate, phi0  # noqa: E402
from dbf.nco import mix, nco, phase_words  # noqa: E402

INTERP_CASES = [
    ("a_1_3", 1, 3, 18, 0),
    ("a_1_10", 1, 10, 18, 0),
    ("a_13_128", 13, 128, 18, 0),
    ("a_13_128_late", 13, 128, 18, 100),
    ("b_4_5", 4, 5, 21, 0),
    ("b_16_125", 16, 125, 21, 3),
]


def hexword(value, bits):
    return "%0*x" % ((bits + 3) // 4, to_unsigned(value, bits))


def iq_word(i, q):
    return hexword((to_unsigned(i, 16) << 16) | to_unsigned(q, 16), 32)


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def nco_vectors(rng):
    words = [0x00000000, 0x00100000, 0x12345679, 0x7FFFFFFF, 0x80000000, 0xFFFFF001, 0x0FFFFFFF, 0x55555555]
    phases = [phase_words(int(rng.integers(0, 2**32)), [word] * 64) for word in words]
    edges = np.array([0, 0xFF, 0x100, 0xFFFFF, 0x100000, 0x3FFFFFFF, 0x40000000, 0x7FFFFF00,
                      0x800000FF, 0xBFFFFFFF, 0xC0000000, 0xFFFFFFFF, 0x000FFF00, 0x00080000], dtype=np.int64)
    phases.append(edges)
    phases.append(rng.integers(0, 2**32, 512, dtype=np.int64))
    phase = np.concatenate(phases)
    cos, sin = nco(phase)
    return ["%s %s %s" % (hexword(p, 32), hexword(c, 17), hexword(s, 17)) for p, c, s in zip(phase, cos, sin)]


def mix_vectors(rng, count=1024):
    i = rng.integers(-32768, 32768, count)
    q = rng.integers(-32768, 32768, count)
    i[:4], q[:4] = [-32768, 32767, -32768, 32767], [-32768, -32768, 32767, 32767]
    cos, sin = nco(rng.integers(0, 2**32, count, dtype=np.int64))
    cos[:4], sin[:4] = [-65535, 65535, 0, -65535], [-65535, 0, 65535, 65535]
    oi, oq = mix(i, q, cos, sin)
    return ["%s %s %s %s" % (iq_word(a, b), hexword(c, 17), hexword(s, 17), iq_word(x, y))
            for a, b, c, s, x, y in zip(i, q, cos, sin, oi, oq)]


def cmul_vectors(rng, count=1024):
    a = rng.integers(-32768, 32768, count)
    b = rng.integers(-32768, 32768, count)
    c = rng.integers(-65536, 65536, count)
    d = rng.integers(-65536, 65536, count)
    a[:4], b[:4], c[:4], d[:4] = [-32768] * 4, [-32768] * 4, [-65536, 65535, -65536, 65535], [-65536, -65536, 65535, 65535]
    re, im = cmul3(a, b, c, d)
    return ["%s %s %s %s %s %s" % (hexword(w, 16), hexword(x, 16), hexword(y, 17), hexword(z, 17),
                                   hexword(r, 36), hexword(s, 36))
            for w, x, y, z, r, s in zip(a, b, c, d, re, im)]


def interp_vectors(outdir, rng, name, L, M, K, ph, outputs=600):
    bank = design_bank(K, M)
    inputs = int(outputs * L / M) + K + 2
    t = np.arange(inputs)
    tone = 0.45 * np.exp(2j * np.pi * 0.37 * t) + 0.3 * np.exp(-2j * np.pi * 0.11 * t)
    noise = rng.normal(0, 0.05, inputs) + 1j * rng.normal(0, 0.05, inputs)
    x = np.round((tone + noise) * 32767)
    x = np.clip(x.real, -32768, 32767) + 1j * np.clip(x.imag, -32768, 32767)
    x[5] = -32768 - 32768j
    x[6] = 32767 + 32767j
    yi, yq = interpolate(x, L, M, bank, outputs, ph)

    base = os.path.join(outdir, "interp_%s" % name)
    write_lines(base + ".txt", ["L = %d" % L, "M = %d" % M, "K = %d" % K, "ph = %d" % ph,
                                "phi0 = %d" % phi0(K, M, L), "D = %d" % delay(K, M, L),
                                "inputs = %d" % inputs, "outputs = %d" % outputs])
    write_lines(base + "_bank.hex", [hexword(c, 18) for c in bank.reshape(-1)])
    write_lines(base + "_in.hex", [iq_word(int(v.real), int(v.imag)) for v in x])
    write_lines(base + "_out.hex", [iq_word(a, b) for a, b in zip(yi, yq)])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/vectors")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(20261220)

    write_lines(os.path.join(args.out, "nco.hex"), nco_vectors(rng))
    write_lines(os.path.join(args.out, "mix.hex"), mix_vectors(rng))
    write_lines(os.path.join(args.out, "cmul.hex"), cmul_vectors(rng))
    for case in INTERP_CASES:
        interp_vectors(args.out, rng, *case)
    print("vectors written to %s" % args.out)


if __name__ == "__main__":
    main()
