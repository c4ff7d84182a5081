import numpy as np
import pytest

from dbf.capture import (SAMPLES, data_address, expected, first_signal_time, handover_slot, pin_slot, pin_time_ns,
                         readout, sample_place, start_word, trigger_frame, word)


def test_capture_length():
    # 3,072 samples are 102.4 us, or 38.4 frames
    assert SAMPLES * 1000 / 30 == pytest.approx(102400)
    assert SAMPLES / 80 == 38.4


def test_example_capture_of_frame_1000_offset_20():
    # Sample 100 carries signal time 120, which is sample 40 of frame 1001
    assert sample_place(20, 100) == (1, 40)
    assert pin_time_ns(20, 100, 0.0) - pin_time_ns(0, 0, 0.0) == pytest.approx(4000.0)

    # The last sample is sample 51 of frame 1038
    frames, slot = sample_place(20, SAMPLES - 1)
    assert (1000 + frames, slot) == (1038, 51)
    assert first_signal_time(1000, 20) == 80020


def test_handover_and_pin_periods():
    # Handed over 128 + s + n periods after the registration of F, first bit at the pins 4 later
    assert handover_slot(0, 0) == 128
    assert handover_slot(20, 100) == 248
    assert pin_slot(20, 100) - handover_slot(20, 100) == 4
    assert pin_time_ns(0, 0, 4400.0) == 4400.0
    assert pin_time_ns(79, SAMPLES - 1, 4400.0) == pytest.approx(4400.0 + 3150 * 1000 / 30)


def test_register_words():
    assert start_word(1000, 20) == 0x001403E8
    assert start_word(0xFFFF, 79) == 0x004FFFFF
    assert start_word(65536 + 5, 0) == 5
    with pytest.raises(ValueError):
        start_word(1000, 80)
    assert word(-1, 2) == 0xFFFF0002
    assert word(0x1234, -32768) == 0x12348000


def test_data_addresses():
    assert data_address(0, 0) == 0x20000
    assert data_address(0, 3071) == 0x20BFF
    assert data_address(7, 3071) == 0x27BFF
    assert data_address(3, 512) == 0x23200
    for antenna, sample in ((0, 3072), (8, 0), (-1, 0), (0, -1)):
        with pytest.raises(ValueError):
            data_address(antenna, sample)


def test_frame_that_has_passed_comes_round_again():
    assert trigger_frame(1000, 900) == 1000
    assert trigger_frame(1000, 1000) == 1000
    assert trigger_frame(1000, 1001) == 1000 + 65536
    assert trigger_frame(1000, 70000) == 2 * 65536 + 1000


def test_expected_words_follow_the_signal_time():
    total = 40 * 80
    t = np.arange(total)
    output = np.zeros((total, 8, 2), np.int64)
    for a in range(8):
        output[:, a, 0] = (t * 8 + a) % 65536 - 32768
        output[:, a, 1] = -((t * 3 + a) % 32768)
    words = expected(output, 1, 20)
    assert words.shape == (8, SAMPLES)
    for a in range(8):
        for n in (0, 1, 59, 60, 511, 512, 3071):
            signal = 80 + 20 + n
            assert words[a, n] == word(output[signal, a, 0], output[signal, a, 1])

    pairs = readout(words)
    assert len(pairs) == 8 * SAMPLES == 96 * 256
    assert pairs[SAMPLES + 5] == (0x21005, int(words[1, 5]))


def test_capture_records_the_zeros_of_a_shut_gate():
    total = 45 * 80
    output = np.full((total, 8, 2), 1000, np.int64)
    flags = np.full(total, "E")
    output[300:400] = 0
    flags[300:400] = "Z"
    words, taken = expected(output, 3, 0, flags)
    assert not words[:, 60:160].any()
    assert words[:, 59].all() and words[:, 160].all()
    assert (taken[60:160] == "Z").all()


def test_capture_outside_the_run_is_refused():
    output = np.zeros((39 * 80, 8, 2), np.int64)
    with pytest.raises(ValueError):
        expected(output, 0, 49)
    assert expected(output, 0, 48).shape == (8, SAMPLES)
