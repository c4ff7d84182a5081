#!/usr/bin/env python3
"""Write the top-level testbench cases into tests/cases/ from the bit-exact model."""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from dbf import mgmt  # noqa: E402
from dbf.interp import FRAME_SAMPLES  # noqa: E402
from dbf.link import BLOCK_SLOTS, FRAME_BLOCKS, SLOT_NS, msg_retune, msg_weight  # noqa: E402
from dbf.nco import frequency_word  # noqa: E402
from dbf.scenario import (Beam, bank_for, build_scenario, config_messages, place_messages,  # noqa: E402
                          steering_weights, weight_word)
from dbf.top import LAMBDA, TRAINING_BLOCKS, expect_lines, run  # noqa: E402

GENERATOR = "model/tools/gen_cases.py"
FRAME_NS = FRAME_SAMPLES * 1000.0 / 30.0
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
    host.read(0x00000, [0x44424631])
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


class Case:
    """One case directory's content."""

    def __init__(self, name, variant, notes, seed):
        self.name, self.variant, self.notes = name, variant, notes
        self.rng = np.random.default_rng(seed)
        self.events = []
        self.link_phase_ns = round(float(self.rng.uniform(0, 8.0)), 2)
        self.lane_skew = [round(float(v), 2) for v in self.rng.uniform(0, 2.5, 8)]

    def beams(self, ratios, offsets_mhz, banks=None):
        beams = [Beam(L, M, frequency_word(f * 1e6), 0, tones_for(b, self.rng))
                 for b, ((L, M), f) in enumerate(zip(ratios, offsets_mhz))]
        return beams

    def write(self, root, scenario, host, deadline_frame):
        result = run(scenario)
        if result.refused or result.phase_errors:
            raise SystemExit("%s: refused commits %s, frame phase errors %s" % (
                self.name, result.refused, result.phase_errors))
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
            "notes = %s Messages are sent from frame %d on. Slots between link_stop and link_start "
            "are not driven. Expect lines cover signal time 0 to %d, %d of them nonzero and exact." % (
                self.notes, FIRST_MESSAGE_FRAME, samples - 1, exact),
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
        print("%-12s %s frames %3d  deadline %3d  exact %5d  flags %s" % (
            self.name, self.variant, scenario.frames, deadline_frame, exact,
            " ".join("%s%d" % (f, np.sum(flags == f)) for f in "EZRX")))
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


def relock_faults(case, start, options):
    stop = (start + 2) * FRAME_BLOCKS + 5
    resume = stop + 2 * FRAME_BLOCKS
    options["outages"] = [(stop * BLOCK_SLOTS, resume * BLOCK_SLOTS)]
    case.events.append((int(stop * BLOCK_SLOTS * SLOT_NS), "link_stop"))
    case.events.append((int(resume * BLOCK_SLOTS * SLOT_NS), "link_start"))
    return (resume + TRAINING_BLOCKS) // FRAME_BLOCKS + 5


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
    }
    for name, make in cases.items():
        if only and name not in only:
            continue
        case, scenario, host, carry = make()
        case.write(root, scenario, host, carry)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("cases", nargs="*", help="case names, default all")
    args = parser.parse_args()
    build(args.out, set(args.cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
