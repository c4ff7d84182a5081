#!/usr/bin/env python3
"""Turn the model's NCO phase vectors into a stimulus for tb_nco_mixer.sv.

Each output line is: freq[31:0] in{I,Q}[31:0] cos[16:0] sin[16:0] out{I,Q}[31:0] (hex).
"""
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from dbf.arith import to_unsigned  # noqa: E402
from dbf.nco import mix, nco  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("vectors", help="nco.hex from model/tools/unit_vectors.py")
    parser.add_argument("output")
    args = parser.parse_args()

    rows = [line.split() for line in pathlib.Path(args.vectors).read_text().splitlines() if line.strip()]
    if not rows:
        sys.exit("no NCO vectors in %s" % args.vectors)
    phase = np.array([int(row[0], 16) for row in rows], dtype=np.int64)
    expected = [(int(row[1], 16), int(row[2], 16)) for row in rows]

    # The accumulator leaves reset at 0, so a sample at phase 0 goes first and
    # each frequency word is the step to the next listed phase.
    phase = np.concatenate(([0], phase))
    cos0, sin0 = nco(phase[:1])
    expected.insert(0, (to_unsigned(cos0[0], 17), to_unsigned(sin0[0], 17)))
    steps = (np.diff(np.concatenate((phase, [0]))) & 0xFFFFFFFF).astype(np.int64)

    cos, sin = nco(phase)
    check = [(to_unsigned(c, 17), to_unsigned(s, 17)) for c, s in zip(cos, sin)]
    if check != expected:
        sys.exit("model NCO disagrees with its own vectors")

    rng = np.random.default_rng(7)
    count = len(phase)
    i = rng.integers(-32768, 32768, count)
    q = rng.integers(-32768, 32768, count)
    i[1:5], q[1:5] = [-32768, 32767, -32768, 32767], [-32768, -32768, 32767, 32767]
    out_i, out_q = mix(i, q, cos, sin)

    with open(args.output, "w") as handle:
        for n in range(count):
            handle.write("%08x %04x%04x %05x %05x %04x%04x\n" % (
                steps[n], to_unsigned(i[n], 16), to_unsigned(q[n], 16), expected[n][0], expected[n][1],
                to_unsigned(out_i[n], 16), to_unsigned(out_q[n], 16)))


if __name__ == "__main__":
    main()
