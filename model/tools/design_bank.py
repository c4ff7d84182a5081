#!/usr/bin/env python3
"""Design a coefficient bank for one interpolation ratio and write it in load order."""

import argparse
import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from dbf.arith import to_unsigned  # noqa: E402
from dbf.bankdesign import LIMIT_DB, RIPPLE_LIMIT_DB, TAPS, bank_figures, design_bank  # noqa: E402
from dbf.interp import delay, phi0, prototype_length  # noqa: E402


def ratio_of(text):
    """L/M from '13/128' or from a carrier rate in MS/s such as '3.84'."""
    if "/" in text:
        L, M = (int(v) for v in text.split("/"))
        value = Fraction(L, M)
    else:
        value = Fraction(text) / 30
    if not (0 < value < 1) or value.denominator > 128:
        raise SystemExit("ratio %s is not below 1 or needs M above 128" % text)
    return value.numerator, value.denominator


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ratio", help="L/M (for example 13/128) or carrier rate in MS/s (for example 3.84)")
    parser.add_argument("--variant", choices=sorted(TAPS), default="A")
    parser.add_argument("--taps", type=int, help="taps per phase, default from the variant")
    parser.add_argument("--out", help="hex file, one 18-bit coefficient per line in order p*K + k")
    args = parser.parse_args()

    L, M = ratio_of(args.ratio)
    K = args.taps or TAPS[args.variant]
    limit = LIMIT_DB[args.variant]
    bank = design_bank(K, M, limit)
    ripple, worst, summed = bank_figures(bank)
    verdict = "pass" if ripple <= RIPPLE_LIMIT_DB and min(worst, summed) >= limit else "FAIL"

    print("ratio %d/%d  Fin %.4f MS/s  K %d  N %d  phi0 %d  D %d" % (
        L, M, 30.0 * L / M, K, prototype_length(K, M), phi0(K, M, L), delay(K, M, L)))
    print("ripple %.3f dB  worst image %.1f dB  summed images %.1f dB  limit %.0f dB  %s" % (
        ripple, worst, summed, limit, verdict))

    if args.out:
        with open(args.out, "w") as handle:
            for value in bank.reshape(-1):
                handle.write("%05x\n" % to_unsigned(value, 18))
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
