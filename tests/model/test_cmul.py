import itertools
import random

import numpy as np
import pytest

import reference
from dbf.cmul import cmul3
from dbf.nco import mix

SAMPLE_EDGES = [-32768, -32767, -1, 0, 1, 32767]
WEIGHT_EDGES = [-65536, -65535, -1, 0, 1, 65535]


def plain(a, b, c, d):
    product = complex(a, b) * complex(c, d)
    return a * c - b * d, a * d + b * c, product


def test_random_operands():
    generator = random.Random(21)
    a = [generator.randint(-32768, 32767) for _ in range(5000)]
    b = [generator.randint(-32768, 32767) for _ in range(5000)]
    c = [generator.randint(-65536, 65535) for _ in range(5000)]
    d = [generator.randint(-65536, 65535) for _ in range(5000)]
    re, im = cmul3(a, b, c, d)
    expected = [plain(*operands)[:2] for operands in zip(a, b, c, d)]
    assert list(zip(re.tolist(), im.tolist())) == expected


def test_extreme_operands():
    cases = list(itertools.product(SAMPLE_EDGES, SAMPLE_EDGES, WEIGHT_EDGES, WEIGHT_EDGES))
    a, b, c, d = (list(column) for column in zip(*cases))
    re, im = cmul3(a, b, c, d)
    assert list(zip(re.tolist(), im.tolist())) == [plain(*operands)[:2] for operands in cases]


def test_pre_added_terms_fit_the_multiplier():
    # c + d and d - c of 17-bit weights need 18 bits, a + b of 16-bit samples needs 17
    low, high = -2 ** 17, 2 ** 17 - 1
    for c, d in itertools.product(WEIGHT_EDGES, WEIGHT_EDGES):
        assert low <= c + d <= high and low <= d - c <= high
    for a, b in itertools.product(SAMPLE_EDGES, SAMPLE_EDGES):
        assert -2 ** 16 <= a + b <= 2 ** 16 - 1


def test_scalar_operands():
    re, im = cmul3(3, -4, -65536, 65535)
    assert (int(re), int(im)) == plain(3, -4, -65536, 65535)[:2]


# Mixer rounding and clipping
@pytest.mark.parametrize("i, q, cos, sin, expected", [
    (16384, 0, 65535, 0, (16384, 0)),
    (-32768, -32768, -65535, -65535, (0, 32767)),
    (-32768, 32767, 65535, 65535, (-32768, -1)),
    (1, 0, 32768, 0, (1, 0)),
    (-1, 0, 32768, 0, (0, 0)),
    (-3, 0, 32768, 0, (-1, 0)),
    (0, 0, 65535, 65535, (0, 0)),
])
def test_mixer_hand_cases(i, q, cos, sin, expected):
    out_i, out_q = mix(np.array([i]), np.array([q]), np.array([cos]), np.array([sin]))
    assert (int(out_i[0]), int(out_q[0])) == expected


def test_mixer_matches_rule():
    generator = random.Random(8)
    rows = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767),
             generator.randint(-65535, 65535), generator.randint(-65535, 65535)) for _ in range(3000)]
    rows += list(itertools.product([-32768, 32767], [-32768, 32767], [-65535, 65535], [-65535, 65535]))
    i, q, cos, sin = (np.array(column) for column in zip(*rows))
    out_i, out_q = mix(i, q, cos, sin)
    expected = []
    for a, b, c, d in rows:
        re, im, _ = plain(a, b, c, d)
        expected.append((reference.sat16(reference.rnd(re, 16)), reference.sat16(reference.rnd(im, 16))))
    assert list(zip(out_i.tolist(), out_q.tolist())) == expected
