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


# One slot of each field a bit error can hit: header, both words of both messages, payload, CRC
FIELD_SLOTS = {"header": 2, "message 0 high": 3, "message 0 low": 4, "message 1 high": 5,
               "message 1 low": 6, "payload first": 7, "payload last": 38, "crc": 39}


@pytest.mark.parametrize("lane", range(8))
@pytest.mark.parametrize("field", sorted(FIELD_SLOTS))
def test_bit_error_on_each_lane_and_field(lane, field):
    slots = built_frame().copy()
    for bit in range(4):
        hit = slots.copy()
        hit[40 * 3 + FIELD_SLOTS[field]] ^= np.uint32(1 << (4 * lane + bit))
        blocks = deframe(hit)
        assert not blocks[3].good
        assert "crc" in blocks[3].faults
        assert all(block.good for number, block in enumerate(blocks) if number != 3)


@pytest.mark.parametrize("lane", range(8))
def test_error_burst_along_a_lane(lane):
    # Four bit times in a row on one lane, which is one nibble of the slot
    slots = built_frame().copy()
    slots[40 * 6 + 21] ^= np.uint32(0xF << (4 * lane))
    block = deframe(slots)[6]
    assert not block.good and "crc" in block.faults


def test_burst_of_32_bits_across_two_slots():
    slots = built_frame().copy()
    for shift in range(0, 33, 4):
        hit = slots.copy()
        pattern = (0x80000001 << shift) & ((1 << 64) - 1)
        hit[40 * 1 + 10] ^= np.uint32(pattern >> 32)
        hit[40 * 1 + 11] ^= np.uint32(pattern & 0xFFFFFFFF)
        assert "crc" in deframe(hit)[1].faults


def test_crc_of_an_error_is_the_change_of_the_crc():
    # The CRC without final inversion is linear, so an error moves it by the remainder of the error
    # pattern run from zero, whatever the block holds
    slots = [int(w) for w in built_frame()[80:120]]
    for slot, mask in ((2, 1), (3, 0x10), (20, 0x80000000), (38, 0x00400000)):
        error = [0] * 37
        error[slot - 2] = mask
        hit = list(slots[2:39])
        hit[slot - 2] ^= mask
        assert crc_slots(hit) ^ crc_slots(slots[2:39]) == remainder(reference.word_bits(error))


def remainder(bits):
    crc = 0
    for bit in bits:
        feedback = (crc >> 31) ^ bit
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= 0x04C11DB7
    return crc
