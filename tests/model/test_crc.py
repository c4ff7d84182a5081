import random

import numpy as np
import pytest

import reference
from dbf.link import Stream, build_frame, crc32_mpeg2, crc_slots, deframe


def test_check_value():
    assert crc32_mpeg2(b"123456789") == 0x0376E6E7
    assert reference.crc32_mpeg2_bits(reference.word_bits(b"123456789", 8)) == 0x0376E6E7


def test_slots_fed_msb_first_in_slot_order():
    generator = random.Random(7)
    for length in (1, 2, 5, 37):
        slots = [generator.getrandbits(32) for _ in range(length)]
        assert crc_slots(slots) == reference.crc32_mpeg2_bits(reference.word_bits(slots))


def test_single_slot_hand_case():
    # 0x31323334 is "1234", so the slot must give the byte CRC of that string
    assert crc_slots([0x31323334]) == crc32_mpeg2(b"1234")
    assert crc_slots([0x31323334]) != crc_slots([0x34333231])


def test_crc_appended_leaves_zero_remainder():
    # With no reflection and no final inversion, running on through the CRC slot ends at zero
    slots = [random.Random(3).getrandbits(32) for _ in range(37)]
    crc = crc_slots(slots)
    assert reference.crc32_mpeg2_bits(reference.word_bits(slots + [crc])) == 0


def built_frame():
    samples = [complex(100 + i, -200 - i) for i in range(400)]
    streams = [[Stream(0, 1, 3, np.array(samples))], [Stream(0, 4, 5, np.array(samples))]]
    messages = [(0x2 << 60) | 0x123456789, (0x4 << 60) | (5 << 32)]
    return build_frame(3, streams, messages).slots


def test_block_crc_covers_slots_2_to_38():
    slots = [int(w) for w in built_frame()]
    for block in range(8):
        words = slots[40 * block:40 * block + 40]
        assert words[39] == reference.crc32_mpeg2_bits(reference.word_bits(words[2:39]))


@pytest.mark.parametrize("slot", [2, 3, 6, 7, 20, 38, 39])
def test_bit_error_is_a_crc_fault(slot):
    slots = built_frame().copy()
    good = deframe(slots)
    assert all(block.good for block in good)

    slots[40 * 5 + slot] ^= np.uint32(1 << 17)
    block = deframe(slots)[5]
    assert not block.good
    assert "crc" in block.faults
    assert block.messages == [] and block.samples == []


def test_sync_error_is_not_checked_by_crc():
    slots = built_frame().copy()
    slots[40 * 2] ^= np.uint32(1)
    block = deframe(slots)[2]
    assert not block.good
    assert "sync" in block.faults
    assert "crc" not in block.faults
