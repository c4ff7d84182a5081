import numpy as np
import pytest

from dbf.link import msg_commit, msg_retune, msg_weight
from dbf.scenario import Beam, bank_for, build_scenario, config_messages, steering_weights
from dbf.top import run

FRAMES = 32
START = 28


def chain(variant, beams, messages, banks=None, start=START):
    banks = {(b, beam.bank): bank_for(variant, beam.M) for b, beam in enumerate(beams)} if banks is None else banks
    scenario = build_scenario(variant, FRAMES, beams, start, messages, banks, trusted_block=26 * 8)
    return run(scenario)


def setup(beams):
    return config_messages(beams, steering_weights([0.0] * len(beams)))


def enabled_frames(result, beam=0):
    return [frame for frame in range(FRAMES) if result.settings[frame][beam].enable]


# Which frame a commit may name
@pytest.mark.parametrize("ahead", [1, 2])
def test_next_or_following_frame_accepted(ahead):
    beams = [Beam(1, 3, word=0x01000000)]
    result = chain("A", beams, {27: setup(beams) + [msg_commit(27 + ahead)]}, start=27 + ahead)
    assert result.refused == []
    assert enabled_frames(result) == list(range(27 + ahead, FRAMES))
    active = result.settings[FRAMES - 1][0]
    assert (active.L, active.M, active.word) == (1, 3, 0x01000000)


@pytest.mark.parametrize("target", [25, 27, 30, 27 + 0x10000 // 2])
def test_other_frames_refused(target):
    beams = [Beam(1, 3)]
    result = chain("A", beams, {27: setup(beams) + [msg_commit(target)]})
    assert len(result.refused) == 1
    assert enabled_frames(result) == []


def test_commit_in_block_7_is_in_time():
    # Thirteen weight writes, the retune and the commit fill the frame, so the commit rides in block 7
    beams = [Beam(1, 10)]
    messages = [msg_weight(0, n % 8, 1000 + n, 0) for n in range(13)]
    messages += [msg_retune(0, 1, 1, 10, 0, 0), msg_commit(28)]
    result = chain("A", beams, {27: messages})
    assert result.refused == []
    assert enabled_frames(result) == list(range(28, FRAMES))


# Bank and settings checks
def test_incomplete_bank_refused():
    beams = [Beam(1, 3, bank=1)]
    result = chain("A", beams, {27: setup(beams) + [msg_commit(28)]}, banks={(0, 0): bank_for("A", 3)})
    assert len(result.refused) == 1
    assert enabled_frames(result) == []


@pytest.mark.parametrize("variant, L, M", [("A", 3, 3), ("A", 4, 3), ("A", 1, 12), ("B", 1, 10)])
def test_invalid_settings_refused(variant, L, M):
    # At K = 18, 1/12 has D = 107, and at K = 21, 1/10 has D = 104, both above the limit of 103
    beams = [Beam(1, 3)]
    messages = setup(beams)[:-1] + [msg_retune(0, 1, L, M, 0, 0), msg_commit(28)]
    result = chain(variant, beams, {27: messages})
    assert len(result.refused) == 1
    assert enabled_frames(result) == []


def test_largest_delay_accepted():
    # 1/10 in A has D = 89 and B at 3.84 MS/s has D = 82, both within the limit
    beams = [Beam(1, 10)]
    result = chain("A", beams, {27: setup(beams) + [msg_commit(28)]})
    assert result.refused == []


def test_messages_for_missing_beams_ignored():
    beams = [Beam(1, 3)]
    messages = setup(beams)
    foreign = [msg_weight(6, 0, 5000, 5000), msg_retune(7, 1, 1, 2, 1, 99), msg_weight(4, 1, 7, 7)]
    result = chain("B", beams, {27: foreign + messages + [msg_commit(28)]})
    assert result.refused == []
    assert enabled_frames(result) == list(range(28, FRAMES))
    assert result.weights.shape[2] == 4
    assert not result.weights[:, :, 1:].any()


def test_later_write_wins_and_waits_for_its_commit():
    beams = [Beam(1, 3)]
    first = [msg_weight(0, 2, 100, 0), msg_weight(0, 2, 200, -5), msg_retune(0, 1, 1, 3, 0, 0), msg_commit(28)]
    second = [msg_weight(0, 2, 300, 7), msg_commit(30)]
    result = chain("A", beams, {27: first, 28: second})
    assert result.refused == []
    assert result.weights[28, 2, 0].tolist() == [200, -5]
    assert result.weights[29, 2, 0].tolist() == [200, -5]
    assert result.weights[30, 2, 0].tolist() == [300, 7]
    assert np.array_equal(result.weights[31], result.weights[30])


# Retune of the NCO word alone
def test_word_retune_keeps_history_and_switches_after_the_boundary_sample():
    beams = [Beam(1, 3, word=0x02000000, tones=[(0.1, 0.5, 0.0)])]
    messages = {27: setup(beams) + [msg_commit(28)]}
    steady = chain("A", beams, messages)
    messages[29] = [msg_retune(0, 1, 1, 3, 0, 0xF0000000), msg_commit(31)]
    retuned = chain("A", beams, messages)

    assert retuned.refused == []
    assert retuned.settings[31][0].word == 0xF0000000 and retuned.settings[30][0].word == 0x02000000
    assert np.array_equal(steady.beam_outputs, retuned.beam_outputs)
    boundary = 80 * 31
    assert np.array_equal(steady.output[:boundary + 1], retuned.output[:boundary + 1])
    assert not np.array_equal(steady.output[boundary + 1], retuned.output[boundary + 1])
