"""Request and reply payloads of the management port, and the Ethernet, IPv4 and UDP frame
around them as they appear on the RGMII pins (preamble to FCS)."""

import struct
import zlib
from dataclasses import dataclass, field

OP_READ = 1
OP_WRITE = 2
REPLY_FLAG = 0x80
MAX_WORDS = 256

STATUS_OK = 0
STATUS_BUSY = 1
STATUS_BAD_ADDRESS = 2
STATUS_REFUSED = 3
STATUS_NAMES = {STATUS_OK: "OK", STATUS_BUSY: "busy", STATUS_BAD_ADDRESS: "bad address",
                STATUS_REFUSED: "refused"}

PREAMBLE = bytes([0x55] * 7 + [0xD5])
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP = 0x0806
MIN_FRAME = 60
UDP_PROTOCOL = 17


class FrameError(ValueError):
    pass


@dataclass
class Addresses:
    """Both ends of a request. The unit's addresses are fixed in the image."""

    unit_mac: bytes = bytes.fromhex("024B44424601")
    unit_ip: bytes = bytes([192, 168, 10, 2])
    unit_port: int = 5005
    host_mac: bytes = bytes.fromhex("020000000010")
    host_ip: bytes = bytes([192, 168, 10, 1])
    host_port: int = 40000


@dataclass
class Request:
    op: int
    sequence: int
    address: int
    count: int = 1
    words: list = field(default_factory=list)

    def payload(self):
        if self.op not in (OP_READ, OP_WRITE):
            raise FrameError("operation %d" % self.op)
        if not 1 <= self.count <= MAX_WORDS:
            raise FrameError("word count %d outside 1 to %d" % (self.count, MAX_WORDS))
        if self.op == OP_WRITE and len(self.words) != self.count:
            raise FrameError("write of %d words carries %d" % (self.count, len(self.words)))
        data = b"".join(struct.pack("!I", word & 0xFFFFFFFF) for word in self.words) \
            if self.op == OP_WRITE else b""
        return struct.pack("!BBHI", self.op, self.sequence & 0xFF, self.count, self.address) + data

    @classmethod
    def read(cls, sequence, address, count=1):
        return cls(OP_READ, sequence, address, count)

    @classmethod
    def write(cls, sequence, address, words):
        words = list(words)
        return cls(OP_WRITE, sequence, address, len(words), words)

    @classmethod
    def from_payload(cls, payload):
        if len(payload) < 8:
            raise FrameError("request payload of %d bytes" % len(payload))
        op, sequence, count, address = struct.unpack("!BBHI", payload[:8])
        words = []
        if op == OP_WRITE:
            if len(payload) < 8 + 4 * count:
                raise FrameError("write of %d words with %d data bytes" % (count, len(payload) - 8))
            words = list(struct.unpack("!%dI" % count, payload[8:8 + 4 * count]))
        return cls(op, sequence, address, count, words)


@dataclass
class Reply:
    op: int
    sequence: int
    address: int
    count: int
    status: int = STATUS_OK
    failed_index: int = 0
    words: list = field(default_factory=list)

    @property
    def ok(self):
        return self.status == STATUS_OK

    @property
    def status_name(self):
        return STATUS_NAMES[self.status]

    def payload(self):
        status_word = (self.failed_index << 16) | self.status
        data = b"".join(struct.pack("!I", word & 0xFFFFFFFF) for word in self.words)
        return struct.pack("!BBHII", self.op | REPLY_FLAG, self.sequence, self.count,
                           self.address, status_word) + data

    @classmethod
    def from_payload(cls, payload):
        if len(payload) < 12:
            raise FrameError("reply payload of %d bytes" % len(payload))
        op, sequence, count, address, status_word = struct.unpack("!BBHII", payload[:12])
        if not op & REPLY_FLAG:
            raise FrameError("operation 0x%02x is not a reply" % op)
        op &= ~REPLY_FLAG
        words = []
        if op == OP_READ:
            if len(payload) < 12 + 4 * count:
                raise FrameError("read reply of %d words with %d data bytes"
                                 % (count, len(payload) - 12))
            words = list(struct.unpack("!%dI" % count, payload[12:12 + 4 * count]))
        return cls(op, sequence, address, count, status_word & 3, status_word >> 16, words)


def ipv4_checksum(header):
    total = sum(struct.unpack("!%dH" % (len(header) // 2), header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def build_frame(payload, addresses=None, to_unit=True, identification=0):
    """Whole frame from preamble to FCS, padded to 60 bytes before the FCS."""
    ends = addresses or Addresses()
    if to_unit:
        macs = ends.unit_mac + ends.host_mac
        ips = (ends.host_ip, ends.unit_ip)
        ports = (ends.host_port, ends.unit_port)
    else:
        macs = ends.host_mac + ends.unit_mac
        ips = (ends.unit_ip, ends.host_ip)
        ports = (ends.unit_port, ends.host_port)
    udp = struct.pack("!HHHH", ports[0], ports[1], 8 + len(payload), 0) + payload
    header = struct.pack("!BBHHHBBH4s4s", 0x45, 0, 20 + len(udp), identification & 0xFFFF,
                         0x4000, 64, UDP_PROTOCOL, 0, ips[0], ips[1])
    header = header[:10] + struct.pack("!H", ipv4_checksum(header)) + header[12:]
    body = macs + struct.pack("!H", ETHERTYPE_IPV4) + header + udp
    body += bytes(max(0, MIN_FRAME - len(body)))
    return PREAMBLE + body + struct.pack("<I", zlib.crc32(body) & 0xFFFFFFFF)


@dataclass
class Frame:
    destination: bytes
    source: bytes
    ip_source: bytes
    ip_destination: bytes
    port_source: int
    port_destination: int
    identification: int
    payload: bytes


def parse_frame(frame):
    """Checks preamble, FCS, IPv4 header and UDP length, and returns the fields and payload."""
    if frame[:8] != PREAMBLE:
        raise FrameError("no preamble and start delimiter")
    body, fcs = frame[8:-4], frame[-4:]
    if len(body) < MIN_FRAME:
        raise FrameError("frame of %d bytes before the FCS" % len(body))
    if struct.pack("<I", zlib.crc32(body) & 0xFFFFFFFF) != fcs:
        raise FrameError("bad FCS")
    (ethertype,) = struct.unpack("!H", body[12:14])
    if ethertype != ETHERTYPE_IPV4:
        raise FrameError("ethertype 0x%04x" % ethertype)
    header = body[14:34]
    version_ihl, _, total, identification, flags, _, protocol, _, ip_source, ip_destination = \
        struct.unpack("!BBHHHBBH4s4s", header)
    if version_ihl != 0x45 or protocol != UDP_PROTOCOL or flags & 0x3FFF:
        raise FrameError("IPv4 header not plain UDP")
    if ipv4_checksum(header) != 0:
        raise FrameError("bad IPv4 header checksum")
    port_source, port_destination, udp_length, _ = struct.unpack("!HHHH", body[34:42])
    if total != 20 + udp_length or len(body) < 14 + total:
        raise FrameError("IPv4 and UDP lengths disagree")
    return Frame(body[0:6], body[6:12], ip_source, ip_destination, port_source, port_destination,
                 identification, body[42:34 + udp_length])
