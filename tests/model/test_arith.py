import numpy as np
import pytest

import reference
from dbf.arith import rnd, sat, sat16


# Half-up rounding, negatives included
@pytest.mark.parametrize("x, s, expected", [
    (1, 1, 1),
    (-1, 1, 0),
    (-3, 1, -1),
    (-5, 1, -2),
    (3, 1, 2),
    (2, 2, 1),
    (-2, 2, 0),
    (-3, 2, -1),
    (-6, 2, -1),
    (-7, 2, -2),
    (32767, 16, 0),
    (32768, 16, 1),
    (-32768, 16, 0),
    (-32769, 16, -1),
    (-98304, 16, -1),
    (-98305, 16, -2),
])
def test_rnd_hand_cases(x, s, expected):
    assert rnd(x, s) == expected
    assert rnd(np.array([x]), s)[0] == expected


def test_rnd_matches_rule_over_a_range():
    values = np.arange(-70000, 70000, 7, dtype=np.int64)
    for s in (1, 3, 14, 16, 23):
        expected = [reference.rnd(v, s) for v in values]
        assert rnd(values, s).tolist() == expected
        assert [rnd(int(v), s) for v in values[::97]] == expected[::97]


def test_rnd_full_width_sums():
    # Antenna sums reach about 2^39, so rounding must stay exact there
    values = [2 ** 39 - 1, -2 ** 39, 2 ** 39 - 2 ** 15, -2 ** 39 + 2 ** 15 - 1, -(2 ** 15) * 12345]
    for v in values:
        assert rnd(v, 16) == reference.rnd(v, 16)
    assert rnd(np.array(values, dtype=np.int64), 16).tolist() == [reference.rnd(v, 16) for v in values]


# Saturation edges
@pytest.mark.parametrize("x, w, expected", [
    (32767, 16, 32767),
    (32768, 16, 32767),
    (-32768, 16, -32768),
    (-32769, 16, -32768),
    (2 ** 40, 16, 32767),
    (-2 ** 40, 16, -32768),
    (131071, 18, 131071),
    (131072, 18, 131071),
    (-131072, 18, -131072),
    (-131073, 18, -131072),
    (0, 18, 0),
])
def test_sat_edges(x, w, expected):
    assert sat(x, w) == expected
    assert sat(np.array([x], dtype=np.int64), w)[0] == expected
    if w == 16:
        assert sat16(x) == expected


def test_sat_matches_rule_over_a_range():
    values = np.arange(-140000, 140000, 13, dtype=np.int64)
    for w in (16, 17, 18):
        assert sat(values, w).tolist() == [reference.sat(v, w) for v in values]
