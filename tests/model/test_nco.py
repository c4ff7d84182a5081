import math
import random

import numpy as np
import pytest

import reference
from dbf.nco import TABLE, frequency_word, nco, phase_words
from dbf.top import BeamSettings, nco_values

SFDR_WORDS = [0x55555555, 0x7FFFFFFF, 1 << 20, (1 << 20) + (1 << 7), 1 << 30, 0x3FFFFFFF, 0x40000001,
              0x12345679, 0x9E3779B9, 0x00C0FFEE, 0x0F0F0F0F, 0xF7777777]


def nco_pairs(phases):
    cos, sin = nco(np.asarray(phases, dtype=np.int64))
    return list(zip(cos.tolist(), sin.tolist()))


# Sine table
def test_table_ends():
    assert TABLE[0] == 50
    assert TABLE[1023] == 65535
    assert TABLE[1] == 151
    assert TABLE[511] == 46305 and TABLE[512] == 46376


def test_table_matches_rule():
    assert len(TABLE) == 1024
    assert [int(v) for v in TABLE] == [reference.sine_table(i) for i in range(1024)]
    assert np.all(np.diff(TABLE) >= 0)


# Phase split, correction and quadrants
@pytest.mark.parametrize("phase, expected", [
    (0x00080000, (65535, 50)),
    (0x40080000, (-50, 65535)),
    (0x80080000, (-65535, -50)),
    (0xC0080000, (50, -65535)),
    (0x3FF80000, (50, 65535)),
])
def test_hand_phases(phase, expected):
    assert nco_pairs([phase]) == [expected]


def test_matches_rule_for_random_phases():
    generator = random.Random(11)
    phases = [generator.getrandbits(32) for _ in range(3000)]
    phases += [0, 0xFFFFFFFF, 0x000FFFFF, 0x00100000, 0x3FFFFFFF, 0x40000000, 0x7FFFFF00, 0x800000FF]
    assert nco_pairs(phases) == [reference.nco_value(p) for p in phases]


def test_quadrant_symmetry():
    generator = random.Random(5)
    phases = [generator.getrandbits(32) for _ in range(2000)]
    base = nco_pairs(phases)
    quarter = nco_pairs([(p + (1 << 30)) & 0xFFFFFFFF for p in phases])
    half = nco_pairs([(p + (1 << 31)) & 0xFFFFFFFF for p in phases])
    assert quarter == [(-s, c) for c, s in base]
    assert half == [(-c, -s) for c, s in base]


def test_values_fit_17_bits_and_track_the_ideal_circle():
    # Table rounding and the final rounding give one LSB, the Taylor residue far less
    phases = np.arange(0, 1 << 32, 98299, dtype=np.int64)
    cos, sin = nco(phases)
    assert cos.min() >= -65535 and cos.max() <= 65535
    assert sin.min() >= -65535 and sin.max() <= 65535
    angle = 2 * np.pi * phases / 2.0 ** 32
    assert np.max(np.abs(cos - 65535 * np.cos(angle))) <= 1.5
    assert np.max(np.abs(sin - 65535 * np.sin(angle))) <= 1.5


# Frequency word
@pytest.mark.parametrize("offset_hz, word", [
    (7.5e6, 1 << 30),
    (1e6, 143165577),
    (-1e6, (1 << 32) - 143165577),
    (0.0, 0),
    (-7.5e6, 3 << 30),
])
def test_frequency_word_hand_cases(offset_hz, word):
    assert frequency_word(offset_hz) == word


@pytest.mark.parametrize("bin_index", [1, 77, 2048, 4095, -3000, -1])
def test_word_sets_the_offset(bin_index):
    # A word of k * 2^32 / N puts the tone on bin k of an N-point transform
    size = 8192
    word = (bin_index * (1 << 32) // size) & 0xFFFFFFFF
    assert math.isclose(reference.signed(word, 32) / 2 ** 32 * 30e6, bin_index * 30e6 / size)
    phases = phase_words(0, np.full(size, word))
    cos, sin = nco(phases)
    spectrum = np.abs(np.fft.fft(cos + 1j * sin))
    assert int(np.argmax(spectrum)) == bin_index % size


def sfdr_db(word, size=16384):
    phases = phase_words(0x1357, np.full(size, word))
    cos, sin = nco(phases)
    window = np.kaiser(size, 20)
    power = np.abs(np.fft.fft((cos + 1j * sin) * window)) ** 2
    peak = int(np.argmax(power))
    spurs = power.copy()
    spurs[(peak + np.arange(-24, 25)) % size] = 0
    return 10 * np.log10(power[peak] / spurs.max())


@pytest.mark.parametrize("word", SFDR_WORDS)
def test_sfdr_above_90_dbc(word):
    assert sfdr_db(word) > 90


def test_sfdr_measurement_sees_a_spur():
    # Truncating the sine to 10 bits must show up as a failure of the same measurement
    size = 16384
    phases = phase_words(0x1357, np.full(size, 0x12345679))
    cos, sin = nco(phases)
    coarse = (np.round(cos / 64) + 1j * np.round(sin / 64)) * np.kaiser(size, 20)
    power = np.abs(np.fft.fft(coarse)) ** 2
    peak = int(np.argmax(power))
    power_spurs = power.copy()
    power_spurs[(peak + np.arange(-24, 25)) % size] = 0
    assert 10 * np.log10(power[peak] / power_spurs.max()) < 90


# Accumulator and retune
def test_phase_words_accumulate():
    words = [5, 7, 0xFFFFFFFF, 1 << 31, 3]
    phases = phase_words(0xFFFFFFFE, words).tolist()
    expected = [0xFFFFFFFE]
    for word in words[:-1]:
        expected.append((expected[-1] + word) & 0xFFFFFFFF)
    assert phases == expected


def test_retune_at_frame_boundary_keeps_phase():
    old_word, new_word = frequency_word(2.1e6), frequency_word(-4.37e6)
    frames, switch = 4, 2
    settings = [[BeamSettings(enable=1, word=old_word if frame < switch else new_word)] for frame in range(frames)]
    cos, sin = nco_values(settings, 0, 80 * frames)

    phase = 0
    expected = []
    for n in range(80 * frames):
        expected.append(reference.nco_value(phase))
        phase = (phase + (old_word if n // 80 < switch else new_word)) & 0xFFFFFFFF
    assert list(zip(cos.tolist(), sin.tolist())) == expected

    # The boundary sample takes the old step, the next one the new step
    angle = np.unwrap(np.angle(cos + 1j * sin))
    step = np.diff(angle)
    boundary = 80 * switch
    old_step = 2 * np.pi * reference.signed(old_word, 32) / 2 ** 32
    new_step = 2 * np.pi * reference.signed(new_word, 32) / 2 ** 32
    assert np.allclose(step[:boundary], old_step, atol=1e-4)
    assert np.allclose(step[boundary:], new_step, atol=1e-4)
