import math
import random

import numpy as np
import pytest

import reference
from dbf.interp import (Interpolator, delay, grid, interpolate, interpolate_stepwise, phi0, prototype_length,
                        quantize_bank)

DELAY_TABLE = [
    ("A", 1, 10, 179, 0, 89),
    ("A", 13, 128, 2303, 7, 88),
    ("A", 1, 3, 53, 0, 26),
    ("B", 16, 125, 2625, 0, 82),
    ("B", 96, 125, 2625, 64, 13),
    ("B", 4, 5, 105, 0, 13),
]
TAPS = {"A": 18, "B": 21}
RATIOS = [(1, 10), (13, 128), (1, 3), (16, 125), (96, 125), (4, 5), (2, 3), (24, 125), (7, 9), (1, 2)]


def random_bank(M, K, seed, scale=40000):
    generator = random.Random(seed)
    return np.array([[generator.randint(-scale, scale) for _ in range(K)] for _ in range(M)], dtype=np.int64)


def random_samples(count, seed):
    generator = random.Random(seed)
    return np.array([complex(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
                     for _ in range(count)])


def pairs(result):
    return list(zip(result[0].tolist(), result[1].tolist()))


# Prototype length, phi0 and D
@pytest.mark.parametrize("variant, L, M, N, offset, D", DELAY_TABLE)
def test_delay_table(variant, L, M, N, offset, D):
    K = TAPS[variant]
    assert prototype_length(K, M) == N
    assert phi0(K, M, L) == offset
    assert delay(K, M, L) == D


def test_length_and_delay_rule_over_all_ratios():
    for K in (18, 21):
        for M in range(2, 129):
            N = prototype_length(K, M)
            assert N == reference.prototype_length(K, M) and N % 2 == 1
            for L in range(1, M):
                if math.gcd(L, M) != 1:
                    continue
                offset, D = phi0(K, M, L), delay(K, M, L)
                assert 0 <= offset < L
                assert D * L + offset == (N - 1) // 2


def test_bank_quantization():
    K, M = 4, 6
    generator = random.Random(2)
    half = [generator.uniform(-0.2, 0.2) for _ in range(12)]
    h = np.array(half + half[-2::-1])
    assert len(h) == prototype_length(K, M) == 23
    bank = quantize_bank(h, M, K)
    assert bank.shape == (M, K)
    for p in range(M):
        for k in range(K):
            value = h[p + k * M] if p + k * M < len(h) else 0.0
            assert bank[p][k] == round(M * value * 2 ** 16)
    assert bank[M - 1][K - 1] == 0


# Accumulator and carry
@pytest.mark.parametrize("L, M", RATIOS)
@pytest.mark.parametrize("K", [18, 21])
def test_grid_follows_the_position_rule(L, M, K):
    offset = reference.phi0_and_delay(K, M, L)[0]
    for ph in sorted({0, offset, min(offset + 1, M - 1), M - 1}):
        newest, phase = grid(4 * M + 5, L, M, K, ph)
        for m, (index, p) in enumerate(zip(newest.tolist(), phase.tolist())):
            u = m * L + offset
            assert index * M + ph <= u < (index + 1) * M + ph
            assert p == u - index * M - ph
        steps = np.diff(newest)
        assert set(steps.tolist()) <= {0, 1}
        assert int(newest[M] - newest[0]) == L


@pytest.mark.parametrize("L, M", RATIOS)
def test_one_new_input_at_most_per_output(L, M):
    beam = Interpolator(L, M, random_bank(M, 18, 1))
    beam.start(0, (0, 0))
    carries = []
    for _ in range(3 * M):
        carries.append(beam.advance())
        assert 0 <= beam.phase < M
    assert sum(carries) == 3 * L


# Outputs against the stepped rule
@pytest.mark.parametrize("L, M", [(1, 10), (13, 128), (4, 5), (96, 125), (2, 3), (7, 9)])
@pytest.mark.parametrize("K", [18, 21])
def test_outputs_match_the_stepped_rule(L, M, K):
    offset = reference.phi0_and_delay(K, M, L)[0]
    bank = random_bank(M, K, seed=L * 1000 + M)
    x = random_samples(200, seed=M)
    outputs = (150 * M) // L
    for ph in sorted({0, offset, (offset + 1) % M, M - 1}):
        expected = reference.interpolate(x, L, M, bank, outputs, ph)
        assert pairs(interpolate(x, L, M, bank, outputs, ph)) == expected
        assert pairs(interpolate_stepwise(x, L, M, bank, outputs, ph)) == expected


def test_saturation_at_the_output():
    bank = np.full((5, 21), 131071, dtype=np.int64)
    x = np.array([complex(32767, -32768)] * 40)
    out_i, out_q = interpolate(x, 4, 5, bank, 30)
    assert out_i[-1] == 32767 and out_q[-1] == -32768


# Start rule
def test_start_with_ph_at_or_below_phi0():
    # 13/128 with K = 18 has phi0 = 7, so ph = 5 starts at p = 2 with the sample already in
    bank = random_bank(128, 18, 4)
    x = np.array([complex(20000, -20000)] + [0j] * 40)
    out_i, out_q = interpolate(x, 13, 128, bank, 12, ph=5)
    assert out_i[0] == reference.rnd(int(bank[2][0]) * 20000, 16)
    assert out_q[0] == reference.rnd(int(bank[2][0]) * -20000, 16)
    assert out_i[1] == reference.rnd(int(bank[15][0]) * 20000, 16)


def test_start_with_ph_above_phi0():
    # ph = 112 starts at p = 23, and the first carry comes at m = 9 with p = 12
    bank = random_bank(128, 18, 4)
    x = np.array([complex(20000, -20000)] + [0j] * 40)
    for result in (interpolate(x, 13, 128, bank, 12, ph=112), interpolate_stepwise(x, 13, 128, bank, 12, ph=112)):
        out_i, out_q = result
        assert out_i[:9].tolist() == [0] * 9 and out_q[:9].tolist() == [0] * 9
        assert out_i[9] == reference.rnd(int(bank[12][0]) * 20000, 16)
        assert out_i[10] == reference.rnd(int(bank[25][0]) * 20000, 16)

    beam = Interpolator(13, 128, bank)
    assert beam.start(112, (1, 1)) is False
    assert beam.phase == 23
    assert beam.start(5, (1, 1)) is True
    assert beam.phase == 2


@pytest.mark.parametrize("L, M, frames", [(13, 128, 1), (13, 128, 3), (96, 125, 2), (1, 3, 1), (7, 9, 2)])
def test_restart_from_frame_phase_joins_the_running_stream(L, M, frames):
    K = 18
    bank = random_bank(M, K, 9)
    x = random_samples(400, 3)
    start = 80 * frames * L
    first = -(-start // M)
    ph = first * M - start
    running = pairs(interpolate(x, L, M, bank, 80 * frames + 300))[80 * frames:]
    restarted = pairs(interpolate(x[first:], L, M, bank, 300, ph))
    newest, _ = grid(300, L, M, K, ph)
    full = int(np.searchsorted(newest, K - 1))
    assert restarted[full:] == running[full:]
    assert restarted[:full] != running[:full]


# Designed banks
@pytest.mark.parametrize("variant, L, M", [("A", 1, 10), ("A", 1, 3), ("B", 4, 5), ("B", 2, 3),
                                           ("A", 13, 128), ("B", 96, 125)])
def test_designed_bank_shape_and_dc_gain(designed_bank, variant, L, M):
    K = TAPS[variant]
    limit = {"A": 70.0, "B": 80.0}[variant]
    bank = designed_bank(variant, M)
    assert bank.shape == (M, K)
    assert bank.min() >= -2 ** 17 and bank.max() < 2 ** 17

    # Each phase sees the images at multiples of Fin, so phases may differ by their sum
    gain = bank.sum(axis=1) / 2 ** 16
    assert np.all(np.abs(gain - 1) <= 10 ** (0.1 / 20) - 1)
    assert gain.max() - gain.min() <= 2 * math.sqrt(M - 1) * 10 ** (-limit / 20) + K / 2 ** 16

    x = np.array([complex(20000, -12000)] * 200)
    outputs = (180 * M) // L
    out_i, out_q = interpolate(x, L, M, bank, outputs)
    newest, phase = grid(outputs, L, M, K)
    steady = newest >= K - 1
    sums = bank.sum(axis=1)[phase[steady]]
    assert out_i[steady].tolist() == [reference.rnd(int(s) * 20000, 16) for s in sums]
    assert out_q[steady].tolist() == [reference.rnd(int(s) * -12000, 16) for s in sums]


@pytest.mark.parametrize("variant, L, M", [("A", 1, 10), ("A", 1, 3), ("B", 4, 5), ("B", 2, 3),
                                           ("A", 13, 128), ("B", 96, 125), ("B", 16, 125)])
def test_impulse_lands_at_delay(designed_bank, variant, L, M):
    K = TAPS[variant]
    D = reference.phi0_and_delay(K, M, L)[1]
    bank = designed_bank(variant, M)
    x = np.array([complex(30000, -30000)] + [0j] * (2 * K + 2))
    out_i, out_q = interpolate(x, L, M, bank, 2 * D + 1)
    assert int(np.argmax(np.abs(out_i))) == D
    assert out_i[D] > 20000 and out_q[D] < -20000
    assert out_i[:D].tolist() == out_i[D + 1:][::-1].tolist()
    assert out_q[:D].tolist() == out_q[D + 1:][::-1].tolist()


def test_bank_switch_at_frame_start_keeps_history():
    L, M, K = 7, 9, 18
    first, second = random_bank(M, K, 31), random_bank(M, K, 32)
    x = random_samples(300, 6)
    select = np.array([0] * 160 + [1] * 80)
    switched = pairs(interpolate(x, L, M, np.stack([first, second]), 240, bank_select=select))
    expected = reference.interpolate(x, L, M, first, 240)[:160] + reference.interpolate(x, L, M, second, 240)[160:]
    assert switched == expected
