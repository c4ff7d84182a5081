"""Three-multiplier complex product used by the mixer, weights and trim."""

import numpy as np


def cmul3(a, b, c, d):
    """(a + jb)(c + jd) as c(a+b) - b(c+d) and c(a+b) + a(d-c), full width."""
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    c = np.asarray(c, dtype=np.int64)
    d = np.asarray(d, dtype=np.int64)
    k1 = c * (a + b)
    k2 = a * (d - c)
    k3 = b * (c + d)
    return k1 - k3, k1 + k2
