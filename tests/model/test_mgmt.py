import struct

import pytest

import reference
from dbf.mgmt import coef_address, ipv4_checksum, reply, request

UNIT_MAC = bytes.fromhex("024B44424601")
UNIT_IP = bytes([192, 168, 10, 2])


def split(frame):
    assert frame[:8] == bytes([0x55] * 7 + [0xD5])
    body, fcs = frame[8:-4], frame[-4:]
    ip = body[14:34]
    udp_length = struct.unpack("!H", body[38:40])[0]
    return {
        "body": body,
        "fcs": fcs,
        "destination": body[0:6],
        "source": body[6:12],
        "type": body[12:14],
        "ip": ip,
        "udp": body[34:42],
        "payload": body[42:34 + udp_length],
    }


def ones_complement_sum(data):
    total = 0
    for index in range(0, len(data), 2):
        total += (data[index] << 8) | data[index + 1]
        total = (total & 0xFFFF) + (total >> 16)
    return total


# Payload layouts
def test_read_request_and_reply_example():
    assert split(request(1, 7, 0x00000, count=1))["payload"] == bytes.fromhex("0107000100000000")
    answer = reply(1, 7, 0x00000, 1, status=0, words=[0x44420100])
    assert split(answer)["payload"] == bytes.fromhex("81070001000000000000000044420100")


def test_busy_write_reply_example():
    assert split(request(2, 8, 0x0100B, words=[0]))["payload"] == bytes.fromhex("020800010000100B00000000")
    assert split(reply(2, 8, 0x0100B, 1, status=1))["payload"] == bytes.fromhex("820800010000100B00000001")


def test_write_burst_layout():
    words = [0x3FFFF, 0x12345678, 0, 0xFFFFFFFF]
    payload = split(request(2, 255, 0x12000, words=words))["payload"]
    assert payload[:8] == bytes([2, 255, 0, 4, 0x00, 0x01, 0x20, 0x00])
    assert [struct.unpack("!I", payload[8 + 4 * n:12 + 4 * n])[0] for n in range(4)] == words


def test_failing_word_index_in_status():
    payload = split(reply(2, 3, 0x11000, 256, status=(17 << 16) | 1))["payload"]
    assert payload == bytes.fromhex("820301000001100000110001")


# Addresses and headers
def test_directions():
    sent = split(request(1, 0, 0x3, count=1))
    assert sent["destination"] == UNIT_MAC and sent["type"] == b"\x08\x00"
    assert sent["ip"][16:20] == UNIT_IP
    assert struct.unpack("!H", sent["udp"][2:4])[0] == 5005

    answer = split(reply(1, 0, 0x3, 1, words=[0]))
    assert answer["source"] == UNIT_MAC and answer["destination"] == sent["source"]
    assert answer["ip"][12:16] == UNIT_IP and answer["ip"][16:20] == sent["ip"][12:16]
    assert answer["udp"][0:2] == sent["udp"][2:4] and answer["udp"][2:4] == sent["udp"][0:2]


@pytest.mark.parametrize("count", [1, 3, 256])
def test_ipv4_and_udp_headers(count):
    frame = split(request(2, 1, 0x01008, words=list(range(count))))
    ip, udp = frame["ip"], frame["udp"]
    assert ip[0] == 0x45 and ip[9] == 17
    assert struct.unpack("!H", ip[2:4])[0] == 20 + 8 + 8 + 4 * count
    assert struct.unpack("!H", udp[4:6])[0] == 8 + 8 + 4 * count
    assert udp[6:8] == b"\x00\x00"
    assert ones_complement_sum(ip) == 0xFFFF


def test_ipv4_checksum_hand_case():
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert ipv4_checksum(header) == 0xB861


# Frame check sequence
def test_reference_crc():
    assert reference.ethernet_crc(b"123456789") == 0xCBF43926


@pytest.mark.parametrize("frame", [
    request(1, 7, 0x00000, count=1),
    request(2, 9, 0x10000, words=list(range(256))),
    reply(1, 7, 0x00000, 1, words=[0x44420100]),
])
def test_fcs_and_minimum_length(frame):
    parts = split(frame)
    assert len(parts["body"]) >= 60
    assert parts["fcs"] == struct.pack("<I", reference.ethernet_crc(parts["body"]))


def test_bad_fcs_is_detectable():
    frame = bytearray(request(1, 7, 0x00000, count=1))
    frame[30] ^= 0x01
    parts = split(bytes(frame))
    assert parts["fcs"] != struct.pack("<I", reference.ethernet_crc(parts["body"]))


# Coefficient addresses
@pytest.mark.parametrize("beam, bank, index, address", [
    (0, 0, 0, 0x10000),
    (0, 1, 0, 0x11000),
    (1, 0, 5, 0x12005),
    (5, 1, 2303, 0x1B8FF),
    (3, 0, 2624, 0x16A40),
])
def test_coefficient_address(beam, bank, index, address):
    assert coef_address(beam, bank, index) == address
