"""TDD blanking: schedule, commit at a frame and the send or blank decision per output sample."""

from dataclasses import dataclass, field

import numpy as np

from .interp import FRAME_SAMPLES

PERIOD_LIMIT = (1 << 20) - 1
FRAME_NUMBERS = 1 << 16
AHEAD_LIMIT = (1 << 15) - 1

# Register addresses and their reset values
TDD_PERIOD = 0x01020
TDD_ON = 0x01021
TDD_OFF = 0x01022
TDD_ENABLE = 0x01023
TDD_COMMIT = 0x01024
TDD_STATE = 0x01025
TDD_FRAME = 0x01026
TDD_POSITION = 0x01027
TDD_ACTIVE_PERIOD = 0x01028
TDD_ACTIVE_ON = 0x01029
TDD_ACTIVE_OFF = 0x0102A
STATE_ENABLE, STATE_PENDING, STATE_LOST, STATE_ANCHORED, STATE_DROPPED, STATE_TIMING, STATE_SENDING = (
    1 << bit for bit in range(7))
STATE_RESET = STATE_SENDING


@dataclass(frozen=True)
class Schedule:
    """Blanking schedule in output samples: sent for positions in [on, off) of every period."""
    period: int = 1
    on: int = 0
    off: int = 0
    enable: int = 0

    def problems(self):
        """Reasons a commit of this schedule is refused on its values alone."""
        if not self.enable:
            return []
        reasons = []
        if not 1 <= self.period <= PERIOD_LIMIT:
            reasons.append("period")
        if not 0 <= self.on < self.period or not 0 <= self.off < self.period:
            reasons.append("window")
        return reasons

    def sends(self, position):
        """True where a sample at the given position (scalar or array) is sent."""
        position = np.asarray(position)
        if not self.enable:
            return np.ones(position.shape, bool)
        if self.on < self.off:
            return (position >= self.on) & (position < self.off)
        if self.off < self.on:
            return (position >= self.on) | (position < self.off)
        return np.zeros(position.shape, bool)

    def writes(self):
        """Shadow register writes that set up this schedule, in address order."""
        return [(TDD_PERIOD, self.period), (TDD_ON, self.on), (TDD_OFF, self.off), (TDD_ENABLE, self.enable)]


@dataclass(frozen=True)
class Commit:
    """A commit that the unit accepted: the schedule goes live on signal time 0 of `frame`.

    `frame` counts link frames from the start of the run, as the model's outputs do, so it does
    not wrap with the 16-bit frame number.
    """
    frame: int
    schedule: Schedule


@dataclass
class Tdd:
    """What a case does with TDD: accepted commits, losses of the anchor and management resets.

    Losses and resets are signal times. A loss (a reference outage, or a link that returns with
    another frame timing) blanks every sample from that time while the schedule is enabled, up to
    the anchor of the next commit. A management reset returns the schedule to its reset value, so
    blanking is off. A commit that the unit dropped, or that a reset discarded, is not listed.
    Unconfirmed spans (start, stop) are those in which the frame timer is out of step, for
    example a core reset up to the sample after the check confirms the schedule again. An
    enabled schedule blanks them whatever the position.
    """
    commits: list = field(default_factory=list)
    losses: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    unconfirmed: list = field(default_factory=list)


def anchor_time(frame):
    """Signal time of the anchor sample of a commit for the given frame."""
    return frame * FRAME_SAMPLES


def frame_distance(commit_frame, frame):
    """d = (Fc - E) mod 65536."""
    return (commit_frame - frame) % FRAME_NUMBERS


def judge_commit(commit_frame, frame, slot, schedule, timing_known=True, pending=False):
    """Reasons to refuse a commit for `commit_frame` taken while the sample of signal time `slot`
    of `frame` is handed over (the contents of TDD_FRAME); an empty list means accepted.
    """
    reasons = []
    if not timing_known:
        reasons.append("timing unknown")
    if pending:
        reasons.append("pending")
    d = frame_distance(commit_frame, frame)
    if not 1 <= d <= AHEAD_LIMIT or (d == 1 and slot == FRAME_SAMPLES - 1):
        reasons.append("not ahead")
    return reasons + schedule.problems()


def commit_frame_ahead(frame, slot, ahead):
    """16-bit frame number for a commit `ahead` frames after the one in TDD_FRAME."""
    return (frame + ahead) % FRAME_NUMBERS


def timeline(total, tdd):
    """Send decision and position per signal-time sample from 0 to total - 1.

    The position is -1 where no schedule is anchored. Blanking is off before the first commit.
    """
    events = [(anchor_time(c.frame), 1, c) for c in tdd.commits]
    events += [(int(t), 0, "loss") for t in tdd.losses]
    events += [(int(t), 0, "reset") for t in tdd.resets]
    events.sort(key=lambda event: (event[0], event[1]))

    sends = np.ones(total, bool)
    enabled = np.zeros(total, bool)
    position = np.full(total, -1, np.int64)
    schedule, anchor, lost = Schedule(), None, False
    times = [event[0] for event in events] + [total]
    for (start, _, what), stop in zip(events, times[1:]):
        if isinstance(what, Commit):
            schedule, anchor, lost = what.schedule, start, False
        elif what == "loss":
            anchor, lost = None, True
        else:
            schedule, anchor, lost = Schedule(), None, False
        first, last = max(start, 0), min(stop, total)
        if first >= last:
            continue
        enabled[first:last] = bool(schedule.enable)
        if anchor is not None:
            position[first:last] = (np.arange(first, last) - anchor) % schedule.period
            sends[first:last] = schedule.sends(position[first:last])
        else:
            sends[first:last] = not (lost and schedule.enable)
    for start, stop in tdd.unconfirmed:
        span = slice(max(int(start), 0), max(min(int(stop), total), 0))
        sends[span] &= ~enabled[span]
    return sends, position


def blank(output, flags, tdd):
    """Zero the blanked samples of every antenna; a blanked sample is surely zero at the DAC."""
    sends, _ = timeline(len(output), tdd)
    output = output.copy()
    output[~sends] = 0
    flags = flags.copy()
    flags[~sends] = "Z"
    return output, flags


def switch_points(tdd, total):
    """Signal times at which the decision changes, with the new decision."""
    sends, _ = timeline(total, tdd)
    change = np.flatnonzero(np.diff(sends.astype(np.int8))) + 1
    return [(int(t), bool(sends[t])) for t in change]


def frame_word(frame, slot):
    """TDD_FRAME for the sample of signal time `slot` of `frame`."""
    return (slot << 16) | (frame % FRAME_NUMBERS)
