"""Calibration capture: which output samples land at which CAPTURE_DATA address."""

import numpy as np

from .interp import FRAME_SAMPLES
from .top import ANTENNAS, LAMBDA

SAMPLES = 3072
OFFSET_LIMIT = FRAME_SAMPLES - 1
FRAME_NUMBERS = 1 << 16
OUTPUT_NS = 1000.0 / 30.0
DAC_SAMPLES = 4
DAC_NS = 5.6
HANDOVER_SLOT = 128

CAPTURE_CONTROL = 0x00020
CAPTURE_START = 0x00021
CAPTURE_STATUS = 0x00022
CAPTURE_FIRST = 0x00023
CAPTURE_DATA = 0x20000
ANTENNA_STRIDE = 0x1000
ARM, CANCEL = 1, 2
STATUS_ARMED, STATUS_RUNNING, STATUS_COMPLETE, STATUS_ABORTED, STATUS_WRITE_RESET, STATUS_ELIGIBLE = (
    1 << bit for bit in range(6))


def start_word(frame, offset):
    """CAPTURE_START (and CAPTURE_FIRST) for a 16-bit frame number and an offset of 0 to 79."""
    if not 0 <= offset <= OFFSET_LIMIT:
        raise ValueError("capture offset %d is outside 0 to %d" % (offset, OFFSET_LIMIT))
    return (offset << 16) | (frame % FRAME_NUMBERS)


def data_address(antenna, sample):
    """Word address of CAPTURE_DATA[antenna][sample]."""
    if not 0 <= antenna < ANTENNAS or not 0 <= sample < SAMPLES:
        raise ValueError("no capture word for antenna %d sample %d" % (antenna, sample))
    return CAPTURE_DATA + ANTENNA_STRIDE * antenna + sample


def trigger_frame(frame, armed_after):
    """First run frame from `armed_after` on whose 16-bit number is `frame`.

    Frames count from the start of the run as in the model outputs. The capture triggers on the
    first eligible frame start that carries the number, so a frame that has passed comes round
    again 65,536 frames later.
    """
    return armed_after + (frame - armed_after) % FRAME_NUMBERS


def first_signal_time(frame, offset):
    """Signal time (output sample from the start of run frame 0) of captured sample 0."""
    return frame * FRAME_SAMPLES + offset


def sample_place(offset, sample):
    """Captured sample n as (frames after F, signal time in that frame)."""
    return divmod(offset + sample, FRAME_SAMPLES)


def handover_slot(offset, sample):
    """Output period, counted from the registration of F, in which the core hands sample n over."""
    return HANDOVER_SLOT + offset + sample


def pin_time_ns(offset, sample, latency_ns):
    """First bit of sample n at the DAC pins after the boundary of F at the link pins."""
    return latency_ns + (offset + sample) * OUTPUT_NS


def pin_slot(offset, sample):
    """Output period, from the registration of F, in which the first bit of sample n leaves the pins."""
    return LAMBDA + offset + sample


def word(i, q):
    """{I[15:0], Q[15:0]} as the capture stores it."""
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


def expected(output, frame, offset, flags=None):
    """CAPTURE_DATA of a capture that starts with signal time `offset` of run frame `frame`.

    `output` holds the antenna samples per signal time (shape samples x 8 x 2), as the model's
    result does. Returns the words (8 x 3072) and, when flags are given, the flag of each
    captured sample. A flag Z stands for zero in the capture, because the capture only runs while
    the DAC domain is out of reset.
    """
    first = first_signal_time(frame, offset)
    if first < 0 or first + SAMPLES > len(output):
        raise ValueError("capture of signal times %d to %d is outside the run" % (first, first + SAMPLES - 1))
    taken = np.asarray(output[first:first + SAMPLES], np.int64)
    words = ((taken[..., 0] & 0xFFFF) << 16) | (taken[..., 1] & 0xFFFF)
    words = words.T.astype(np.uint32)
    if flags is None:
        return words
    return words, np.asarray(flags[first:first + SAMPLES])


def readout(words):
    """(address, word) pairs of a whole capture in the order a host reads it."""
    return [(data_address(a, n), int(words[a, n])) for a in range(ANTENNAS) for n in range(SAMPLES)]
