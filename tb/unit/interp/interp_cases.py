#!/usr/bin/env python3
"""Write interpolator test cases for tb_interp.sv from the model.

Every case <name> has these files:
  <name>.cfg: K outputs (decimal, one line)
  <name>_frames.txt: start ph bank enable L M phi0 per beam frame (decimal)
  <name>_bank0.hex, <name>_bank1.hex: coefficient[17:0] in address order p*K + k
  <name>_in.hex: {block_start, block_index[2:0], I, Q}[35:0] (hex) and the output before
      whose decision it enters the FIFO, or -1 if it never does (decimal)
  <name>_events.txt: "flush <m1> <m2>" holds flush through the periods of outputs m1 to m2,
      "reset <m> <n>" asserts core_rst for n + 1 cycles from the step cycle of output m,
      "skip <m1> <m2>" leaves outputs m1 to m2 unchecked
  <name>_out.hex: expected {I, Q}[31:0] for outputs m = 0, 1, ...
  <name>_status.txt: expected out_running, out_first, underflow and mismatch of output m as
      four binary digits, one line per output. A pulse belongs to the output whose step
      opens the sample period it falls in.
"""
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from dbf.arith import to_unsigned  # noqa: E402
from dbf.bankdesign import design_bank  # noqa: E402
from dbf.interp import FRAME_SAMPLES, frame_phase, grid, interpolate, phi0  # noqa: E402

FRAMES = 8
OUTPUTS = FRAMES * FRAME_SAMPLES


class Stream:
    """One beam stream started at output `origin` with its first sample at ph."""

    def __init__(self, L, M, K, ph, x, origin=0):
        self.L, self.M, self.K, self.ph, self.x, self.origin = L, M, K, ph, x, origin
        times = ph + M * np.arange(len(x))
        self.block = times // (10 * L)
        self.first = np.concatenate(([True], self.block[1:] != self.block[:-1]))

    def words(self):
        result = []
        for i, v in enumerate(self.x):
            tag = (int(self.first[i]) << 3) | int(self.block[i] % 8)
            iq = (to_unsigned(int(v.real), 16) << 16) | to_unsigned(int(v.imag), 16)
            result.append((tag << 32) | iq)
        return result

    def need(self, index):
        """Output (absolute) whose carry shifts sample `index` in."""
        newest, _ = grid(OUTPUTS, self.L, self.M, self.K, self.ph)
        return self.origin + int(np.argmax(newest >= index))

    def block_start(self, block):
        return int(np.argmax(self.block >= block))


def signal(rng, count, frequencies):
    t = np.arange(count)
    tone = sum(a * np.exp(2j * np.pi * f * t) for a, f in frequencies)
    noise = rng.normal(0, 0.05, count) + 1j * rng.normal(0, 0.05, count)
    x = np.round((tone + noise) * 32767)
    return np.clip(x.real, -32768, 32767) + 1j * np.clip(x.imag, -32768, 32767)


def inputs_for(L, M, K, outputs, extra=4):
    return int(outputs * L / M) + K + extra


def write_case(out, name, K, frames, banks, words, events, expected, flags):
    base = out / name
    if len(flags) != len(expected):
        sys.exit("case %s: %d status lines for %d outputs" % (name, len(flags), len(expected)))
    (out / (name + ".cfg")).write_text("%d %d\n" % (K, len(expected)))
    (out / (name + "_frames.txt")).write_text("".join("%d %d %d %d %d %d %d\n" % f for f in frames))
    for index in range(2):
        bank = banks[min(index, len(banks) - 1)]
        (out / (name + "_bank%d.hex" % index)).write_text(
            "".join("%05x\n" % to_unsigned(c, 18) for c in np.asarray(bank).reshape(-1)))
    (out / (name + "_in.hex")).write_text("".join("%09x %d\n" % w for w in words))
    (out / (name + "_events.txt")).write_text("".join("%s %d %d\n" % e for e in events))
    (out / (name + "_out.hex")).write_text("".join(
        "%04x%04x\n" % (to_unsigned(i, 16), to_unsigned(q, 16)) for i, q in expected))
    (out / (name + "_status.txt")).write_text("".join("%d%d%d%d\n" % f for f in flags))
    print("case %s: %d outputs" % (base.name, len(expected)))


def status(outputs, first, drops=(), underflows=(), mismatches=()):
    """Expected stream flags per output.

    The beam runs from every output that takes the first sample of a stream or of the
    block it resyncs on (the outputs in `first`). It stops at each output in `drops`,
    where an underflow, a mismatch, a flush, a core reset, a disable or a restart leaves
    the history without its newest sample. An output can be in both when a restart takes
    its first sample at once.
    """
    flags, running = [], 0
    for m in range(outputs):
        if m in drops:
            running = 0
        if m in first:
            running = 1
        flags.append((running, int(m in first), int(m in underflows), int(m in mismatches)))
    return flags


def frame_rows(count, L, M, K, ph, bank=0, starts=(0,), overrides=None):
    rows = []
    for f in range(count):
        row = (int(f in starts), ph if f in starts else 0, bank, 1, L, M, phi0(K, M, L))
        if overrides and f in overrides:
            row = overrides[f]
        rows.append(row)
    return rows


def plain(out, name, L, M, K, ph, rng):
    """A stream started at frame 0, every sample in the FIFO from the start."""
    bank = design_bank(K, M)
    x = signal(rng, inputs_for(L, M, K, OUTPUTS), [(0.45, 0.37), (0.3, -0.11)])
    yi, yq = interpolate(x, L, M, bank, OUTPUTS, ph)
    stream = Stream(L, M, K, ph, x)
    words = [(w, 0) for w in stream.words()]
    write_case(out, name, K, frame_rows(FRAMES, L, M, K, ph), [bank], words, [],
               list(zip(yi, yq)), status(OUTPUTS, [stream.need(0)]))


def gap(out, name, L, M, K, ph, rng, kind):
    """Samples of two blocks go missing: lost in a flush, a FIFO underflow or a lost block."""
    bank = design_bank(K, M)
    x = signal(rng, inputs_for(L, M, K, OUTPUTS), [(0.5, 0.21), (0.2, -0.3)])
    stream = Stream(L, M, K, ph, x)
    words = stream.words()
    gap_block = 17
    resume = stream.block_start(gap_block + 2)
    masked = x.copy()

    if kind == "flush":
        # Words of the lost blocks are still in the FIFO and must be dropped
        # while flush is held.
        flush_at = stream.need(stream.block_start(gap_block)) - 3
        flush_end = flush_at + 12
        if stream.need(resume) <= flush_end + 1:
            sys.exit("case %s: resume comes too soon after the flush" % name)
        masked[:resume] = 0
        release = [0 if i < resume else flush_end + 1 for i in range(len(words))]
        events = [("flush", flush_at, flush_end)]
        yi, yq = interpolate(x, L, M, bank, OUTPUTS, ph)
        zi, zq = interpolate(masked, L, M, bank, OUTPUTS, ph)
        expected = list(zip(yi[:flush_at], yq[:flush_at])) + list(zip(zi[flush_at:], zq[flush_at:]))
        flags = status(OUTPUTS, [stream.need(0), stream.need(resume)], [flush_at])
    else:
        start = stream.block_start(gap_block) + (2 if kind == "underflow" else 0)
        masked[start:resume] = 0
        later = stream.need(start) + 1 if kind == "underflow" else 0
        if stream.need(resume) <= later + 1:
            sys.exit("case %s: resume comes too soon after the gap" % name)
        release = [0 if i < start else (-1 if i < resume else later) for i in range(len(words))]
        events = []
        zi, zq = interpolate(masked, L, M, bank, OUTPUTS, ph)
        expected = list(zip(zi, zq))
        missed = [stream.need(start)]
        pulses = (missed, []) if kind == "underflow" else ([], missed)
        flags = status(OUTPUTS, [stream.need(0), stream.need(resume)], missed, *pulses)

    write_case(out, name, K, frame_rows(FRAMES, L, M, K, ph), [bank],
               list(zip(words, release)), events, expected, flags)


def bank_switch(out, name, L, M, K, ph, rng):
    """The filter bank changes at frame 3 with the history kept."""
    bank = design_bank(K, M)
    other = np.clip(bank[:, ::-1] // 2 + rng.integers(-300, 300, bank.shape), -131072, 131071)
    x = signal(rng, inputs_for(L, M, K, OUTPUTS), [(0.6, 0.05), (0.35, -0.33)])
    select = (np.arange(OUTPUTS) >= 3 * FRAME_SAMPLES).astype(np.int64)
    yi, yq = interpolate(x, L, M, np.stack([bank, other]), OUTPUTS, ph, select)
    stream = Stream(L, M, K, ph, x)
    rows = frame_rows(FRAMES, L, M, K, ph)
    rows = [r[:2] + (int(f >= 3),) + r[3:] for f, r in enumerate(rows)]
    write_case(out, name, K, rows, [bank, other], [(w, 0) for w in stream.words()], [],
               list(zip(yi, yq)), status(OUTPUTS, [stream.need(0)]))


def restart(out, name, K, first, second, rng):
    """A new ratio at frame 4 restarts the beam from an empty history."""
    (L1, M1, ph1), (L2, M2, ph2) = first, second
    split = 4 * FRAME_SAMPLES
    bank1, bank2 = design_bank(K, M1), design_bank(K, M2)
    x1 = signal(rng, inputs_for(L1, M1, K, split, 0), [(0.5, 0.13)])
    x2 = signal(rng, inputs_for(L2, M2, K, OUTPUTS - split), [(0.5, -0.27)])

    # The sender stops the old stream at the frame boundary, so its last word
    # can still sit unread in the FIFO when the new stream starts.
    sent = int(np.sum(ph1 + M1 * np.arange(len(x1)) < split * L1))
    x1 = x1[:sent]
    s1 = Stream(L1, M1, K, ph1, x1)
    s2 = Stream(L2, M2, K, ph2, x2, origin=split)
    yi, yq = interpolate(x1, L1, M1, bank1, split, ph1)
    zi, zq = interpolate(x2, L2, M2, bank2, OUTPUTS - split, ph2)
    rows = [(int(f == 0), ph1, 0, 1, L1, M1, phi0(K, M1, L1)) if f < 4 else
            (int(f == 4), ph2, 1, 1, L2, M2, phi0(K, M2, L2)) for f in range(FRAMES)]
    words = [(w, 0) for w in s1.words()] + [(w, 0) for w in s2.words()]
    write_case(out, name, K, rows, [bank1, bank2], words, [],
               list(zip(yi, yq)) + list(zip(zi, zq)), status(OUTPUTS, [s1.need(0), s2.need(0)], [split]))


def core_reset(out, name, L, M, K, rng):
    """A core reset in frame 1. Flush is held until block 0 of frame 3 arrives and
    the beam restarts at frame 3 from its frame phase."""
    bank = design_bank(K, M)
    x = signal(rng, inputs_for(L, M, K, OUTPUTS), [(0.5, 0.17), (0.25, -0.29)])
    stream = Stream(L, M, K, 0, x)
    reset_at, restart = 150, 3 * FRAME_SAMPLES
    flush_end = restart - 12
    first, ph = frame_phase(3, L, M)
    words = stream.words()
    release = [0 if i < first else flush_end + 1 for i in range(len(words))]
    yi, yq = interpolate(x, L, M, bank, OUTPUTS, 0)
    zi, zq = interpolate(x[first:], L, M, bank, OUTPUTS - restart, ph)
    expected = (list(zip(yi[:reset_at], yq[:reset_at])) + [(0, 0)] * (restart - reset_at)
                + list(zip(zi, zq)))
    rows = frame_rows(FRAMES, L, M, K, 0)
    rows[3] = (1, ph, 0, 1, L, M, phi0(K, M, L))
    later = Stream(L, M, K, ph, x[first:], origin=restart)
    # Outputs still in the pipeline when the reset hits are lost with it, and
    # the beam stays silent until its restart.
    events = [("reset", reset_at, 9), ("flush", reset_at, flush_end), ("skip", reset_at - 5, reset_at - 1)]
    write_case(out, name, K, rows, [bank], list(zip(words, release)), events, expected,
               status(OUTPUTS, [stream.need(0), later.need(0)], [reset_at]))


def flush_burst(out, name, L, M, K, ph, rng):
    """Words keep arriving while flush is held, some in bursts that end with the block start
    the grid waits for. Nothing may be taken until flush is released."""
    bank = design_bank(K, M)
    x = signal(rng, inputs_for(L, M, K, OUTPUTS), [(0.5, 0.09), (0.3, -0.23)])
    stream = Stream(L, M, K, ph, x)
    words = stream.words()
    need = np.array([stream.need(i) for i in range(len(words))])
    flush_at, flush_end = 200, 279

    # Every word arrives six outputs before its carry, except that the block starts
    # inside the flush come late behind one to four older words. The burst shapes vary
    # because which word of a burst meets a carry depends on how fast flush pops.
    release = np.maximum(need - 6, 0)
    starts = [i for i in range(len(words)) if stream.first[i] and flush_at + 2 <= need[i] <= flush_end]
    for n, c in enumerate(starts):
        depth, lead = n % 4 + 1, (n // 4) % 2 + 1
        release[c - depth:c + 1] = need[c] - lead
    release = np.maximum.accumulate(release)

    late = [i for i in range(len(words)) if stream.first[i] and release[i] > flush_end]
    resume = late[0]
    if need[resume] <= flush_end + 1 or any(need[i] == flush_end + 1 for i in late):
        sys.exit("case %s: a block start meets the flush release" % name)
    masked = x.copy()
    masked[:resume] = 0
    yi, yq = interpolate(x, L, M, bank, OUTPUTS, ph)
    zi, zq = interpolate(masked, L, M, bank, OUTPUTS, ph)
    expected = list(zip(yi[:flush_at], yq[:flush_at])) + list(zip(zi[flush_at:], zq[flush_at:]))
    write_case(out, name, K, frame_rows(FRAMES, L, M, K, ph), [bank],
               [(w, int(r)) for w, r in zip(words, release)], [("flush", flush_at, flush_end)],
               expected, status(OUTPUTS, [stream.need(0), stream.need(resume)], [flush_at]))


def disable(out, name, L, M, K, ph, rng):
    """Disabled at frame 2 and enabled again at frame 3 without a start. The beam stays
    silent with the next stream waiting in the FIFO until that stream starts at frame 4."""
    bank = design_bank(K, M)
    stop, begin = 2 * FRAME_SAMPLES, 4 * FRAME_SAMPLES
    x1 = signal(rng, inputs_for(L, M, K, stop, 0), [(0.5, 0.31)])
    x2 = signal(rng, inputs_for(L, M, K, OUTPUTS - begin), [(0.5, -0.07)])
    x1 = x1[:int(np.sum(ph + M * np.arange(len(x1)) < stop * L))]
    s1 = Stream(L, M, K, ph, x1)
    s2 = Stream(L, M, K, 0, x2, origin=begin)
    yi, yq = interpolate(x1, L, M, bank, stop, ph)
    zi, zq = interpolate(x2, L, M, bank, OUTPUTS - begin, 0)
    expected = list(zip(yi, yq)) + [(0, 0)] * (begin - stop) + list(zip(zi, zq))
    rows = frame_rows(FRAMES, L, M, K, ph)
    rows[2] = (0, 0, 0, 0, L, M, phi0(K, M, L))
    rows[4] = (1, 0, 0, 1, L, M, phi0(K, M, L))
    words = [(w, 0) for w in s1.words()] + [(w, 0) for w in s2.words()]
    write_case(out, name, K, rows, [bank], words, [], expected,
               status(OUTPUTS, [s1.need(0), s2.need(0)], [stop]))


def reset_wait(out, name, L, M, K, rng):
    """A core reset, then two frames without a start while the restart frame's words
    already wait in the FIFO. They must stay there until the start at frame 4."""
    bank = design_bank(K, M)
    x = signal(rng, inputs_for(L, M, K, OUTPUTS), [(0.45, 0.19), (0.3, -0.41)])
    stream = Stream(L, M, K, 0, x)
    reset_at, begin = 100, 4 * FRAME_SAMPLES
    first, ph = frame_phase(4, L, M)
    need = [stream.need(i) for i in range(first)]
    release = ([max(n - 6, 0) if n < reset_at else -1 for n in need]
               + [3 * FRAME_SAMPLES] * (len(x) - first))
    yi, yq = interpolate(x, L, M, bank, OUTPUTS, 0)
    zi, zq = interpolate(x[first:], L, M, bank, OUTPUTS - begin, ph)
    expected = (list(zip(yi[:reset_at], yq[:reset_at])) + [(0, 0)] * (begin - reset_at)
                + list(zip(zi, zq)))
    rows = frame_rows(FRAMES, L, M, K, 0)
    rows[4] = (1, ph, 0, 1, L, M, phi0(K, M, L))
    later = Stream(L, M, K, ph, x[first:], origin=begin)
    events = [("reset", reset_at, 9), ("skip", reset_at - 5, reset_at - 1)]
    write_case(out, name, K, rows, [bank], list(zip(stream.words(), release)), events, expected,
               status(OUTPUTS, [stream.need(0), later.need(0)], [reset_at]))


def from_model(out, vectors, name):
    """Convert a case of model/tools/unit_vectors.py."""
    settings = {}
    for line in (vectors / ("interp_%s.txt" % name)).read_text().splitlines():
        key, value = line.split("=")
        settings[key.strip()] = int(value)
    L, M, K, ph = settings["L"], settings["M"], settings["K"], settings["ph"]
    bank = [int(v, 16) for v in (vectors / ("interp_%s_bank.hex" % name)).read_text().split()]
    bank = np.array([v - (1 << 18) if v >> 17 else v for v in bank]).reshape(M, K)
    iq = [int(v, 16) for v in (vectors / ("interp_%s_in.hex" % name)).read_text().split()]
    x = np.array([complex(((v >> 16) ^ 0x8000) - 0x8000, ((v & 0xFFFF) ^ 0x8000) - 0x8000) for v in iq])
    expected = [int(v, 16) for v in (vectors / ("interp_%s_out.hex" % name)).read_text().split()]
    expected = [(((v >> 16) ^ 0x8000) - 0x8000, ((v & 0xFFFF) ^ 0x8000) - 0x8000) for v in expected]
    stream = Stream(L, M, K, ph, x)
    frames = -(-len(expected) // FRAME_SAMPLES)
    write_case(out, "model_" + name, K, frame_rows(frames, L, M, K, ph), [bank],
               [(w, 0) for w in stream.words()], [], expected, status(len(expected), [stream.need(0)]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vectors", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(31)

    names = sorted(p.name[len("interp_"):-len(".txt")] for p in args.vectors.glob("interp_*.txt"))
    if not names:
        sys.exit("no interpolator vectors in %s" % args.vectors)
    for name in names:
        from_model(args.out, args.vectors, name)

    plain(args.out, "a_24_125_late", 24, 125, 18, 77, rng)
    gap(args.out, "a_flush", 16, 125, 18, 5, rng, "flush")
    gap(args.out, "a_underflow", 1, 3, 18, 1, rng, "underflow")
    gap(args.out, "b_lost_block", 2, 3, 21, 0, rng, "lost")
    bank_switch(args.out, "b_bank_switch", 4, 5, 21, 2, rng)
    restart(args.out, "a_restart", 18, (13, 128, 60), (24, 125, 5), rng)
    restart(args.out, "b_restart", 21, (96, 125, 75), (64, 125, 10), rng)
    core_reset(args.out, "a_core_reset", 16, 125, 18, rng)
    flush_burst(args.out, "b_flush_burst", 4, 5, 21, 2, rng)
    disable(args.out, "b_disable", 4, 5, 21, 3, rng)
    reset_wait(args.out, "b_reset_wait", 4, 5, 21, rng)
    plain(args.out, "a_1_11", 1, 11, 18, 0, rng)
    plain(args.out, "a_3_34_late", 3, 34, 18, 31, rng)
    plain(args.out, "a_5_57_late", 5, 57, 18, 53, rng)


if __name__ == "__main__":
    main()
