"""Whole-chain model of one variant, from the link slots to the DAC lanes."""

import itertools
from dataclasses import dataclass, field

import numpy as np

from .arith import rnd, sat, sat16
from .cmul import cmul3
from .interp import BLOCK_SAMPLES, FRAME_SAMPLES, block_counts, delay, frame_phase, grid, interpolate
from .link import BLOCK_SLOTS, FRAME_BLOCKS, build_link, deframe, unpack_message
from .nco import mix, nco, phase_words
from .tdd import blank

ANTENNAS = 8
BEAMS = {"A": 6, "B": 4}
TAPS = {"A": 18, "B": 21}
LAMBDA = 132
PIN_SPREAD = 9
MUTE_SAMPLES = 30
TRAINING_BLOCKS = 200
GAIN_UNITY = 0x4000
RAMP_LIMIT = 1 << 13
PIPELINE = 18
SWITCH_COMPLETE = 126
MAX_DELAY = 102
# Queue head in core cycles. Message n of a block (0 or 1) reaches the head 2 to 5 cycles plus n after the block
# ends, depending on the link phase. A weight write or retune takes one cycle there, and a commit is loaded 11 cycles
# after a retune at the earliest and judged in the next cycle. A refused commit frees the head two cycles after its
# check, and an armed one in cycle 1 of slot 125 of its frame.
MESSAGE_CYCLES = (2, 5)
RETUNE_SETTLE_CYCLES = 11
RELEASE_CYCLE = 3 * 125 + 1
FRAME_CYCLES = 3 * FRAME_SAMPLES
BLOCK_CYCLES = 3 * BLOCK_SAMPLES
# A CONTROL reset lasts 64 sup_clk periods at up to 100 ppm off, and the core synchronizer adds two or three
# cycles to its end
RESET_CYCLES = (231, 236)


@dataclass(frozen=True)
class BeamSettings:
    """Switched settings of one beam."""
    enable: int = 0
    L: int = 1
    M: int = 4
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
    sender_errors: list = field(default_factory=list)
    outages: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    flag_changes: list = field(default_factory=list)
    tdd: object = None
    renumber: list = field(default_factory=list)
    # Host writes of GAIN or ANTENNA as (first, last, antenna, "gain" or "enable", value): from signal
    # time first to last the sample may take the old or the new value, but one of them for I and Q alike
    antenna_writes: list = field(default_factory=list)

    def number(self, frame):
        """Frame number that the sender gives the frame at a position, after (first frame, step) jumps."""
        return (frame + sum(step for first, step in self.renumber if frame >= first)) & 0xFFFF


@dataclass
class Reset:
    """A core reset, or with configuration set a management reset, bounded in link time (output samples).

    An aimed core reset also names a frame of the core frame timer and the first and last core cycle,
    counted from slot 0 of that frame, in which it may begin. That decides the fate of an armed commit,
    and its tight bounds give its restart frame by the realign hold.
    """
    start_earliest: float
    start_latest: float
    end_earliest: float
    end_latest: float
    configuration: bool = False
    frame: int = None
    cycles: tuple = None

    def cut(self):
        """First signal time the reset may remove from the DAC pins."""
        return int(np.floor(self.start_earliest)) - LAMBDA - PIN_SPREAD - 2

    def settled(self):
        """Signal time from which the outputs are surely shut by the reset."""
        return int(np.ceil(self.start_latest)) - LAMBDA + 2

    def restart_frames(self):
        """Frames at which the beams may restart from their frame message, earliest first."""
        if self.configuration:
            return [None]
        if self.frame is not None:
            # The hold runs from the first marker after the reset to the next block-0 marker, and a marker
            # is registered within a sample of its block's first slot on the timer
            ends = [self.frame * FRAME_CYCLES + c + n for c, n in zip(self.cycles, RESET_CYCLES)]
            first = (ends[0] - 3) // BLOCK_CYCLES + 1
            last = (ends[1] + 3) // BLOCK_CYCLES + 1
            return sorted({block // FRAME_BLOCKS + 1 for block in range(first, last + 1)})
        first = int(np.ceil((self.end_earliest - BLOCK_SAMPLES) / FRAME_SAMPLES))
        last = int(np.ceil((self.end_latest + 2) / FRAME_SAMPLES))
        return list(range(first, last + 1))


def realign(first_bad, last_bad, first_off=None):
    """Restart of the beams after an outage from which the link returns with another frame numbering.

    The frame timer realigns on the first marker after lock, which comes with the block after the
    ninth good one, and holds the beams until the next block-0 marker registers the restart frame,
    so the beams restart there as after a core reset. The outage itself mutes the output. When the
    numbering changes while the link is still locked, the first marker that disagrees (first_off)
    already shuts the gates, like a bad block within MUTE_SAMPLES, and the hold lasts from there.
    """
    marker = last_bad + 1 + 9
    restart = marker // FRAME_BLOCKS + 1
    end = (restart - 1) * FRAME_SAMPLES + FRAME_SAMPLES // 2
    if first_off is not None and first_off < first_bad:
        mute = first_off * BLOCK_SAMPLES
        return Reset(mute, mute + MUTE_SAMPLES, end, end)
    mute = first_bad * BLOCK_SAMPLES
    return Reset(mute, mute, end, end)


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
    restarts: list = field(default_factory=list)
    alternative: np.ndarray = None


# Link side

def received_slots(scenario):
    """Sender slots, the same with the link's bit errors applied, and a mask of slots not delivered.

    Sender errors are part of what the sender transmits, link errors are injected by the testbench.
    """
    numbers = {f: scenario.number(f) for f in range(scenario.frames)} if scenario.renumber else None
    slots, _ = build_link(scenario.frames, scenario.streams, scenario.messages, numbers)
    slots = slots.copy()
    for slot, mask in scenario.sender_errors:
        slots[slot] ^= np.uint32(mask)
    received = slots.copy()
    for slot, mask in scenario.link_errors:
        received[slot] ^= np.uint32(mask)
    missing = np.zeros(len(slots), bool)
    for first, last in scenario.outages:
        missing[first:last] = True
    return slots, received, missing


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
        retrain = any("missing" in block.faults for block in blocks[first:index])
        latest = index + (TRAINING_BLOCKS if retrain else 0)
        outages.append(Outage(first, index - 1, first * BLOCK_SAMPLES, lock_lost, index, latest))
    return outages


def receive(scenario):
    """Deframe the received stream and mark which blocks the core takes payload and messages from."""
    slots, received, missing = received_slots(scenario)
    blocks = deframe(received)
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
    for reset in scenario.resets:
        restart = reset.restart_frames()[-1]
        last = reset.end_latest + 2 * FRAME_SAMPLES if restart is None else (restart + 1) * FRAME_SAMPLES
        first = int(reset.start_earliest - FRAME_SAMPLES) // BLOCK_SAMPLES
        blocked = np.zeros(len(blocks), bool)
        blocked[max(first, 0):int(np.ceil(last / BLOCK_SAMPLES))] = True
        for block in blocks:
            if blocked[block.position] and any(m >> 60 not in (0, 1) for m in block.messages):
                raise ValueError("block %d carries messages too close to a reset" % block.position)
    for block, ok in zip(blocks, usable):
        if not ok and block.good and any(m >> 60 not in (0, 1) for m in block.messages):
            raise ValueError("block %d carries messages in a window the core may not take" % block.position)
    return slots, blocks, usable, outages


# Settings

def queue_entries(blocks, usable):
    """Weight writes, retunes and commits in arrival order, with the earliest and latest core cycle in which
    each can reach the queue head."""
    entries = []
    for block, ok in zip(blocks, usable):
        if not ok:
            continue
        for index, value in enumerate(block.messages):
            message = unpack_message(value)
            if message["type"] in ("weight", "retune", "commit"):
                end = 3 * (block.position + 1) * BLOCK_SAMPLES + index
                entries.append((np.array(MESSAGE_CYCLES) + end, block.position, message))
    return entries


def complete_banks(scenario, time):
    """Banks whose complete flag is set at a link time, after host flag writes and management resets."""
    changes = [(when, beam, bank, bool(flag)) for when, beam, bank, flag in scenario.flag_changes]
    changes += [(r.start_earliest, None, None, False) for r in scenario.resets if r.configuration]
    complete = set(scenario.banks)
    for when, beam, bank, flag in sorted(changes, key=lambda change: change[0]):
        if when > time:
            break
        if beam is None:
            complete.clear()
        elif flag:
            complete.add((beam, bank))
        else:
            complete.discard((beam, bank))
    return complete


def valid_settings(settings, K):
    return not settings.enable or (0 < settings.L < settings.M and delay(K, settings.M, settings.L) <= MAX_DELAY)


def earliest_offset(K, *sets):
    """Smallest interpolator frame offset Lambda - P - D over the given settings."""
    return min(LAMBDA - PIPELINE - delay(K, s.M, s.L) for settings in sets for s in settings if 0 < s.L < s.M)


def late_offset(K, *sets):
    """Smallest frame offset over the given settings as the commit check takes it: every beam counts, and an
    offset below 1 (L of 0, or D of 113 or more) counts as 1."""
    return min(1 if s.L == 0 else max(1, LAMBDA - PIPELINE - delay(K, s.M, s.L)) for settings in sets for s in settings)


NCO_SWITCH_SLOT = 119


def first_switch_slot(K, settings, previous):
    """Slot of the commit's frame at which its first interpolator frame start takes the new set.
    A beam that is off in both sets has no frame start of its own and switches with the NCO words."""
    running = [new for new, old in zip(settings, previous) if (new.enable or old.enable) and 0 < new.L < new.M]
    return earliest_offset(K, running) if running else NCO_SWITCH_SLOT


def apply_messages(scenario, blocks, usable):
    """Active beam settings and weights per frame, from the queue as the core runs it."""
    beams, K = BEAMS[scenario.variant], TAPS[scenario.variant]
    defaults = [BeamSettings() for _ in range(beams)]
    shadow, shadow_weights = list(defaults), np.zeros((ANTENNAS, beams, 2), np.int64)
    active = list(defaults)
    switches, refused = {}, []
    # Earliest and latest core cycle at which the head is free and at which a commit may follow the last retune
    free, ready = np.zeros(2, np.int64), np.zeros(2, np.int64)
    resets = sorted((r for r in scenario.resets if r.configuration), key=lambda r: r.start_earliest)
    core_resets = sorted((r for r in scenario.resets if not r.configuration), key=lambda r: r.start_earliest)
    armed = None

    def core_resets_before(until):
        """A core reset completes an armed switch whose first stage has switched and drops one that has not."""
        nonlocal active, armed, free
        while core_resets and core_resets[0].start_earliest <= until:
            reset = core_resets.pop(0)
            if armed is None:
                continue
            target, previous = armed
            armed = None
            free = np.maximum(free, int(np.ceil(3 * reset.end_latest)))
            first = first_switch_slot(K, switches[target][0], previous)
            if reset.frame is not None:
                earliest, latest = ((reset.frame - target) * FRAME_CYCLES + c for c in reset.cycles)
            elif reset.start_earliest >= target * FRAME_SAMPLES + SWITCH_COMPLETE + PIN_SPREAD:
                earliest = latest = 3 * SWITCH_COMPLETE
            elif reset.start_latest < target * FRAME_SAMPLES + first - PIN_SPREAD:
                earliest = latest = -1
            else:
                raise ValueError("a core reset without its cycles may fall in the switch of frame %d" % target)

            # The frame start takes the set in the first cycle of its slot, where either outcome is allowed
            if latest < 3 * first:
                del switches[target]
                active = previous
            elif earliest <= 3 * first:
                raise ValueError("a core reset in cycles %d to %d may fall before or after the first frame start "
                                 "of frame %d" % (earliest, latest, target))

    def configuration_resets(until):
        """Management resets up to a time return both sets to reset values; returns the time the last one ends,
        or None when there was none."""
        nonlocal shadow, shadow_weights, active
        end = None
        while resets and resets[0].start_earliest <= until:
            reset = resets.pop(0)
            shadow, shadow_weights = list(defaults), np.zeros((ANTENNAS, beams, 2), np.int64)
            active = list(defaults)
            switches[int(np.ceil(reset.settled() / FRAME_SAMPLES))] = (list(defaults), shadow_weights.copy())
            end = reset.end_latest if end is None else max(end, reset.end_latest)
        return end

    for arrival, position, message in queue_entries(blocks, usable):
        head = np.maximum(arrival, free)
        core_resets_before(head[1] / 3)
        head = np.maximum(head, free)
        end = configuration_resets(head[1] / 3)
        if end is not None:
            head = np.maximum(head, int(np.ceil(3 * end)))

        kind = message["type"]
        if kind == "weight":
            if message["beam"] < beams:
                shadow_weights[message["antenna"], message["beam"]] = (message["i"], message["q"])
            free = head + 1
            continue
        if kind == "retune":
            if message["beam"] < beams:
                shadow[message["beam"]] = BeamSettings(message["enable"], message["L"], message["M"],
                                                       message["bank"], message["word"])
                ready = head + RETUNE_SETTLE_CYCLES
            free = head + 1
            continue

        # The commit is loaded once the last retune has settled and judged in the next cycle
        load = np.maximum(head, ready)
        check = load + 1
        frame = position // FRAME_BLOCKS
        ahead = (message["frame"] - scenario.number(frame)) & 0xFFFF
        target = frame + ahead
        complete = complete_banks(scenario, check[0] / 3)
        if complete != complete_banks(scenario, check[1] / 3):
            raise ValueError("a complete flag changes while the commit of block %d may be checked" % position)
        reasons = []
        if ahead not in (1, 2):
            reasons.append("frame")
        if any(s.enable and (b, s.bank) not in complete for b, s in enumerate(shadow)):
            reasons.append("incomplete bank")
        if not all(valid_settings(s, K) for s in shadow):
            reasons.append("invalid settings")
        if not reasons:
            late = check >= 3 * (target * FRAME_SAMPLES + late_offset(K, active, shadow) - 1)
            if late[0] != late[1]:
                raise ValueError("the commit of block %d is checked in cycles %d to %d of frame %d, on both sides "
                                 "of the late point" % (position, *(check - 3 * target * FRAME_SAMPLES), target))
            if late[0]:
                reasons.append("late")
        free = load + 3
        if reasons:
            refused.append((position, message["frame"], reasons))
            continue
        switches[target] = (list(shadow), shadow_weights.copy())
        armed = (target, active)
        active = list(shadow)
        free = np.full(2, target * FRAME_CYCLES + RELEASE_CYCLE)
    core_resets_before(np.inf)
    configuration_resets(np.inf)

    settings, weights = [], np.zeros((scenario.frames, ANTENNAS, beams, 2), np.int64)
    current, current_weights = list(defaults), np.zeros((ANTENNAS, beams, 2), np.int64)
    for frame in range(scenario.frames):
        if frame in switches:
            current, current_weights = switches[frame]
        settings.append(current)
        weights[frame] = current_weights
    return settings, weights, refused


def check_frame_phases(scenario, blocks, usable, settings):
    """Frames whose frame message disagrees with the running grid of an enabled beam."""
    errors = []
    for block, ok in zip(blocks, usable):
        if not ok or block.index != 0:
            continue
        frame = block.position // FRAME_BLOCKS
        message = unpack_message(block.messages[0])
        if message["type"] != "frame" or message["frame"] != scenario.number(frame):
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


def message_frame(blocks, usable, frame):
    """First frame from the restart frame on whose frame message the core has taken, where the beams
    restart. The message travels in block 0 of its frame, so a bad block 0 moves the start a frame on."""
    while frame * FRAME_BLOCKS < len(blocks) and not usable[frame * FRAME_BLOCKS]:
        frame += 1
    return frame


def beam_output(scenario, settings, blocks, usable, outages, beam, restarts=()):
    """Interpolator output of one beam per signal-time sample, 16-bit I and Q.

    `restarts` pairs each reset with its restart frame (None when the beams do not restart). The
    beam restarts there or at the first later frame whose message the core has taken.
    """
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

        # A reset shuts the beam, which restarts from zero history at its restart frame
        shut = np.zeros(outputs, bool)
        for reset, frame in restarts:
            if first_n >= reset.cut():
                continue
            if frame is None:
                shut |= n >= reset.cut()
                continue
            frame = message_frame(blocks, usable, frame)
            restart_n = frame * FRAME_SAMPLES - D
            shut |= (n >= reset.cut()) & (n < restart_n)
            first_sample, _ = frame_phase(frame - start, L, M)
            threshold[n >= restart_n] = np.maximum(threshold[n >= restart_n], first_sample)

        y = np.zeros((outputs, 2), np.int64)
        for level in np.unique(threshold):
            xs = x.copy()
            xs[:level] = 0
            yi, yq = interpolate(xs, L, M, banks, outputs, 0, selects)
            pick = threshold == level
            y[pick, 0], y[pick, 1] = yi[pick], yq[pick]
        y[shut] = 0
        keep = (n >= 0) & (n < total)
        out[n[keep]] = y[keep]
    return out


def nco_values(settings, beam, total, restarts=()):
    """NCO (cos, sin) per signal-time sample; the accumulator starts at zero with word zero.

    After a core reset the accumulator is held at zero from the reset's cut up to signal time 0 of the
    restart frame and runs on from there.
    """
    words = np.array([settings[n // FRAME_SAMPLES][beam].word for n in range(total)], dtype=np.int64)
    phases = phase_words(0, words)
    for reset, frame in sorted(((r, f) for r, f in restarts if f is not None), key=lambda pair: pair[1]):
        start = frame * FRAME_SAMPLES

        # The first outputs of a restart carry the D signal times before 0 of R, which see the held zero
        phases[max(reset.cut(), 0):min(start, total)] = 0
        if start < total:
            phases[start:] = phase_words(0, words[start:])
    return nco(phases)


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
    """Round, clip, gain and antenna enable; gains and enables per antenna or per sample and antenna."""
    s1 = sat(rnd(sums, 16), 18)
    gain = np.asarray(gains, np.int64)[..., None]
    enable = np.asarray(enables, np.int64)[..., None]
    out = sat16(rnd(s1 * gain, 14))
    return out * enable


def antenna_settings(scenario, total, late=False):
    """Gain and enable per sample and antenna, each host write taking effect at the first (or the
    last) signal time of its window."""
    gains = np.tile(np.asarray(scenario.gains, np.int64), (total, 1))
    enables = np.tile(np.asarray(scenario.antenna_enable, np.int64), (total, 1))
    for first, last, antenna, kind, value in scenario.antenna_writes:
        table = gains if kind == "gain" else enables
        table[max(last + 1 if late else first, 0):, antenna] = value
    return gains, enables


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


def restart_open_sample(scenario, settings, frame, beams):
    """Signal time of the first output that holds a sample of the frame at which the beams restart."""
    K = TAPS[scenario.variant]
    first = None
    for beam in range(beams):
        for start, stop, L, M in beam_streams(settings, beam):
            if not start < frame < stop:
                continue
            index, _ = frame_phase(frame - start, L, M)
            newest, _ = grid((stop - start) * FRAME_SAMPLES, L, M, K)
            g = int(np.searchsorted(newest, index, side="left"))
            n = start * FRAME_SAMPLES + g - delay(K, M, L)
            first = n if first is None else min(first, n)
    return first


def flag_resets(scenario, settings, flags, outputs, choices, beams, blocks, usable):
    """Don't care where a reset may cut the output or where its possible restart frames disagree."""
    total = len(flags)
    largest = np.max([np.abs(output).reshape(total, -1).max(axis=1) for output in outputs], axis=0)
    for choice in choices:
        for reset, frame in choice:
            opens = None if frame is None else restart_open_sample(
                scenario, settings, message_frame(blocks, usable, frame), beams)
            if opens is None:
                continue
            window = np.arange(max(opens - 2, 0), min(opens + 3, total))
            flags[window] = np.where(largest[window] <= RAMP_LIMIT, "R", "X")

    # The DAC may still be in reset at an early restart, and Z also accepts a missing sample
    flags[(flags == "R") & (largest == 0)] = "Z"
    for output in outputs[1:]:
        flags[(output != outputs[0]).reshape(total, -1).any(axis=1)] = "X"
    for reset in scenario.resets:
        flags[max(reset.cut(), 0):max(min(reset.settled(), total), 0)] = "X"
    return flags


def flag_samples(scenario, settings, outages, output, beams):
    """E, Z, R or X per output sample."""
    total = len(output)
    flags = np.full(total, "E")
    silent = ~output.reshape(total, -1).any(axis=1)
    for outage in outages:
        unsure = outage.mute_from - LAMBDA - PIN_SPREAD - 2
        muted = outage.mute_from + MUTE_SAMPLES - LAMBDA + 2
        if outage.resume_latest > outage.resume_earliest:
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


def datapath(scenario, settings, weights, blocks, usable, outages, restarts, late=False):
    """Beam outputs and antenna samples for one choice of restart frames."""
    beams = BEAMS[scenario.variant]
    total = scenario.frames * FRAME_SAMPLES
    beam_out = np.zeros((total, beams, 2), np.int64)
    mixed = np.zeros((total, beams, 2), np.int64)
    for beam in range(beams):
        beam_out[:, beam] = beam_output(scenario, settings, blocks, usable, outages, beam, restarts)
        cos, sin = nco_values(settings, beam, total, restarts)
        mixed[:, beam, 0], mixed[:, beam, 1] = mix(beam_out[:, beam, 0], beam_out[:, beam, 1], cos, sin)
    gains, enables = antenna_settings(scenario, total, late)
    return beam_out, antenna_stage(weigh(mixed, weights), gains, enables)


def run(scenario):
    """Run the whole chain and return the antenna outputs with their flags."""
    beams = BEAMS[scenario.variant]
    slots, blocks, usable, outages = receive(scenario)
    settings, weights, refused = apply_messages(scenario, blocks, usable)
    phase_errors = check_frame_phases(scenario, blocks, usable, settings)

    # Every combination of possible restart frames, the first one is reported
    choices = list(itertools.product(*[[(reset, frame) for frame in reset.restart_frames()]
                                       for reset in scenario.resets]))
    runs = [datapath(scenario, settings, weights, blocks, usable, outages, choice) for choice in choices]
    beam_out, output = runs[0]
    flags = flag_samples(scenario, settings, outages, output, beams)
    if scenario.resets:
        flags = flag_resets(scenario, settings, flags, [o for _, o in runs], choices, beams, blocks, usable)
    output[flags == "Z"] = 0

    # Samples that a host write may leave with the old or the new gain or enable
    alternative = None
    if scenario.antenna_writes:
        if scenario.tdd is not None or scenario.resets:
            raise ValueError("antenna writes are modelled without TDD blanking and resets")
        _, alternative = datapath(scenario, settings, weights, blocks, usable, outages, choices[0], late=True)
        alternative[flags == "Z"] = 0
        differs = (alternative != output).reshape(len(flags), -1).any(axis=1)
        flags[differs & (flags == "E")] = "G"
    if scenario.tdd is not None:
        output, flags = blank(output, flags, scenario.tdd)
    return Result(output, flags, slots, blocks, settings, weights, outages, refused, phase_errors, beam_out,
                  [[frame for _, frame in choice] for choice in choices], alternative)


# DAC side

def dac_lanes(output):
    """Bits of the 16 data lanes and the frame clock, 16 per sample, MSB first; shape (17, 16 * samples)."""
    samples = np.asarray(output, np.int64) & 0xFFFF
    bits = (samples[..., None] >> np.arange(15, -1, -1)) & 1
    lanes = bits.reshape(len(samples), 2 * ANTENNAS, 16).transpose(1, 0, 2).reshape(2 * ANTENNAS, -1)
    frame_clock = np.tile(np.repeat([1, 0], 8), len(samples))
    return np.vstack([lanes, frame_clock[None]]).astype(np.uint8)


def expect_lines(result):
    """Lines of expect.hex: flag then 8 x {I, Q} as 8 hex digits, antenna 0 first. A G line carries
    the sample with the new gain or enable, then the one with the old."""
    def words(output):
        return ((output[..., 0] & 0xFFFF) << 16) | (output[..., 1] & 0xFFFF)
    new = words(result.output)
    old = new if result.alternative is None else words(result.alternative)
    return ["%s %s" % (flag, " ".join("%08x" % w for w in (list(row) + list(other) if flag == "G" else row)))
            for flag, row, other in zip(result.flags, new, old)]
