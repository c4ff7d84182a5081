"""Building blocks for test scenarios: tone streams, weights, configuration messages and banks."""

import functools
from dataclasses import dataclass, field

import numpy as np

from .bankdesign import LIMIT_DB, design_bank
from .interp import FRAME_SAMPLES, block_counts
from .link import FRAME_BLOCKS, Stream, msg_commit, msg_retune, msg_weight
from .top import ANTENNAS, BEAMS, TAPS, Scenario

FULL_SCALE = 32767
WEIGHT_ONE = 65535
FRAME_MESSAGES = 2 * FRAME_BLOCKS - 1


@dataclass
class Beam:
    """One beam's settings and test signal: tones as (frequency in Fin, amplitude in full scale, phase)."""
    L: int
    M: int
    word: int = 0
    bank: int = 0
    tones: list = field(default_factory=list)


def tone_samples(count, tones):
    """Complex 16-bit samples of a sum of tones."""
    t = np.arange(count)
    x = np.zeros(count, complex)
    for nu, amplitude, phase in tones:
        x += amplitude * FULL_SCALE * np.exp(1j * (2 * np.pi * nu * t + phase))
    i = np.clip(np.round(x.real), -32768, 32767)
    q = np.clip(np.round(x.imag), -32768, 32767)
    return i + 1j * q


def stream_for(beam, start_frame, frames):
    """Sender stream of a beam from its start frame to the end of the run."""
    count = int(block_counts((frames - start_frame) * FRAME_BLOCKS, beam.L, beam.M)[-1])
    return Stream(start_frame, beam.L, beam.M, tone_samples(count, beam.tones))


def weight_word(value):
    """17-bit I and Q of a complex weight, 1.0 = 65535."""
    i = int(np.clip(np.round(value.real * WEIGHT_ONE), -WEIGHT_ONE, WEIGHT_ONE))
    q = int(np.clip(np.round(value.imag * WEIGHT_ONE), -WEIGHT_ONE, WEIGHT_ONE))
    return i, q


def steering_weights(angles_deg, taper=None, scale=0.3):
    """Weights that point each beam of an eight-element half-wavelength line array at its angle."""
    taper = np.ones(ANTENNAS) if taper is None else np.asarray(taper) / np.max(taper)
    a = np.arange(ANTENNAS)[:, None]
    phase = -np.pi * a * np.sin(np.radians(np.asarray(angles_deg)))[None, :]
    return scale * taper[:, None] * np.exp(1j * phase)


def config_messages(beams, weights, only_changed=None):
    """Weight writes and retunes for every beam (or only the listed beam indices)."""
    messages = []
    for b, beam in enumerate(beams):
        if only_changed is not None and b not in only_changed:
            continue
        for a in range(ANTENNAS):
            messages.append(msg_weight(b, a, *weight_word(weights[a, b])))
        messages.append(msg_retune(b, 1, beam.L, beam.M, beam.bank, beam.word))
    return messages


def place_messages(messages, last_frame, target, table=None):
    """Spread messages over the frames that end with last_frame, the commit for target last."""
    table = {} if table is None else table
    messages = list(messages) + [msg_commit(target)]
    frames = -(-len(messages) // FRAME_MESSAGES)
    first = last_frame - frames + 1
    if first < 0:
        raise ValueError("%d messages need frames %d to %d" % (len(messages), first, last_frame))
    for index, frame in enumerate(range(first, last_frame + 1)):
        table.setdefault(frame, []).extend(messages[index * FRAME_MESSAGES:(index + 1) * FRAME_MESSAGES])
    return table, first


@functools.lru_cache(maxsize=32)
def bank_for(variant, M, alternative=False):
    """Designed bank of a variant for one M; the alternative bank is designed 3 dB harder."""
    return design_bank(TAPS[variant], M, LIMIT_DB[variant] + (3.0 if alternative else 0.0))


def build_scenario(variant, frames, beams, start_frame, messages, banks, **options):
    """Scenario with every beam streaming from start_frame to the end of the run."""
    if len(beams) > BEAMS[variant]:
        raise ValueError("variant %s has %d beams" % (variant, BEAMS[variant]))
    streams = [[stream_for(beam, start_frame, frames)] for beam in beams]
    streams += [[] for _ in range(BEAMS[variant] - len(beams))]
    return Scenario(variant, frames, streams, messages, banks, **options)


def frame_samples(frames):
    return frames * FRAME_SAMPLES
