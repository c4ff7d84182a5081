import pytest

from dbf.link import msg_commit, msg_frame, msg_retune, msg_weight, unpack_message


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# Hand-packed words
def test_frame_message_hand_case():
    assert msg_frame(1, [1]) == 0x1000100000000001
    assert msg_frame(0xFFFF, [127] * 6) == 0x1FFFF3FFFFFFFFFF


def test_weight_message_hand_case():
    assert msg_weight(5, 3, -1, 65535) == 0x25300003FFFEFFFF
    assert msg_weight(0, 7, 65535, -65536) == 0x20700001FFFF0000


def test_retune_message_hand_case():
    assert msg_retune(2, 1, 13, 125, 1, 0x12345678) == 0x328D7D0112345678
    assert msg_retune(2, 1, 13, 128, 1, 0x12345678) in (0x328D000112345678, 0x328D800112345678)
    assert msg_retune(7, 0, 127, 2, 0, 0xFFFFFFFF) == 0x377F0200FFFFFFFF


def test_commit_message_hand_case():
    assert msg_commit(0xBEEF) == 0x4000BEEF00000000


# Field positions
@pytest.mark.parametrize("frame, phases", [
    (0, [0] * 6),
    (40000, [112, 70, 0, 1, 127, 64]),
    (65535, [5, 4, 3, 2]),
])
def test_frame_fields(frame, phases):
    value = msg_frame(frame, phases)
    assert field(value, 63, 60) == 1
    assert field(value, 59, 44) == frame
    assert field(value, 43, 42) == 0
    for beam in range(6):
        assert field(value, 7 * beam + 6, 7 * beam) == (phases[beam] if beam < len(phases) else 0)


@pytest.mark.parametrize("beam, antenna, weight_i, weight_q", [
    (0, 0, 0, 0),
    (5, 7, -65536, 65535),
    (3, 2, 40000, -40001),
])
def test_weight_fields(beam, antenna, weight_i, weight_q):
    value = msg_weight(beam, antenna, weight_i, weight_q)
    assert field(value, 63, 60) == 2
    assert field(value, 58, 56) == beam
    assert field(value, 54, 52) == antenna
    assert field(value, 33, 17) == weight_i & 0x1FFFF
    assert field(value, 16, 0) == weight_q & 0x1FFFF
    assert field(value, 59, 59) == field(value, 55, 55) == field(value, 51, 34) == 0
    assert unpack_message(value) == {"type": "weight", "beam": beam, "antenna": antenna,
                                     "i": weight_i, "q": weight_q}


# The field is eight bits wide, so M = 128 may go out as 0 or as 0x80
@pytest.mark.parametrize("M, codes", [(2, {2}), (5, {5}), (125, {125}), (127, {127}), (128, {0, 128})])
def test_retune_fields(M, codes):
    value = msg_retune(4, 1, 1, M, 1, 0x80000001)
    assert field(value, 63, 60) == 3
    assert field(value, 58, 56) == 4
    assert field(value, 55, 55) == 1
    assert field(value, 54, 48) == 1
    assert field(value, 47, 40) in codes
    assert field(value, 39, 33) == 0
    assert field(value, 32, 32) == 1
    assert field(value, 31, 0) == 0x80000001
    decoded = unpack_message(value)
    assert (decoded["type"], decoded["M"], decoded["L"]) == ("retune", M, 1)


def test_retune_decodes_field_zero_as_128():
    value = (3 << 60) | (13 << 48)
    assert unpack_message(value)["M"] == 128


def test_commit_fields():
    value = msg_commit(1234)
    assert field(value, 63, 60) == 4
    assert field(value, 47, 32) == 1234
    assert field(value, 59, 48) == field(value, 31, 0) == 0
    assert unpack_message(value) == {"type": "commit", "frame": 1234}


def test_frame_round_trip():
    decoded = unpack_message(msg_frame(513, [112, 70, 0, 1, 127, 64]))
    assert decoded == {"type": "frame", "frame": 513, "phases": [112, 70, 0, 1, 127, 64]}


@pytest.mark.parametrize("kind", [5, 9, 15])
def test_reserved_types(kind):
    assert unpack_message((kind << 60) | 0x1234)["type"] not in ("idle", "frame", "weight", "retune", "commit")


def test_idle():
    assert unpack_message(0)["type"] == "idle"
