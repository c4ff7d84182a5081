"""Management frames: UDP register requests to the unit and the replies it sends."""

import struct
import zlib

UNIT_MAC = bytes.fromhex("024B44424601")
UNIT_IP = bytes([192, 168, 10, 2])
UNIT_PORT = 5005
HOST_MAC = bytes.fromhex("020000000010")
HOST_IP = bytes([192, 168, 10, 1])
HOST_PORT = 40000
PREAMBLE = bytes([0x55] * 7 + [0xD5])
MAX_WORDS = 256
OP_READ, OP_WRITE = 1, 2
MIN_FRAME = 60
BYTE_NS = 8
GAP_BYTES = 12
WORD_NS = 150

ID = 0x00000
CONTROL = 0x00002
STATUS = 0x00003
CORE_BUILD = 0x01001
GAIN = 0x01008
ANTENNA = 0x01010
REFUSED_COMMITS = 0x01040
QUEUE_OVERFLOWS = 0x01041
BUSY_ANSWERS = 0x01045
BANK_COMPLETE = 0x01080
BEAM_RATIO = 0x010C0
BEAM_WORD = 0x010C1
BEAM_STATE = 0x010C2
WEIGHT = 0x01100
STATUS_OK, STATUS_BUSY = 0, 1


def coef_address(beam, bank, index=0):
    """Word address of coefficient `index` (p*K + k) of a beam's bank."""
    return 0x10000 + 0x2000 * beam + 0x1000 * bank + index


def ipv4_checksum(header):
    """Ones' complement sum of 16-bit words."""
    total = sum(struct.unpack("!%dH" % (len(header) // 2), header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ethernet_frame(destination, source, ip_source, ip_destination, port_source, port_destination,
                   payload, identification=0):
    """Complete frame from preamble to FCS around a UDP payload."""
    udp = struct.pack("!HHHH", port_source, port_destination, 8 + len(payload), 0) + payload
    header = struct.pack("!BBHHHBBH4s4s", 0x45, 0, 20 + len(udp), identification, 0x4000, 64, 17, 0,
                         ip_source, ip_destination)
    header = header[:10] + struct.pack("!H", ipv4_checksum(header)) + header[12:]
    body = destination + source + b"\x08\x00" + header + udp
    body += bytes(max(0, MIN_FRAME - len(body)))
    return PREAMBLE + body + struct.pack("<I", zlib.crc32(body) & 0xFFFFFFFF)


def request(op, sequence, address, words=(), count=None, identification=0):
    """Request frame from the host: op 1 read of `count` words, op 2 write of `words`."""
    count = len(words) if count is None else count
    if not 1 <= count <= MAX_WORDS:
        raise ValueError("request of %d words" % count)
    payload = struct.pack("!BBHI", op, sequence & 0xFF, count, address)
    payload += b"".join(struct.pack("!I", w & 0xFFFFFFFF) for w in words)
    return ethernet_frame(UNIT_MAC, HOST_MAC, HOST_IP, UNIT_IP, HOST_PORT, UNIT_PORT, payload, identification)


def reply(op, sequence, address, count, status=0, words=(), identification=0):
    """Reply frame the unit sends back for a request."""
    payload = struct.pack("!BBHII", 0x80 | op, sequence & 0xFF, count, address, status)
    payload += b"".join(struct.pack("!I", w & 0xFFFFFFFF) for w in words)
    return ethernet_frame(HOST_MAC, UNIT_MAC, UNIT_IP, HOST_IP, UNIT_PORT, HOST_PORT, payload, identification)


def free_hex(frame, free):
    """Hex text of a reply frame with x for every nibble of a read word that a mask leaves free.

    `free` holds one mask per read word (1 = free). The FCS is then free as well, and the
    testbench checks it for validity instead.
    """
    text = list(frame.hex())
    first = 2 * (len(PREAMBLE) + 14 + 20 + 8 + 12)
    for k, mask in enumerate(free):
        for nibble in range(8):
            if (mask >> (28 - 4 * nibble)) & 0xF:
                text[first + 8 * k + nibble] = "x"
    if any(free):
        text[-8:] = "x" * 8
    return "".join(text)


def wire_ns(frame):
    """Time a frame holds the wire, gap included."""
    return (len(frame) + GAP_BYTES) * BYTE_NS


class Host:
    """Sequence of requests with their expected replies and earliest send times."""

    def __init__(self):
        self.requests, self.replies = [], []
        self.sequence = 0
        self.time_ns = 0.0
        self.held_from = 0.0
        self.free = {}
        self.shapes = []

    def _add(self, op, address, words=(), count=None, reply_words=(), status=0, word_ns=WORD_NS):
        """Queue one request; returns its estimated start and the time its reply has been received."""
        frame = request(op, self.sequence, address, words, count, self.sequence)
        count = len(words) if count is None else count
        answer = reply(op, self.sequence, address, count, status, reply_words, len(self.replies))
        start = self.time_ns
        self.requests.append((int(start), frame))
        self.replies.append(answer)
        self.shapes.append((op, self.sequence, address, count, status))
        self.time_ns += wire_ns(frame) + count * word_ns + wire_ns(answer) + 1000
        self.sequence += 1
        return start, self.time_ns

    def at(self, time_ns):
        """Hold the next request until the given time."""
        self.time_ns = max(self.time_ns, float(time_ns))
        self.held_from = self.time_ns

    def write(self, address, words, status=STATUS_OK, burst=MAX_WORDS):
        """Write words from address in bursts; a nonzero status is expected for the first word."""
        words = list(words)
        for start in range(0, len(words), burst):
            span = self._add(OP_WRITE, address + start, words[start:start + burst], status=status)
        return span

    def read(self, address, values, status=STATUS_OK, free=None, word_ns=WORD_NS):
        """Read len(values) words and expect the given values, or zeros under a nonzero status.

        `free` gives a mask per word of the bits that may read anything, and `word_ns` the time
        the unit takes per word.
        """
        values = list(values) if status == STATUS_OK else [0] * len(values)
        if free is not None:
            free = [int(mask) & 0xFFFFFFFF for mask in free]
            values = [int(v) & ~mask & 0xFFFFFFFF for v, mask in zip(values, free)]
        span = self._add(OP_READ, address, count=len(values), reply_words=values, status=status, word_ns=word_ns)
        if free is not None and any(free):
            self.free[len(self.replies) - 1] = free_hex(self.replies[-1], free)
        return span

    def set_reply(self, index, values, free=None):
        """Give an OK read reply queued earlier its words, once the model has made them."""
        op, sequence, address, count, status = self.shapes[index]
        if op != OP_READ or status != STATUS_OK or len(values) != count:
            raise ValueError("reply %d is not an OK read of %d words" % (index, len(values)))
        values = [int(v) & 0xFFFFFFFF for v in values]
        free = [0] * count if free is None else [int(mask) & 0xFFFFFFFF for mask in free]
        values = [v & ~mask & 0xFFFFFFFF for v, mask in zip(values, free)]
        self.replies[index] = reply(op, sequence, address, count, status, values, index)
        self.free.pop(index, None)
        if any(free):
            self.free[index] = free_hex(self.replies[index], free)

    def load_bank(self, beam, bank, coefficients, burst=MAX_WORDS):
        """Coefficient words in address order; returns the start and end of each burst."""
        words = [int(c) & 0x3FFFF for c in coefficients]
        return [self.write(coef_address(beam, bank, start), words[start:start + burst])
                for start in range(0, len(words), burst)]

    def tx_lines(self):
        return ["%d %s" % (time, frame.hex()) for time, frame in self.requests]

    def rx_lines(self):
        return ["0 %s" % self.free.get(k, frame.hex()) for k, frame in enumerate(self.replies)]
