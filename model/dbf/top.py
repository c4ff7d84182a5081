"""Whole-chain model of one variant, from the link slots to the DAC lanes."""

from dataclasses import dataclass, field

import numpy as np

from .arith import rnd, sat, sat16
from .cmul import cmul3
from .interp import BLOCK_SAMPLES, FRAME_SAMPLES, block_counts, delay, frame_phase, grid, interpolate
from .link import BLOCK_SLOTS, FRAME_BLOCKS, build_link, deframe, unpack_message
from .nco import mix, nco, phase_words

ANTENNAS = 8
BEAMS = {"A": 6, "B": 4}
TAPS = {"A": 18, "B": 21}
LAMBDA = 132
PIN_SPREAD = 9
MUTE_SAMPLES = 30
TRAINING_BLOCKS = 200
GAIN_UNITY = 0x4000
RAMP_LIMIT = 1 << 13


@dataclass(frozen=True)
class BeamSettings:
    """Switched settings of one beam."""
    enable: int = 0
    L: int = 1
    M: int = 2
    bank: int = 0
    word: int = 0


@dataclass
class Scenario:
    """Everything a run needs: sender streams and messages, management state and link faults."""
    variant: str
    frames: int
    streams: list
    messages: dict = field(default_factory=dict)
    banks: dict = field(default_factory=dict)
    gains: list = field(default_factory=lambda: [GAIN_UNITY] * ANTENNAS)
    antenna_enable: list = field(default_factory=lambda: [1] * ANTENNAS)
    trusted_block: int = 24
    link_errors: list = field(default_factory=list)
    outages: list = field(default_factory=list)


@dataclass
class Outage:
    """A run of bad blocks as the core sees it, with the window in which payload resumes."""
    first_bad: int
    last_bad: int
    mute_from: int
    lock_lost: bool
    resume_earliest: int
    resume_latest: int


@dataclass
class Result:
    """Antenna outputs per signal-time sample with their flags, and what the receiver saw."""
    output: np.ndarray
    flags: np.ndarray
    slots: np.ndarray
    blocks: list
    settings: list
    weights: np.ndarray
    outages: list
    refused: list
    phase_errors: list
    beam_outputs: np.ndarray


# Link side

def received_slots(scenario):
    """Sender slots with the scenario's bit errors applied, and a mask of slots not delivered."""
    slots, _ = build_link(scenario.frames, scenario.streams, scenario.messages)
    slots = slots.copy()
    for slot, mask in scenario.link_errors:
        slots[slot] ^= np.uint32(mask)
    missing = np.zeros(len(slots), bool)
    for first, last in scenario.outages:
        missing[first:last] = True
    return slots, missing


def find_outages(blocks):
    """Group bad blocks into outages and bound the block at which payload is taken again."""
    outages, index = [], 0
    while index < len(blocks):
        if blocks[index].good:
            index += 1
            continue
        first = index
        while index < len(blocks) and not blocks[index].good:
            index += 1
        lock_lost = index - first >= 2
        latest = index + (TRAINING_BLOCKS if lock_lost else 0)
        outages.append(Outage(first, index - 1, first * BLOCK_SAMPLES, lock_lost, index, latest))
    return outages


def receive(scenario):
    """Deframe the received stream and mark which blocks the core takes payload and messages from."""
    slots, missing = received_slots(scenario)
    blocks = deframe(slots)
    for block in blocks:
        start = block.position * BLOCK_SLOTS
        if missing[start:start + BLOCK_SLOTS].any():
            block.good = False
            block.faults.append("missing")
            block.messages, block.samples = [], []
    outages = find_outages(blocks)

    usable = np.array([b.good for b in blocks])
    usable[:scenario.trusted_block] = False
    for outage in outages:
        usable[outage.first_bad:outage.resume_latest] = False
    for block, ok in zip(blocks, usable):
        if not ok and block.good and any(m >> 60 not in (0, 1) for m in block.messages):
            raise ValueError("block %d carries messages in a window the core may not take" % block.position)
    return slots, blocks, usable, outages


# Settings

def apply_messages(scenario, blocks, usable):
    """Active beam settings and weights per frame, from the messages the core takes."""
    beams = BEAMS[scenario.variant]
    complete = set(scenario.banks)
    shadow = [BeamSettings() for _ in range(beams)]
    shadow_weights = np.zeros((ANTENNAS, beams, 2), np.int64)
    switches, refused = {}, []
    last_commit = None
    for block, ok in zip(blocks, usable):
        if not ok:
            continue
        frame = block.position // FRAME_BLOCKS
        for value in block.messages:
            message = unpack_message(value)
            kind = message["type"]
            if kind == "weight" and message["beam"] < beams:
                shadow_weights[message["antenna"], message["beam"]] = (message["i"], message["q"])
            elif kind == "retune" and message["beam"] < beams:
                shadow[message["beam"]] = BeamSettings(message["enable"], message["L"], message["M"],
                                                       message["bank"], message["word"])
            elif kind == "commit":
                target = message["frame"]
                reasons = []
                if target - frame not in (1, 2):
                    reasons.append("frame")
                if last_commit is not None and target < last_commit + 2:
                    reasons.append("late")
                if any(s.enable and (b, s.bank) not in complete for b, s in enumerate(shadow)):
                    reasons.append("incomplete bank")
                if reasons:
                    refused.append((block.position, target, reasons))
                    continue
                switches[target] = (list(shadow), shadow_weights.copy())
                last_commit = target

    settings, weights = [], np.zeros((scenario.frames, ANTENNAS, beams, 2), np.int64)
    active, active_weights = [BeamSettings() for _ in range(beams)], np.zeros((ANTENNAS, beams, 2), np.int64)
    for frame in range(scenario.frames):
        if frame in switches:
            active, active_weights = switches[frame]
        settings.append(active)
        weights[frame] = active_weights
    return settings, weights, refused


def check_frame_phases(blocks, usable, settings):
    """Frames whose frame message disagrees with the running grid of an enabled beam."""
    errors = []
    for block, ok in zip(blocks, usable):
        if not ok or block.index != 0:
            continue
        frame = block.position // FRAME_BLOCKS
        message = unpack_message(block.messages[0])
        if message["type"] != "frame" or message["frame"] != frame & 0xFFFF:
            errors.append((frame, "frame message"))
            continue
        for beam in range(len(settings[frame])):
            for start, stop, L, M in beam_streams(settings, beam):
                if start <= frame < stop and message["phases"][beam] != frame_phase(frame - start, L, M)[1]:
                    errors.append((frame, beam))
    return errors


def beam_streams(settings, beam):
    """Streams of one beam as (start frame, stop frame, L, M): a restart wherever enable, L or M change."""
    streams, current = [], None
    for frame, frame_settings in enumerate(settings):
        s = frame_settings[beam]
        key = (s.enable, s.L, s.M)
        if current is None or key != current[1]:
            if current is not None and current[1][0]:
                streams[-1][1] = frame
            current = (frame, key)
            if s.enable:
                streams.append([frame, len(settings), s.L, s.M])
    return streams


# Datapath

def stream_samples(blocks, usable, beam, start, stop, L, M):
    """Samples of one stream in index order, zero where their block was not taken, and each sample's block."""
    count = int(block_counts((stop - start) * FRAME_BLOCKS, L, M)[-1])
    x = np.zeros(count, complex)
    cumulative = np.concatenate(([0], block_counts((stop - start) * FRAME_BLOCKS, L, M)))
    for local in range((stop - start) * FRAME_BLOCKS):
        position = start * FRAME_BLOCKS + local
        first, last = int(cumulative[local]), int(cumulative[local + 1])
        block = blocks[position]
        if not usable[position]:
            continue
        if block.counts[beam] != last - first:
            raise ValueError("beam %d block %d: count %d, grid expects %d" % (beam, position, block.counts[beam], last - first))
        x[first:last] = block.samples[beam]
    owner = np.repeat(np.arange(start * FRAME_BLOCKS, stop * FRAME_BLOCKS), np.diff(cumulative))
    return x, owner


def beam_output(scenario, settings, blocks, usable, outages, beam):
    """Interpolator output of one beam per signal-time sample, 16-bit I and Q."""
    K = TAPS[scenario.variant]
    total = scenario.frames * FRAME_SAMPLES
    out = np.zeros((total, 2), np.int64)
    for start, stop, L, M in beam_streams(settings, beam):
        D = delay(K, M, L)
        x, owner = stream_samples(blocks, usable, beam, start, stop, L, M)
        first_n = start * FRAME_SAMPLES - D
        outputs = min(stop * FRAME_SAMPLES - D, total) - first_n
        if outputs <= 0:
            continue
        newest, _ = grid(outputs, L, M, K)
        outputs = int(np.searchsorted(newest, len(x) - 1, side="right"))
        selects = np.array([settings[start + g // FRAME_SAMPLES][beam].bank for g in range(outputs)])
        empty = np.zeros((M, K), np.int64)
        banks = np.stack([b if b.shape == (M, K) else empty
                          for b in (scenario.banks.get((beam, s), empty) for s in (0, 1))])

        # Every outage zeroes the history up to the first sample it resumes with
        threshold = np.zeros(outputs, np.int64)
        n = first_n + np.arange(outputs)
        for outage in outages:
            resume = np.searchsorted(owner, outage.resume_latest, side="left")
            hit = n >= outage.mute_from - LAMBDA - PIN_SPREAD - 2
            threshold[hit] = resume
        y = np.zeros((outputs, 2), np.int64)
        for level in np.unique(threshold):
            xs = x.copy()
            xs[:level] = 0
            yi, yq = interpolate(xs, L, M, banks, outputs, 0, selects)
            pick = threshold == level
            y[pick, 0], y[pick, 1] = yi[pick], yq[pick]
        keep = (n >= 0) & (n < total)
        out[n[keep]] = y[keep]
    return out


def nco_values(settings, beam, total):
    """NCO (cos, sin) per signal-time sample; the accumulator starts at zero with word zero."""
    words = np.array([settings[n // FRAME_SAMPLES][beam].word for n in range(total)], dtype=np.int64)
    return nco(phase_words(0, words))


def weigh(mixed, weights):
    """Per-antenna full-width sums of weight times mixed beam sample."""
    total, beams = mixed.shape[0], mixed.shape[1]
    frame = np.arange(total) // FRAME_SAMPLES
    sums = np.zeros((total, ANTENNAS, 2), np.int64)
    for a in range(ANTENNAS):
        for b in range(beams):
            w = weights[frame, a, b]
            re, im = cmul3(mixed[:, b, 0], mixed[:, b, 1], w[:, 0], w[:, 1])
            sums[:, a, 0] += re
            sums[:, a, 1] += im
    return sums


def antenna_stage(sums, gains, enables):
    """Round, clip, gain and antenna enable."""
    s1 = sat(rnd(sums, 16), 18)
    gain = np.asarray(gains, np.int64)[None, :, None]
    out = sat16(rnd(s1 * gain, 14))
    return out * np.asarray(enables, np.int64)[None, :, None]


# Flags

def gate_open_sample(scenario, settings, outage, beams):
    """Signal time of the first output that holds a sample of the block payload resumes with."""
    K = TAPS[scenario.variant]
    first = None
    for beam in range(beams):
        for start, stop, L, M in beam_streams(settings, beam):
            if not start * FRAME_BLOCKS <= outage.resume_earliest < stop * FRAME_BLOCKS:
                continue
            local = outage.resume_earliest - start * FRAME_BLOCKS
            index = int(block_counts(local, L, M)[-1]) if local else 0
            D = delay(K, M, L)
            outputs = (stop - start) * FRAME_SAMPLES
            newest, _ = grid(outputs, L, M, K)
            g = int(np.searchsorted(newest, index, side="left"))
            n = start * FRAME_SAMPLES + g - D
            first = n if first is None else min(first, n)
    return first


def full_sample(scenario, settings, block, beams):
    """Signal time from which every beam's history holds only samples from the given block on."""
    K = TAPS[scenario.variant]
    last = None
    for beam in range(beams):
        for start, stop, L, M in beam_streams(settings, beam):
            if not start * FRAME_BLOCKS <= block < stop * FRAME_BLOCKS:
                continue
            local = block - start * FRAME_BLOCKS
            index = int(block_counts(local, L, M)[-1]) if local else 0
            newest, _ = grid((stop - start) * FRAME_SAMPLES, L, M, K)
            g = int(np.searchsorted(newest, index + K - 1, side="left"))
            n = start * FRAME_SAMPLES + g - delay(K, M, L)
            last = n if last is None else max(last, n)
    return last


def flag_samples(scenario, settings, outages, output, beams):
    """E, Z, R or X per output sample."""
    total = len(output)
    flags = np.full(total, "E")
    silent = ~output.reshape(total, -1).any(axis=1)
    for outage in outages:
        unsure = outage.mute_from - LAMBDA - PIN_SPREAD - 2
        muted = outage.mute_from + MUTE_SAMPLES - LAMBDA + 2
        if outage.lock_lost:
            opens = gate_open_sample(scenario, settings, outage, beams)
            full = full_sample(scenario, settings, outage.resume_latest, beams)
            opens = total if opens is None else opens - 2
            full = total if full is None else full
            flags[max(unsure, 0):min(full, total)] = "X"
            flags[max(muted, 0):max(min(opens, total), 0)] = "Z"
        else:
            opens = gate_open_sample(scenario, settings, outage, beams)
            opens = total if opens is None else opens
            flags[max(unsure, 0):max(muted, 0)] = "X"
            flags[max(muted, 0):max(min(opens - 2, total), 0)] = "Z"
            window = np.arange(max(opens - 2, 0), min(opens + 3, total))
            small = np.abs(output[window]).reshape(len(window), -1).max(axis=1) <= RAMP_LIMIT
            flags[window[small]] = "R"
            flags[window[~small]] = "X"

    # Restarts of a running beam
    K = TAPS[scenario.variant]
    for beam in range(beams):
        streams = beam_streams(settings, beam)
        for previous, following in zip(streams, streams[1:] + [None]):
            stop = previous[1]
            if stop >= scenario.frames:
                continue
            old_delay = delay(K, previous[3], previous[2])
            new_delay = delay(K, following[3], following[2]) if following and following[0] == stop else 0
            first = stop * FRAME_SAMPLES - max(old_delay, new_delay) - 1
            flags[max(first, 0):min(stop * FRAME_SAMPLES - new_delay + 1, total)] = "X"
    flags[(flags == "E") & silent] = "Z"
    return flags


def run(scenario):
    """Run the whole chain and return the antenna outputs with their flags."""
    beams = BEAMS[scenario.variant]
    total = scenario.frames * FRAME_SAMPLES
    slots, blocks, usable, outages = receive(scenario)
    settings, weights, refused = apply_messages(scenario, blocks, usable)
    phase_errors = check_frame_phases(blocks, usable, settings)

    beam_out = np.zeros((total, beams, 2), np.int64)
    mixed = np.zeros((total, beams, 2), np.int64)
    for beam in range(beams):
        beam_out[:, beam] = beam_output(scenario, settings, blocks, usable, outages, beam)
        cos, sin = nco_values(settings, beam, total)
        mixed[:, beam, 0], mixed[:, beam, 1] = mix(beam_out[:, beam, 0], beam_out[:, beam, 1], cos, sin)

    output = antenna_stage(weigh(mixed, weights), scenario.gains, scenario.antenna_enable)
    flags = flag_samples(scenario, settings, outages, output, beams)
    output[flags == "Z"] = 0
    return Result(output, flags, slots, blocks, settings, weights, outages, refused, phase_errors, beam_out)


# DAC side

def dac_lanes(output):
    """Bits of the 16 data lanes and the frame clock, 16 per sample, MSB first; shape (17, 16 * samples)."""
    samples = np.asarray(output, np.int64) & 0xFFFF
    bits = (samples[..., None] >> np.arange(15, -1, -1)) & 1
    lanes = bits.reshape(len(samples), 2 * ANTENNAS, 16).transpose(1, 0, 2).reshape(2 * ANTENNAS, -1)
    frame_clock = np.tile(np.repeat([1, 0], 8), len(samples))
    return np.vstack([lanes, frame_clock[None]]).astype(np.uint8)


def expect_lines(result):
    """Lines of expect.hex: flag then 8 x {I, Q} as 8 hex digits, antenna 0 first."""
    words = ((result.output[..., 0] & 0xFFFF) << 16) | (result.output[..., 1] & 0xFFFF)
    return ["%s %s" % (flag, " ".join("%08x" % w for w in row)) for flag, row in zip(result.flags, words)]
