#!/usr/bin/env python3
"""Link vectors for the CRC and deframer unit testbenches, built with the bit-exact model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from dbf import link  # noqa: E402

FRAMES = 6
CLEAN_FRAMES = 20
LOCK_BLOCKS = 9
UNLOCK_BLOCKS = 2

# Error plan: block number, slot, xor mask
ERRORS = [
    (12, 39, 0x00000001),   # CRC slot while locked, lock kept
    (20, 1, 0x00F00000),    # sync, first of two bad blocks
    (21, 0, 0x0000000F),    # sync, lock lost here
    (25, 20, 0x00000100),   # payload after the lock loss, before relock
    (38, 20, 0x80000000),   # payload, CRC error
    (42, 2, 0x20000000),    # header block index, which fails the CRC as well
]


def streams(rng):
    beams = []
    for L, M in ((1, 3), (4, 25), (4, 5)):
        samples = rng.integers(-32768, 32768, size=(8000, 2))
        values = samples[:, 0] + 1j * samples[:, 1]
        beams.append([link.Stream(0, L, M, values)])
    return beams


def messages():
    return {
        1: [link.msg_weight(1, 3, 1000, -2000), link.msg_retune(2, 1, 4, 5, 1, 0x12345678),
            (9 << 60) | 0x1234, link.msg_commit(3)],
        3: [link.msg_weight(0, 7, -65536, 65535), (15 << 60)],
        4: [link.msg_commit(6)],
    }


def constant(word, count):
    """A beam that sends one slot word, an unmodulated carrier, in every sample."""
    i, q = word >> 16, word & 0xFFFF
    value = complex(i - (i >> 15 << 16), q - (q >> 15 << 16))
    return np.full(count, value)


def framed(words, block0_words, count):
    """A carrier that sends one word per place in a block, and other words in block 0 of a frame."""
    per_block = len(words)
    places = np.arange(count) % per_block
    blocks = (np.arange(count) // per_block) % 8
    usual = np.array([constant(words[p], 1)[0] for p in places])
    first = np.array([constant(block0_words[p], 1)[0] for p in places])
    return np.where(blocks == 0, first, usual)


def imitations():
    """Constant carriers whose slots show a sync pattern at a fixed place in every block.

    Nibbles 1001 1010 hold 0011 0101 at bit offset 1, 1110 0101 hold 1100 1010 at bit offset 1,
    and the slot pairs CCCCCCCC AAAAAAAA and 33333333 55555555 are whole sync pairs in payload
    slots. The upper half of a word goes to lanes 4 to 7 only. In the forged frame the nibbles
    6 5 5, and 1 A A in block 0, hold 1100 1010 and 0011 0101 at bit offset 1 on every lane, so
    that place shows the sequence of a frame boundary. In the forged header the nibble after that
    place is 8, and 1 after block 0, which fit the block index of the header on lane 7 and the
    counts on lanes 0 to 5.
    """
    def beams(*carriers):
        return [[link.Stream(0, L, M, constant(word, 4000))] for L, M, word in carriers]

    return {
        "imitation": beams((3, 10, 0x99999999), (3, 10, 0xAAAAAAAA), (1, 10, 0xCCCCCCCC),
                           (1, 10, 0xAAAAAAAA), (3, 5, 0xEEEEEEEE), (1, 5, 0x55555555)),
        "imitation_pairs": beams((1, 10, 0x33333333), (1, 10, 0x55555555), (1, 10, 0xCCCCCCCC),
                                 (1, 10, 0xAAAAAAAA), (3, 10, 0x33333333), (3, 10, 0x55555555)),
        "imitation_upper": beams((3, 5, 0xEEEE1234), (1, 5, 0x55558765), (3, 10, 0x9999F00F),
                                 (3, 10, 0xAAAA0FF0)),
        "forged_frame": [[link.Stream(0, 1, 5, framed([0x66666666] * 2, [0x11111111] * 2, 4000))],
                         [link.Stream(0, 3, 10, framed([0x55555555] * 3, [0xAAAAAAAA] * 3, 4000))],
                         [link.Stream(0, 1, 10, constant(0x12345678, 4000))]],
        "forged_header": [[link.Stream(0, 1, 5, framed([0x66666666] * 2, [0x11111111] * 2, 4000))],
                          [link.Stream(0, 3, 10, framed([0x55555555, 0x11111111, 0x55555555],
                                                        [0xAAAAAAAA, 0x88888888, 0xAAAAAAAA], 4000))],
                          [link.Stream(0, 1, 10, constant(0x12345678, 4000))]],
    }


def write_stream(out, name, words):
    with open(os.path.join(out, "link_%s.hex" % name), "w") as handle:
        for word in words:
            handle.write("%08x\n" % word)
    with open(os.path.join(out, "sequence_%s.hex" % name), "w") as handle:
        for block in link.deframe(words):
            at = block.position * link.BLOCK_SLOTS + link.PAYLOAD_FIRST
            for beam, count in enumerate(block.counts):
                for k in range(count):
                    entry = ((1 if k == 0 else 0) << 35) | (block.index << 32) | words[at + k]
                    handle.write("%x %09x\n" % (beam, entry))
                at += count


def reference(words):
    """Lock rules of the receiver, applied to the model's block checks."""
    blocks = link.deframe(words)
    locked = False
    was_locked = False
    good_run = 0
    bad_run = 0
    accepted = []
    counts = {"bad": 0, "crc": 0, "loss": 0, "unknown": 0, "bad_pulses": 0}
    lock_blocks = []
    for block in blocks:
        if block.good:
            # After a lock loss the payload comes back from the first good block
            take = locked or was_locked or good_run == LOCK_BLOCKS - 1
            good_run = min(good_run + 1, LOCK_BLOCKS)
            bad_run = 0
            if good_run >= LOCK_BLOCKS and not locked:
                locked = True
                was_locked = True
                lock_blocks.append(block.position)
            if take:
                accepted.append(block)
            for message in block.messages:
                if (message >> 60) > 4:
                    counts["unknown"] += 1
        else:
            counts["bad"] += 1
            if "crc" in block.faults:
                counts["crc"] += 1
            # Payload is taken again from the first good block after a lock loss, so every bad
            # block from the first lock on must flush the core
            if locked or was_locked:
                counts["bad_pulses"] += 1
            good_run = 0
            bad_run += 1
            if bad_run == UNLOCK_BLOCKS and locked:
                counts["loss"] += 1
                locked = False
    return accepted, counts, lock_blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="output folder")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = np.random.default_rng(7)
    words, _ = link.build_link(FRAMES, streams(rng), messages())
    words = [int(w) for w in words]
    for block, slot, mask in ERRORS:
        words[block * link.BLOCK_SLOTS + slot] ^= mask

    accepted, counts, lock_blocks = reference(words)

    with open(os.path.join(args.out, "link_words.hex"), "w") as out:
        for word in words:
            out.write("%08x\n" % word)

    beam_lines = []
    message_lines = []
    for block in accepted:
        base = block.position * link.BLOCK_SLOTS
        payload = words[base + link.PAYLOAD_FIRST:base + link.PAYLOAD_FIRST + link.PAYLOAD_SLOTS]
        at = 0
        for beam, count in enumerate(block.counts):
            for k in range(count):
                entry = ((1 if k == 0 else 0) << 35) | (block.index << 32) | payload[at + k]
                beam_lines.append("%x %09x\n" % (beam, entry))
            at += count
        for message in block.messages:
            if 1 <= message >> 60 <= 4:
                fields = (message << 8) | (block.index << 5) | block.frame_lsb
                message_lines.append("%018x\n" % fields)

    with open(os.path.join(args.out, "beam_expect.hex"), "w") as out:
        out.writelines(beam_lines)
    with open(os.path.join(args.out, "message_expect.hex"), "w") as out:
        out.writelines(message_lines)
    with open(os.path.join(args.out, "lock_expect.txt"), "w") as out:
        out.write(" ".join(str(n) for n in lock_blocks) + "\n")
    with open(os.path.join(args.out, "count_expect.txt"), "w") as out:
        out.write("%d %d %d %d %d %d %d\n" % (counts["bad"], counts["crc"], counts["loss"], counts["unknown"],
                                           counts["bad_pulses"], len(beam_lines), len(message_lines)))

    # Streams for the receiver test, with every beam entry in link order
    clean, _ = link.build_link(CLEAN_FRAMES, streams(rng), messages())
    write_stream(args.out, "clean", [int(w) for w in clean])
    for name, beams in imitations().items():
        stream, _ = link.build_link(CLEAN_FRAMES, beams, messages())
        write_stream(args.out, name, [int(w) for w in stream])

    # CRC vectors: the check string, then random words with the model's block CRC
    with open(os.path.join(args.out, "crc_vectors.hex"), "w") as out:
        for _ in range(16):
            data = [int(x) for x in rng.integers(0, 1 << 32, size=37, dtype=np.uint64)]
            for word in data:
                out.write("%08x\n" % word)
            out.write("%08x\n" % link.crc_slots(data))
    print("%d words, %d accepted blocks, lock at blocks %s, counts %s"
          % (len(words), len(accepted), lock_blocks, counts))


if __name__ == "__main__":
    main()
