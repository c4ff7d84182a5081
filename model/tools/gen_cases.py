#!/usr/bin/env python3
"""Write the top-level testbench cases into tests/cases/ from the bit-exact model."""

import argparse
import dataclasses
import math
import os
import sys

# The M = 125 bank design of variant B changes in the last bit with the BLAS thread count, so
# the cases are made on one thread to come out the same on every machine
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[_name] = "1"

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from dbf import capture, mgmt, tdd  # noqa: E402
from dbf.interp import BLOCK_SAMPLES, FRAME_SAMPLES, block_counts, delay  # noqa: E402
from dbf.link import (BLOCK_SLOTS, FRAME_BLOCKS, MSG_RETUNE, MSG_WEIGHT, PAYLOAD_FIRST, SLOT_NS,  # noqa: E402
                      Stream, build_link, msg_commit, msg_retune, msg_weight)
from dbf.nco import frequency_word  # noqa: E402
from dbf.scenario import (FULL_SCALE, Beam, bank_for, build_scenario, config_messages, place_messages,  # noqa: E402
                          stream_for, steering_weights, weight_word)
from dbf.top import (BEAMS, LAMBDA, MUTE_SAMPLES, PIN_SPREAD, PIPELINE, RESET_CYCLES, TAPS,  # noqa: E402
                     TRAINING_BLOCKS, Reset, Scenario, expect_lines, realign, run)

GENERATOR = "model/tools/gen_cases.py"
SAMPLE_NS = 1000.0 / 30.0
FRAME_NS = FRAME_SAMPLES * SAMPLE_NS
BLOCK_NS = BLOCK_SAMPLES * SAMPLE_NS
FIRST_MESSAGE_FRAME = 26
TRUSTED_BLOCK = FIRST_MESSAGE_FRAME * FRAME_BLOCKS
TAIL_FRAMES = 2
MGMT_MARGIN = 1.1
CORE_BUILD = {"A": 0x00120641, "B": 0x00150442}
GAINS = [0x4000, 0x3A00, 0x4400, 0x4000, 0x3000, 0x4000, 0x4800, 0x3C00]


def tones_for(beam, rng):
    """Two tones inside +-0.35 Fin with seeded phases."""
    return [(0.31 * rng.uniform(-1, 1), 0.22, rng.uniform(0, 2 * np.pi)),
            (0.35 * rng.uniform(-1, 1), 0.08, rng.uniform(0, 2 * np.pi))]


def host_setup(variant, banks):
    """Identity reads, bank loads with their complete flags, and the antenna gains."""
    host = mgmt.Host()
    host.read(0x00000, [0x44420100])
    host.read(mgmt.CORE_BUILD, [CORE_BUILD[variant]])
    flags = {}
    for (beam, bank), coefficients in sorted(banks.items()):
        host.load_bank(beam, bank, coefficients.reshape(-1))
        flags[beam] = flags.get(beam, 0) | (1 << bank)
    for beam in sorted(flags):
        host.write(mgmt.BANK_COMPLETE + beam, [flags[beam]])
    host.write(mgmt.GAIN, GAINS)
    host.read(mgmt.GAIN, GAINS)
    return host


def deadline(host):
    """First frame whose boundary comes after the estimated end of the management traffic, with margin."""
    return max(FIRST_MESSAGE_FRAME, math.ceil(MGMT_MARGIN * host.time_ns / FRAME_NS) + 1)


def late_deadline(host):
    """Deadline for requests timed late in a case: three times the estimate from the last hold."""
    return math.ceil((3 * host.time_ns - 2 * host.held_from) / FRAME_NS) + 2


def reset_event(case, host, time_ns, domain):
    """Reset event with a read due at the same time."""
    host.at(time_ns)
    host.read(mgmt.ID, [0x44420100])
    case.events.append((int(time_ns), "reset %s" % domain))


def samples(ns):
    return ns / SAMPLE_NS


# The testbench sends a reset's CONTROL write at the event time, and it reaches the supervisor
# about 0.8 to 1.1 us later, so 0.5 us is the earliest start we allow for
RESET_EARLIEST_NS = 500


def ratio_word(L, M):
    return (L << 8) | (M & 0xFF)


def weight_words(weights, antenna, beams):
    """WEIGHT_I and WEIGHT_Q of one antenna for the first beams, in register order."""
    words = []
    for b in range(beams):
        words += list(weight_word(weights[antenna, b]))
    return words


def in_block(block, messages):
    """Message list of a frame that puts the given messages into one block, behind idle slots."""
    return [0] * (2 * block - 1) + list(messages)


class Case:
    """One case directory's content."""

    def __init__(self, name, variant, notes, seed):
        self.name, self.variant, self.notes = name, variant, notes
        self.rng = np.random.default_rng(seed)
        self.events = []
        self.link_phase_ns = round(float(self.rng.uniform(0, 8.0)), 2)
        self.lane_skew = [round(float(v), 2) for v in self.rng.uniform(0, 2.5, 8)]
        self.first_message = FIRST_MESSAGE_FRAME
        self.settings = []
        self.adjust = None

    def beams(self, ratios, offsets_mhz, banks=None):
        beams = [Beam(L, M, frequency_word(f * 1e6), 0, tones_for(b, self.rng))
                 for b, ((L, M), f) in enumerate(zip(ratios, offsets_mhz))]
        return beams

    def write(self, root, scenario, host, deadline_frame, refusals=0):
        result = run(scenario)
        if len(result.refused) != refusals or result.phase_errors:
            raise SystemExit("%s: refused commits %s (%d expected), frame phase errors %s" % (
                self.name, result.refused, refusals, result.phase_errors))
        if self.adjust:
            self.adjust(scenario, result)
        directory = os.path.join(root, self.name)
        os.makedirs(directory, exist_ok=True)
        samples = (scenario.frames - TAIL_FRAMES) * FRAME_SAMPLES
        flags = result.flags[:samples]
        exact = int(np.sum((flags == "E") & result.output[:samples].reshape(samples, -1).any(axis=1)))

        case = [
            "generator = %s" % GENERATOR,
            "case = %s" % self.name,
            "variant = %s" % self.variant,
            "frames = %d" % scenario.frames,
            "link_ppm = 0",
            "link_phase_ns = %.2f" % self.link_phase_ns,
            "lane_skew_ui = %s" % " ".join("%.2f" % v for v in self.lane_skew),
            "mgmt_deadline_frame = %d" % deadline_frame,
            "latency_window_ns = %.1f %.1f" % (LAMBDA * 1000.0 / 30.0, LAMBDA * 1000.0 / 30.0 + 300.0),
            *self.settings,
            "notes = %s Messages are sent from frame %d on. Slots between link_stop and link_start "
            "are not driven. Expect lines cover signal time 0 to %d, %d of them nonzero and exact." % (
                self.notes, self.first_message, samples - 1, exact),
        ]
        lines = {
            "case.txt": case,
            "link.hex": ["%08x" % w for w in result.slots],
            "mgmt_tx.hex": host.tx_lines(),
            "mgmt_rx.hex": host.rx_lines(),
            "events.txt": ["%d %s" % (t, e) for t, e in sorted(self.events)],
            "expect.hex": expect_lines(result)[:samples],
        }
        for filename, content in lines.items():
            with open(os.path.join(directory, filename), "w") as handle:
                handle.write("".join(line + "\n" for line in content))
        print("%-15s %s frames %3d  deadline %3d  exact %5d  flags %s%s" % (
            self.name, self.variant, scenario.frames, deadline_frame, exact,
            " ".join("%s%d" % (f, np.sum(flags == f)) for f in "EZRXFG"),
            "  restart frames %s" % sorted({f for choice in result.restarts for f in choice if f is not None})
            if scenario.resets else ""))
        return result


def steady_case(name, variant, ratios, offsets, angles, notes, seed, active_frames=4, faults=None):
    """Beams configured by one commit and left running, with optional link faults after start."""
    case = Case(name, variant, notes, seed)
    beams = case.beams(ratios, offsets)
    weights = steering_weights(angles, np.hanning(10)[1:9] + 0.3)
    banks = {(b, 0): bank_for(variant, beam.M) for b, beam in enumerate(beams)}
    host = host_setup(variant, banks)
    carry = deadline(host)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2
    frames = start + active_frames + TAIL_FRAMES
    options = {"trusted_block": TRUSTED_BLOCK, "gains": list(GAINS)}
    if faults:
        frames = faults(case, start, options) + TAIL_FRAMES
    scenario = build_scenario(variant, frames, beams, start, messages, banks, **options)
    return case, scenario, host, carry


def link_error_faults(case, start, options):
    block = (start + 2) * FRAME_BLOCKS + 3
    slot = block * BLOCK_SLOTS + 20
    mask = 0x00010000
    options["link_errors"] = [(slot, mask)]
    case.events.append((int(slot * SLOT_NS), "link_error %d %08x" % (slot, mask)))
    return start + 7


# One bit error per lane, each lane in a field of its own block: (lane, field slot, bit of the lane)
CRC_ERRORS = [(0, 2, 0), (1, 3, 1), (2, 12, 2), (3, 39, 3), (4, 2, 0), (5, 6, 1), (6, 30, 2), (7, 39, 3)]
CRC_SPACING_FRAMES = 5
BAD_BLOCKS, CRC_ERROR_COUNT = 0x00010, 0x00011


def link_crc_case(seed):
    """A bit error on each lane, in the header, a message, the payload and the CRC slot in turn."""
    variant = "A"
    case = Case("a_link_crc", variant, "Eight single bit errors at full load, one on each lane, five frames "
                "apart and each in another block index. Lanes 0 and 4 hit the header in a count bit that "
                "keeps the counts legal, lanes 1 and 5 a message slot, lanes 2 and 6 the payload and lanes "
                "3 and 7 the CRC slot. Every one must give a mute and a resume with lock kept. The host "
                "clears BAD_BLOCKS and CRC_ERRORS before the first error and reads eight of each at the "
                "end.", seed)
    ratios, offsets, angles = FULL_LOAD[variant]
    beams, weights, banks, host, carry = configured(case, variant, ratios, offsets, angles)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2
    case.settings.append("start_frame = %d" % start)

    errors = []
    for number, (lane, slot, bit) in enumerate(CRC_ERRORS):
        block = (start + 2 + CRC_SPACING_FRAMES * number) * FRAME_BLOCKS + (1 + 3 * number) % FRAME_BLOCKS
        position = block * BLOCK_SLOTS + slot
        mask = 1 << (4 * lane + bit)
        errors.append((position, mask))
        case.events.append((int(position * SLOT_NS), "link_error %d %08x" % (position, mask)))

    host.at(start * FRAME_NS)
    host.write(BAD_BLOCKS, [0, 0])
    last = start + 2 + CRC_SPACING_FRAMES * len(CRC_ERRORS)
    host.at(last * FRAME_NS)
    host.read(BAD_BLOCKS, [len(CRC_ERRORS), len(CRC_ERRORS)])
    limit = max(last + 1, late_deadline(host))
    scenario = build_scenario(variant, limit + TAIL_FRAMES, beams, start, messages, banks,
                              trusted_block=TRUSTED_BLOCK, gains=list(GAINS), link_errors=errors)
    return case, scenario, host, limit


def second_bad_block_faults(case, start, options):
    """Pairs of single bad blocks B and B + s for s of 8 to 12, seven frames apart, lock kept, so each
    pair's resume check ends before the next pair."""
    case.settings.append("start_frame = %d" % start)
    errors = []
    for number, spacing in enumerate(range(8, 13)):
        first = (start + 2 + 7 * number) * FRAME_BLOCKS + (3 + 3 * number) % FRAME_BLOCKS
        for block in (first, first + spacing):
            slot = block * BLOCK_SLOTS + 20
            errors.append((slot, 0x00010000))
            case.events.append((int(slot * SLOT_NS), "link_error %d %08x" % (slot, 0x00010000)))
    options["link_errors"] = errors
    return start + 2 + 7 * 5


def retune_commit_case(seed):
    """A commit right behind a retune in the same block is judged on the retuned settings."""
    variant = "A"
    case = Case("a_retune_commit", variant, "Three beams on air at 1/3, 1/4 and 2/7. In one block a retune of "
                "beam 0 to 13/13 is message 0 and a commit for two frames ahead message 1, so the commit must "
                "be refused and BEAM_RATIO[0] keep 1/3 with BEAM_PENDING[0] showing the invalid shadow. Four "
                "frames later a retune of beam 0 back to 1/3 with another NCO word is message 0 of a block and "
                "a commit message 1, which must be accepted, so the new word goes on air. REFUSED_COMMITS must "
                "read 1.", seed)
    ratios = [(1, 3), (1, 4), (2, 7)]
    beams, weights, banks, host, carry = configured(case, variant, ratios, [-7, 1, 6], [-30, 5, 40])
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2

    beam = beams[0]
    invalid = start + 3
    messages[invalid] = in_block(2, [msg_retune(0, 1, 13, 13, beam.bank, beam.word), msg_commit(invalid + 2)])
    valid = invalid + 4
    word = frequency_word(-4.3e6)
    messages[valid] = in_block(5, [msg_retune(0, 1, beam.L, beam.M, beam.bank, word), msg_commit(valid + 2)])

    host.at((invalid + 3) * FRAME_NS)
    host.read(mgmt.REFUSED_COMMITS, [1])
    host.read(mgmt.BEAM_RATIO, [ratio_word(beam.L, beam.M), beam.word, 2, 4])
    host.at((valid + 3) * FRAME_NS)
    host.read(mgmt.REFUSED_COMMITS, [1])
    host.read(mgmt.BEAM_RATIO, [ratio_word(beam.L, beam.M), word, 2, 0])
    limit = max(valid + 5, late_deadline(host))
    scenario = build_scenario(variant, limit + TAIL_FRAMES, beams, start, messages, banks,
                              trusted_block=TRUSTED_BLOCK, gains=list(GAINS))
    return case, scenario, host, limit, 1


# A write round trip takes about 2.5 us. Each write comes 7.3 ns later against the sample grid than
# the one before, so the writes sweep the three core cycles of a sample.
GAIN_WRITE_SPACING_NS = 3000
GAIN_WRITE_STEP_NS = 7.3


def gain_switch_case(seed):
    """GAIN and ANTENNA written at many moments in steady traffic; each sample takes one setting whole."""
    variant = "A"
    case = Case("a_gain_switch", variant, "Six beams at 1/3. The host writes GAIN[a] 24 times over the eight "
                "antennas, with alternating sign and a new magnitude each time, and clears and sets ANTENNA[a] "
                "of antennas 0, 2 and 4, at moments that move against the sample grid. Around each write the "
                "samples of that antenna may carry the old or the new setting (G lines), but I and Q of one "
                "sample must carry the same one.", seed)
    ratios, offsets, angles = FULL_LOAD[variant]
    beams, weights, banks, host, carry = configured(case, variant, ratios, offsets, angles)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2

    gains, enables, writes = list(GAINS), [1] * 8, []
    begin = (start + 1) * FRAME_NS
    for number in range(30):
        antenna = (3 * number) % 8
        host.at(begin + number * (GAIN_WRITE_SPACING_NS + GAIN_WRITE_STEP_NS))
        if number % 5 == 4:
            antenna = 2 * (number // 10)
            kind, value = "enable", 1 - enables[antenna]
            enables[antenna] = value
            address, word = mgmt.ANTENNA + antenna, value
        else:
            kind = "gain"
            magnitude = int(case.rng.integers(0x1000, 0xC000))
            value = -magnitude if gains[antenna] > 0 else magnitude
            gains[antenna] = value
            address, word = mgmt.GAIN + antenna, value & 0xFFFFFFFF
        sent, _ = host.write(address, [word])

        # The write reaches the core once its request is in, and before its reply leaves
        arrived = sent + mgmt.wire_ns(mgmt.request(mgmt.OP_WRITE, 0, address, [word]))
        first, _ = pin_window(arrived, 0)
        _, last = pin_window(0, arrived + mgmt.WORD_NS + 1000)
        writes.append((first, last + PIN_SPREAD, antenna, kind, value))

    host.read(mgmt.GAIN, [g & 0xFFFFFFFF for g in gains])
    host.read(mgmt.ANTENNA, enables)
    limit = late_deadline(host)
    scenario = build_scenario(variant, limit + TAIL_FRAMES, beams, start, messages, banks,
                              trusted_block=TRUSTED_BLOCK, gains=list(GAINS), antenna_writes=writes)
    return case, scenario, host, limit


def relock_faults(case, start, options):
    stop = (start + 2) * FRAME_BLOCKS + 5
    resume = stop + 2 * FRAME_BLOCKS
    options["outages"] = [(stop * BLOCK_SLOTS, resume * BLOCK_SLOTS)]
    case.events.append((int(stop * BLOCK_SLOTS * SLOT_NS), "link_stop"))
    case.events.append((int(resume * BLOCK_SLOTS * SLOT_NS), "link_start"))
    return (resume + TRAINING_BLOCKS) // FRAME_BLOCKS + 5


def relock_crc_faults(case, start, options):
    """Two losses of lock, each followed by good blocks and then one CRC error before lock returns.

    The first loss has two bad blocks and four good ones before the CRC error, the second three bad
    blocks and seven good ones, so its first good block is already at the pins when the error comes.
    """
    case.settings.append("start_frame = %d" % start)
    link_errors, sender_errors = [], []
    first = (start + 2) * FRAME_BLOCKS + 5
    for bad_blocks, good_blocks in ((2, 4), (3, 7)):
        slot = first * BLOCK_SLOTS + 20
        link_errors.append((slot, 0x00010000))
        case.events.append((int(slot * SLOT_NS), "link_error %d %08x" % (slot, 0x00010000)))
        for block in range(first + 1, first + bad_blocks):
            sender_errors.append((block * BLOCK_SLOTS + BLOCK_SLOTS - 1, 0x00000001))
        crc_block = first + bad_blocks + good_blocks
        slot = crc_block * BLOCK_SLOTS + 20
        link_errors.append((slot, 0x00040000))
        case.events.append((int(slot * SLOT_NS), "link_error %d %08x" % (slot, 0x00040000)))
        first += 7 * FRAME_BLOCKS
    options["link_errors"] = link_errors
    options["sender_errors"] = sender_errors
    return first // FRAME_BLOCKS + 1


# Header bits whose flip breaks the header check as well as the CRC: the three block index bits
# and the top bit of the counts of beams 0 and 5
HEADER_FLIPS = [1 << 29, 1 << 30, 1 << 31, 1 << 3, 1 << 23]


def header_crc_case(seed):
    """Single header bit errors that fail the header check and the CRC together."""
    variant = "A"
    case = Case("a_header_crc", variant, "Five single bit errors in the header slot at full load, five frames "
                "apart and each in another block index: block index bits 29, 30 and 31, and the top bit of the "
                "counts of beams 0 and 5, so each block fails its header check and its CRC. Every one must give "
                "a mute and a resume with lock kept. The host clears BAD_BLOCKS and CRC_ERRORS before the first "
                "error and reads five of each at the end.", seed)
    ratios, offsets, angles = FULL_LOAD[variant]
    beams, weights, banks, host, carry = configured(case, variant, ratios, offsets, angles)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2
    case.settings.append("start_frame = %d" % start)

    errors = []
    for number, mask in enumerate(HEADER_FLIPS):
        block = (start + 2 + CRC_SPACING_FRAMES * number) * FRAME_BLOCKS + (2 + 3 * number) % FRAME_BLOCKS
        position = block * BLOCK_SLOTS + 2
        errors.append((position, mask))
        case.events.append((int(position * SLOT_NS), "link_error %d %08x" % (position, mask)))

    host.at(start * FRAME_NS)
    host.write(BAD_BLOCKS, [0, 0])
    last = start + 2 + CRC_SPACING_FRAMES * len(HEADER_FLIPS)
    host.at(last * FRAME_NS)
    host.read(BAD_BLOCKS, [len(HEADER_FLIPS), len(HEADER_FLIPS)])
    limit = max(last + 1, late_deadline(host))
    scenario = build_scenario(variant, limit + TAIL_FRAMES, beams, start, messages, banks,
                              trusted_block=TRUSTED_BLOCK, gains=list(GAINS), link_errors=errors)
    return case, scenario, host, limit


def retune_case(seed):
    """Beams on several ratios, then a commit that moves every NCO, switches one bank and one weight set."""
    variant = "A"
    case = Case("a_retune", variant, "Retune at the second commit: every NCO word changes, beam 0 "
                "switches to bank 1 and beam 2 gets new weights, with no phase step.", seed)
    ratios = [(1, 3), (1, 10), (1, 5), (1, 4), (3, 10), (2, 7)]
    beams = case.beams(ratios, [-10, -6, -2, 2, 6, 10])
    weights = steering_weights([-40, -15, 0, 20, 45, -60], np.hanning(10)[1:9] + 0.3)
    banks = {(b, 0): bank_for(variant, beam.M) for b, beam in enumerate(beams)}
    banks[(0, 1)] = bank_for(variant, 3, alternative=True)
    host = host_setup(variant, banks)
    carry = deadline(host)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2

    retuned = [Beam(b.L, b.M, frequency_word(f * 1e6), b.bank, b.tones)
               for b, f in zip(beams, [-9.1, -5.3, -2.6, 3.1, 6.9, 11.2])]
    retuned[0].bank = 1
    new_weights = weights.copy()
    new_weights[:, 2] = steering_weights([30], np.ones(8))[:, 0]
    changed = [msg_weight(2, a, *weight_word(new_weights[a, 2])) for a in range(8)]
    changed += [msg_retune(b, 1, beam.L, beam.M, beam.bank, beam.word) for b, beam in enumerate(retuned)]
    place_messages(changed, start + 3, start + 5, messages)
    frames = start + 5 + 4 + TAIL_FRAMES
    scenario = build_scenario(variant, frames, beams, start, messages, banks, trusted_block=TRUSTED_BLOCK,
                         gains=list(GAINS))
    return case, scenario, host, carry

TAPER = np.hanning(10)[1:9] + 0.3


def configured(case, variant, ratios, offsets, angles, extra=()):
    """Banks loaded, gains written and the first set committed; returns what later steps build on."""
    beams = case.beams(ratios, offsets)
    weights = steering_weights(angles, TAPER)
    banks = {(b, 0): bank_for(variant, beam.M) for b, beam in enumerate(beams)}
    for b in extra:
        banks[(b, 1)] = bank_for(variant, beams[b].M, alternative=True)
    host = host_setup(variant, banks)
    carry = deadline(host)
    return beams, weights, banks, host, carry


def back_to_back_case(seed):
    """Two sets committed one frame apart, a commit outside the window and two commits for one frame."""
    variant = "A"
    case = Case("a_back_to_back", variant, "Set 1 (48 weights, 6 NCO words) is committed in frame N-1 for N and "
                "set 2 (8 weights, 3 NCO words) in frame N for N+1 while set 1 waits. Both must switch at "
                "their own boundary, neither early nor lost. A commit in N+3 names N+6 and is refused. "
                "Set 3 is committed in N+5 for N+7 and a second commit for N+7 in N+6 is refused as late. "
                "REFUSED_COMMITS must read 2 and QUEUE_OVERFLOWS 0 at the end.", seed)
    angles = [-40, -15, 0, 20, 45, -60]
    beams, weights, banks, host, carry = configured(case, variant, [(1, 3)] * 6, [-10, -6, -2, 2, 6, 10], angles)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2
    first = start + 6

    # Set 1 for N, committed in N - 1
    set1 = [Beam(b.L, b.M, frequency_word(f * 1e6), b.bank, b.tones)
            for b, f in zip(beams, [-9.1, -5.3, -2.6, 3.1, 6.9, 11.2])]
    weights1 = steering_weights([a + 7 for a in angles], TAPER)
    place_messages(config_messages(set1, weights1), first - 1, first, messages)

    # Set 2 for N + 1, committed in N
    set2 = [Beam(b.L, b.M, b.word, b.bank, b.tones) for b in set1]
    for b, f in ((0, -8.4), (2, -3.3), (4, 7.7)):
        set2[b].word = frequency_word(f * 1e6)
    weights2 = weights1.copy()
    weights2[:, 2] = steering_weights([-22], TAPER)[:, 0]
    changed = [msg_weight(2, a, *weight_word(weights2[a, 2])) for a in range(8)]
    changed += [msg_retune(b, 1, set2[b].L, set2[b].M, set2[b].bank, set2[b].word) for b in (0, 2, 4)]
    place_messages(changed, first, first + 1, messages)

    # Commit outside the window
    messages.setdefault(first + 3, []).append(msg_commit(first + 6))

    # Set 3, then a second commit for the same frame
    weights3 = weights2.copy()
    weights3[:, 5] = steering_weights([-72], TAPER)[:, 0]
    place_messages([msg_weight(5, a, *weight_word(weights3[a, 5])) for a in range(8)], first + 5, first + 7,
                   messages)
    messages.setdefault(first + 6, []).append(msg_commit(first + 7))

    # Counters and the last set read back
    host.at((first + 9) * FRAME_NS)
    host.read(mgmt.REFUSED_COMMITS, [2])
    host.read(mgmt.QUEUE_OVERFLOWS, [0])
    host.read(mgmt.BEAM_WORD, [set2[0].word])
    host.read(mgmt.WEIGHT, weight_words(weights3, 0, 6))
    limit = late_deadline(host)
    frames = max(first + 9, limit) + TAIL_FRAMES
    scenario = build_scenario(variant, frames, beams, start, messages, banks, trusted_block=TRUSTED_BLOCK,
                              gains=list(GAINS))
    return case, scenario, host, limit, 2


# Bank queue. A weight write holds the head for one core cycle and a retune for about four output
# samples (Beamformer specification, section The queue), and the queue holds 64 entries.
QUEUE_DEPTH = 64
WEIGHT_HEAD_NS = SAMPLE_NS / 3
RETUNE_HEAD_NS = 4 * SAMPLE_NS


def queue_peak(messages):
    """Most entries the queue holds at the stated head times for weight writes and retunes alone."""
    waiting, peak = [], 0
    for frame in sorted(messages):
        for index, message in enumerate(messages[frame]):
            kind = message >> 60
            if kind not in (MSG_WEIGHT, MSG_RETUNE):
                continue
            arrival = (frame * FRAME_BLOCKS + (index + 1) // 2 + 1) * BLOCK_NS
            waiting = [end for end in waiting if end > arrival]
            start = waiting[-1] if waiting else arrival
            waiting.append(start + (RETUNE_HEAD_NS if kind == MSG_RETUNE else WEIGHT_HEAD_NS))
            peak = max(peak, len(waiting))
    return peak


def settings_on_air(name, result, frame, beams, weights=None):
    """The model must put a set on air at its frame, or the case would not show the switch it names."""
    active = result.settings[frame]
    for b, beam in enumerate(beams):
        setting = active[b]
        if (setting.L, setting.M, setting.bank, setting.word) != (beam.L, beam.M, beam.bank, beam.word):
            raise SystemExit("%s: beam %d is not on the committed set at frame %d" % (name, b, frame))
    if weights is not None:
        for a in range(8):
            for b in range(len(beams)):
                if tuple(result.weights[frame, a, b]) != weight_word(weights[a, b]):
                    raise SystemExit("%s: weight of antenna %d, beam %d is not on air at frame %d" % (
                        name, a, b, frame))


def retuned(beams, offsets):
    """The beams with the same ratio and bank and new NCO words."""
    return [Beam(b.L, b.M, frequency_word(f * 1e6), b.bank, b.tones) for b, f in zip(beams, offsets)]


QUEUE_RETUNE_FRAMES = 36


def queue_retunes_case(name, variant, seed):
    """A retune in every message slot for 36 frames with no commit armed, then a commit of the last words."""
    ratios, offsets, angles = FULL_LOAD[variant]
    case = Case(name, variant, "", seed)
    beams, weights, banks, host, carry = configured(case, variant, ratios, offsets, angles)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2

    # Beams in turn, each retune with its own NCO word
    first = start + 2
    last_words = [beam.word for beam in beams]
    count = 0
    for frame in range(first, first + QUEUE_RETUNE_FRAMES):
        messages[frame] = []
        for _ in range(2 * FRAME_BLOCKS - 1):
            b = count % len(beams)
            word = frequency_word((offsets[b] + 0.01 * (count // len(beams) + 1)) * 1e6)
            messages[frame].append(msg_retune(b, 1, beams[b].L, beams[b].M, beams[b].bank, word))
            last_words[b] = word
            count += 1
    peak = queue_peak({frame: messages[frame] for frame in range(first, first + QUEUE_RETUNE_FRAMES)})
    if peak > QUEUE_DEPTH:
        raise SystemExit("%s: the queue would hold %d entries at the stated head times" % (name, peak))

    # The commit right behind the retunes takes the last words on air
    commit = first + QUEUE_RETUNE_FRAMES
    messages[commit] = [msg_commit(commit + 2)]
    final = [Beam(b.L, b.M, word, b.bank, b.tones) for b, word in zip(beams, last_words)]
    host.at((commit + 4) * FRAME_NS)
    host.read(mgmt.REFUSED_COMMITS, [0])
    host.read(mgmt.QUEUE_OVERFLOWS, [0])
    for b, beam in enumerate(final):
        host.read(mgmt.BEAM_RATIO + 4 * b, [ratio_word(beam.L, beam.M), beam.word, 2 | beam.bank])
    limit = late_deadline(host)
    frames = max(commit + 6, limit) + TAIL_FRAMES
    case.notes = (
        "Beams at full load. From frame %d on a retune fills every message slot, 15 a frame, for %d frames, "
        "the beams in turn, each enabled with its own L, M and filter bank and a new NCO word, while no "
        "commit is armed. At the stated head times the queue holds at most %d entries and drains within "
        "every frame. A commit for frame %d in message 1 of block 0 of frame %d must then be accepted and "
        "put the last word of every beam on air. REFUSED_COMMITS and QUEUE_OVERFLOWS must read 0, "
        "BEAM_WORD must show the last words and the output is exact." % (
            first, QUEUE_RETUNE_FRAMES, peak, commit + 2, commit))
    scenario = build_scenario(variant, frames, beams, start, messages, banks, trusted_block=TRUSTED_BLOCK,
                              gains=list(GAINS))

    def adjust(scenario, result):
        settings_on_air(name, result, commit + 2, final)
    case.adjust = adjust
    return case, scenario, host, limit, 0


def commit_full_set_case(name, variant, seed, ratios, retunes):
    """Two commits two frames apart with a full set between them behind the longest hold of the queue.

    The first commit, for Fa, is message 1 of block 0 of Fa - 2. The retunes and 48 weight writes,
    beams in turn, fill every message slot up to message 0 of block 5 of Fa + 1, and the second
    commit, for Fa + 2, is message 1 of that block. With fewer than six beams the first ones take
    a second retune and a second round of weight writes, so six retunes and 48 writes, the full set
    of the specification, are still queued.
    """
    K = TAPS[variant]
    case = Case(name, variant, "", seed)
    offsets = ODD_OFFSETS[variant][:len(ratios)]
    angles = [-40, -15, 0, 20, 45, -60][:len(ratios)]
    beams, weights, banks, host, carry = configured(case, variant, ratios, offsets, angles)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2

    # Set 1, new NCO words, committed for Fa at the start of Fa - 2
    target = start + 6
    set1 = retuned(beams, [f + 0.7 for f in offsets])
    messages[target - 3] = [msg_retune(b, 1, beam.L, beam.M, beam.bank, beam.word)
                            for b, beam in enumerate(set1)]

    # Set 2, retunes and weight writes in every slot, then its commit for Fa + 2
    set2 = retuned(beams, [f - 0.9 for f in offsets])
    weights2 = steering_weights([a + 9 for a in angles], TAPER)
    turns = [n % len(beams) for n in range(max(retunes, 6))]
    between = [msg_retune(b, 1, set2[b].L, set2[b].M, set2[b].bank, set2[b].word) for b in turns[:retunes]]
    between += [msg_weight(b, a, *weight_word(weights2[a, b])) for b in turns[:6] for a in range(8)]
    slots = [msg_commit(target)] + between + [msg_commit(target + 2)]
    if len(slots) != 1 + 14 + 15 + 15 + 11:
        raise SystemExit("%s: %d messages do not fill the slots from block 0 of Fa - 2 to block 5 of "
                         "Fa + 1" % (name, len(slots)))
    messages[target - 2] = slots[:15]
    messages[target - 1] = slots[15:30]
    messages[target] = slots[30:45]
    messages[target + 1] = slots[45:]

    host.at((target + 4) * FRAME_NS)
    host.read(mgmt.REFUSED_COMMITS, [0])
    host.read(mgmt.QUEUE_OVERFLOWS, [0])
    for b, beam in enumerate(set2):
        host.read(mgmt.BEAM_RATIO + 4 * b, [ratio_word(beam.L, beam.M), beam.word, 2 | beam.bank])
    host.read(mgmt.WEIGHT, weight_words(weights2, 0, len(beams)))
    host.read(mgmt.WEIGHT + 16 * 7, weight_words(weights2, 7, len(beams)))
    limit = late_deadline(host)
    frames = max(target + 6, limit) + TAIL_FRAMES
    delays = [delay(K, M, L) for L, M in ratios]
    case.notes = (
        "Beams at %s (D = %s). A commit for frame Fa = %d is message 1 of block 0 of Fa - 2, the longest hold "
        "of the queue, so its switch completes at sample 45 of Fa + 1. Behind it %d retunes (same ratio and "
        "bank, new NCO word) and 48 weight writes, beams in turn%s, fill every message slot up to message 0 "
        "of block 5 of Fa + 1, and a commit for Fa + 2 is message 1 of that block. At the stated head times "
        "the second commit reaches the head before the late point at sample %d of Fa + 2, so both commits "
        "must be accepted, both sets go on air at their frames and the output is exact. REFUSED_COMMITS and "
        "QUEUE_OVERFLOWS must read 0, and BEAM_WORD and the weights of antennas 0 and 7 must show the "
        "second set." % (
            ", ".join("%d/%d" % r for r in ratios), ", ".join(str(d) for d in delays), target, retunes,
            " and beams 0 and 1 twice, which is the full set that the specification names"
            if len(beams) < 6 else "", LAMBDA - PIPELINE - max(delays) - 1))
    scenario = build_scenario(variant, frames, beams, start, messages, banks, trusted_block=TRUSTED_BLOCK,
                              gains=list(GAINS))

    def adjust(scenario, result):
        settings_on_air(name, result, target, set1)
        settings_on_air(name, result, target + 2, set2, weights2)
    case.adjust = adjust
    return case, scenario, host, limit, 0


def commit_next_case(name, seed, ratios):
    """A commit for F, then in F a retune and five weight writes and a commit for F + 1."""
    variant = "A"
    K = TAPS[variant]
    case = Case(name, variant, "", seed)
    offsets = ODD_OFFSETS[variant][:len(ratios)]
    angles = [-40, -15, 0, 20, 45, -60][:len(ratios)]
    beams, weights, banks, host, carry = configured(case, variant, ratios, offsets, angles)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2

    # Set 1 committed for F in F - 1, set 2 for F + 1 in F
    target = start + 4
    set1 = retuned(beams, [f + 0.7 for f in offsets])
    place_messages([msg_retune(b, 1, beam.L, beam.M, beam.bank, beam.word) for b, beam in enumerate(set1)],
                   target - 1, target, messages)
    set2 = list(set1)
    set2[0] = retuned(set1[:1], [offsets[0] - 1.1])[0]
    weights2 = weights.copy()
    weights2[:5, 0] = steering_weights([angles[0] + 12], TAPER)[:5, 0]
    changed = [msg_retune(0, 1, set2[0].L, set2[0].M, set2[0].bank, set2[0].word)]
    changed += [msg_weight(0, a, *weight_word(weights2[a, 0])) for a in range(5)]
    messages[target] = changed + [msg_commit(target + 1)]

    host.at((target + 3) * FRAME_NS)
    host.read(mgmt.REFUSED_COMMITS, [0])
    host.read(mgmt.BEAM_RATIO, [ratio_word(set2[0].L, set2[0].M), set2[0].word, 2 | set2[0].bank])
    host.read(mgmt.WEIGHT, weight_words(weights2, 0, len(beams)))
    host.read(mgmt.WEIGHT + 16 * 4, weight_words(weights2, 4, len(beams)))
    limit = late_deadline(host)
    frames = max(target + 5, limit) + TAIL_FRAMES
    delays = [delay(K, M, L) for L, M in ratios]
    case.notes = (
        "Beams at %s (D = %s). A commit for frame F = %d carries new NCO words, and in F a retune of beam 0 "
        "(new NCO word) and five weight writes of beam 0 are followed by a commit for F + 1. The first switch "
        "completes at sample 45 of F + 1, and at the stated head times the second commit reaches the head "
        "about six samples later, before the late point at sample %d. It must be accepted and its set go on "
        "air at F + 1, so REFUSED_COMMITS reads 0, BEAM_WORD[0] and the weights of antennas 0 and 4 show "
        "the second set and the output is exact." % (
            ", ".join("%d/%d" % r for r in ratios), ", ".join(str(d) for d in delays), target,
            LAMBDA - PIPELINE - max(delays) - 1))
    scenario = build_scenario(variant, frames, beams, start, messages, banks, trusted_block=TRUSTED_BLOCK,
                              gains=list(GAINS))

    def adjust(scenario, result):
        settings_on_air(name, result, target, set1)
        settings_on_air(name, result, target + 1, set2, weights2)
    case.adjust = adjust
    return case, scenario, host, limit, 0


def core_reset_case(seed):
    """Core reset through CONTROL in traffic, beams on fractional ratios restart from the frame message."""
    variant = "A"
    case = Case("a_core_reset", variant, "Core resets (CONTROL bit 1) in block 3 of the fourth running frame "
                "and halfway through block 3 of a frame about eight later, so that the two resets end in different "
                "blocks. "
                "The testbench times a CORE_BUILD read for the first core cycle after each reset, which must "
                "answer OK, and accepts BUSY before. After a reset each beam restarts at its next frame "
                "from the frame message, at 7/25, 2/7 and 1/3 with nonzero frame phases, so a wrong "
                "fractional position fails the exact samples after the restart. NCO words are zero because "
                "the NCO phase counts from the restart frame, which an unaimed reset does not fix (the NCO "
                "phase cases aim theirs). The reads at the end must show the kept gains, ratios and "
                "weights.", seed)
    ratios = [(7, 25), (2, 7), (1, 3)]
    beams, weights, banks, host, carry = configured(case, variant, ratios, [0, 0, 0], [-30, 0, 35])
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2

    resets = []
    event = ((start + 3) * FRAME_BLOCKS + 3) * BLOCK_NS
    for _ in range(2):
        reset_event(case, host, event, "core")
        resets.append(Reset(samples(event + RESET_EARLIEST_NS), samples(event + 12000), samples(event + 4400),
                            samples(event + 15500)))
        event = ((resets[-1].restart_frames()[-1] + 5) * FRAME_BLOCKS + 3.5) * BLOCK_NS

    host.at(resets[-1].start_earliest * SAMPLE_NS + 40000)
    host.read(mgmt.GAIN, GAINS)
    for b, (L, M) in enumerate(ratios):
        host.read(mgmt.BEAM_RATIO + 4 * b, [ratio_word(L, M), 0, 2])
    host.read(mgmt.WEIGHT, weight_words(weights, 0, 3))
    host.read(mgmt.WEIGHT + 16 * 7, weight_words(weights, 7, 3))
    limit = late_deadline(host)
    frames = max(resets[-1].restart_frames()[-1] + 4, limit) + TAIL_FRAMES
    scenario = build_scenario(variant, frames, beams, start, messages, banks, trusted_block=TRUSTED_BLOCK,
                              gains=list(GAINS), resets=resets)
    return case, scenario, host, limit


def core_reset_full_case(name, variant, seed, block=3, extra=""):
    """One core reset through CONTROL at full load, with the first-cycle read and the kept settings."""
    ratios, _, angles = FULL_LOAD[variant]
    case = Case(name, variant, "A core reset (CONTROL bit 1) in block %d of the fourth running frame at "
                "full load. The testbench times a CORE_BUILD read for the first core cycle after the reset, "
                "which must answer OK, and accepts BUSY before. Every beam restarts at its next frame from "
                "the frame message and the output is exact from there. NCO words are zero because the NCO "
                "phase counts from the restart frame, which an unaimed reset does not fix. The reads at the end must show the kept gains, "
                "ratios and weights.%s" % (block, extra), seed)
    beams, weights, banks, host, carry = configured(case, variant, ratios, [0] * len(ratios), angles)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2

    event = ((start + 3) * FRAME_BLOCKS + block) * BLOCK_NS
    reset_event(case, host, event, "core")
    resets = [Reset(samples(event + RESET_EARLIEST_NS), samples(event + 12000), samples(event + 4400),
                    samples(event + 15500))]

    host.at(resets[-1].start_earliest * SAMPLE_NS + 40000)
    host.read(mgmt.GAIN, GAINS)
    for b, (L, M) in enumerate(ratios):
        host.read(mgmt.BEAM_RATIO + 4 * b, [ratio_word(L, M), 0, 2])
    host.read(mgmt.WEIGHT, weight_words(weights, 0, len(ratios)))
    host.read(mgmt.WEIGHT + 16 * 7, weight_words(weights, 7, len(ratios)))
    limit = late_deadline(host)
    frames = max(resets[-1].restart_frames()[-1] + 4, limit) + TAIL_FRAMES
    scenario = build_scenario(variant, frames, beams, start, messages, banks, trusted_block=TRUSTED_BLOCK,
                              gains=list(GAINS), resets=resets)
    return case, scenario, host, limit


# Aimed core resets. The testbench lands the reset on a sup_clk edge inside the named cycles of the core
# frame timer, counted from slot 0 of the frame, and starts aiming AIM_LEAD_NS before that frame. Slot 0
# of a frame starts 2 to 5 samples after the frame boundary at the link pins.
TIMER_LAG = (2, 5)
AIM_LEAD_NS = 8000
CORE_NS = SAMPLE_NS / 3
# sup_clk runs 40 ppm fast in these cases, so that its phase against the frames drifts by about 0.75 ns from
# one reset to the next instead of repeating every three resets
SUP_PPM = 40
SUP_NS = 40.0 * (1 - SUP_PPM * 1e-6)
RESET_SPACING = 7
SWITCH_COMPLETE_SLOT = 125
# Carrier offsets in MHz that are no simple fraction of 30 MHz, so that an NCO that starts a few samples
# off gives another phase on every beam
ODD_OFFSETS = {"A": [-9.3, -5.7, -2.1, 1.9, 6.3, 9.7], "B": [-3.3, -1.1, 0.9, 3.1]}


def aimed_reset(case, frame, first, last):
    """core_reset_at event and the model's bounds for a reset in cycles first to last of a frame."""
    case.events.append((int(frame * FRAME_NS - AIM_LEAD_NS), "core_reset_at %d %d %d" % (frame, first, last)))
    start = (frame * FRAME_SAMPLES + first / 3 + TIMER_LAG[0], frame * FRAME_SAMPLES + (last + 1) / 3 + TIMER_LAG[1])
    return Reset(start[0], start[1], start[0] + RESET_CYCLES[0] / 3, start[1] + RESET_CYCLES[1] / 3,
                 frame=frame, cycles=(first, last))


def slots_hit(frames, first, last, wanted, phase):
    """Wanted slots that the testbench's choice of sup_clk edge hits, for one sup_clk phase and no offset.

    Each reset takes the lowest wanted slot not hit yet among the slots its edges can reach.
    """
    hit = set()
    for frame in frames:
        edge = (phase - frame * FRAME_NS) % SUP_NS
        reach = []
        while edge < (last + 1) * CORE_NS:
            cycle = int(edge // CORE_NS)
            if first <= cycle and 0.1 <= edge - cycle * CORE_NS <= CORE_NS - 0.1:
                reach.append(cycle // 3)
            edge += SUP_NS
        open_slots = [slot for slot in reach if slot in wanted and slot not in hit]
        if open_slots:
            hit.add(min(open_slots))
    return hit


def sweep_length(start_frame, first, last, wanted):
    """Resets needed, RESET_SPACING frames apart, for every wanted slot to be hit at any sup_clk phase."""
    for count in range(len(wanted), 4 * len(wanted) + 8):
        frames = [start_frame + RESET_SPACING * k for k in range(count)]
        if all(slots_hit(frames, first, last, set(wanted), phase) == set(wanted)
               for phase in np.arange(0.0, SUP_NS, 0.1)):
            return count
    raise SystemExit("no sweep length hits slots %s at every sup_clk phase" % wanted)


def reset_switch_case(name, variant, seed):
    """Core resets swept across the switch of a bank, NCO and weight set, each on its own commit."""
    ratios, _, angles = FULL_LOAD[variant]
    offsets = ODD_OFFSETS[variant]
    K = TAPS[variant]
    first_slot = LAMBDA - PIPELINE - max(delay(K, M, L) for L, M in ratios)
    wanted = list(range(first_slot, SWITCH_COMPLETE_SLOT + 1))
    case = Case(name, variant, "", seed)
    beams, weights, banks, host, carry = configured(case, variant, ratios, offsets, angles,
                                                    extra=range(len(ratios)))
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2

    # Two sets that differ in every part: bank, NCO word of every beam and the weights of beam 0
    other = [Beam(b.L, b.M, frequency_word((f + 1.7) * 1e6), 1, b.tones) for b, f in zip(beams, offsets)]
    other_weights = weights.copy()
    other_weights[:, 0] = steering_weights([angles[0] + 25], TAPER)[:, 0]
    sets = [(beams, weights), (other, other_weights)]

    # A reset just before the first frame start drops its commit, first and again halfway. The others
    # may land anywhere from the second cycle of slot 114 - D to slot 125, which completes the switch
    first_commit = start + 4
    complete = sweep_length(first_commit + RESET_SPACING, 3 * first_slot + 1, 3 * SWITCH_COMPLETE_SLOT + 2, wanted)
    drops = [0, 1 + complete // 2]
    plan = [k in drops for k in range(complete + len(drops))]

    resets, active, frame = [], 0, first_commit
    for dropped in plan:
        target = 1 - active
        beam_set, weight_set = sets[target]
        changed = [msg_retune(b, 1, beam.L, beam.M, beam.bank, beam.word) for b, beam in enumerate(beam_set)]
        changed += [msg_weight(0, a, *weight_word(weight_set[a, 0])) for a in range(8)]
        place_messages(changed, frame - 2, frame, messages)
        if dropped:
            resets.append(aimed_reset(case, frame, 3 * (first_slot - 3), 3 * first_slot - 1))
        else:
            resets.append(aimed_reset(case, frame, 3 * first_slot + 1, 3 * SWITCH_COMPLETE_SLOT + 2))
            active = target
        frame += RESET_SPACING

    host.at(resets[-1].end_latest * SAMPLE_NS + 2 * FRAME_NS)
    host.read(mgmt.REFUSED_COMMITS, [0])
    beam_set, weight_set = sets[active]
    for b, beam in enumerate(beam_set):
        host.read(mgmt.BEAM_RATIO + 4 * b, [ratio_word(beam.L, beam.M), beam.word, 2 | beam.bank])
    host.read(mgmt.WEIGHT, weight_words(weight_set, 0, len(beam_set)))
    limit = late_deadline(host)
    frames = max(resets[-1].restart_frames()[-1] + 3, limit) + TAIL_FRAMES
    case.settings += ["sup_ppm = %d" % SUP_PPM] + ["reset_slot = %d" % slot for slot in wanted]
    case.notes = (
        "Core resets (CONTROL bit 1) during bank switches at full load, one per commit, %d frames apart, swept "
        "over every slot from the first interpolator frame start of the switch (slot %d, 114 - D with D = %d) "
        "to its completion at slot %d. Each commit switches every beam's bank and NCO word and the weights of "
        "beam 0 to the other of two sets. The testbench lands each reset on a sup_clk edge inside the core "
        "cycles that its event names, counted from slot 0 of the commit's frame, and the aimed core reset "
        "check fails if it lands elsewhere. The first reset and the one halfway through may land in slots %d "
        "to %d, before that frame start, so their commits are dropped and every part stays on the old set. "
        "The others may land anywhere from the second cycle of slot %d to slot %d, so the switch completes "
        "and every part is on the committed set after the restart. No reset may land in the frame start "
        "cycle itself, where either outcome is allowed. Each of these resets takes the lowest slot of the "
        "reset_slot list not hit yet among the slots its sup_clk edges reach, and the case holds enough of "
        "them to hit every listed slot at any sup_clk phase, so each slot from %d to %d gets a reset whose "
        "outcome is decided. The samples after every restart are exact, REFUSED_COMMITS must read 0 and the "
        "active set is read back at the end." % (
            RESET_SPACING, first_slot, LAMBDA - PIPELINE - first_slot, SWITCH_COMPLETE_SLOT, first_slot - 3,
            first_slot - 1, first_slot, SWITCH_COMPLETE_SLOT, first_slot, SWITCH_COMPLETE_SLOT))
    scenario = build_scenario(variant, frames, beams, start, messages, banks, trusted_block=TRUSTED_BLOCK,
                              gains=list(GAINS), resets=resets)
    return case, scenario, host, limit


def nco_phase_reset_case(name, variant, seed):
    """Two core resets that end on different cycles of the frame timeline, with every NCO running."""
    ratios, _, angles = FULL_LOAD[variant]
    offsets = ODD_OFFSETS[variant]
    case = Case(name, variant, "Two core resets (CONTROL bit 1) at full load with every NCO word nonzero. The "
                "first lands in slots 20 to 22 of its frame and the second in slots 47 to 49 of a frame seven "
                "later, so they end about 27 slots apart on the frame timeline and restart two frames after "
                "their own frame. Every NCO must be at phase 0 at signal time 0 of the restart frame, so the "
                "carrier phase at the pins is the same after both, and the samples after each restart are "
                "exact.", seed)
    beams, weights, banks, host, carry = configured(case, variant, ratios, offsets, angles)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2

    resets = [aimed_reset(case, start + 4, 60, 68), aimed_reset(case, start + 4 + RESET_SPACING, 141, 149)]
    host.at(resets[-1].end_latest * SAMPLE_NS + 2 * FRAME_NS)
    for b, beam in enumerate(beams):
        host.read(mgmt.BEAM_RATIO + 4 * b, [ratio_word(beam.L, beam.M), beam.word, 2])
    limit = late_deadline(host)
    frames = max(resets[-1].restart_frames()[-1] + 4, limit) + TAIL_FRAMES
    case.settings.append("sup_ppm = %d" % SUP_PPM)
    scenario = build_scenario(variant, frames, beams, start, messages, banks, trusted_block=TRUSTED_BLOCK,
                              gains=list(GAINS), resets=resets)
    return case, scenario, host, limit


def restart_late_message_case(name, variant, seed):
    """Beams with D of 102 and 101 restarting when the frame message reaches the core just after its decision."""
    ratios = [(4, 39), (3, 29), (1, 4), (2, 9)]
    K = TAPS[variant]
    delays = [delay(K, M, L) for L, M in ratios]
    case = Case(name, variant, "Beam 0 at 4/39 (D = %d) and beam 1 at 3/29 (D = %d) start their frames in "
                "slots %d and %d. At this link phase the frame message of a frame reaches the core in the "
                "second cycle of slot 11, after the cycle in which beam 0 must know it for a start in slot 12 "
                "(the testbench reports the slot after each reset). Two core resets (CONTROL bit 1), in slots "
                "30 to 32 and 60 to 62 of their frames, restart every beam two frames later. Every beam, these "
                "two included, must restart at that frame, aligned with the others, and the samples after each "
                "restart are exact. The other two beams (1/4 and 2/9) also start in their restart frame. NCO "
                "words are zero to keep the NCO phase out of this case." % (
                    delays[0], delays[1], LAMBDA - PIPELINE - delays[0], LAMBDA - PIPELINE - delays[1]), seed)
    case.link_phase_ns = 2.90
    beams, weights, banks, host, carry = configured(case, variant, ratios, [0] * len(ratios), [-30, -5, 20, 45])
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2

    resets = [aimed_reset(case, start + 4, 90, 98), aimed_reset(case, start + 4 + RESET_SPACING, 180, 188)]
    host.at(resets[-1].end_latest * SAMPLE_NS + 2 * FRAME_NS)
    for b, (L, M) in enumerate(ratios):
        host.read(mgmt.BEAM_RATIO + 4 * b, [ratio_word(L, M), 0, 2])
    limit = late_deadline(host)
    frames = max(resets[-1].restart_frames()[-1] + 4, limit) + TAIL_FRAMES
    case.settings.append("sup_ppm = %d" % SUP_PPM)
    scenario = build_scenario(variant, frames, beams, start, messages, banks, trusted_block=TRUSTED_BLOCK,
                              gains=list(GAINS), resets=resets)
    return case, scenario, host, limit


FIFO_UNDERFLOWS, COUNT_MISMATCHES = 0x01042, 0x01043


def sparse_blocks_case(seed):
    """Beams with M above 10 L, whose sender leaves some blocks without a sample of them."""
    variant = "A"
    ratios = [(1, 11), (2, 21), (3, 31), (3, 34), (5, 57)]
    delays = [delay(TAPS[variant], M, L) for L, M in ratios]
    case = Case("a_sparse_blocks", variant, "Five beams enabled by one commit at 1/11, 2/21, 3/31, 3/34 and 5/57 "
                "(D = %s), so the sample after one that ends a block can lie two blocks on and the block "
                "between carries no sample of that beam. The output is exact for eight frames from the start, "
                "and FIFO_UNDERFLOWS and COUNT_MISMATCHES, cleared at the start, read 0 at the end." %
                ", ".join(str(d) for d in delays), seed)
    beams, weights, banks, host, carry = configured(case, variant, ratios, [-8, -3, 1, 4, 8], [-40, -15, 5, 25, 50])
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2
    case.settings.append("start_frame = %d" % start)

    host.at(start * FRAME_NS)
    host.write(FIFO_UNDERFLOWS, [0, 0])
    host.at((start + 8) * FRAME_NS)
    host.read(FIFO_UNDERFLOWS, [0, 0])
    limit = max(start + 9, late_deadline(host))
    scenario = build_scenario(variant, limit + TAIL_FRAMES, beams, start, messages, banks,
                              trusted_block=TRUSTED_BLOCK, gains=list(GAINS))
    return case, scenario, host, limit


def restart_error_case(name, variant, ratios, block, notes, seed):
    """An aimed core reset with a certain restart frame R and one CRC error in a block of R, lock kept."""
    delays = [delay(TAPS[variant], M, L) for L, M in ratios]
    case = Case(name, variant, notes % tuple(delays), seed)
    offsets = ODD_OFFSETS[variant][:len(ratios)]
    beams, weights, banks, host, carry = configured(case, variant, ratios, offsets, [-35, -10, 15, 40][:len(ratios)])
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2

    reset = aimed_reset(case, start + 4, 60, 68)
    restart, = reset.restart_frames()
    slot = (restart * FRAME_BLOCKS + block) * BLOCK_SLOTS + 20
    case.events.append((int(slot * SLOT_NS), "link_error %d %08x" % (slot, 0x00010000)))

    host.at(reset.end_latest * SAMPLE_NS + 4 * FRAME_NS)
    for b, beam in enumerate(beams):
        host.read(mgmt.BEAM_RATIO + 4 * b, [ratio_word(beam.L, beam.M), beam.word, 2])
    limit = max(restart + 6, late_deadline(host))
    case.settings.append("sup_ppm = %d" % SUP_PPM)
    scenario = build_scenario(variant, limit + TAIL_FRAMES, beams, start, messages, banks, trusted_block=TRUSTED_BLOCK,
                              gains=list(GAINS), resets=[reset], link_errors=[(slot, 0x00010000)])
    return case, scenario, host, limit


def realign_restart_case(seed):
    """Lock lost and regained on another frame numbering at full load of B, so the timer realigns."""
    variant = "B"
    case = Case("b_realign_restart", variant, "", seed)
    ratios, offsets, angles = FULL_LOAD[variant]
    beams, weights, banks, host, carry = configured(case, variant, ratios, offsets, angles)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2
    case.settings.append("start_frame = %d" % start)

    # The sync slots of blocks 4 and 5 of frame j are broken, and from j on the sender numbers its frames
    # 13 lower. A marker carries the frame bits expected from the block before it, so the marker of
    # block 1 of j is the first to disagree. It shuts the gates while the link is still locked, and the
    # timer holds the beams through the lock loss until the block-0 marker after the relock, so the
    # beams restart at j + 2.
    jump = start + 3
    errors = [((jump * FRAME_BLOCKS + block) * BLOCK_SLOTS, 0x00000001) for block in (4, 5)]
    reset = realign(jump * FRAME_BLOCKS + 4, jump * FRAME_BLOCKS + 5, first_off=jump * FRAME_BLOCKS + 1)
    restart, = reset.restart_frames()
    case.notes = (
        "Four beams at 4/5 (D = 13). The sync slots of blocks 4 and 5 of frame %d are broken, so lock is lost, "
        "and from that frame on the sender numbers its frames %d lower. The marker of block 1 of that frame "
        "finds the timer off while the link is still locked, so the outputs are shut from there, and the "
        "timer holds the beams through the lock loss. When lock returns the beams have filled their FIFOs, "
        "and they restart at frame %d. Every beam must restart with its first sample at signal time -13 of "
        "that frame, and the samples after the restart are exact." % (
            jump, -RENUMBER_STEP, restart))
    limit = restart + 4
    scenario = build_scenario(variant, limit + TAIL_FRAMES, beams, start, messages, banks,
                              trusted_block=TRUSTED_BLOCK, gains=list(GAINS), sender_errors=errors,
                              renumber=[(jump, RENUMBER_STEP)], resets=[reset])
    return case, scenario, host, carry


def stream_start_case(name, variant, changes, notes, seed, own_antennas=False):
    """Beams retuned by one commit to other ratios, each restarting its stream at the commit's frame.

    With own_antennas, beam b has weight 65535 on antennas 2b and 2b + 1 and 0 elsewhere, so every
    antenna pair shows one beam, and the output m = 0 of each new stream is exact.
    """
    ratios = [old for old, _ in changes]
    K = TAPS[variant]
    case = Case(name, variant, notes % tuple(delay(K, M, L) for pair in changes for L, M in pair), seed)
    offsets = ODD_OFFSETS[variant][:len(ratios)]
    beams = case.beams(ratios, offsets)
    if own_antennas:
        weights = np.zeros((8, len(beams)), complex)
        for b in range(len(beams)):
            weights[2 * b:2 * b + 2, b] = 1
    elif len(beams) == 1:
        weights = np.ones((8, 1), complex)
    else:
        weights = steering_weights([-35, -10, 15, 40][:len(beams)], TAPER)
    banks = {(b, 0): bank_for(variant, beam.M) for b, beam in enumerate(beams)}
    retuned = []
    for b, (_, (L, M)) in enumerate(changes):
        banks[(b, 1)] = bank_for(variant, M)
        retuned.append(Beam(L, M, frequency_word((offsets[b] + 1.3) * 1e6), 1, tones_for(b, case.rng)))
    host = host_setup(variant, banks)
    carry = deadline(host)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2
    case.settings.append("start_frame = %d" % start)

    switch = start + 4
    place_messages([msg_retune(b, 1, beam.L, beam.M, beam.bank, beam.word) for b, beam in enumerate(retuned)],
                   switch - 2, switch, messages)
    limit = switch + 4
    frames = limit + TAIL_FRAMES
    streams = [[stream_for(old, start, switch), stream_for(new, switch, frames)] for old, new in zip(beams, retuned)]
    for stream in streams:
        stream[0].stop_frame = switch
    streams += [[] for _ in range(len(beams), BEAMS[variant])]
    scenario = Scenario(variant, frames, streams, messages, banks, trusted_block=TRUSTED_BLOCK, gains=list(GAINS))

    # The restart window of a beam leaves its output m = 0 free. Each new stream's m = 0 is held
    # exact unless it falls before the m = 0 of another beam inside that beam's window.
    if own_antennas:
        windows = []
        for (L0, M0), (L1, M1) in changes:
            old_delay, new_delay = delay(K, M0, L0), delay(K, M1, L1)
            windows.append((switch * FRAME_SAMPLES - max(old_delay, new_delay) - 1, switch * FRAME_SAMPLES - new_delay))

        def adjust(scenario, result):
            for _, first in windows:
                if any(low <= first < high for low, high in windows):
                    raise SystemExit("%s: output m = 0 at signal time %d lies in another restart window" %
                                     (name, first))
                silent = not result.output[first].any()
                result.flags[first] = "Z" if silent else "E"
        case.adjust = adjust
    return case, scenario, host, carry


def relock_blocks_case(seed):
    """Eight losses of lock whose first good block falls on each block index in turn."""
    variant = "A"
    period = 35
    case = Case("a_relock_blocks", variant, "Eight losses of lock, each two bad blocks: a link error in the "
                "payload of the first and a bad CRC sent in the second. The first good block falls on block "
                "index 0, 3, 6, 1, 4, 7, 2 and 5, %d blocks apart. Payload is taken from the first good block "
                "and the output is exact from the gate reopening on. Full output is due 4.1 us after the "
                "ninth good block reaches the core, within two frames. The testbench counts relock from the "
                "first bad block, one block early, which only makes its resume window stricter. The outputs "
                "must be zero from 30 samples after the first bad block until the reopening." % period, seed)
    ratios = [(1, 10), (1, 3), (2, 7)]
    beams, weights, banks, host, carry = configured(case, variant, ratios, [-6, 0, 5], [-25, 10, 40])
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2

    link_errors, sender_errors = [], []
    first_bad = (start + 2) * FRAME_BLOCKS + FRAME_BLOCKS - 2
    for k in range(8):
        bad = first_bad + k * period
        slot = bad * BLOCK_SLOTS + 20
        link_errors.append((slot, 0x00010000))
        case.events.append((int(slot * SLOT_NS), "link_error %d %08x" % (slot, 0x00010000)))
        sender_errors.append(((bad + 1) * BLOCK_SLOTS + BLOCK_SLOTS - 1, 0x00000001))
    relock = first_bad + 7 * period + 2 + 9
    frames = -(-relock // FRAME_BLOCKS) + 4 + TAIL_FRAMES
    scenario = build_scenario(variant, frames, beams, start, messages, banks, trusted_block=TRUSTED_BLOCK,
                              gains=list(GAINS), link_errors=link_errors, sender_errors=sender_errors)
    return case, scenario, host, carry


def ref_loss_case(seed):
    """DAC reference removed for 10 us in traffic; configuration kept, beams restart after realignment."""
    variant = "A"
    case = Case("a_ref_loss", variant, "The DAC reference stops for 10 us in block 5 of the fourth running "
                "frame. The core is held in reset until the PLL relocks and dac_tx_enable must drop. A "
                "GAIN read in the outage must answer BUSY. After the restart the beams come back with the "
                "same weights, gains and banks and no host action, and STATUS must read 0xFF with transmit "
                "enabled again. Beam 3 is disabled with a nonzero NCO word, read back from BEAM_WORD, since "
                "the enabled beams run at zero offset. A GAIN[0] write of its own value, given during the "
                "outage, must reach the core within four core cycles after the reset ends and answer OK.",
                seed)
    ratios = [(1, 3), (4, 15), (2, 7)]
    beams, weights, banks, host, carry = configured(case, variant, ratios, [0, 0, 0], [-35, 5, 30])
    parked = frequency_word(4.2e6)
    setup = config_messages(beams, weights) + [msg_retune(3, 0, 1, 4, 0, parked)]
    messages, _ = place_messages(setup, carry, carry + 2)
    start = carry + 2

    stop = ((start + 3) * FRAME_BLOCKS + 5) * BLOCK_NS
    resume = stop + 10000
    case.events += [(int(stop), "core_ref_stop"), (int(resume), "core_ref_start"),
                    (int(stop) + 1000, "core_write_after_reset %05x %08x" % (mgmt.GAIN, GAINS[0]))]
    reset = Reset(samples(stop), samples(stop + 1500), samples(resume + 800), samples(resume + 6000))

    host.at(stop + 5000)
    host.read(mgmt.GAIN, [0], status=mgmt.STATUS_BUSY)
    host.at(resume + 40000)
    host.read(mgmt.STATUS, [0xFF])
    host.read(mgmt.GAIN, GAINS)
    host.read(mgmt.BANK_COMPLETE, [1, 1, 1])
    for b, (L, M) in enumerate(ratios):
        host.read(mgmt.BEAM_RATIO + 4 * b, [ratio_word(L, M), 0, 2])
    host.read(mgmt.BEAM_RATIO + 12, [ratio_word(1, 4), parked, 0])
    host.read(mgmt.WEIGHT, weight_words(weights, 0, 3))
    limit = late_deadline(host)
    frames = max(reset.restart_frames()[-1] + 4, limit) + TAIL_FRAMES
    scenario = build_scenario(variant, frames, beams, start, messages, banks, trusted_block=TRUSTED_BLOCK,
                              gains=list(GAINS), resets=[reset])
    return case, scenario, host, limit


def bank_load_case(seed):
    """In-band commit during a bank reload, a write to a pending bank, and a management reset mid-load."""
    variant = "A"
    case = Case("a_bank_load", variant, "The host reloads bank 1 of beam 0 (complete flag cleared by the "
                "first word) and sets the flag again after a pause. An in-band retune and commit that select the "
                "bank arrive in the pause, so the commit is refused. After the flag is set again a second commit "
                "switches beam 0 to bank 1, and a coefficient write to that "
                "bank while the switch is pending must answer BUSY. REFUSED_COMMITS and BUSY_ANSWERS must read "
                "1. A management reset then falls between two bursts of a load of bank 1 of beam 1. The "
                "testbench checks the first request after it, and the reads that follow must show reset "
                "values with every beam disabled, so the outputs stay zero.", seed)
    ratios = [(2, 7), (1, 3), (1, 4)]
    beams, weights, banks, host, carry = configured(case, variant, ratios, [-4, 1, 6], [-30, 5, 40], extra=[0])
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2

    # Reload of bank 1 of beam 0, flag cleared by the first word and set after a pause. No word of the load
    # may meet the commit's check, whose busy answer would stop the burst.
    host.at((start + 2) * FRAME_NS)
    words = banks[(0, 1)].reshape(-1)
    [(load_start, loaded)] = host.load_bank(0, 1, words)
    cleared = load_start + mgmt.wire_ns(mgmt.request(mgmt.OP_WRITE, 0, 0, [0] * len(words))) + mgmt.WORD_NS
    host.at(loaded + 20000)
    flag_start, _ = host.write(mgmt.BANK_COMPLETE, [3])
    flagged = flag_start + mgmt.wire_ns(mgmt.request(mgmt.OP_WRITE, 0, 0, [0])) + 2 * mgmt.WORD_NS
    flag_changes = [(samples(cleared), 0, 1, False), (samples(flagged), 0, 1, True)]

    # Retune to bank 1 and commit, arriving in the pause
    block = int(samples((loaded + flagged) / 2) // BLOCK_SAMPLES) - 1
    block += block % FRAME_BLOCKS == 0
    arrival = (block + 1) * BLOCK_NS
    if not loaded + 3000 < arrival < flagged - 3000:
        raise SystemExit("a_bank_load: commit at %.0f ns is not well inside the pause (%.0f to %.0f ns)" % (
            arrival, loaded, flagged))
    frame, index = divmod(block, FRAME_BLOCKS)
    retune = msg_retune(0, 1, beams[0].L, beams[0].M, 1, beams[0].word)
    messages[frame] = in_block(index, [retune, msg_commit(frame + 2)])

    # Second commit once the flag is set, then a write to the bank it is about to switch to
    second = math.ceil(host.time_ns / FRAME_NS) + 1
    messages[second] = [msg_commit(second + 2)]
    host.at((second * FRAME_BLOCKS + 1) * BLOCK_NS + 3000)
    host.write(mgmt.coef_address(0, 1), [1], status=mgmt.STATUS_BUSY)
    host.at((second + 4) * FRAME_NS)
    host.read(mgmt.REFUSED_COMMITS, [1])
    host.read(mgmt.BUSY_ANSWERS, [1])
    host.read(mgmt.BEAM_STATE, [3])

    # Management reset between the second and third burst of a bank load
    host.at((second + 6) * FRAME_NS)
    spare = bank_for(variant, beams[1].M, alternative=True).reshape(-1)
    host.write(mgmt.coef_address(1, 1), [int(c) & 0x3FFFF for c in spare[:32]], burst=16)
    event = host.time_ns + 3000
    reset_event(case, host, event, "mgmt")
    reset = Reset(samples(event + RESET_EARLIEST_NS), samples(event + 12000), samples(event + 4400), samples(event + 15500),
                  configuration=True)

    host.at(event + 40000)
    host.read(mgmt.GAIN, [0x4000] * 8)
    host.read(mgmt.BANK_COMPLETE, [0, 0, 0])
    host.read(mgmt.BEAM_RATIO, [ratio_word(1, 4), 0, 0])
    host.read(mgmt.REFUSED_COMMITS, [0])
    host.read(mgmt.BUSY_ANSWERS, [0])
    limit = late_deadline(host)
    frames = limit + TAIL_FRAMES
    scenario = build_scenario(variant, frames, beams, start, messages, banks, trusted_block=TRUSTED_BLOCK,
                              gains=list(GAINS), resets=[reset], flag_changes=flag_changes)
    return case, scenario, host, limit, 1


def powerup_case(seed):
    """The traffic of a_full_load with the link phase 2 ns after a reference edge."""
    made = steady_case(
        "a_powerup", "A", [(1, 3)] * 6, [-10, -6, -2, 2, 6, 10], [-40, -15, 0, 20, 45, -60],
        "The traffic of a_full_load with the frame boundary 2 ns after a reference and core clock edge. "
        "Run it with several seeds, and in each sample counter and divider state once the testbench can "
        "set them, and compare the pin latency, which must fall in the same output sample every time.", seed)
    made[0].link_phase_ns = 2.0
    return made


def smoke_case(seed, variant="A"):
    """One beam, one content frame, as early as the link lock allows, for the gate-level run."""
    first_message = 21
    case = Case(f"{variant.lower()}_smoke", variant, "One beam at 1/3 steered to 20 degrees, the identity and gain reads, "
                "and one frame of content, kept short for the netlist simulation. The link locks about 48 us "
                "after frame 0, which sets the earliest message frame.", seed)
    case.first_message = first_message
    beams = case.beams([(1, 3)], [2])
    weights = steering_weights([20], TAPER)
    banks = {(0, 0): bank_for(variant, 3)}
    host = host_setup(variant, banks)
    carry = max(first_message, math.ceil(MGMT_MARGIN * host.time_ns / FRAME_NS) + 1)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2
    frames = start + 1 + TAIL_FRAMES
    scenario = build_scenario(variant, frames, beams, start, messages, banks,
                              trusted_block=first_message * FRAME_BLOCKS, gains=list(GAINS))
    return case, scenario, host, carry


# Marker registration (Beamformer specification, section Start-up phase). The toggle reaches its
# samplers 1.04 ns after the link phase on the core grid when lane 0 lags by less than a bit, and
# 5.21 ns after it otherwise. The chain and the quarter in MARKER follow from where it lies before
# the next rising edge.
CORE_NS = 1000.0 / 90.0
QUARTER_NS = CORE_NS / 4
MARK_TOGGLE_NS = (1.04, 5.21)
MARK_STEP_NS = round(CORE_NS - QUARTER_NS - MARK_TOGGLE_NS[0], 2)
MARK_LANE_SKEW = [0.59, 0.17, 1.78, 2.03, 1.37, 1.59, 0.42, 1.39]
MARK_DRIFT_NS = 5.5
MARKER = 0x00008
PHASE_MISMATCHES = 0x01044


def mark_quarter(case, link_phase_ns):
    """Quarter code of a toggle at this link phase, by where it lies before the next rising edge."""
    before = CORE_NS - (link_phase_ns + MARK_TOGGLE_NS[case.lane_skew[0] >= 1]) % CORE_NS
    return [2, 3, 1, 0][min(int(before // QUARTER_NS), 3)]


def mark_register(case, lock_phase_ns, link_phase_ns, moved=0):
    """MARKER: the chain chosen at lock, the quarter now, and a move since lock."""
    falling = mark_quarter(case, lock_phase_ns) in (0, 2)
    return falling | mark_quarter(case, link_phase_ns) << 1 | moved << 3


def mark_case(name, notes, seed, link_phase_ns, active_frames=2, faults=None):
    """The beam of a_smoke for a few frames at a chosen link phase, for the marker registration cases."""
    variant = "A"
    first_message = 21
    case = Case(name, variant, notes, seed)
    case.first_message = first_message
    case.link_phase_ns = link_phase_ns
    case.lane_skew = list(MARK_LANE_SKEW)
    beams = case.beams([(1, 3)], [2])
    weights = steering_weights([20], TAPER)
    banks = {(0, 0): bank_for(variant, 3)}
    host = host_setup(variant, banks)
    carry = max(first_message, math.ceil(MGMT_MARGIN * host.time_ns / FRAME_NS) + 1)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2
    frames = start + active_frames + TAIL_FRAMES
    options = {"trusted_block": first_message * FRAME_BLOCKS, "gains": list(GAINS)}
    if faults:
        frames, carry = faults(case, host, start, options)
        frames += TAIL_FRAMES
    scenario = build_scenario(variant, frames, beams, start, messages, banks, **options)
    return case, scenario, host, carry


def mark_drift_faults(case, host, start, options):
    """The link phase drifts at 100 ppm across the step and the rising edge behind it, and back.

    MARKER is read before, between and after the legs, and PHASE_MISMATCHES at the end.
    """
    ppm = 100
    leg = MARK_DRIFT_NS / (ppm * 1e-6)
    dwell = 4000
    case.settings.append("output_timing_kept = 1")
    begin = (start + 2) * FRAME_NS
    host.at(begin - dwell / 2)
    host.read(MARKER, [mark_register(case, case.link_phase_ns, case.link_phase_ns)])
    case.events += [(int(begin), "drift %d" % -ppm), (int(begin + leg), "drift 0")]
    host.at(begin + leg + dwell / 2)
    host.read(MARKER, [mark_register(case, case.link_phase_ns, case.link_phase_ns + MARK_DRIFT_NS, 1)])
    back = begin + leg + dwell
    case.events += [(int(back), "drift %d" % ppm), (int(back + leg), "drift 0")]
    host.at(back + leg + dwell / 2)
    host.read(MARKER, [mark_register(case, case.link_phase_ns, case.link_phase_ns, 1)])
    host.read(PHASE_MISMATCHES, [0])
    return int(math.ceil((back + leg + dwell) / FRAME_NS)) + 2, late_deadline(host)


# Marker chain after a core reset. The link locks where the toggle lies in quarter 2, so the
# falling-edge chain is chosen, and then drifts later until the toggle lies in quarter 3, 60 ps
# before the step to quarter 2, where the rising-edge chain is the one to choose
CHAIN_POWER_UP_NS = 7.64
CHAIN_MARGIN_NS = 0.06
CHAIN_DRIFT_PPM = 300
CHAIN_MARKERS = (0x5, 0xF, 0x6)


def reset_chain_case(name, variant, seed):
    """A core reset with the link locked after a drift that moves the toggle into another chain's quarter."""
    ratios, _, angles = FULL_LOAD[variant]
    case = Case(name, variant, "", seed)
    case.link_phase_ns = CHAIN_POWER_UP_NS
    case.lane_skew = list(MARK_LANE_SKEW)
    beams, weights, banks, host, carry = configured(case, variant, ratios, [0] * len(ratios), angles)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2
    case.settings.append("output_timing_kept = 1")

    drifted = 2 * CORE_NS - QUARTER_NS - MARK_TOGGLE_NS[0] - CHAIN_MARGIN_NS
    markers = (mark_register(case, case.link_phase_ns, case.link_phase_ns),
               mark_register(case, case.link_phase_ns, drifted, 1), mark_register(case, drifted, drifted))
    if markers != CHAIN_MARKERS:
        raise SystemExit("%s: MARKER %s from the chain table, %s expected" % (
            name, " ".join("%x" % m for m in markers), " ".join("%x" % m for m in CHAIN_MARKERS)))

    # Power-up chain, then the drift with the chain kept
    leg = (drifted - case.link_phase_ns) / (CHAIN_DRIFT_PPM * 1e-6)
    begin = (start + 2) * FRAME_NS
    host.at(begin - 2000)
    host.read(MARKER, [CHAIN_MARKERS[0]])
    case.events += [(int(begin), "drift %d" % -CHAIN_DRIFT_PPM), (int(begin + leg), "drift 0")]
    host.at(begin + leg + 2000)
    host.read(MARKER, [CHAIN_MARKERS[1]])

    # Core reset in block 3, and the chain chosen again before the timer realigns
    event = (math.ceil((begin + leg + 4000) / FRAME_NS) * FRAME_BLOCKS + 3) * BLOCK_NS
    reset_event(case, host, event, "core")
    resets = [Reset(samples(event + RESET_EARLIEST_NS), samples(event + 12000), samples(event + 4400),
                    samples(event + 15500))]
    host.at(resets[-1].start_earliest * SAMPLE_NS + 40000)
    host.read(MARKER, [CHAIN_MARKERS[2]])
    host.read(PHASE_MISMATCHES, [0])
    for b, (L, M) in enumerate(ratios):
        host.read(mgmt.BEAM_RATIO + 4 * b, [ratio_word(L, M), 0, 2])
    limit = late_deadline(host)
    frames = max(resets[-1].restart_frames()[-1] + 4, limit) + TAIL_FRAMES
    case.notes = (
        "Full load with NCO words zero and the link locked throughout. At power-up the toggle lies in quarter "
        "2, where the falling-edge chain is chosen, so MARKER reads 0x%X. The link phase then drifts %.2f ns "
        "later at %d ppm, to %d ps before the step from quarter 3 to quarter 2, and MARKER reads 0x%X with "
        "the chain kept. A core reset (CONTROL 0x102) follows. The chain is chosen again in the reset, and "
        "after the timer has realigned MARKER must read 0x%X, the rising-edge chain, quarter 3 and no move. "
        "Every beam restarts at its next frame from the frame message and the output is exact from there, "
        "PHASE_MISMATCHES reads 0 and the ratios are kept." % (
            CHAIN_MARKERS[0], drifted - case.link_phase_ns, CHAIN_DRIFT_PPM, round(1000 * CHAIN_MARGIN_NS),
            CHAIN_MARKERS[1], CHAIN_MARKERS[2]))
    scenario = build_scenario(variant, frames, beams, start, messages, banks, trusted_block=TRUSTED_BLOCK,
                              gains=list(GAINS), resets=resets)
    return case, scenario, host, limit


# A CONTROL reset starts 0.5 to 2 us after its event and lasts 64 sup_clk cycles plus the
# synchronizers, so it has ended 6 us after the event
RESET_LATEST_NS = 2000
RESET_END_NS = 6000
FULL_LOAD = {"A": ([(1, 3)] * 6, [-10, -6, -2, 2, 6, 10], [-40, -15, 0, 20, 45, -60]),
             "B": ([(4, 5)] * 4, [-3, -1, 1, 3], [-40, -15, 20, 45])}
PPM_ENDS = {"plus": ["phy_ppm = 100", "sup_ppm = -100"], "minus": ["phy_ppm = -100", "sup_ppm = 100"]}


def pin_window(first_ns, last_ns):
    """Signal times whose samples may leave the DAC pins between two link times."""
    return int(samples(first_ns)) - LAMBDA - PIN_SPREAD - 2, int(math.ceil(samples(last_ns))) - LAMBDA + 2


def free(result, first, last):
    """Leave the samples in a window unchecked, keeping their values."""
    window = result.flags[max(first, 0):max(last, 0)]
    window[window != "F"] = "X"


def undisturbed(scenario, result, first):
    """From signal time first on, give every unchecked sample the value of the run without link faults.

    Those samples are marked F. The sample comparison skips them, but the resume and first-sample
    checks hold the output to them, since a fully recovered chain gives the undisturbed output.
    """
    clean = run(dataclasses.replace(scenario, outages=[], link_errors=[], sender_errors=[]))
    marked = (result.flags == "X") & (np.arange(len(result.flags)) >= first)
    result.flags[marked] = "F"
    result.output[marked] = clean.output[marked]


def full_load_case(name, variant, notes, seed, active_frames=4, faults=None):
    ratios, offsets, angles = FULL_LOAD[variant]
    return steady_case(name, variant, ratios, offsets, angles, notes, seed, active_frames=active_frames,
                       faults=faults)


def link_reset_faults(case, start, options):
    """CONTROL[0] in block 3 of the third running frame, seen by the model as a retrain."""
    event = ((start + 2) * FRAME_BLOCKS + 3) * BLOCK_NS
    case.events.append((int(event), "reset link"))
    first = int((event + RESET_LATEST_NS) / SLOT_NS)
    last = int((event + RESET_END_NS) / SLOT_NS)
    options["outages"] = [(first, last)]

    def adjust(scenario, result):
        cut, _ = pin_window(event + RESET_EARLIEST_NS, event + RESET_END_NS)
        free(result, cut, pin_window(0, event + RESET_LATEST_NS)[1] + MUTE_SAMPLES)
        undisturbed(scenario, result, cut)
    case.adjust = adjust
    return (last // BLOCK_SLOTS + TRAINING_BLOCKS) // FRAME_BLOCKS + 5


def dac_reset_faults(case, start, options):
    """CONTROL[2] in block 5 of the third running frame; the core runs on, only the pins stop."""
    event = ((start + 2) * FRAME_BLOCKS + 5) * BLOCK_NS
    case.events.append((int(event), "reset dac"))

    def adjust(scenario, result):
        first, last = pin_window(event + RESET_EARLIEST_NS, event + RESET_END_NS + 1000)
        window = result.flags[first:last]
        window[:] = "F"
    case.adjust = adjust
    return start + 8


def stop_faults(case, start, options):
    """Link clock stopped for two frames, then a strict full-output check after relock."""
    frames = relock_faults(case, start, options)
    stop = options["outages"][0][0]

    def adjust(scenario, result):
        undisturbed(scenario, result, pin_window(stop * SLOT_NS, 0)[0])
    case.adjust = adjust
    return frames


def drift_faults(case, start, options):
    """The link wanders 12 ns early, 12 ns late and back, at 300 ppm, while every beam streams."""
    ppm = 300
    leg = 12.0 / (ppm * 1e-6)
    begin = (start + 1) * FRAME_NS
    for legs, rate in zip([0, 1, 3, 4], [ppm, -ppm, ppm, 0]):
        case.events.append((int(begin + legs * leg), "drift %d" % rate))
    return int(math.ceil((begin + 4 * leg) / FRAME_NS)) + 3


def mgmt_reset_case(name, variant, notes, seed, domain):
    """Management reset through CONTROL[3] at full load; the configuration returns to reset values."""
    case = Case(name, variant, notes, seed)
    ratios, offsets, angles = FULL_LOAD[variant]
    beams, weights, banks, host, carry = configured(case, variant, ratios, offsets, angles)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2

    event = ((start + 2) * FRAME_BLOCKS + 3) * BLOCK_NS
    reset_event(case, host, event, domain)
    # For the RGMII receive reset the testbench first sends the long frame alone and waits for its
    # reply, which puts the CONTROL write 12 to 14 us after the event
    delay = 12000 if domain == "rgmii" else 0
    reset = Reset(samples(event + delay + RESET_EARLIEST_NS), samples(event + 2 * delay + 12000),
                  samples(event + delay + 4400), samples(event + 2 * delay + 15500), configuration=True)

    host.at(event + 40000)
    host.read(mgmt.GAIN, [0x4000] * 8)
    host.read(mgmt.BANK_COMPLETE, [0] * len(beams))
    host.read(mgmt.BEAM_RATIO, [ratio_word(1, 4), 0, 0])
    limit = late_deadline(host)
    scenario = build_scenario(variant, limit + TAIL_FRAMES, beams, start, messages, banks,
                              trusted_block=TRUSTED_BLOCK, gains=list(GAINS), resets=[reset])
    return case, scenario, host, limit


# Capture readout. A CAPTURE_DATA word takes 7 mgmt_clk cycles, so 100 ns per word leaves margin.
CAPTURE_WORD_NS = 100
FRAME_NUMBER_FREE = 0xFFFF0000
STATUS_ELIGIBLE = capture.STATUS_ELIGIBLE
STATUS_REFUSED = 3


def readout_deadline(host):
    """Deadline after a long readout: the estimate from the last hold with a quarter more."""
    return math.ceil((host.time_ns + 0.25 * (host.time_ns - host.held_from)) / FRAME_NS) + 2


def capture_windows(first_part, samples=capture.SAMPLES, burst=mgmt.MAX_WORDS):
    """Reads (first sample, count) of one antenna: the start up to first_part, and the last 32."""
    if first_part >= samples - 32:
        spans = [(0, samples)]
    else:
        spans = [(0, first_part), (samples - 32, 32)]
    return [(begin + k, min(burst, length - k)) for begin, length in spans for k in range(0, length, burst)]


def capture_case(name, variant, notes, seed, offset, mute=False, full=False):
    """Capture at a named frame at full load, armed and read back through the management port."""
    case = Case(name, variant, notes, seed)
    ratios, offsets, angles = FULL_LOAD[variant]
    beams, weights, banks, host, carry = configured(case, variant, ratios, offsets, angles)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2
    case.settings.append("start_frame = %d" % start)
    options = {"trusted_block": TRUSTED_BLOCK, "gains": list(GAINS)}

    # Idle status, a refused readout, then the arm and its effect, all within 30 us
    host.at(max(host.time_ns, (start - 2) * FRAME_NS))
    frame = math.ceil((host.time_ns + 30000) / FRAME_NS) + 1
    host.read(capture.CAPTURE_STATUS, [STATUS_ELIGIBLE], free=[FRAME_NUMBER_FREE])
    host.read(capture.data_address(0, 0), [0], status=STATUS_REFUSED)
    host.write(capture.CAPTURE_START, [capture.start_word(frame, offset)])
    host.read(capture.CAPTURE_START, [capture.start_word(frame, offset)])
    host.write(capture.CAPTURE_CONTROL, [capture.ARM])
    host.read(capture.CAPTURE_STATUS, [capture.STATUS_ARMED | STATUS_ELIGIBLE], free=[FRAME_NUMBER_FREE])
    host.read(capture.data_address(7, 0), [0], status=mgmt.STATUS_BUSY)
    if host.time_ns > (frame - 1) * FRAME_NS:
        raise SystemExit("%s: the arm is sent at %.0f ns, too close to frame %d" % (name, host.time_ns, frame))

    # Link error in block 2 of the frame after F, inside the first part of the capture
    if mute:
        slot = ((frame + 1) * FRAME_BLOCKS + 2) * BLOCK_SLOTS + 20
        options["link_errors"] = [(slot, 0x00010000)]
        case.events.append((int(slot * SLOT_NS), "link_error %d %08x" % (slot, 0x00010000)))

    # Status once complete: the last sample leaves the core 128 + s + 3071 periods after F
    host.at(frame * FRAME_NS + (140 + offset + capture.SAMPLES) * SAMPLE_NS + 2000)
    host.read(capture.CAPTURE_STATUS, [capture.STATUS_COMPLETE | STATUS_ELIGIBLE], free=[FRAME_NUMBER_FREE])
    host.read(capture.CAPTURE_FIRST, [capture.start_word(frame, offset)])
    first_part = capture.SAMPLES if full else (192 if mute else 64)
    reads = []
    for antenna in range(capture.ANTENNAS):
        for first, count in capture_windows(first_part):
            host.read(capture.data_address(antenna, first), [0] * count, word_ns=CAPTURE_WORD_NS)
            reads.append((len(host.replies) - 1, antenna, first, count))
    limit = readout_deadline(host)
    frames = limit + TAIL_FRAMES

    def adjust(scenario, result):
        words, flags = capture.expected(result.output, frame, offset, result.flags)
        for index, antenna, first, count in reads:
            free = [0 if flag in "EZ" else 0xFFFFFFFF for flag in flags[first:first + count]]
            host.set_reply(index, words[antenna, first:first + count], free)
        kept = flags[:first_part] if not full else flags
        print("%-15s capture of frame %d offset %d, %d words read, flags of the first part %s" % (
            name, frame, offset, sum(r[3] for r in reads),
            " ".join("%s%d" % (f, np.sum(kept == f)) for f in "EZRXF")))
    case.adjust = adjust
    case.settings.append("capture_first = %d %d" % (frame, offset))
    scenario = build_scenario(variant, frames, beams, start, messages, banks, **options)
    return case, scenario, host, limit


# A DAC reset ends 3.4 to 3.8 us after its event, and frame F starts at the core 128 samples and
# the receive path after its boundary, about 4.4 us. The event is placed so that the reset ends
# within 0.2 us of the boundary of F, which makes the start of F the second one after the reset.
# The arm goes out while the testbench still probes the registers after the reset, which takes
# at least 8 us, so the case host does not wait for the probes to end.
CAPTURE_RESET_LEAD_NS = 3630
CAPTURE_ARM_DELAY_NS = 5000


def capture_dac_reset_case(name, variant, notes, seed, offset):
    """Capture armed for frame F just after a DAC reset that ends shortly before F starts."""
    case = Case(name, variant, notes, seed)
    ratios, offsets, angles = FULL_LOAD[variant]
    beams, weights, banks, host, carry = configured(case, variant, ratios, offsets, angles)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2
    case.settings.append("start_frame = %d" % start)

    # Start fields written before the reset, the arm once the write side is out of it
    host.at(max(host.time_ns, (start - 2) * FRAME_NS))
    host.read(capture.CAPTURE_STATUS, [STATUS_ELIGIBLE], free=[FRAME_NUMBER_FREE])
    frame = math.ceil((host.time_ns + 20000) / FRAME_NS) + 2
    host.write(capture.CAPTURE_START, [capture.start_word(frame, offset)])
    event = frame * FRAME_NS - CAPTURE_RESET_LEAD_NS
    if host.time_ns > event - 2000:
        raise SystemExit("%s: the start fields are written too close to the reset" % name)
    case.events.append((int(event), "reset dac"))
    host.at(event + CAPTURE_ARM_DELAY_NS)
    host.write(capture.CAPTURE_CONTROL, [capture.ARM])

    host.at(frame * FRAME_NS + (140 + offset + capture.SAMPLES) * SAMPLE_NS + 2000)
    host.read(capture.CAPTURE_STATUS, [capture.STATUS_COMPLETE | STATUS_ELIGIBLE], free=[FRAME_NUMBER_FREE])
    host.read(capture.CAPTURE_FIRST, [capture.start_word(frame, offset)])
    reads = []
    for antenna in range(capture.ANTENNAS):
        for first, count in capture_windows(64):
            host.read(capture.data_address(antenna, first), [0] * count, word_ns=CAPTURE_WORD_NS)
            reads.append((len(host.replies) - 1, antenna, first, count))
    limit = readout_deadline(host)

    def adjust(scenario, result):
        first, last = pin_window(event + RESET_EARLIEST_NS, event + RESET_END_NS + 1000)
        result.flags[first:last] = "F"
        words, flags = capture.expected(result.output, frame, offset, result.flags)
        for index, antenna, first, count in reads:
            free = [0 if flag in "EZ" else 0xFFFFFFFF for flag in flags[first:first + count]]
            host.set_reply(index, words[antenna, first:first + count], free)
        print("%-15s capture of frame %d offset %d after a DAC reset at %d ns" % (name, frame, offset, event))
    case.adjust = adjust
    case.settings += ["capture_first = %d %d" % (frame, offset), "host_waits_for_resets = 0"]
    scenario = build_scenario(variant, limit + TAIL_FRAMES, beams, start, messages, banks,
                              trusted_block=TRUSTED_BLOCK, gains=list(GAINS))
    return case, scenario, host, limit


# The sender numbers its frames 13 lower from frame j on. Frame j has its two sync slots broken in
# blocks 0 and 1, which drops lock without a marker of the new numbering while the old lock holds.
# Lock returns with block 2 of j + 1 and the first marker after it realigns the timer before the
# frame start of j at slot 48 of j + 1, which then carries the old upper bits with the new low bits.
RENUMBER_STEP = -13


def capture_relock_case(name, variant, notes, seed, offset):
    """Capture armed for the number that a realigned but unnumbered timer gives one frame start."""
    case = Case(name, variant, notes, seed)
    ratios, offsets, angles = FULL_LOAD[variant]
    beams, weights, banks, host, carry = configured(case, variant, ratios, offsets, angles)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2
    case.settings.append("start_frame = %d" % start)

    # First renumbered frame j, chosen so that the low bits of j + 1 borrow from the upper ones
    jump = start + 6
    while (jump + 1) % 32 != 5:
        jump += 1
    stale = (((jump + 1) & ~31) | ((jump + 1 + RENUMBER_STEP) & 31)) - 1
    frame = stale - RENUMBER_STEP
    errors = [((jump * FRAME_BLOCKS + block) * BLOCK_SLOTS, 0x00000001) for block in (0, 1)]

    host.at(max(host.time_ns, (start - 2) * FRAME_NS))
    host.read(capture.CAPTURE_STATUS, [STATUS_ELIGIBLE], free=[FRAME_NUMBER_FREE])
    host.write(capture.CAPTURE_START, [capture.start_word(stale, offset)])
    host.write(capture.CAPTURE_CONTROL, [capture.ARM])
    host.read(capture.CAPTURE_STATUS, [capture.STATUS_ARMED | STATUS_ELIGIBLE], free=[FRAME_NUMBER_FREE])
    if host.time_ns > (jump - 1) * FRAME_NS:
        raise SystemExit("%s: the arm is sent at %.0f ns, too close to frame %d" % (name, host.time_ns, jump))

    host.at(frame * FRAME_NS + (140 + offset + capture.SAMPLES) * SAMPLE_NS + 2000)
    host.read(capture.CAPTURE_STATUS, [capture.STATUS_COMPLETE | STATUS_ELIGIBLE], free=[FRAME_NUMBER_FREE])
    host.read(capture.CAPTURE_FIRST, [capture.start_word(stale, offset)])
    reads = []
    for antenna in range(capture.ANTENNAS):
        for first, count in capture_windows(64):
            host.read(capture.data_address(antenna, first), [0] * count, word_ns=CAPTURE_WORD_NS)
            reads.append((len(host.replies) - 1, antenna, first, count))
    limit = readout_deadline(host)

    def adjust(scenario, result):
        words, flags = capture.expected(result.output, frame, offset, result.flags)
        for index, antenna, first, count in reads:
            free = [0 if flag in "EZ" else 0xFFFFFFFF for flag in flags[first:first + count]]
            host.set_reply(index, words[antenna, first:first + count], free)
        print("%-15s frames renumbered by %d from %d, capture of number %d at frame %d offset %d" % (
            name, RENUMBER_STEP, jump, stale, frame, offset))
    case.adjust = adjust
    case.settings.append("capture_first = %d %d" % (frame, offset))
    scenario = build_scenario(variant, limit + TAIL_FRAMES, beams, start, messages, banks,
                              trusted_block=TRUSTED_BLOCK, gains=list(GAINS), sender_errors=errors,
                              renumber=[(jump, RENUMBER_STEP)],
                              resets=[realign(jump * FRAME_BLOCKS, jump * FRAME_BLOCKS + 1)])
    return case, scenario, host, limit


# Frame shift: the sender puts one block of zeros into its stream, so every later frame reaches the
# pins one block late. The model runs in the sender's time, with the block after the zeros lost and the
# realign of a frame-phase mismatch, and the case moves everything after the mute one block on.
SHIFT_SETTLE_SAMPLES = 40


def frame_shift_case(name, variant, notes, seed, ratios, offsets, angles):
    """A block of zeros in the sender's stream moves its frame timing by one block."""
    case = Case(name, variant, notes, seed)
    beams, weights, banks, host, carry = configured(case, variant, ratios, offsets, angles)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2
    case.settings.append("start_frame = %d" % start)
    shift = (start + 2) * FRAME_BLOCKS + 3
    lost = (shift * BLOCK_SLOTS, 0x00000001)
    reset = realign(shift, shift)
    restart = reset.restart_frames()[0]

    host.at((restart + 3) * FRAME_NS)
    host.read(PHASE_MISMATCHES, [1])
    limit = max(restart + 4, late_deadline(host))

    def adjust(scenario, result):
        # Sender slots with the zeros put in, and the expected samples from the mute on one block later
        slots = result.slots.copy()
        slots[lost[0]] ^= np.uint32(lost[1])
        result.slots = np.concatenate((slots[:shift * BLOCK_SLOTS], np.zeros(BLOCK_SLOTS, slots.dtype),
                                       slots[shift * BLOCK_SLOTS:-BLOCK_SLOTS]))
        moved = shift * BLOCK_SAMPLES + MUTE_SAMPLES - LAMBDA + SHIFT_SETTLE_SAMPLES
        if not (result.flags[moved - 2:moved + 2] == "Z").all():
            raise SystemExit("%s: signal time %d is not inside the mute" % (name, moved))
        for field in ("output", "flags"):
            array = getattr(result, field)
            fill = np.zeros_like(array[:BLOCK_SAMPLES]) if field == "output" else np.full(BLOCK_SAMPLES, "Z")
            setattr(result, field, np.concatenate((array[:moved], fill, array[moved:-BLOCK_SAMPLES])))
        print("%-15s zeros put in before block %d, restart at frame %d" % (name, shift, restart))
    case.adjust = adjust
    scenario = build_scenario(variant, limit + TAIL_FRAMES, beams, start, messages, banks,
                              trusted_block=TRUSTED_BLOCK, gains=list(GAINS), sender_errors=[lost],
                              resets=[reset])
    return case, scenario, host, limit


# Link resets in a row at full load, each a retrain that must lock within 60 us of its end. They are
# spaced so that the output of one is judged two frames after its lock before the next begins.
LINK_RESETS = 8
LINK_RESET_SPACING_FRAMES = 30


def link_resets_faults(case, start, options, events=None):
    """CONTROL 0x101 eight times, each seen by the model as a retrain."""
    if events is None:
        events = [((start + 2 + LINK_RESET_SPACING_FRAMES * k) * FRAME_BLOCKS + 3 + k) * BLOCK_NS
                  for k in range(LINK_RESETS)]
    options["outages"] = []
    for event in events:
        case.events.append((int(event), "reset link"))
        options["outages"].append((int((event + RESET_LATEST_NS) / SLOT_NS), int((event + RESET_END_NS) / SLOT_NS)))

    def adjust(scenario, result):
        cuts = []
        for event in events:
            cut, _ = pin_window(event + RESET_EARLIEST_NS, event + RESET_END_NS)
            free(result, cut, pin_window(0, event + RESET_LATEST_NS)[1] + MUTE_SAMPLES)
            cuts.append(cut)
        undisturbed(scenario, result, cuts[0])
    case.adjust = adjust
    last = options["outages"][-1][1]
    return (last // BLOCK_SLOTS + TRAINING_BLOCKS) // FRAME_BLOCKS + 5


# Link clock stops in traffic with the sender keeping its frame timing, each 1.5 us long. Each stop
# comes in the first 0.67 ns of its slot as sent at the pins, before the link_clk edge of that slot at
# either divider phase, and the stops are spaced so that the output of one is judged two frames after
# its lock before the next begins.
STOP_NS = 1500
STOP_SPACING_FRAMES = 32


def stop_slots_case(name, variant, notes, seed, slots):
    """Link clock stops at full load in the given slots, PHASE_MISMATCHES read after each relock."""
    case = Case(name, variant, notes, seed)
    ratios, offsets, angles = FULL_LOAD[variant]
    beams, weights, banks, host, carry = configured(case, variant, ratios, offsets, angles)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2

    outages = []
    for k, slot in enumerate(slots):
        block = (start + 2 + STOP_SPACING_FRAMES * k) * FRAME_BLOCKS + 3 + k
        stop = math.ceil((block * BLOCK_SLOTS + slot) * SLOT_NS)
        case.events += [(stop, "link_stop"), (stop + STOP_NS, "link_start")]
        outages.append((block * BLOCK_SLOTS + slot, int((stop + STOP_NS) / SLOT_NS) + 1))
        relock = (outages[-1][1] // BLOCK_SLOTS + TRAINING_BLOCKS) * BLOCK_NS
        host.at(relock + 3 * FRAME_NS)
        host.read(PHASE_MISMATCHES, [0])
    limit = max((outages[-1][1] // BLOCK_SLOTS + TRAINING_BLOCKS) // FRAME_BLOCKS + 5, late_deadline(host))

    def adjust(scenario, result):
        undisturbed(scenario, result, pin_window(outages[0][0] * SLOT_NS, 0)[0])
    case.adjust = adjust
    scenario = build_scenario(variant, limit + TAIL_FRAMES, beams, start, messages, banks,
                              trusted_block=TRUSTED_BLOCK, gains=list(GAINS), outages=outages)
    return case, scenario, host, limit


# A link reset aimed at the deframer's marker can wait for the sup_clk phase that hits it. The
# testbench looks up to 60 us ahead, after a CONTROL write of its own that takes a few us.
AIM_MARK_LATEST_NS = 70000
AIM_MARK_SPACING_FRAMES = 60


def reset_mark_case(name, variant, notes, seed, count):
    """Link resets at full load, each aimed so that the divider stops in the marker's link_clk cycle."""
    case = Case(name, variant, notes, seed)
    ratios, offsets, angles = FULL_LOAD[variant]
    beams, weights, banks, host, carry = configured(case, variant, ratios, offsets, angles)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2

    events = [((start + 2 + AIM_MARK_SPACING_FRAMES * k) * FRAME_BLOCKS + 3) * BLOCK_NS for k in range(count)]
    outages = []
    for event in events:
        case.events.append((int(event), "link_reset_at_mark"))
        latest = event + AIM_MARK_LATEST_NS + RESET_END_NS
        outages.append((int((event + RESET_LATEST_NS) / SLOT_NS), int(latest / SLOT_NS)))
        relock = (outages[-1][1] // BLOCK_SLOTS + TRAINING_BLOCKS) * BLOCK_NS
        host.at(relock + 3 * FRAME_NS)
        host.read(PHASE_MISMATCHES, [0])
    limit = max((outages[-1][1] // BLOCK_SLOTS + TRAINING_BLOCKS) // FRAME_BLOCKS + 5, late_deadline(host))

    # Where the reset falls in its window is not known, so every sample from the earliest mute to
    # full output after the latest relock is free, holding the undisturbed value
    def adjust(scenario, result):
        cuts = []
        for event, (_, last) in zip(events, outages):
            cut, _ = pin_window(event + RESET_EARLIEST_NS, 0)
            full = pin_window(0, (last // BLOCK_SLOTS + TRAINING_BLOCKS + 2 * FRAME_BLOCKS) * BLOCK_NS)[1]
            free(result, cut, full)
            cuts.append(cut)
        undisturbed(scenario, result, cuts[0])
    case.adjust = adjust
    case.settings.append("sup_ppm = 100")
    scenario = build_scenario(variant, limit + TAIL_FRAMES, beams, start, messages, banks,
                              trusted_block=TRUSTED_BLOCK, gains=list(GAINS), outages=outages)
    return case, scenario, host, limit


def constant_beam(L, M, offset_mhz, value):
    """A beam whose sender sends I = Q = value (16 bits) in every sample, an unmodulated carrier."""
    signed = value - 0x10000 if value & 0x8000 else value
    amplitude = abs(signed) * math.sqrt(2) / FULL_SCALE
    phase = math.pi / 4 if signed > 0 else -3 * math.pi / 4
    return Beam(L, M, frequency_word(offset_mhz * 1e6), 0, [(0.0, amplitude, phase)])


def sync_payload_case(name, variant, notes, seed, sent):
    """Two beams of constant words that imitate a sync pattern, and the link resets of a_link_resets."""
    case = Case(name, variant, notes, seed)
    beams = [constant_beam(L, M, offset, value) for (L, M), offset, value in sent]
    weights = steering_weights([-20, 25][:len(beams)], TAPER)
    banks = {(b, 0): bank_for(variant, beam.M) for b, beam in enumerate(beams)}
    host = host_setup(variant, banks)
    carry = deadline(host) + 1
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2
    case.settings.append("start_frame = %d" % start)
    options = {"trusted_block": TRUSTED_BLOCK, "gains": list(GAINS)}
    frames = link_resets_faults(case, start, options) + TAIL_FRAMES
    scenario = build_scenario(variant, frames, beams, start, messages, banks, **options)

    # The payload words must carry the values as sent
    slots, _ = build_link(frames, scenario.streams, messages)
    for (_, _, value) in sent:
        if not (slots == np.uint32(value * 0x10001)).any():
            raise SystemExit("%s: no payload word %08x" % (name, value * 0x10001))
    return case, scenario, host, carry


# Payload that forges the frame boundary. The last sample of beam 0 and the first two of beam 1
# put 6 5 5 on every lane in blocks 1 to 7 and 1 A A in block 0, which hold the two sync patterns
# at bit offset 1, so at that place each lane shows other, other, block 0 around every frame
# boundary as the sync slots do.
FORGED_VALUES = ((0x6666, 0x1111), (0x5555, 0xAAAA))

# A CONTROL reset ends 3.64 to 3.71 us after its event, depending on the clocks around the
# management port, and the frame search at the final taps starts 5,760 link_clk cycles (48 us,
# exactly 18 frames) after that. The event times of the frame payload cases, counted from the
# boundary of the reset's frame, were found with seed 1 of the testbench, which is the one the
# short cases run, to start that search in block 6 or 7 between the sync slots and the forged slot.


def block_constant_stream(L, M, start_frame, frames, values):
    """Stream of I = Q = values[0] in blocks 1 to 7 of a frame and values[1] in block 0.

    A value may be a tuple by place in the block, whose last entry holds for the places after it.
    """
    cumulative = block_counts((frames - start_frame) * FRAME_BLOCKS, L, M)
    index = np.arange(cumulative[-1])
    block = np.searchsorted(cumulative, index, side="right")
    place = index - np.concatenate(([0], cumulative))[block]

    def by_place(value):
        table = np.array([v - 0x10000 if v & 0x8000 else v for v in np.atleast_1d(value)])
        return table[np.minimum(place, len(table) - 1)]

    value = np.where(block % FRAME_BLOCKS == 0, by_place(values[1]), by_place(values[0]))
    return Stream(start_frame, L, M, value + 1j * value)


def forged_place(slots, frame, slot):
    """True where every lane shows the sync patterns at bit offset 1 of three slots in blocks 6 and 7 of a
    frame and blocks 0 and 1 of the next."""
    patterns = {6: 0b11001010, 7: 0b11001010, 8: 0b00110101, 9: 0b11001010}
    for block, pattern in patterns.items():
        position = (frame * FRAME_BLOCKS + block) * BLOCK_SLOTS + slot
        words = [int(w) for w in slots[position:position + 3]]
        for lane in range(8):
            bits = 0
            for word in words:
                bits = (bits << 4) | ((word >> (4 * lane)) & 0xF)
            if (bits >> 3) & 0xFF != pattern:
                return False
    return True


def forged_payload(name, variant, seed, ratios, offsets, link_phase_ns, reset_ns, values):
    """Beams whose block 0 carries other values than the rest, and eight link resets aimed at the forgery.

    reset_ns gives each reset's event time after the boundary of its frame. Returns the case parts,
    the counts a block, the place of the last sample of beam 0 and the link slots.
    """
    case = Case(name, variant, "", seed)
    case.link_phase_ns = link_phase_ns
    beams = [Beam(L, M, frequency_word(offset * 1e6), 0) for (L, M), offset in zip(ratios, offsets)]
    counts = [BLOCK_SAMPLES * L // M for L, M in ratios]
    if any(count * M != BLOCK_SAMPLES * L for count, (L, M) in zip(counts, ratios)):
        raise SystemExit("%s: ratios %s give no fixed count per block" % (name, ratios))
    weights = steering_weights([-20, 25], TAPER)
    banks = {(b, 0): bank_for(variant, beam.M) for b, beam in enumerate(beams)}
    host = host_setup(variant, banks)
    carry = deadline(host) + 1
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2
    case.settings.append("start_frame = %d" % start)
    options = {"trusted_block": TRUSTED_BLOCK, "gains": list(GAINS)}
    events = [(start + 2 + LINK_RESET_SPACING_FRAMES * k) * FRAME_NS + offset
              for k, offset in enumerate(reset_ns)]
    frames = link_resets_faults(case, start, options, events) + TAIL_FRAMES
    streams = [[block_constant_stream(beam.L, beam.M, start, frames, value)]
               for beam, value in zip(beams, values)]
    streams += [[] for _ in range(len(beams), BEAMS[variant])]
    scenario = Scenario(variant, frames, streams, messages, banks, **options)

    # Every frame boundary from the start must be forged at the place of the last sample of beam 0
    slots, _ = build_link(frames, scenario.streams, messages)
    place = PAYLOAD_FIRST + counts[0] - 1
    for boundary in range(start + 1, frames - 1):
        if not forged_place(slots, boundary - 1, place):
            raise SystemExit("%s: frame %d is not forged at slot %d" % (name, boundary, place))
    return (case, scenario, host, carry), counts, place, slots, range(start + 1, frames - 1)


def frame_payload_case(name, variant, seed, ratios, offsets, link_phase_ns, reset_ns):
    """Beams whose block 0 carries other constants than the rest, and eight link resets aimed at the forgery."""
    parts, counts, place, _, _ = forged_payload(name, variant, seed, ratios, offsets, link_phase_ns, reset_ns,
                                                FORGED_VALUES)
    parts[0].notes = (
        "Beam 0 at %d/%d sends I = Q = 0x%04X in blocks 1 to 7 of every frame and 0x%04X in block 0, beam 1 "
        "at %d/%d sends 0x%04X and 0x%04X, %d and %d samples a block. The last sample of beam 0 and the first "
        "two of beam 1 put 6 5 5 on every lane in blocks 1 to 7 and 1 A A in block 0, which hold 1100 1010 "
        "and the block 0 pattern 0011 0101 at bit offset 1, so from slot %d each lane shows other, other, "
        "block 0 around every frame boundary as the sync slots do. Then eight link resets (CONTROL 0x101), "
        "%d frames apart, timed so that the frame search at the final taps, 5,760 link_clk cycles after "
        "the end of a reset, starts in block 6 or 7 between the sync slots and that slot, where the forged "
        "sequence passes first. Each must lock within 60 us of its end whatever the payload, and the output "
        "must equal the undisturbed output (F samples) from two frames after lock." % (
            ratios[0] + FORGED_VALUES[0] + ratios[1] + FORGED_VALUES[1] + tuple(counts) + (
                place, LINK_RESET_SPACING_FRAMES)))
    return parts


# Payload that forges the header nibble as well. Beam 1 sends 0x1111 in its second place of blocks
# 1 to 7 and 0x8888 in block 0, so the nibble after the forged place is 2 in block 1 and 1 in block
# 0. On lane 7 that is block index 1 and 0, and on lanes 0 to 5 a count of at most 8, so the deskew
# takes the forged set like the real boundary and only the CRC of its first block tells them apart.
FORGED_HEADER_VALUES = ((0x6666, 0x1111), ((0x5555, 0x1111, 0x5555), (0xAAAA, 0x8888, 0xAAAA)))

# The frame search starts 5,760 link_clk cycles (18 frames) after the end of a reset and takes no
# report in its first 88 cycles, so the forged set is taken first only when the reset ends near the
# start of block 6 or 7, in a window from the sync slots to the forged place (about 10 slots in A and
# 15 in B). The event times of the frame header cases were found with seed 1 one reset after the
# other, because the end of a reset moves in steps of 40 ns or more with the clocks around the
# management port and with the resets before it.


def forged_header_fits(slots, frame, slot):
    """True where the nibble after the forged place of forged_place fits a header on every lane, block index
    0 in block 0 of the next frame and 1 in block 1, and a count of at most 8 on lanes 0 to 5."""
    for block, index in ((8, 0), (9, 1)):
        position = (frame * FRAME_BLOCKS + block) * BLOCK_SLOTS + slot + 2
        first, second = int(slots[position]), int(slots[position + 1])
        for lane in range(8):
            nibble = (((first >> (4 * lane)) & 0x7) << 1) | ((second >> (4 * lane + 3)) & 1)
            if (lane == 7 and nibble >> 1 != index) or (lane < 6 and nibble > 8):
                return False
    return True


def frame_header_case(name, variant, seed, ratios, offsets, link_phase_ns, reset_ns, taken):
    """The forged frame boundary with a header nibble that fits, and eight link resets aimed at it.

    taken is the number of resets that took the forged set in a probe of the link receiver on seed 1.
    """
    parts, counts, place, slots, boundaries = forged_payload(
        name, variant, seed, ratios, offsets, link_phase_ns, reset_ns, FORGED_HEADER_VALUES)
    for boundary in boundaries:
        if not forged_header_fits(slots, boundary - 1, place):
            raise SystemExit("%s: frame %d has no fitting header after slot %d" % (name, boundary, place))
    (values0, block0_values0), (values1, block0_values1) = FORGED_HEADER_VALUES
    parts[0].notes = (
        "Beam 0 at %d/%d sends I = Q = 0x%04X in blocks 1 to 7 of every frame and 0x%04X in block 0, beam 1 "
        "at %d/%d sends %s in its first places of blocks 1 to 7 and %s in block 0, %d and %d samples a block. "
        "As in the frame payload cases each lane shows other, other, block 0 at bit offset 1 from slot %d "
        "around every frame boundary, and the nibble after it is 1 in block 0 and 2 in block 1, which is "
        "block index 0 and 1 on lane 7 and a count of at most 8 on lanes 0 to 5. The deskew therefore takes "
        "that set like the real boundary, its first block fails the CRC, and the frame search goes on to "
        "the real boundary. Then eight link resets (CONTROL 0x101), %d frames apart, each timed so that "
        "the first reports the frame search takes, about 5,850 link_clk cycles after the end of the reset, "
        "come after the sync slots of block 0 or 1 and before that slot. In a probe of the link receiver "
        "with seed 1, %s took the forged set and went on; with another seed the clocks "
        "around the management port move the end of each reset, and fewer may. Each must lock within "
        "60 us of its end whatever the payload, and the output must equal the undisturbed output "
        "(F samples) from two frames after lock." % (
            ratios[0] + (values0, block0_values0) + ratios[1] + (
                ", ".join("0x%04X" % v for v in values1), ", ".join("0x%04X" % v for v in block0_values1))
            + tuple(counts) + (place, LINK_RESET_SPACING_FRAMES,
                               "all eight resets" if taken == LINK_RESETS else "%d of the eight resets" % taken)))
    return parts


def tdd_case(name, variant, notes, seed, schedules, lock_loss=False):
    """TDD schedules committed one after another at full load, each read back once it is active."""
    case = Case(name, variant, notes, seed)
    ratios, offsets, angles = FULL_LOAD[variant]
    beams, weights, banks, host, carry = configured(case, variant, ratios, offsets, angles)
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2
    case.settings.append("start_frame = %d" % start)
    options = {"trusted_block": TRUSTED_BLOCK, "gains": list(GAINS)}

    # Each commit names a frame about six frames after the request. The shadow registers answer
    # busy while a commit is pending, so the next schedule is written after the anchor sample,
    # which leaves the core 128 sample periods after the boundary of its frame.
    commits = []
    hold = max(host.time_ns, (start - 4) * FRAME_NS)
    state = 0
    for schedule in schedules:
        host.at(hold)
        commit_frame = max(start + 2, math.ceil(host.time_ns / FRAME_NS) + 6)
        host.write(tdd.TDD_PERIOD, [value for _, value in schedule.writes()])
        host.write(tdd.TDD_COMMIT, [commit_frame])
        host.read(tdd.TDD_STATE, [state | tdd.STATE_PENDING], free=[0xF0])
        commits.append(tdd.Commit(commit_frame, schedule))
        hold = commit_frame * FRAME_NS + 150 * SAMPLE_NS + 1000
        state = (tdd.STATE_ENABLE | tdd.STATE_ANCHORED) if schedule.enable else 0
    last = commits[-1]
    host.at(hold)
    host.read(tdd.TDD_COMMIT, [last.frame])
    host.read(tdd.TDD_ACTIVE_PERIOD, [last.schedule.period, last.schedule.on, last.schedule.off])
    if last.schedule.enable:
        host.read(tdd.TDD_STATE, [state], free=[0xF0])
    end = last.frame + 4

    # One loss of lock while the last schedule runs: a payload error and a bad CRC in the next block
    if lock_loss:
        bad = (last.frame + 1) * FRAME_BLOCKS + 3
        slot = bad * BLOCK_SLOTS + 20
        options["link_errors"] = [(slot, 0x00010000)]
        options["sender_errors"] = [((bad + 1) * BLOCK_SLOTS + BLOCK_SLOTS - 1, 0x00000001)]
        case.events.append((int(slot * SLOT_NS), "link_error %d %08x" % (slot, 0x00010000)))
        end = -(-(bad + 2 + 9) // FRAME_BLOCKS) + 4
    limit = late_deadline(host)
    frames = max(end, limit) + TAIL_FRAMES
    options["tdd"] = tdd.Tdd(commits=commits)
    case.settings += ["tdd_commit = %d %d %d %d %d" % (c.frame, c.schedule.period, c.schedule.on, c.schedule.off,
                                                        c.schedule.enable) for c in commits]
    scenario = build_scenario(variant, frames, beams, start, messages, banks, **options)

    def adjust(scenario, result):
        total = (scenario.frames - TAIL_FRAMES) * FRAME_SAMPLES
        points = tdd.switch_points(scenario.tdd, total)
        print("%-15s commits %s, %d switch points" % (
            name, ", ".join("%d (%d %d %d %d)" % (c.frame, c.schedule.period, c.schedule.on, c.schedule.off,
                                                   c.schedule.enable) for c in commits), len(points)))
    case.adjust = adjust
    return case, scenario, host, limit


# PHY and converter registers, and the models on the testbench side
MDIO_COMMAND, MDIO_STATUS = 0x00030, 0x00031
SPI_CONTROL, SPI_DATA, SPI_STATUS = 0x00038, 0x00039, 0x0003A
MDIO_BUSY, MDIO_NO_PHY = 1 << 16, 1 << 17
MDIO_NS = 52000
PHY_REGISTER_2 = 0x0022


def mdio_command(phy, register, data=0, read=False):
    return (int(read) << 26) | (phy << 21) | (register << 16) | data


def spi_register(address):
    """Reset content of a register of the testbench SPI targets."""
    return (address * 37 + 11) & 0xFF


def phy_control_case(seed):
    """MDIO and SPI accesses through the management port while one beam runs."""
    variant = "A"
    case = Case("a_phy_control", variant, "One beam at 1/3 while the host writes PHY register 4 over MDIO "
                "and reads it back, reads register 2 and a PHY address that nobody answers, writes "
                "register 0x123 of the DAC over SPI and reads it back, and reads a clock chip register. "
                "The MDIO and SPI transactions overlap. The PHY model on the testbench answers at address 1 "
                "300 ns after the MDC rise, and the SPI targets take a 16-bit instruction and one data "
                "byte in mode 0.", seed)
    beams, weights, banks, host, carry = configured(case, variant, [(1, 3)], [2], [20])
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2
    case.settings.append("start_frame = %d" % start)

    # PHY register 4 written, and the SPI transfers while it runs
    mdio_start, _ = host.write(MDIO_COMMAND, [mdio_command(1, 4, 0x0DE1)])
    host.read(MDIO_STATUS, [MDIO_BUSY])
    host.write(MDIO_COMMAND, [mdio_command(1, 5, 0x1234)], status=mgmt.STATUS_BUSY)
    host.read(MDIO_COMMAND, [mdio_command(1, 4, 0x0DE1)])
    host.write(SPI_CONTROL, [0x00001800, 0x01235A00])
    host.read(SPI_DATA, [0], status=mgmt.STATUS_BUSY)
    host.at(host.time_ns + 5000)
    host.write(SPI_CONTROL, [0x00002100], status=STATUS_REFUSED)
    host.read(SPI_CONTROL, [0x00001800])
    host.read(SPI_DATA, [0])
    host.write(SPI_DATA, [0x81230000])
    host.at(host.time_ns + 5000)
    host.read(SPI_STATUS, [0])
    host.read(SPI_DATA, [0x5A])
    host.write(SPI_CONTROL, [0x00001801, 0x80450000])
    host.read(SPI_STATUS, [1])
    host.at(host.time_ns + 5000)
    host.read(SPI_DATA, [spi_register(0x045)])

    # Register 4 read back, then register 2, then a PHY address with nothing on it
    for phy, register, value in ((1, 4, 0x0DE1), (1, 2, PHY_REGISTER_2), (3, 2, MDIO_NO_PHY | 0xFFFF)):
        host.at(mdio_start + MDIO_NS + 4000)
        mdio_start, _ = host.write(MDIO_COMMAND, [mdio_command(phy, register, read=True)])
        host.at(mdio_start + MDIO_NS + 4000)
        host.read(MDIO_STATUS, [value])
    limit = late_deadline(host)
    frames = max(start + 4, limit) + TAIL_FRAMES
    case.settings += ["mdio_frames = 4", "spi_transfers = 3"]
    scenario = build_scenario(variant, frames, beams, start, messages, banks, trusted_block=TRUSTED_BLOCK,
                              gains=list(GAINS))
    return case, scenario, host, limit


# STATUS while the reference is away: management PLL locked and link clock present, with the core
# PLL, the reference and dac_tx_enable clear. Link locked, core aligned and gate open (bits 0, 6
# and 7) are core_clk copies that the documents do not give for a stopped core clock, so they
# are left free.
STATUS_REFERENCE_LOST = 0x14
STATUS_CORE_FLAGS = 0xC1
REFERENCE_OUTAGE_NS = 60000


def ref_loss_port_case(name, variant, ratio, seed):
    """Reference stopped in traffic while the host uses the port; core registers answer busy at once."""
    case = Case(name, variant, "The DAC reference stops in traffic for %d us. A STATUS read in the outage "
                "answers with bits 1, 3 and 5 clear and bits 2 and 4 set, a CORE_BUILD read right behind it answers busy at once, "
                "and so does a GAIN read after it. CONTROL, MDIO_STATUS and an SPI read of clock chip "
                "register 0x045 are served, and 30 us after the first STATUS read STATUS and CORE_BUILD "
                "answer in the same way. Every reply must come within reply_wait_us of its request. 5 us "
                "after the reference returns CORE_BUILD and GAIN read their values, and a GAIN[0] write aimed "
                "at the end of the core reset answers OK." % (REFERENCE_OUTAGE_NS // 1000), seed)
    # Zero offset, because the NCO phase starts again at the restart frame, which is not certain
    beams, weights, banks, host, carry = configured(case, variant, [ratio], [0], [20])
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2
    case.settings.append("start_frame = %d" % start)

    stop = ((start + 3) * FRAME_BLOCKS + 3) * BLOCK_NS
    resume = stop + REFERENCE_OUTAGE_NS
    case.events += [(int(stop), "core_ref_stop"), (int(resume), "core_ref_start"),
                    (int(stop) + 1000, "core_write_after_reset %05x %08x" % (mgmt.GAIN, GAINS[0]))]
    reset = Reset(samples(stop), samples(stop + 1500), samples(resume + 800), samples(resume + 6000))

    # In the outage: shell registers, MDIO and SPI served, core registers busy
    def outage_reads():
        host.read(mgmt.STATUS, [STATUS_REFERENCE_LOST], free=[STATUS_CORE_FLAGS])
        host.read(mgmt.CORE_BUILD, [0], status=mgmt.STATUS_BUSY)
        host.read(mgmt.GAIN, [0], status=mgmt.STATUS_BUSY)

    host.at(stop + 3000)
    outage_reads()
    host.read(mgmt.CONTROL, [0x100])
    host.read(MDIO_STATUS, [0])
    host.write(SPI_CONTROL, [0x00001801, 0x80450000])
    host.read(SPI_STATUS, [1])
    host.at(host.time_ns + 5000)
    host.read(SPI_STATUS, [0])
    host.read(SPI_DATA, [spi_register(0x045)])
    if host.time_ns > stop + 33000:
        raise SystemExit("%s: the SPI read runs into the second STATUS read" % name)
    host.at(stop + 33000)
    outage_reads()

    # Reference back: the core answers again
    host.at(resume + 5000)
    host.read(mgmt.CORE_BUILD, [CORE_BUILD[variant]])
    host.read(mgmt.GAIN, GAINS)
    limit = late_deadline(host)
    frames = max(reset.restart_frames()[-1] + 10, limit) + TAIL_FRAMES
    case.settings += ["spi_transfers = 1", "reply_wait_us = 10"]
    scenario = build_scenario(variant, frames, beams, start, messages, banks, trusted_block=TRUSTED_BLOCK,
                              gains=list(GAINS), resets=[reset])
    return case, scenario, host, limit


# PHY reset lengths in sup_clk cycles (40 ns): the short ones that run_tb.sh gives the short cases,
# and the defaults of dbf_top for the release case
PHY_SHORT = (64, 512)
PHY_DEFAULT = (1 << 18, 1 << 12)
SOFT_RESET_CYCLES = 64
STATUS_PHY_RESET = 1 << 8
MDIO_DONE_NS = MDIO_NS + 4000


def phy_reset_case(name, seed, lengths, notes):
    """MDIO commands held through the PHY reset pulse of power-on and of CONTROL[3]."""
    variant = "A"
    pulse, wait = lengths
    case = Case(name, variant, notes, seed)
    beams, weights, banks, host, carry = configured(case, variant, [(1, 3)], [2], [20])
    messages, _ = place_messages(config_messages(beams, weights), carry, carry + 2)
    start = carry + 2
    case.settings.append("start_frame = %d" % start)
    # STATUS[7:0] depend on the link and core state, the bits above 8 read 0
    others = 0xFF

    # Power-on: the pulse and its wait end (255 + pulse + wait) cycles after configuration, which
    # comes 15 us before frame 0. With the short lengths that is before the bank loads are done.
    ready_at_power_on = (255 + pulse + wait) * 40.0 - 15000.0
    held_at_power_on = host.time_ns + 5000 < ready_at_power_on
    if held_at_power_on:
        host.read(mgmt.STATUS, [STATUS_PHY_RESET], free=[others])
        host.write(MDIO_COMMAND, [mdio_command(1, 2, read=True)])
        host.read(MDIO_STATUS, [MDIO_BUSY])
        host.at(ready_at_power_on + MDIO_DONE_NS)
        host.read(MDIO_STATUS, [PHY_REGISTER_2])
    host.read(mgmt.STATUS, [0], free=[others])

    # PHY register 4 written, then CONTROL[3], after which the PHY reads its reset value again
    mdio_start, _ = host.write(MDIO_COMMAND, [mdio_command(1, 4, 0x0DE1)])
    host.at(mdio_start + MDIO_DONE_NS)
    event = max(host.time_ns + 2000, (start + 2) * FRAME_NS)
    case.events.append((int(event), "reset mgmt"))
    host.at(event)
    host.write(MDIO_COMMAND, [mdio_command(1, 4, read=True)])
    host.read(MDIO_STATUS, [MDIO_BUSY])
    host.read(MDIO_COMMAND, [mdio_command(1, 4, read=True)])
    host.read(mgmt.STATUS, [STATUS_PHY_RESET], free=[others])
    host.write(MDIO_COMMAND, [mdio_command(1, 0, 0x1140)], status=mgmt.STATUS_BUSY)
    ready = event + 2000 + (SOFT_RESET_CYCLES + pulse + wait) * 40.0
    host.at(ready + MDIO_DONE_NS)
    host.read(MDIO_STATUS, [0x01E1])
    host.read(mgmt.STATUS, [0], free=[others])

    reset = Reset(samples(event + RESET_EARLIEST_NS), samples(event + 12000), samples(event + 4400),
                  samples(event + 15500), configuration=True)
    limit = late_deadline(host)
    case.settings += ["mdio_frames = %d" % (3 if held_at_power_on else 2), "phy_resets = 2"]
    scenario = build_scenario(variant, limit + TAIL_FRAMES, beams, start, messages, banks,
                              trusted_block=TRUSTED_BLOCK, gains=list(GAINS), resets=[reset])
    return case, scenario, host, limit


def build(root, only):
    cases = {
        "a_full_load": lambda: steady_case(
            "a_full_load", "A", [(1, 3)] * 6, [-10, -6, -2, 2, 6, 10], [-40, -15, 0, 20, 45, -60],
            "Six beams at 10 MS/s with six distinct weights per antenna.", 11),
        "a_m128": lambda: steady_case(
            "a_m128", "A", [(13, 128)] * 6, [-10, -6, -2, 2, 6, 10], [-50, -25, -5, 10, 30, 55],
            "Six beams at 13/128 (3.046875 MS/s), the largest M near the lowest rate. The bank loads "
            "are long, so the link idles until the deadline frame.", 12),
        "b_full_load": lambda: steady_case(
            "b_full_load", "B", [(4, 5)] * 4, [-3, -1, 1, 3], [-40, -15, 20, 45],
            "Four beams at 24 MS/s, all 32 payload slots of every block used.", 13),
        "a_retune": lambda: retune_case(14),
        "a_link_error": lambda: steady_case(
            "a_link_error", "A", [(1, 3), (1, 3), (1, 10), (1, 10), (1, 5), (1, 4)], [-10, -6, -2, 2, 6, 10],
            [-40, -15, 0, 20, 45, -60],
            "One bit error in the payload of block 3 of the third running frame gives a CRC error, a mute "
            "and a restart at the next block with lock kept.", 15, faults=link_error_faults),
        "b_relock": lambda: steady_case(
            "b_relock", "B", [(4, 5), (2, 3), (1, 2), (2, 5)], [-4, -1, 2, 5], [-40, -15, 20, 45],
            "The link stops for two frames in traffic and restarts. The outputs mute and recover "
            "aligned. Samples up to the full-output point are don't care, allowing %d blocks for "
            "training and lock after the restart." % TRAINING_BLOCKS, 16, faults=relock_faults),
        "a_back_to_back": lambda: back_to_back_case(21),
        "a_core_reset": lambda: core_reset_case(22),
        "b_reset_core": lambda: core_reset_full_case("b_reset_core", "B", 41),
        "a_reset_core": lambda: core_reset_full_case("a_reset_core", "A", 42),
        "b_reset_core_late": lambda: core_reset_full_case(
            "b_reset_core_late", "B", 41, 6, " At the reset timing of the testbench the realign hold sees the "
            "frame message of the frame before the restart frame, whose payload it drops, and no beam may "
            "start that frame."),
        "a_relock_blocks": lambda: relock_blocks_case(23),
        "a_ref_loss": lambda: ref_loss_case(24),
        "a_bank_load": lambda: bank_load_case(25),
        "a_powerup": lambda: powerup_case(11),
        "a_smoke": lambda: smoke_case(26),
        "b_smoke": lambda: smoke_case(27, "B"),
        "a_reset_link": lambda: full_load_case(
            "a_reset_link", "A", "A link reset (CONTROL bit 0) in block 3 of the third running frame at full "
            "load. The outputs mute within 30 samples of the reset, training starts when it ends and lock "
            "must follow within 60 us. From two frames after lock the output must equal the undisturbed "
            "output (F samples).", 31, faults=link_reset_faults),
        "a_reset_dac": lambda: full_load_case(
            "a_reset_dac", "A", "A DAC reset (CONTROL bit 2) in block 5 of the third running frame at full "
            "load. The lanes and dac_tx_enable are low while dac_reset_n is low, and the lanes must start "
            "again on the old sample grid within 1 us with the samples the core hands over after the "
            "reset, which the F samples hold.", 32, faults=dac_reset_faults),
        "b_reset_mgmt": lambda: mgmt_reset_case(
            "b_reset_mgmt", "B", "A management reset (CONTROL bit 3) in block 3 of the third running frame "
            "at full load, with the PHY clock 100 ppm slow and the supervision clock 100 ppm fast. The "
            "testbench sends a request on the first rgmii_rxc edge after the receive side leaves reset, "
            "which must be answered, and the reads after it must show reset values with every beam "
            "disabled, so the outputs stay zero.", 33, "mgmt"),
        "a_reset_rgmii": lambda: mgmt_reset_case(
            "a_reset_rgmii", "A", "A management reset with a 1400-byte ID read sent right behind the "
            "CONTROL write, so that the reset of the RGMII receive side falls inside that frame and its "
            "tail arrives after the reset. The same frame sent before the reset must be answered, the one "
            "across it must not. The PHY clock runs 100 ppm fast and stops while phy_reset_n is low.",
            34, "rgmii"),
        "a_reset_sup": lambda: full_load_case(
            "a_reset_sup", "A", "The power-on reset of the supervision domain, with the supervision clock "
            "100 ppm slow, the PHY clock 100 ppm fast and stopped while phy_reset_n is low. The testbench "
            "sends a request on the first rgmii_rxc edge after the receive side leaves its power-on reset, "
            "which must be answered, and then reads CORE_BUILD until the core answers.", 35),
        "a_drift": lambda: full_load_case(
            "a_drift", "A", "The link clock wanders 12 ns ahead of the DAC reference, 12 ns behind it and "
            "back, at 300 ppm, while six beams stream, with the PHY clock 100 ppm fast and the supervision "
            "clock 100 ppm slow. Latency and beam FIFO levels must stay inside their limits.", 36,
            faults=drift_faults),
        "b_drift": lambda: full_load_case(
            "b_drift", "B", "The drift of a_drift at 80% link load, with the PHY clock 100 ppm slow and the "
            "supervision clock 100 ppm fast.", 37, faults=drift_faults),
        "b_stop_low": lambda: steady_case(
            "b_stop_low", "B", [(16, 125), (4, 5), (2, 3), (1, 2)], [-4, -1, 2, 5], [-40, -15, 20, 45],
            "The link clock stops for two frames with beam 0 at 3.84 MS/s, the lowest rate of B, and "
            "restarts. From two frames after lock the output must equal the undisturbed output (F samples), "
            "which shows full output within two frames at the slowest beam.", 38, faults=stop_faults),
        "a_capture": lambda: capture_case(
            "a_capture", "A", "A capture armed for a named frame and offset 20 at full load, with a CRC "
            "error in block 2 of the next frame, so the capture spans the mute and the restart. The "
            "status reads idle before the arm and armed after it, a readout answers refused before the "
            "arm and busy while armed. Once complete, CAPTURE_FIRST and the first 192 and last 32 samples "
            "of every antenna are read and held word for word to the model, and the testbench holds "
            "every word read to the sample that left the DAC pins.", 41, 20, mute=True),
        "b_capture": lambda: capture_case(
            "b_capture", "B", "A capture armed for a named frame and offset 57 at full load of B. The "
            "first 64 and last 32 samples of every antenna are read back and held word for word to the "
            "model and to the DAC pins.", 42, 57),
        "a_tdd": lambda: tdd_case(
            "a_tdd", "A", "TDD blanking at full load: PERIOD 40, ON 5, OFF 25 (two windows per frame), then "
            "at a later frame boundary PERIOD 16, ON 3, OFF 11 (five per frame), and a loss of lock with "
            "relock while the second schedule runs. Every antenna is held sample for sample to the model "
            "across both switches and the mute.", 43,
            [tdd.Schedule(40, 5, 25, 1), tdd.Schedule(16, 3, 11, 1)], lock_loss=True),
        "b_tdd": lambda: tdd_case(
            "b_tdd", "B", "TDD blanking at full load of B with a window that wraps through position 0 "
            "(PERIOD 20, ON 12, OFF 4), then blanking switched off at a frame boundary, after which every "
            "sample is sent.", 44, [tdd.Schedule(20, 12, 4, 1), tdd.Schedule(1, 0, 0, 0)]),
        "a_phy_control": lambda: phy_control_case(45),
        "a_link_crc": lambda: link_crc_case(46),
        "a_phy_reset": lambda: phy_reset_case(
            "a_phy_reset", 48, PHY_SHORT, "One beam at 1/3 while the host writes PHY register 4 over MDIO and "
            "then resets the management domain (CONTROL bit 3), with the PHY reset shortened to %d sup_clk "
            "cycles and its wait to %d. Right after the reset an MDIO read of register 4 is answered OK and "
            "held with its busy flag set, STATUS[8] reads 1 and a second MDIO command answers busy. The PHY "
            "model holds the pulse and the quiet time on MDC to those lengths, and once the wait is over the "
            "read returns the reset value 0x01E1." % PHY_SHORT),
        "a_capture_relock": lambda: capture_relock_case(
            "a_capture_relock", "A", "A capture armed at full load for a frame number that the sender skips: "
            "from frame j on it numbers its frames 13 lower, and the sync slots of blocks 0 and 1 of j are "
            "broken, so lock drops and returns with another frame numbering. The first marker after lock "
            "realigns the timer before the frame start of j, whose number then mixes the old upper and the "
            "new lower bits and equals the armed number. No capture may start there. It must start at the "
            "frame that the link numbers so, 32 frames later, and the first 64 and last 32 samples of every "
            "antenna must equal the model and the DAC pins.", 50, 12),
        "a_capture_dac_reset": lambda: capture_dac_reset_case(
            "a_capture_dac_reset", "A", "A DAC reset (CONTROL bit 2) at full load that ends within 0.2 us of "
            "the boundary of frame F, and an arm for F at offset 33 sent 5 us after the reset event, once the "
            "write side is out of reset and before F starts at the core. The arm must be answered OK and the "
            "capture must start at F, so CAPTURE_FIRST reads F and the first 64 and last 32 samples of every "
            "antenna equal the model and the DAC pins.", 47, 33),
        "a_mark_sweep": lambda: mark_case(
            "a_mark_sweep", "Two frames of the a_smoke beam at the link phase of the marker registration "
            "step. The sweep of make mark-sweep sets the phase over a core period around it and compares "
            "the pin latency of three power-ups at each one.", 46, MARK_STEP_NS),
        "a_mark_drift": lambda: mark_case(
            "a_mark_drift", "The link phase starts 1.5 ns before the marker registration step, where the "
            "rising-edge chain is chosen, and drifts at 100 ppm to 4 ns after it, across the step and "
            "across the rising edge of the chain in use, then back. The chain is kept, the frame timer "
            "takes the marker that moves by one core cycle, and the output keeps its timing while the pin "
            "latency follows the link. MARKER shows the chain, the quarter of the toggle and the move, "
            "and PHASE_MISMATCHES stays 0.", 47, round(MARK_STEP_NS - 1.5, 2), faults=mark_drift_faults),
        "a_reset_switch": lambda: reset_switch_case("a_reset_switch", "A", 46),
        "b_reset_switch": lambda: reset_switch_case("b_reset_switch", "B", 47),
        "a_nco_phase_reset": lambda: nco_phase_reset_case("a_nco_phase_reset", "A", 48),
        "b_nco_phase_reset": lambda: nco_phase_reset_case("b_nco_phase_reset", "B", 49),
        "b_restart_late_message": lambda: restart_late_message_case("b_restart_late_message", "B", 50),
        "a_second_bad_block": lambda: full_load_case(
            "a_second_bad_block", "A", "Five pairs of single bad blocks with lock kept, a CRC error in block B "
            "and another in block B + s for s of 8 to 12, the pairs seven frames apart. At some of the spacings the first data of "
            "B + 1 is in the pipeline when the second bad block mutes. It must never leave, and the outputs "
            "stay zero from the mute until the data after the second bad block reopens the gate.", 51,
            faults=second_bad_block_faults),
        "b_second_bad_block": lambda: full_load_case(
            "b_second_bad_block", "B", "The pairs of bad blocks of a_second_bad_block at full load of B.", 52,
            faults=second_bad_block_faults),
        "a_retune_commit": lambda: retune_commit_case(53),
        "a_relock_crc": lambda: steady_case(
            "a_relock_crc", "A", [(1, 3)] * 5 + [(1, 10)], FULL_LOAD["A"][1], FULL_LOAD["A"][2],
            "Two losses of lock with five beams at 1/3 and one at 1/10, each followed by good blocks and "
            "one CRC error before lock returns: two bad blocks (a link error in the payload of the first "
            "and a bad CRC sent in the second), four good blocks G1 to G4 and a link error in G5, then "
            "three bad blocks, seven good ones and a link error in G8, when the data of G1 has reached the "
            "pins through the beam at 1/10. Payload is taken from G1, and every bad block, those of the "
            "relock included, must mute within 30 samples and flush the FIFOs and histories, so the output "
            "resumes exact from the block after it.", 131, faults=relock_crc_faults),
        "b_relock_crc": lambda: steady_case(
            "b_relock_crc", "B", [(4, 5)] * 3 + [(1, 7)], FULL_LOAD["B"][1], FULL_LOAD["B"][2],
            "The losses of lock with a CRC error before relock of a_relock_crc, with three beams at 4/5 "
            "and one at 1/7 in B.", 132, faults=relock_crc_faults),
        "a_header_crc": lambda: header_crc_case(133),
        "a_frame_shift": lambda: frame_shift_case(
            "a_frame_shift", "A", "Three beams at 1/8, 1/9 and 1/10. The sender puts a block of zeros into "
            "its stream in block 3 of the third running frame, so every later block reaches the pins one "
            "block late. Lock is lost and regained on the new timing, and payload is taken again from the "
            "first good block. The markers show the frame-phase mismatch, so the outputs stay zero from the "
            "mute until the beams restart on the new timing after the realign, and nothing leaves on the "
            "old grid. PHASE_MISMATCHES must read 1.", 134,
            [(1, 8), (1, 9), (1, 10)], [-6, 1, 7], [-35, 10, 40]),
        "b_frame_shift": lambda: frame_shift_case(
            "b_frame_shift", "B", "The frame shift of a_frame_shift with four beams at 1/7 in B.", 135,
            [(1, 7)] * 4, [-3, -1, 1, 3], [-40, -15, 20, 45]),
        "a_gain_switch": lambda: gain_switch_case(54),
        "a_link_resets": lambda: full_load_case(
            "a_link_resets", "A", "Eight link resets (CONTROL 0x101) in a row at full load, %d frames apart. "
            "Each must mute the outputs within 30 samples, lock within 60 us of its end whatever the payload "
            "words, and give the undisturbed output (F samples) from two frames after lock." %
            LINK_RESET_SPACING_FRAMES, 136, faults=link_resets_faults),
        "a_ref_loss_port": lambda: ref_loss_port_case("a_ref_loss_port", "A", (1, 3), 101),
        "b_ref_loss_port": lambda: ref_loss_port_case("b_ref_loss_port", "B", (1, 2), 102),
        "a_sparse_blocks": lambda: sparse_blocks_case(111),
        "a_restart_crc": lambda: restart_error_case(
            "a_restart_crc", "A", [(1, 3), (1, 4), (1, 6), (1, 10)], 0,
            "A core reset (CONTROL bit 1) aimed at slots 20 to 22 of its frame, so that its restart frame R is "
            "certain, and a CRC error in block 0 of R, which carries the frame message of R, with lock kept. "
            "No beam can start R, and every beam must start R + 1 with its first sample at signal time -D of "
            "R + 1. The beams run at 1/3, 1/4, 1/6 and 1/10 (D = %d, %d, %d and %d), so the first starts R + 1 in "
            "the frame after it and the second at slot 79 of R + 1, with the words of R still in their FIFOs "
            "when they miss R. The NCOs start from phase 0 at signal time 0 of R.", 112),
        "b_restart_crc": lambda: restart_error_case(
            "b_restart_crc", "B", [(4, 5), (1, 2), (1, 4), (2, 7)], 0,
            "The case of a_restart_crc in B, with beams at 4/5, 1/2, 1/4 and 2/7 (D = %d, %d, %d and %d). "
            "The first two miss R at slots 21 and 14 of R + 1, after block 0 of R + 1 has started to arrive.", 113),
        "a_restart_bad_block": lambda: restart_error_case(
            "a_restart_bad_block", "A", [(1, 3), (1, 4), (2, 9)], 5,
            "A core reset (CONTROL bit 1) aimed at slots 20 to 22 of its frame, so that its restart frame R is "
            "certain, and a CRC error in block 5 of R with lock kept. The beam at 1/3 (D = %d) starts R at "
            "slot 8 of R + 1, after the bad block has emptied its FIFO, so it must start R on its grid with "
            "zeros for the flushed samples and take data again from block 6 of R. The beams at 1/4 and 2/9 "
            "(D = %d and %d) have started R before the bad block. Every beam is exact from its restart on, "
            "and the mute and the resume of the bad block are checked as for any bad block.", 114),
        "b_realign_restart": lambda: realign_restart_case(115),
        "a_stream_start": lambda: stream_start_case(
            "a_stream_start", "A", [((1, 4), (1, 6))],
            "One beam at 1/4 (D = %d) with weight 65535 on every antenna is retuned by a commit for frame Fc to "
            "1/6 (D = %d) in its other bank. The new stream starts at slot 61 of Fc, while the last words of "
            "blocks 6 and 7 of Fc - 1 are still in the FIFO. Its output m = 0, at signal time -53 of Fc, must "
            "hold its sample 0, and the new stream is exact from there.", 116),
        "a_stop_mark": lambda: stop_slots_case(
            "a_stop_mark", "A", "Four stops of the link clock at full load, each 1.5 us long with the sender "
            "keeping its frame timing, falling in slot 8, 10, 30 and 9 of a block as sent at the link pins. "
            "A stop in slot 9 leaves the deframer's block marker high while link_clk is stopped. After each "
            "relock payload is taken again from the first good block, the output must equal the undisturbed "
            "output (F samples) from two frames after lock, and PHASE_MISMATCHES must read 0, because the "
            "frame timing did not move.", 137, [8, 10, 30, 9]),
        "b_stop_mark": lambda: stop_slots_case(
            "b_stop_mark", "B", "The stops of a_stop_mark at full load of B, falling in slot 0, 21, 39 and 9 "
            "of a block.", 138, [0, 21, 39, 9]),
        "a_reset_mark": lambda: reset_mark_case(
            "a_reset_mark", "A", "Two link resets (CONTROL 0x101) at full load, each aimed by the testbench "
            "so that link_divider_rst rises in the link_clk cycle in which the deframer's block marker is "
            "high, which the aimed link reset check confirms. The supervision clock runs 100 ppm fast, so "
            "its phase against the marker moves by 5 ns in 50 us. Each reset must lock within 60 us of its "
            "end, the output must equal the undisturbed output (F samples) from two frames after lock, and "
            "PHASE_MISMATCHES must read 0 after each, because the frame timing did not move.", 139, 2),
        "a_sync_payload": lambda: sync_payload_case(
            "a_sync_payload", "A", "Two beams at 3/10 sending constant words, I = Q = 0x9999 on beam 0 and "
            "0xAAAA on beam 1, so that every lane carries the nibbles 1001 1010 1010 in every block, which "
            "hold the block 0 sync pattern 0011 0101 at bit offset 1. Then the eight link resets of "
            "a_link_resets. Each must lock within 60 us of its end whatever the payload, and the output "
            "must equal the undisturbed output (F samples) from two frames after lock.", 151,
            [((3, 10), -4, 0x9999), ((3, 10), 5, 0xAAAA)]),
        "b_sync_payload": lambda: sync_payload_case(
            "b_sync_payload", "B", "Beam 0 at 3/5 sending I = Q = 0xEEEE and beam 1 at 1/5 sending 0x5555, so "
            "that every lane carries 1110 then 0101 in every block, which hold the sync pattern 1100 1010 "
            "of the other blocks at bit offset 1. Then the eight link resets of a_link_resets, each of "
            "which must lock within 60 us of its end, with the output checked as there.", 141,
            [((3, 5), -2, 0xEEEE), ((1, 5), 3, 0x5555)]),
        "a_queue_retunes": lambda: queue_retunes_case("a_queue_retunes", "A", 156),
        "b_queue_retunes": lambda: queue_retunes_case("b_queue_retunes", "B", 157),
        "a_commit_full_set": lambda: commit_full_set_case(
            "a_commit_full_set", "A", 158, [(1, 10), (1, 3), (1, 4), (2, 7), (1, 3), (3, 10)], 6),
        "b_commit_full_set": lambda: commit_full_set_case(
            "b_commit_full_set", "B", 159, [(16, 125), (4, 5), (1, 2), (2, 3)], 6),
        "a_commit_next": lambda: commit_next_case(
            "a_commit_next", 160, [(2, 13), (1, 3), (1, 4), (2, 7), (3, 10), (1, 5)]),
        "a_reset_chain": lambda: reset_chain_case("a_reset_chain", "A", 154),
        "b_reset_chain": lambda: reset_chain_case("b_reset_chain", "B", 155),
        "a_frame_payload": lambda: frame_payload_case(
            "a_frame_payload", "A", 152, [(3, 10), (3, 10)], [-4, 5], 3.93,
            [1060, 1390, 1060, 1410, 1080, 1410, 1100, 1390]),
        "b_frame_payload": lambda: frame_payload_case(
            "b_frame_payload", "B", 153, [(4, 5), (3, 5)], [-2, 3], 5.89,
            [1080, 1370, 1100, 1430, 1080, 1410, 1100, 1390]),
        "a_frame_header": lambda: frame_header_case(
            "a_frame_header", "A", 161, [(3, 10), (3, 10)], [-4, 5], 3.93,
            [991, 1373, 1005, 1367, 1041, 1333, 1036, 1361], 8),
        "b_frame_header": lambda: frame_header_case(
            "b_frame_header", "B", 162, [(4, 5), (3, 5)], [-2, 3], 5.89,
            [1055, 1382, 1022, 1375, 1050, 1395, 1046, 1407], 8),
        "a_stream_longer": lambda: stream_start_case(
            "a_stream_longer", "A", [((1, 3), (1, 5)), ((2, 7), (2, 9)), ((1, 4), (1, 8))],
            "Three beams retuned by one commit for frame Fc, each into its other bank: 1/3 to 1/5 (D = %d to "
            "%d), 2/7 to 2/9 (D = %d to %d) and 1/4 to 1/8 (D = %d to %d). Beam b has weight 65535 on "
            "antennas 2b and 2b + 1 only. Every new stream must hold its sample 0 at its output m = 0, at "
            "signal time -D of Fc, and be exact from there.", 142, own_antennas=True),
        "b_stream_longer": lambda: stream_start_case(
            "b_stream_longer", "B", [((4, 5), (2, 5)), ((3, 4), (3, 7)), ((3, 4), (1, 2)), ((2, 5), (1, 4))],
            "Four beams retuned by one commit for frame Fc, each into its other bank: 4/5 to 2/5 (D = %d to "
            "%d), 3/4 to 3/7 (D = %d to %d), 3/4 to 1/2 (D = %d to %d) and 2/5 to 1/4 (D = %d to %d). Beam b "
            "has weight 65535 on antennas 2b and 2b + 1 only. Every new stream must hold its sample 0 at its "
            "output m = 0 and be exact from there.", 143, own_antennas=True),
        "b_stream_equal": lambda: stream_start_case(
            "b_stream_equal", "B", [((1, 2), (1, 4)), ((11, 14), (3, 4)), ((2, 5), (1, 4)), ((3, 4), (1, 2))],
            "The retunes of b_stream_start with beam b on antennas 2b and 2b + 1 only: 1/2 to 1/4 (D = %d to "
            "%d), 11/14 to 3/4 (D = %d to %d, an equal delay), 2/5 to 1/4 (D = %d to %d) and 3/4 to 1/2 (D = "
            "%d to %d), all in one commit. Every new stream must hold its sample 0 at its output m = 0 and "
            "be exact from there.", 117, own_antennas=True),
        "b_stream_start": lambda: stream_start_case(
            "b_stream_start", "B", [((1, 2), (1, 4)), ((11, 14), (3, 4)), ((2, 5), (1, 4)), ((3, 4), (1, 2))],
            "Four beams retuned by one commit for frame Fc, each into its other bank: 1/2 to 1/4 (D = %d to %d), "
            "11/14 to 3/4 (D = %d to %d), 2/5 to 1/4 (D = %d to %d) and 3/4 to 1/2 (D = %d to %d). Every new "
            "stream must hold its sample 0 at its output m = 0 and be exact from there.", 117),
    }
    settings = {"b_reset_mgmt": PPM_ENDS["minus"],
                "a_reset_rgmii": PPM_ENDS["plus"] + ["phy_clock_stops_in_reset = 1"],
                "a_reset_sup": ["phy_ppm = 100", "sup_ppm = -100", "phy_clock_stops_in_reset = 1"],
                "a_drift": PPM_ENDS["plus"], "b_drift": PPM_ENDS["minus"]}
    # Long runs for the release rate check, written only when named
    long_cases = {
        "a_long": lambda: steady_case(
            "a_long", "A", [(1, 3)] * 6, [-10, -6, -2, 2, 6, 10], [-40, -15, 0, 20, 45, -60],
            "Six beams at 10 MS/s for 3 ms with six distinct weights per antenna, for the output rate at "
            "full load.", 18, active_frames=1080),
        "b_long": lambda: steady_case(
            "b_long", "B", [(4, 5)] * 4, [-3, -1, 1, 3], [-40, -15, 20, 45],
            "Four beams at 24 MS/s for 3 ms, every payload slot used, for the output rate at full load.",
            17, active_frames=1080),
        "a_phy_reset_long": lambda: phy_reset_case(
            "a_phy_reset_long", 49, PHY_DEFAULT, "The case of a_phy_reset with the PHY reset lengths of dbf_top "
            "(2^18 and 2^12 sup_clk cycles). The host reads STATUS and writes an MDIO read during the power-on "
            "pulse, finds it complete after the wait, and does the same around a CONTROL[3] reset. The PHY "
            "model holds the pulses to the 10 ms and the quiet time on MDC to the 100 us that the PHY needs "
            "(assumed)."),
        "a_capture_full": lambda: capture_case(
            "a_capture_full", "A", "The capture of a_capture, with its mute, read back in full: 96 reads of "
            "256 words, each word held to the model and to the DAC pins.", 41, 20, mute=True, full=True),
    }
    for name, make in cases.items():
        if only and name not in only:
            continue
        case, *rest = make()
        case.settings += settings.get(name, [])
        if name == "a_reset_sup":
            case.events.append((-15000, "reset sup"))
        case.write(root, *rest)
    for name, make in long_cases.items():
        if name not in only:
            continue
        case, *rest = make()
        case.write(root, *rest)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("cases", nargs="*", help="case names, default all")
    args = parser.parse_args()
    build(args.out, set(args.cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
