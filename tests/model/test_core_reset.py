import numpy as np
import pytest

from dbf.interp import FRAME_SAMPLES
from dbf.link import msg_commit, msg_retune, msg_weight
from dbf.nco import nco
from dbf.scenario import (Beam, bank_for, build_scenario, config_messages, place_messages, steering_weights,
                          weight_word)
from dbf.top import BeamSettings, Reset, first_switch_slot, nco_values, run

FRAMES = 44
START = 30
COMMIT = 35
RECEIVE = (2, 5)
RESET_SAMPLES = (76.5, 79)


def aimed_reset(frame, slot, phases=(1, 1)):
    """A core reset in the given phases of one slot, bounded in link time as the case generator does it."""
    first, last = 3 * slot + phases[0], 3 * slot + phases[1]
    start = (frame * FRAME_SAMPLES + first / 3 + RECEIVE[0], frame * FRAME_SAMPLES + (last + 1) / 3 + RECEIVE[1])
    return Reset(start[0], start[1], start[0] + RESET_SAMPLES[0], start[1] + RESET_SAMPLES[1], frame=frame,
                 cycles=(first, last))


def switch_run(variant, ratio, slot, phases=(1, 1)):
    """Every beam of the variant at one ratio, a second set committed for COMMIT and a core reset in its switch."""
    beams = [Beam(*ratio, word=0x01000000 * (b + 1)) for b in range(6 if variant == "A" else 4)]
    weights = steering_weights([10.0 * b for b in range(len(beams))])
    banks = {(b, s): bank_for(variant, ratio[1], alternative=bool(s)) for b in range(len(beams)) for s in (0, 1)}
    messages, _ = place_messages(config_messages(beams, weights), START - 1, START)
    changed = [msg_retune(b, 1, *ratio, 1, 0x00400000) for b in range(len(beams))]
    changed += [msg_weight(0, a, *weight_word(-weights[a, 0])) for a in range(8)]
    messages[COMMIT - 2] = changed + [msg_commit(COMMIT)]
    scenario = build_scenario(variant, FRAMES, beams, START, messages, banks, trusted_block=26 * 8,
                              resets=[aimed_reset(COMMIT, slot, phases)])
    return run(scenario), weights


# Core reset during a bank switch: complete from the first frame start on, drop before it
@pytest.mark.parametrize("variant, ratio, first", [("A", (1, 3), 88), ("B", (4, 5), 101)])
@pytest.mark.parametrize("offset", [-30, -1, 0, 1, 20])
def test_reset_in_switch_completes_or_drops(variant, ratio, first, offset):
    slot = first + offset
    if slot > 125:
        pytest.skip("past the switch")
    result, weights = switch_run(variant, ratio, slot)
    completed = offset >= 0
    after = result.settings[FRAMES - 1]
    assert all(s.bank == (1 if completed else 0) for s in after)
    assert all((s.word == 0x00400000) == completed for s in after)
    expected = weight_word(-weights[0, 0]) if completed else weight_word(weights[0, 0])
    assert tuple(result.weights[FRAMES - 1, 0, 0]) == expected
    assert result.refused == []


def test_reset_at_switch_end_keeps_the_switch():
    result, _ = switch_run("B", (4, 5), 125)
    assert result.settings[COMMIT][0].bank == 1
    assert result.settings[FRAMES - 1][0].bank == 1


def test_reset_in_the_frame_start_cycle_is_refused():
    with pytest.raises(ValueError):
        switch_run("B", (4, 5), 101, (0, 1))


@pytest.mark.parametrize("slot, restart", [(40, COMMIT + 2), (75, COMMIT + 3), (125, COMMIT + 3)])
def test_aimed_reset_restarts_after_the_hold(slot, restart):
    # A reset in slot 40 ends in block 3 of the next frame. One in slot 75 ends after the marker of block 7
    # there, so the hold starts on a block-0 marker and lasts a frame
    assert aimed_reset(COMMIT, slot).restart_frames() == [restart]


def test_reset_without_cycles_in_switch_is_refused():
    beams = [Beam(1, 3)]
    messages = {START - 1: config_messages(beams, steering_weights([0.0])) + [msg_commit(START)],
                COMMIT - 2: [msg_retune(0, 1, 1, 3, 0, 0x00400000), msg_commit(COMMIT)]}
    start = COMMIT * FRAME_SAMPLES + 100
    reset = Reset(start - 20, start + 20, start + 60, start + 120)
    scenario = build_scenario("A", FRAMES, beams, START, messages, {(0, 0): bank_for("A", 3)},
                              trusted_block=26 * 8, resets=[reset])
    with pytest.raises(ValueError):
        run(scenario)


# NCO phase tied to the restart frame
def test_nco_zero_at_restart_frame():
    word = 0x0123_4567
    settings = [[BeamSettings(1, 1, 3, 0, word)] for _ in range(12)]
    total = 12 * FRAME_SAMPLES
    restart = 7
    cos, sin = nco_values(settings, 0, total, [(Reset(400, 401, 480, 481), restart)])
    n = np.arange(restart * FRAME_SAMPLES, total)
    reference_cos, reference_sin = nco((n - restart * FRAME_SAMPLES) * word)
    assert np.array_equal(cos[n], reference_cos)
    assert np.array_equal(sin[n], reference_sin)


def test_nco_phase_does_not_depend_on_reset_end():
    word = 0x0777_0000
    settings = [[BeamSettings(1, 1, 3, 0, word)] for _ in range(12)]
    total = 12 * FRAME_SAMPLES
    early = Reset(400, 401, 480, 481)
    late = Reset(420, 421, 500, 501)
    first = nco_values(settings, 0, total, [(early, 8)])
    second = nco_values(settings, 0, total, [(late, 8)])
    assert np.array_equal(first[0][640:], second[0][640:])
    assert np.array_equal(first[1][640:], second[1][640:])


def test_nco_held_at_zero_before_restart_frame():
    # The first D outputs of a restart carry signal times before 0 of R and must see phase 0, not the phase
    # the accumulator had reached before the reset
    word = 0x0123_4567
    settings = [[BeamSettings(1, 1, 3, 0, word)] for _ in range(12)]
    total = 12 * FRAME_SAMPLES
    reset = Reset(400, 401, 480, 481)
    cos, sin = nco_values(settings, 0, total, [(reset, 8)])
    held = np.arange(reset.cut(), 8 * FRAME_SAMPLES)
    zero_cos, zero_sin = nco(np.zeros(len(held), np.int64))
    assert np.array_equal(cos[held], zero_cos)
    assert np.array_equal(sin[held], zero_sin)
    before = np.arange(reset.cut())
    reference_cos, reference_sin = nco(before * word)
    assert np.array_equal(cos[before], reference_cos)
    assert np.array_equal(sin[before], reference_sin)


def test_first_stage_counts_only_running_beams():
    old = [BeamSettings() for _ in range(3)]
    new = [BeamSettings(enable=1, L=1, M=3), BeamSettings(enable=1, L=2, M=7), BeamSettings(enable=0, L=1, M=10)]
    assert first_switch_slot(18, new, old) == 83
    new[2] = BeamSettings(enable=1, L=1, M=10)
    assert first_switch_slot(18, new, old) == 25
    idle = [BeamSettings(enable=0, L=1, M=10) for _ in range(3)]
    assert first_switch_slot(18, idle, old) == 119
