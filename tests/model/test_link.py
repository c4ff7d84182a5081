from fractions import Fraction

import numpy as np
import pytest

from dbf.interp import block_counts, frame_phase
from dbf.link import Stream, build_frame, build_link, crc_slots, deframe, header_word, parse_block
from reference import ceil_div, signed

RATIOS = [(13, 128), (96, 125), (4, 5), (1, 10), (1, 3), (16, 125), (24, 125), (32, 125),
          (64, 125), (2, 3)]


def count_rule(n, L, M):
    return ceil_div(10 * (n + 1) * L, M)


def phase_rule(frames, L, M):
    first = ceil_div(80 * frames * L, M)
    return first, first * M - 80 * frames * L


def numbered_samples(beam, count):
    values = [1000 * (beam + 1) + i for i in range(count)]
    return np.array([complex(v, -v) for v in values])


def slot_sample(word):
    return complex(signed(word >> 16, 16), signed(word, 16))


# Count rule and frame phase
@pytest.mark.parametrize("L, M", RATIOS)
def test_cumulative_counts(L, M):
    assert block_counts(160, L, M).tolist() == [count_rule(n, L, M) for n in range(160)]


@pytest.mark.parametrize("L, M", RATIOS)
def test_every_sample_in_the_block_of_its_nominal_time(L, M):
    previous = 0
    for n, total in enumerate(block_counts(200, L, M).tolist()):
        for i in range(previous, total):
            assert 10 * n <= Fraction(i * M, L) < 10 * (n + 1)
        previous = total


@pytest.mark.parametrize("L, M", RATIOS)
def test_at_most_eight_per_block(L, M):
    counts = np.diff(np.concatenate(([0], block_counts(2000, L, M))))
    assert counts.max() == ceil_div(10 * L, M) <= 8


def test_count_example_13_128():
    assert block_counts(4, 13, 128).tolist() == [2, 3, 4, 5]


@pytest.mark.parametrize("L, M, frames, first, ph", [
    (13, 128, 1, 9, 112),
    (13, 128, 2, 17, 96),
    (13, 128, 3, 25, 80),
    (96, 125, 1, 62, 70),
    (96, 125, 2, 123, 15),
    (4, 5, 1, 64, 0),
    (4, 5, 7, 448, 0),
    (1, 10, 1, 8, 0),
    (1, 10, 5, 40, 0),
    (1, 3, 1, 27, 1),
    (1, 3, 2, 54, 2),
])
def test_frame_phase_hand_cases(L, M, frames, first, ph):
    assert tuple(int(v) for v in frame_phase(frames, L, M)) == (first, ph)


@pytest.mark.parametrize("L, M", RATIOS)
def test_frame_phase_rule(L, M):
    for frames in range(40):
        first, ph = phase_rule(frames, L, M)
        assert 0 <= ph < M
        assert tuple(int(v) for v in frame_phase(frames, L, M)) == (first, ph)
        if frames:
            assert first == count_rule(8 * frames - 1, L, M)


# Block layout
def lane_bits(first, second, lane):
    return [((word >> (4 * lane + bit)) & 1) for word in (first, second) for bit in (3, 2, 1, 0)]


@pytest.fixture(scope="module")
def mixed_frames():
    # Five beams, one of them starting a frame late, and beam 5 never sent
    ratios = [(13, 128), (1, 10), (1, 3), (4, 5), (96, 125)]
    streams = [[Stream(35 if beam == 1 else 34, L, M, numbered_samples(beam, 500))]
               for beam, (L, M) in enumerate(ratios)]
    streams.append([])
    messages = [(2 << 60) | beam for beam in range(20)]
    frames = {number: build_frame(number, streams, messages[:15] if number == 36 else ())
              for number in (34, 35, 36)}
    return ratios, frames, messages[:15]


def test_sync_words(mixed_frames):
    _, frames, _ = mixed_frames
    slots = frames[35].slots
    for block in range(8):
        first, second = int(slots[40 * block]), int(slots[40 * block + 1])
        if block == 0:
            assert (first, second) == (0x33333333, 0x55555555)
            lane = [0, 0, 1, 1, 0, 1, 0, 1]
        else:
            assert (first, second) == (0xCCCCCCCC, 0xAAAAAAAA)
            lane = [1, 1, 0, 0, 1, 0, 1, 0]
        for index in range(8):
            assert lane_bits(first, second, index) == lane


def test_header_fields(mixed_frames):
    ratios, frames, _ = mixed_frames
    for number, frame in frames.items():
        for block in range(8):
            header = int(frame.slots[40 * block + 2])
            assert header >> 29 == block
            assert (header >> 24) & 0x1F == number & 0x1F
            counts = [(header >> (4 * beam)) & 0xF for beam in range(6)]
            for beam, (L, M) in enumerate(ratios):
                start = 35 if beam == 1 else 34
                n = 8 * (number - start) + block
                expected = 0 if n < 0 else count_rule(n, L, M) - (count_rule(n - 1, L, M) if n else 0)
                assert counts[beam] == expected
            assert counts[5] == 0


def test_payload_by_beam_and_unused_zero(mixed_frames):
    ratios, frames, _ = mixed_frames
    for number, frame in frames.items():
        for block in range(8):
            words = [int(w) for w in frame.slots[40 * block:40 * block + 40]]
            header = words[2]
            expected = []
            for beam, (L, M) in enumerate(ratios):
                start = 35 if beam == 1 else 34
                n = 8 * (number - start) + block
                if n < 0:
                    continue
                low = count_rule(n - 1, L, M) if n else 0
                expected += [1000 * (beam + 1) + i for i in range(low, count_rule(n, L, M))]
            used = sum((header >> (4 * beam)) & 0xF for beam in range(6))
            assert used == len(expected)
            assert [slot_sample(w) for w in words[7:7 + used]] == [complex(v, -v) for v in expected]
            assert words[7 + used:39] == [0] * (32 - used)


def test_sample_slot_format():
    stream = Stream(0, 4, 5, np.array([complex(-2, 0x1234), complex(-32768, 32767)] + [0j] * 100))
    words = [int(w) for w in build_frame(0, [[stream]]).slots[7:9]]
    assert words == [0xFFFE1234, 0x80007FFF]


def test_frame_message_phases(mixed_frames):
    ratios, frames, _ = mixed_frames
    for number, frame in frames.items():
        message = (int(frame.slots[3]) << 32) | int(frame.slots[4])
        assert message >> 60 == 1
        assert (message >> 44) & 0xFFFF == number
        for beam, (L, M) in enumerate(ratios):
            start = 35 if beam == 1 else 34
            ph = phase_rule(number - start, L, M)[1] if number >= start else 0
            assert (message >> (7 * beam)) & 0x7F == ph
        assert (message >> 35) & 0x7F == 0


def test_messages_fill_the_free_slots_in_order(mixed_frames):
    _, frames, messages = mixed_frames
    slots = [int(w) for w in frames[36].slots]
    carried = []
    for block in range(8):
        base = 40 * block
        carried += [(slots[base + 3] << 32) | slots[base + 4], (slots[base + 5] << 32) | slots[base + 6]]
    assert carried[0] >> 60 == 1
    assert carried[1:] == messages

    quiet = [int(w) for w in frames[35].slots]
    for block in range(8):
        idle = quiet[40 * block + 3:40 * block + 7]
        assert idle == [0, 0, 0, 0] or block == 0 and idle[2:] == [0, 0]


def test_full_load_b():
    streams = [[Stream(0, 4, 5, numbered_samples(beam, 300))] for beam in range(4)] + [[], []]
    slots, _ = build_link(2, streams)
    for block in range(16):
        words = [int(w) for w in slots[40 * block:40 * block + 40]]
        assert [(words[2] >> (4 * beam)) & 0xF for beam in range(6)] == [8, 8, 8, 8, 0, 0]
        expected = [1000 * (beam + 1) + 8 * block + i for beam in range(4) for i in range(8)]
        assert [slot_sample(w) for w in words[7:39]] == [complex(v, -v) for v in expected]


def test_full_load_a_averages_twenty_slots():
    streams = [[Stream(0, 1, 3, numbered_samples(beam, 300))] for beam in range(6)]
    slots, _ = build_link(3, streams)
    used = [sum((int(slots[40 * block + 2]) >> (4 * beam)) & 0xF for beam in range(6))
            for block in range(24)]
    assert max(used) <= 24
    assert sum(used) == 20 * 24


# Receiver checks
def test_deframe_returns_each_beam_in_order(mixed_frames):
    ratios, frames, _ = mixed_frames
    blocks = deframe(np.concatenate([frames[n].slots for n in (34, 35, 36)]))
    assert all(block.good for block in blocks)
    for beam, (L, M) in enumerate(ratios):
        received = [s for block in blocks for s in block.samples[beam]]
        sent = count_rule(8 * (2 if beam == 1 else 3) - 1, L, M)
        assert received == [complex(1000 * (beam + 1) + i, -1000 * (beam + 1) - i) for i in range(sent)]


def block_with_counts(counts, index=3):
    words = [0xCCCCCCCC, 0xAAAAAAAA, header_word(index, 9, counts)] + [0] * 36
    words.append(crc_slots(words[2:39]))
    return words


@pytest.mark.parametrize("counts, good", [
    ([8, 8, 8, 8, 0, 0], True),
    ([8, 0, 0, 0, 0, 0], True),
    ([9, 0, 0, 0, 0, 0], False),
    ([0, 0, 0, 0, 0, 15], False),
    ([8, 8, 8, 8, 1, 0], False),
    ([6, 6, 6, 6, 6, 2], True),
])
def test_count_limits(counts, good):
    block = parse_block(block_with_counts(counts), 3)
    assert block.good == good
    assert ("counts" in block.faults) == (not good)


def test_header_index_must_follow():
    block = parse_block(block_with_counts([1, 0, 0, 0, 0, 0], index=4), 3)
    assert not block.good
    assert "index" in block.faults


def test_ratio_change_restarts_count_and_phase():
    old = Stream(0, 1, 3, numbered_samples(0, 100), stop_frame=2)
    new = Stream(2, 13, 128, numbered_samples(1, 100))
    frames = {number: build_frame(number, [[old, new]]) for number in (1, 2, 3)}
    counts = {number: [(int(frames[number].slots[40 * block + 2]) & 0xF) for block in range(8)]
              for number in frames}
    phases = {number: int(frames[number].slots[4]) & 0x7F for number in frames}

    assert phases == {1: 1, 2: 0, 3: 112}
    assert counts[2] == [2, 1, 1, 1, 1, 1, 1, 1]
    assert slot_sample(int(frames[2].slots[7])) == complex(2000, -2000)


def test_bit_error_on_each_lane_drops_only_its_block():
    # One error per lane over four frames, each lane in another field: header, message, payload, CRC
    streams = [[Stream(0, 1, 3, numbered_samples(0, 2000))], [Stream(0, 4, 5, numbered_samples(1, 2000))]]
    messages = {1: [(2 << 60) | 7, (3 << 60) | 9], 2: [(2 << 60) | 8]}
    slots, _ = build_link(4, streams, messages)
    clean = deframe(slots)
    fields = [2, 3, 20, 39, 2, 6, 38, 39]
    hit = slots.copy()
    bad = {}
    for lane, slot in enumerate(fields):
        block = 4 * lane + lane % 4
        hit[40 * block + slot] ^= np.uint32(1 << (4 * lane + lane % 4))
        bad[block] = slot
    received = deframe(hit)
    for number, (before, after) in enumerate(zip(clean, received)):
        if number in bad:
            assert not after.good and "crc" in after.faults, (number, bad[number], after.faults)
            assert after.messages == [] and after.samples == []
        else:
            assert after.good
            assert after.messages == before.messages and after.samples == before.samples


def test_sender_numbering_goes_into_header_and_frame_message():
    stream = Stream(0, 1, 3, numbered_samples(0, 400))
    plain = build_frame(5, [[stream]])
    renumbered = build_frame(5, [[stream]], number=0x1234)
    for block in range(8):
        header = int(renumbered.slots[40 * block + 2])
        assert (header >> 24) & 0x1F == 0x1234 & 0x1F
        assert header & 0xE0FFFFFF == int(plain.slots[40 * block + 2]) & 0xE0FFFFFF
    frame_message = (int(renumbered.slots[3]) << 32) | int(renumbered.slots[4])
    assert (frame_message >> 44) & 0xFFFF == 0x1234
    # The phases follow the position in the stream, not the number
    assert frame_message & 0x7F == int(plain.slots[4]) & 0x7F
    assert np.array_equal(renumbered.slots[7:39], plain.slots[7:39])


def test_renumbered_scenario_and_realign_restart():
    from dbf.top import Scenario, realign
    scenario = Scenario("A", 10, [[]] * 6, renumber=[(4, -13)])
    assert [scenario.number(f) for f in (2, 3, 4, 9)] == [2, 3, 0xFFFF - 8, 0xFFFF - 3]
    # Bad blocks 0 and 1 of frame 68: lock with block 2 of 69, the marker of block 3 realigns
    # and the block-0 marker of 70 ends the hold
    reset = realign(68 * 8, 68 * 8 + 1)
    assert reset.restart_frames() == [70]
    assert not reset.configuration
