"""Rational polyphase interpolator, bit-exact, with the frame grid it runs on."""

import numpy as np

from .arith import rnd, sat, sat16

FRAME_SAMPLES = 80
BLOCK_SAMPLES = 10
COEF_BITS = 18
COEF_SHIFT = 16


def prototype_length(K, M):
    """Odd prototype length N, K*M or K*M - 1."""
    return K * M if (K * M) % 2 else K * M - 1


def phi0(K, M, L):
    """Upsampled offset of output 0 from its frame start."""
    return ((prototype_length(K, M) - 1) // 2) % L


def delay(K, M, L):
    """Filter delay D in output samples."""
    half = (prototype_length(K, M) - 1) // 2
    return (half - half % L) // L


def quantize_bank(h, M, K):
    """Coefficient bank c[p][k] = round(M * h[p + k*M] * 2**16), 18-bit, shape (M, K)."""
    padded = np.zeros(K * M)
    padded[:len(h)] = h
    scaled = np.floor(M * padded * 2**COEF_SHIFT + 0.5).astype(np.int64)
    return sat(scaled.reshape(K, M).T, COEF_BITS)


def bank_words(bank):
    """Bank as a flat list in address order p*K + k."""
    return np.asarray(bank, dtype=np.int64).reshape(-1)


def bank_prototype(bank):
    """Quantized prototype as floats, h[p + k*M] = c[p][k] / (M * 2**16)."""
    M, K = bank.shape
    return bank.T.reshape(-1) / (M * 2.0**COEF_SHIFT)


def frame_phase(frames, L, M):
    """First sample index and its phase ph in the frame that starts `frames` frames after the stream start."""
    start = frames * FRAME_SAMPLES * L
    index = -(-start // M)
    return index, index * M - start


def block_counts(blocks, L, M):
    """Cumulative sample count at the end of each block counted from the stream start."""
    n = np.arange(1, blocks + 1, dtype=np.int64)
    return -(-(BLOCK_SAMPLES * n * L) // M)


def grid(outputs, L, M, K, ph=0):
    """Newest input index and phase p of every output of a stream whose first sample sits at ph."""
    g = np.arange(outputs, dtype=np.int64)
    position = g * L + phi0(K, M, L) - ph
    newest = np.floor_divide(position, M)
    return newest, position - newest * M


def interpolate(x, L, M, bank, outputs, ph=0, bank_select=None):
    """Outputs 0..outputs-1 of a stream of complex samples x (I + jQ ints) started at phase ph.

    `bank` is one (M, K) array or a stack of them, and `bank_select` picks a bank per output.
    """
    banks = np.asarray(bank, dtype=np.int64)
    if banks.ndim == 2:
        banks = banks[None]
    K = banks.shape[2]
    select = np.zeros(outputs, dtype=np.int64) if bank_select is None else np.asarray(bank_select)

    newest, phase = grid(outputs, L, M, K, ph)
    x = np.asarray(x)
    xi = np.concatenate((np.zeros(K, np.int64), np.real(x).astype(np.int64), np.zeros(1, np.int64)))
    xq = np.concatenate((np.zeros(K, np.int64), np.imag(x).astype(np.int64), np.zeros(1, np.int64)))
    if newest.size and newest.max() >= len(x):
        raise ValueError("stream too short for %d outputs" % outputs)

    index = newest[:, None] - np.arange(K)[None, :] + K
    coef = banks[select, phase, :]
    yi = np.sum(coef * xi[index], axis=1)
    yq = np.sum(coef * xq[index], axis=1)
    return sat16(rnd(yi, COEF_SHIFT)), sat16(rnd(yq, COEF_SHIFT))


class Interpolator:
    """One beam's interpolator stepped one output at a time, as the hardware runs it."""

    def __init__(self, L, M, bank):
        self.L, self.M = L, M
        self.bank = np.asarray(bank, dtype=np.int64)
        self.K = self.bank.shape[1]
        self.history = np.zeros((self.K, 2), dtype=np.int64)
        self.phase = 0

    def shift(self, sample):
        """Shift one complex sample (i, q) into the delay line, newest first."""
        self.history = np.roll(self.history, 1, axis=0)
        self.history[0] = sample

    def clear(self):
        """Zero the delay line."""
        self.history[:] = 0

    def start(self, ph, first_sample):
        """Restart at output 0 of a frame whose first sample sits at ph; returns True if it was taken."""
        self.clear()
        offset = phi0(self.K, self.M, self.L)
        self.phase = (offset - ph) % self.M
        if ph <= offset:
            self.shift(first_sample)
            return True
        return False

    def advance(self):
        """Step the accumulator to the next output; returns True when a new sample must be shifted in."""
        self.phase += self.L
        if self.phase >= self.M:
            self.phase -= self.M
            return True
        return False

    def output(self):
        """Filter output for the current phase and history, 16-bit (i, q)."""
        coef = self.bank[self.phase]
        y = coef @ self.history
        return int(sat16(rnd(int(y[0]), COEF_SHIFT))), int(sat16(rnd(int(y[1]), COEF_SHIFT)))


def interpolate_stepwise(x, L, M, bank, outputs, ph=0):
    """Same as interpolate() through the Interpolator class, for cross-checks."""
    beam = Interpolator(L, M, bank)
    samples = [(int(np.real(v)), int(np.imag(v))) for v in x]
    position = 1 if beam.start(ph, samples[0]) else 0
    result = []
    for m in range(outputs):
        if m > 0 and beam.advance():
            beam.shift(samples[position])
            position += 1
        result.append(beam.output())
    result = np.array(result, dtype=np.int64).reshape(-1, 2)
    return result[:, 0], result[:, 1]
