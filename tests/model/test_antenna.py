import random

import numpy as np
import pytest

import reference
from dbf.scenario import Beam, bank_for, build_scenario, config_messages, place_messages, steering_weights
from dbf.top import antenna_stage, expect_lines, run, weigh


def stage(sums, gains, enables=None):
    sums = np.array(sums, dtype=np.int64).reshape(-1, 8, 2)
    enables = [1] * 8 if enables is None else enables
    return antenna_stage(sums, gains, enables)


def expected_stage(s, gain):
    s1 = reference.sat(reference.rnd(s, 16), 18)
    return reference.sat16(reference.rnd(s1 * gain, 14))


# Round, clip and gain
@pytest.mark.parametrize("s, gain, expected", [
    (100 * 2 ** 16 + 2 ** 15, 16384, 101),
    (100 * 2 ** 16 + 2 ** 15 - 1, 16384, 100),
    (-(2 ** 15), 16384, 0),
    (-(2 ** 15) - 1, 16384, -1),
    (2 ** 40, 16384, 32767),
    (-(2 ** 40), 16384, -32768),
    (20000 * 2 ** 16, 32768, 32767),
    (-20000 * 2 ** 16, 32768, -32768),
    (12345 * 2 ** 16, -16384, -12345),
    (3 * 2 ** 16, 8192, 2),
    (-3 * 2 ** 16, 8192, -1),
    (-(2 ** 40), -131072, 32767),
    (2 ** 40, 131071, 32767),
])
def test_stage_hand_cases(s, gain, expected):
    out = stage([[s, -s]] * 8, [gain] * 8)
    assert int(out[0, 0, 0]) == expected
    assert int(out[0, 0, 1]) == expected_stage(-s, gain)


def test_s1_clips_to_18_bits_before_the_gain():
    # 2^17 after rounding is clipped to 131071, and a gain of 1/8 shows the clip
    out = stage([[2 ** 17 * 2 ** 16, -(2 ** 17 + 5) * 2 ** 16]] * 8, [2048] * 8)
    assert int(out[0, 0, 0]) == reference.rnd(131071 * 2048, 14) == 16384
    assert int(out[0, 0, 1]) == reference.rnd(-131072 * 2048, 14) == -16384


def test_stage_matches_rule():
    generator = random.Random(17)
    sums = [[[generator.randint(-2 ** 38, 2 ** 38), generator.randint(-2 ** 34, 2 ** 34)] for _ in range(8)]
            for _ in range(300)]
    gains = [generator.randint(-131072, 131071) for _ in range(8)]
    out = stage(sums, gains)
    for n in range(300):
        for a in range(8):
            assert int(out[n, a, 0]) == expected_stage(sums[n][a][0], gains[a])
            assert int(out[n, a, 1]) == expected_stage(sums[n][a][1], gains[a])


def test_disabled_antenna_is_zero():
    sums = [[[2 ** 30, -(2 ** 30)]] * 8] * 4
    enables = [1, 0, 1, 1, 0, 1, 1, 0]
    out = stage(sums, [16384] * 8, enables)
    for a in range(8):
        assert (out[:, a] == 0).all() == (enables[a] == 0)


# Weighting
def test_weighted_sum_full_width():
    generator = random.Random(23)
    beams, frames = 6, 2
    mixed = np.array([[[generator.randint(-32768, 32767) for _ in range(2)] for _ in range(beams)]
                      for _ in range(80 * frames)], dtype=np.int64)
    mixed[5] = -32768
    weights = np.array([[[[generator.randint(-65536, 65535) for _ in range(2)] for _ in range(beams)]
                         for _ in range(8)] for _ in range(frames)], dtype=np.int64)
    weights[1, 3] = -65536
    sums = weigh(mixed, weights)
    for n in list(range(0, 80 * frames, 7)) + [5, 79, 80, 81]:
        for a in range(8):
            total = sum(complex(*mixed[n, b]) * complex(*weights[n // 80, a, b]) for b in range(beams))
            assert (int(sums[n, a, 0]), int(sums[n, a, 1])) == (int(total.real), int(total.imag))


def test_weights_switch_at_frame_boundary():
    mixed = np.ones((160, 1, 2), dtype=np.int64) * [1000, 0]
    weights = np.zeros((2, 8, 1, 2), dtype=np.int64)
    weights[0, :, 0] = [65535, 0]
    weights[1, :, 0] = [0, -65536]
    sums = weigh(mixed, weights)
    assert sums[79, 0].tolist() == [65535000, 0]
    assert sums[80, 0].tolist() == [0, -65536000]


def test_largest_sum_is_exact():
    mixed = np.full((1, 6, 2), -32768, dtype=np.int64)
    weights = np.zeros((1, 8, 6, 2), dtype=np.int64)
    weights[..., 0] = -65536
    weights[..., 1] = 65535
    sums = weigh(mixed, weights)
    expected = 6 * complex(-32768, -32768) * complex(-65536, 65535)
    assert (int(sums[0, 0, 0]), int(sums[0, 0, 1])) == (int(expected.real), int(expected.imag))
    assert 2 ** 34 < int(sums[0, 0, 0]) < 2 ** 37


# Gate around a link error
@pytest.fixture(scope="module")
def crc_error_run():
    beams = [Beam(1, 3, word=123456789, tones=[(0.1, 0.95, 0.0)])]
    weights = steering_weights([10.0], scale=0.9)
    messages, _ = place_messages(config_messages(beams, weights), 26, 28)
    block = 31 * 8 + 3
    scenario = build_scenario("A", 35, beams, 28, messages, {(0, 0): bank_for("A", 3)},
                              trusted_block=26 * 8, link_errors=[(block * 40 + 20, 0x10000)])
    result = run(scenario)
    return result.output, block, result, scenario.streams[0][0].samples


def test_gate_shuts_after_a_crc_error(crc_error_run):
    # With a pin latency of 132 to 141 samples, signal time 10p - 102 is the first that must be zero
    # and 10p - 142 the last that leaves before the bad block arrives. The gate stays shut until
    # the next block's first sample enters the filter at 10 (p + 1) - D, with D = 26. The model
    # leaves two more samples before the mute as don't care, so the open check ends at 10p - 144.
    output, block, _, _ = crc_error_run
    peak = np.abs(output).reshape(len(output), -1).max(axis=1)
    assert peak[10 * block - 220:10 * block - 143].min() > 8192
    assert not peak[10 * block + 30 - 132:10 * block + 10 - 26].any()


def test_gate_reopens_with_a_ramp(crc_error_run):
    output, block, _, _ = crc_error_run
    peak = np.abs(output).reshape(len(output), -1).max(axis=1)
    reopen = 10 * block + 10 - 26
    assert peak[reopen:reopen + 3].max() <= 32768 // 4
    assert peak[reopen + 60:reopen + 120].min() > 8192


def test_filter_restarts_from_zero_history(crc_error_run):
    # Output m of a stream started at frame 28 carries signal time 80 * 28 + m - D
    _, block, result, samples = crc_error_run
    D = 26
    bank = bank_for("A", 3)
    resumed = reference.ceil_div(10 * (block + 1 - 28 * 8), 3)
    cleared = samples.copy()
    cleared[:resumed] = 0
    outputs = 80 * 7
    before = reference.interpolate(samples, 1, 3, bank, outputs)
    after = reference.interpolate(cleared, 1, 3, bank, outputs)
    beam = [tuple(v) for v in result.beam_outputs[:, 0].tolist()]

    first = 80 * 28 - D
    reopen = 10 * block + 10 - D
    assert beam[first + 30:10 * block - 143] == before[30:10 * block - 143 - first]
    assert beam[reopen:first + outputs] == after[reopen - first:]
    assert any(value != (0, 0) for value in after[reopen - first:reopen - first + 3])


# Gain and enable written by the host
def test_gain_write_gives_either_value():
    beams = [Beam(1, 3, word=123456789, tones=[(0.1, 0.95, 0.0)])]
    weights = steering_weights([10.0], scale=0.9)
    messages, _ = place_messages(config_messages(beams, weights), 26, 28)
    first, last = 80 * 30 + 10, 80 * 30 + 19
    writes = [(first, last, 2, "gain", -20000), (first + 40, last + 40, 5, "enable", 0)]
    scenario = build_scenario("A", 33, beams, 28, messages, {(0, 0): bank_for("A", 3)},
                              trusted_block=26 * 8, antenna_writes=writes)
    result = run(scenario)

    # The new setting from the first sample of its window, the old one up to the last
    window = np.flatnonzero(result.flags == "G")
    assert set(window) == set(range(first, last + 1)) | set(range(first + 40, last + 41))
    assert (result.output[:first] == result.alternative[:first]).all()
    assert (result.output[last + 1:first + 40] == result.alternative[last + 1:first + 40]).all()
    assert (np.sign(result.output[first:last + 1, 2]) == -np.sign(result.alternative[first:last + 1, 2])).all()
    assert (result.output[first + 40:, 5] == 0).all()
    assert (result.alternative[first + 40:last + 41, 5] != 0).all()

    line = expect_lines(result)[first].split()
    assert line[0] == "G" and len(line) == 17 and line[3] != line[11]
