import random

import numpy as np

from dbf.top import dac_lanes


def bits(value):
    return [(value >> bit) & 1 for bit in range(15, -1, -1)]


def test_interface_example():
    output = np.zeros((1, 8, 2), dtype=np.int64)
    output[0, 2, 0] = -32767
    lanes = dac_lanes(output)
    assert lanes.shape == (17, 16)
    assert lanes[4].tolist() == [1] + [0] * 14 + [1]
    assert lanes[16].tolist() == [1] * 8 + [0] * 8
    assert not lanes[:4].any() and not lanes[5:16].any()


def test_lane_order_and_bit_order():
    generator = random.Random(4)
    output = np.array([[[generator.randint(-32768, 32767) for _ in range(2)] for _ in range(8)]
                       for _ in range(5)], dtype=np.int64)
    output[0, 7] = [-32768, 32767]
    lanes = dac_lanes(output)
    assert lanes.shape == (17, 80)
    for n in range(5):
        for a in range(8):
            assert lanes[2 * a, 16 * n:16 * n + 16].tolist() == bits(int(output[n, a, 0]) & 0xFFFF)
            assert lanes[2 * a + 1, 16 * n:16 * n + 16].tolist() == bits(int(output[n, a, 1]) & 0xFFFF)
        assert lanes[16, 16 * n:16 * n + 16].tolist() == [1] * 8 + [0] * 8
