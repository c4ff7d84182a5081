"""Management frames laid out from the Beamformer interface, apart from the host utility."""

import os
import struct
import zlib
from dataclasses import dataclass

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

UNIT_MAC = bytes.fromhex("024B44424601")
UNIT_IP = bytes([192, 168, 10, 2])
UNIT_PORT = 5005
PREAMBLE = bytes.fromhex("55555555555555D5")

READ, WRITE = 1, 2
OK, BUSY, BAD_ADDRESS, REFUSED = 0, 1, 2, 3


# Payloads
def pack_words(words):
    return b"".join(struct.pack("!I", word) for word in words)


def unpack_words(data):
    return [struct.unpack("!I", data[k:k + 4])[0] for k in range(0, len(data) - 3, 4)]


def request_payload(op, sequence, address, count, words=()):
    return struct.pack("!BBHI", op, sequence, count, address) + pack_words(words)


def reply_payload(op, sequence, address, count, status=OK, index=0, words=()):
    return struct.pack("!BBHII", 0x80 | op, sequence, count, address, (index << 16) | status) \
        + pack_words(words)


@dataclass
class Access:
    op: int
    sequence: int
    count: int
    address: int
    words: list
    status: int = OK
    index: int = 0


def decode_request(payload):
    op, sequence, count, address = struct.unpack("!BBHI", payload[:8])
    words = unpack_words(payload[8:8 + 4 * count]) if op == WRITE else []
    return Access(op, sequence, count, address, words)


def decode_reply(payload):
    op, sequence, count, address, status_word = struct.unpack("!BBHII", payload[:12])
    assert op & 0x80, "operation 0x%02x is not a reply" % op
    op &= 0x7F
    words = unpack_words(payload[12:12 + 4 * count]) if op == READ else []
    return Access(op, sequence, count, address, words, status_word & 3, status_word >> 16)


def renumber(payload, sequence):
    return payload[:1] + bytes([sequence]) + payload[2:]


# Frames
@dataclass
class Fields:
    destination: bytes
    source: bytes
    ethertype: int
    ip: bytes
    udp: bytes
    payload: bytes
    body: bytes
    fcs: bytes


def split_frame(frame):
    assert frame[:8] == PREAMBLE, "no preamble and start delimiter"
    body, fcs = frame[8:-4], frame[-4:]
    udp_length = struct.unpack("!H", body[38:40])[0]
    return Fields(body[0:6], body[6:12], struct.unpack("!H", body[12:14])[0], body[14:34],
                  body[34:42], body[42:34 + udp_length], body, fcs)


def fcs(body):
    return struct.pack("<I", zlib.crc32(body) & 0xFFFFFFFF)


def header_sum(header):
    total = sum(struct.unpack("!10H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def fill(pattern):
    """Frame of a reply line with its free nibbles set to 0 and the FCS made valid again."""
    if "x" not in pattern:
        return bytes.fromhex(pattern)
    frame = bytes.fromhex(pattern[:-8].replace("x", "0"))
    return frame + fcs(frame[8:])


def matches(frame, pattern):
    text = frame.hex()
    return len(text) == len(pattern) and all(p in ("x", t) for p, t in zip(pattern, text))


# Case files
@dataclass
class Exchange:
    time_ns: int
    request: bytes
    reply: str

    @property
    def asked(self):
        return decode_request(split_frame(self.request).payload)

    @property
    def answered(self):
        return decode_reply(split_frame(fill(self.reply)).payload)


def case_names():
    names = sorted(name for name in os.listdir(CASES_DIR)
                   if os.path.isfile(os.path.join(CASES_DIR, name, "mgmt_tx.hex")))
    if not names:
        raise FileNotFoundError("no case with mgmt_tx.hex under %s" % CASES_DIR)
    return names


def read_lines(path):
    with open(path) as lines:
        return [line.split() for line in lines if line.strip()]


def exchanges(case):
    sent = read_lines(os.path.join(CASES_DIR, case, "mgmt_tx.hex"))
    expected = read_lines(os.path.join(CASES_DIR, case, "mgmt_rx.hex"))
    if len(sent) != len(expected) or any(len(line) != 2 for line in sent + expected):
        raise ValueError("%s: %d requests against %d replies" % (case, len(sent), len(expected)))
    return [Exchange(int(request[0]), bytes.fromhex(request[1]), reply[1].lower())
            for request, reply in zip(sent, expected)]


def case_keys(case):
    keys = {}
    for line in read_lines(os.path.join(CASES_DIR, case, "case.txt")):
        if len(line) > 2 and line[1] == "=":
            keys[line[0]] = line[2:]
    return keys


# Stand-in for the unit
class ScriptedTransport:
    """Answers each payload the client sends through `answer` and keeps what was sent."""

    def __init__(self, answer):
        self.answer = answer
        self.sent = []

    def exchange(self, payload):
        self.sent.append(bytes(payload))
        return self.answer(bytes(payload))

    @property
    def asked(self):
        return [decode_request(payload) for payload in self.sent]
