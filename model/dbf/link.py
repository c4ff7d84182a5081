"""Input link framing: slots, blocks, frames, messages, CRC and the deframer."""

from dataclasses import dataclass, field

import numpy as np

from .arith import to_signed, to_unsigned
from .interp import block_counts, frame_phase

BLOCK_SLOTS = 40
FRAME_BLOCKS = 8
FRAME_SLOTS = BLOCK_SLOTS * FRAME_BLOCKS
PAYLOAD_FIRST = 7
PAYLOAD_SLOTS = 32
MAX_BEAM_COUNT = 8
LINK_BEAMS = 6
SLOT_NS = 1000.0 / 120.0

SYNC_BLOCK0 = (0x33333333, 0x55555555)
SYNC_OTHER = (0xCCCCCCCC, 0xAAAAAAAA)

MSG_IDLE, MSG_FRAME, MSG_WEIGHT, MSG_RETUNE, MSG_COMMIT = range(5)


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) if crc & 0x80000000 else crc << 1
        table.append(crc & 0xFFFFFFFF)
    return table


_CRC_TABLE = _crc_table()


def crc32_mpeg2(data, crc=0xFFFFFFFF):
    """CRC-32/MPEG-2 over bytes."""
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ _CRC_TABLE[((crc >> 24) ^ byte) & 0xFF]
    return crc


def crc_slots(slots):
    """Block CRC over 32-bit slots, each fed MSB first."""
    data = b"".join(int(word).to_bytes(4, "big") for word in slots)
    return crc32_mpeg2(data)


# Messages

def msg_frame(frame, phases):
    """Frame message with the 16-bit frame number and each beam's frame phase."""
    value = (MSG_FRAME << 60) | ((frame & 0xFFFF) << 44)
    for beam, ph in enumerate(phases):
        value |= (int(ph) & 0x7F) << (7 * beam)
    return value


def msg_weight(beam, antenna, weight_i, weight_q):
    """Shadow weight write for one beam and antenna, 17-bit I and Q."""
    return ((MSG_WEIGHT << 60) | (beam << 56) | (antenna << 52)
            | (to_unsigned(weight_i, 17) << 17) | to_unsigned(weight_q, 17))


def msg_retune(beam, enable, L, M, bank, word):
    """Shadow beam settings: enable, ratio L/M, filter bank select and NCO word."""
    return ((MSG_RETUNE << 60) | (beam << 56) | (int(enable) << 55) | ((L & 0x7F) << 48)
            | ((M & 0xFF) << 40) | (bank << 32) | (word & 0xFFFFFFFF))


def msg_commit(frame):
    """Commit of the shadow settings at the boundary of the given frame."""
    return (MSG_COMMIT << 60) | ((frame & 0xFFFF) << 32)


def unpack_message(value):
    """Decode a 64-bit message into a dict with its type name and fields."""
    kind = value >> 60
    if kind == MSG_IDLE:
        return {"type": "idle"}
    if kind == MSG_FRAME:
        return {"type": "frame", "frame": (value >> 44) & 0xFFFF,
                "phases": [(value >> (7 * b)) & 0x7F for b in range(LINK_BEAMS)]}
    if kind == MSG_WEIGHT:
        return {"type": "weight", "beam": (value >> 56) & 7, "antenna": (value >> 52) & 7,
                "i": to_signed(value >> 17, 17), "q": to_signed(value, 17)}
    if kind == MSG_RETUNE:
        m_field = (value >> 40) & 0xFF
        return {"type": "retune", "beam": (value >> 56) & 7, "enable": (value >> 55) & 1,
                "L": (value >> 48) & 0x7F, "M": m_field or 128,
                "bank": (value >> 32) & 1, "word": value & 0xFFFFFFFF}
    if kind == MSG_COMMIT:
        return {"type": "commit", "frame": (value >> 32) & 0xFFFF}
    return {"type": "unknown", "kind": kind}


# Sender

@dataclass
class Stream:
    """A beam's sample stream from its start frame, at ratio L/M, until stop_frame (exclusive)."""
    start_frame: int
    L: int
    M: int
    samples: np.ndarray
    stop_frame: int = None

    def active(self, frame):
        return frame >= self.start_frame and (self.stop_frame is None or frame < self.stop_frame)


@dataclass
class LinkFrame:
    """Slots of one frame and what the sender put in it."""
    number: int
    slots: np.ndarray
    counts: list = field(default_factory=list)
    messages: list = field(default_factory=list)


def header_word(block, frame, counts):
    """Header slot: block index, frame number LSBs, per-beam counts."""
    word = ((block & 7) << 29) | ((frame & 0x1F) << 24)
    for beam, count in enumerate(counts):
        word |= (count & 0xF) << (4 * beam)
    return word


def sample_word(value):
    """Slot holding one complex sample, I in the upper half."""
    return (to_unsigned(int(np.real(value)), 16) << 16) | to_unsigned(int(np.imag(value)), 16)


def active_stream(streams, frame):
    for stream in streams:
        if stream.active(frame):
            return stream
    return None


def build_frame(frame, beam_streams, messages=(), number=None):
    """Slots of one frame: beam_streams[b] is a list of Stream, messages go in the free message slots.

    `number` is the frame number the sender gives it, by default its position in the stream.
    """
    number = frame if number is None else number
    messages = list(messages)
    if len(messages) > 2 * FRAME_BLOCKS - 1:
        raise ValueError("frame %d: %d messages do not fit" % (frame, len(messages)))

    phases = []
    ranges = []
    for streams in beam_streams:
        stream = active_stream(streams, frame)
        if stream is None:
            phases.append(0)
            ranges.append(None)
            continue
        offset = frame - stream.start_frame
        phases.append(frame_phase(offset, stream.L, stream.M)[1])
        cumulative = block_counts((offset + 1) * FRAME_BLOCKS, stream.L, stream.M)
        cumulative = np.concatenate(([0], cumulative))[offset * FRAME_BLOCKS:]
        ranges.append((stream, cumulative))

    queue = [msg_frame(number, phases)] + messages + [0] * (2 * FRAME_BLOCKS - 1 - len(messages))
    slots = np.zeros(FRAME_SLOTS, dtype=np.uint32)
    all_counts = []
    for block in range(FRAME_BLOCKS):
        base = block * BLOCK_SLOTS
        words = list(SYNC_BLOCK0 if block == 0 else SYNC_OTHER)
        counts = []
        payload = []
        for entry in ranges:
            if entry is None:
                counts.append(0)
                continue
            stream, cumulative = entry
            first, last = int(cumulative[block]), int(cumulative[block + 1])
            if last > len(stream.samples):
                raise ValueError("stream of L/M %d/%d too short in frame %d" % (stream.L, stream.M, frame))
            counts.append(last - first)
            payload += [sample_word(v) for v in stream.samples[first:last]]
        counts += [0] * (LINK_BEAMS - len(counts))
        if max(counts) > MAX_BEAM_COUNT or len(payload) > PAYLOAD_SLOTS:
            raise ValueError("frame %d block %d overfull: %s" % (frame, block, counts))
        all_counts.append(counts)

        words.append(header_word(block, number, counts))
        for message in queue[2 * block:2 * block + 2]:
            words += [(message >> 32) & 0xFFFFFFFF, message & 0xFFFFFFFF]
        words += payload + [0] * (PAYLOAD_SLOTS - len(payload))
        words.append(crc_slots(words[2:]))
        slots[base:base + BLOCK_SLOTS] = words
    return LinkFrame(frame, slots, all_counts, queue)


def build_link(frames, beam_streams, messages=None, numbers=None):
    """Slots of frames 0..frames-1; messages maps a frame to the messages it carries, numbers a frame to
    the number the sender gives it where that is not its position."""
    messages = messages or {}
    numbers = numbers or {}
    built = [build_frame(f, beam_streams, messages.get(f, ()), numbers.get(f)) for f in range(frames)]
    return np.concatenate([f.slots for f in built]), built


# Receiver

@dataclass
class Block:
    """One received block and its checks."""
    position: int
    index: int
    frame_lsb: int
    counts: list
    messages: list
    samples: list
    good: bool
    faults: list


def parse_block(words, position):
    """Check and unpack the 40 slots of the block at the given position in the stream."""
    words = [int(w) for w in words]
    expected_index = position % FRAME_BLOCKS
    faults = []
    sync = SYNC_BLOCK0 if expected_index == 0 else SYNC_OTHER
    if tuple(words[:2]) != sync:
        faults.append("sync")
    header = words[2]
    index, frame_lsb = header >> 29, (header >> 24) & 0x1F
    counts = [(header >> (4 * b)) & 0xF for b in range(LINK_BEAMS)]
    if index != expected_index:
        faults.append("index")
    if max(counts) > MAX_BEAM_COUNT or sum(counts) > PAYLOAD_SLOTS:
        faults.append("counts")
    if crc_slots(words[2:39]) != words[39]:
        faults.append("crc")
    good = not faults
    messages = [(words[3] << 32) | words[4], (words[5] << 32) | words[6]] if good else []
    samples = []
    if good:
        payload = words[PAYLOAD_FIRST:PAYLOAD_FIRST + PAYLOAD_SLOTS]
        at = 0
        for count in counts:
            samples.append([complex(to_signed(w >> 16, 16), to_signed(w, 16)) for w in payload[at:at + count]])
            at += count
    return Block(position, index, frame_lsb, counts, messages, samples, good, faults)


def deframe(slots):
    """Split a slot stream that starts at a frame boundary into checked blocks."""
    slots = np.asarray(slots)
    return [parse_block(slots[i:i + BLOCK_SLOTS], i // BLOCK_SLOTS)
            for i in range(0, len(slots) - BLOCK_SLOTS + 1, BLOCK_SLOTS)]
