import numpy as np
import pytest

from dbf.link import msg_commit, msg_retune, msg_weight
from dbf.scenario import Beam, bank_for, build_scenario, config_messages, place_messages, steering_weights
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


# Queue head times
@pytest.mark.parametrize("M, L, refused", [(15, 2, 0), (23, 3, 1)])
def test_next_frame_commit_behind_a_switch_at_the_late_edge(M, L, refused):
    # The head is free in cycle 1 of slot 125 of the first switch's frame and checks the second commit one cycle
    # later, at slot 45 of the next frame, which is late for D = 68 (offset 46) and in time for D = 67
    beams = [Beam(L, M)]
    result = chain("A", beams, {27: setup(beams) + [msg_commit(28)], 28: [msg_commit(29)]})
    assert len(result.refused) == refused
    if refused:
        assert result.refused[0][2] == ["late"]


def full_set_between_commits(variant, ratios):
    """First commit for frame 32 in message 1 of block 0 of frame 30, a full set behind it and a second commit for
    frame 34 in block 5 of frame 33."""
    first, frames = 32, 36
    beams = [Beam(L, M, word=0x01000000 * (b + 1)) for b, (L, M) in enumerate(ratios)]
    weights = steering_weights([10.0 * b for b in range(len(beams))])
    messages, _ = place_messages(config_messages(beams, weights), first - 3, first)
    messages[first - 3].pop()
    messages[first - 2] = [msg_commit(first)]
    changed = [Beam(b.L, b.M, word=b.word + 0x00100000) for b in beams]
    between = config_messages(changed, steering_weights([10.0 * b + 5 for b in range(len(beams))]))
    for frame in range(first - 2, first + 2):
        room = 15 - len(messages.get(frame, [])) if frame < first + 1 else 10
        messages.setdefault(frame, []).extend(between[:room])
        between = between[room:]
    assert not between
    # Idle messages up to block 5
    messages[first + 1] += [0] * (10 - len(messages[first + 1])) + [msg_commit(first + 2)]
    banks = {(b, 0): bank_for(variant, beam.M) for b, beam in enumerate(beams)}
    scenario = build_scenario(variant, frames, beams, first, messages, banks, trusted_block=26 * 8)
    return run(scenario), changed


@pytest.mark.parametrize("variant, ratios", [("A", [(1, 10)] + [(1, 3)] * 5), ("B", [(16, 125)] + [(1, 2)] * 3)])
def test_commit_two_frames_after_a_switch_with_a_full_set_between(variant, ratios):
    result, changed = full_set_between_commits(variant, ratios)
    assert result.refused == []
    assert [s.word for s in result.settings[33]] != [b.word for b in changed]
    assert [s.word for s in result.settings[34]] == [b.word for b in changed]


def test_next_frame_commit_behind_a_retune_and_five_writes():
    # The retune, the writes and the commit wait for the first switch, then take six cycles at the head, and the
    # commit is checked 12 cycles after the retune, at slot 49 of the frame it names, before the late point at 55
    beams = [Beam(2, 13), Beam(1, 3), Beam(1, 4)]
    later = [msg_retune(0, 1, 2, 13, 0, 0x02000000)] + [msg_weight(0, a, 500 + a, 0) for a in range(5)]
    messages, _ = place_messages(setup(beams), 27, 28)
    messages[28] = later + [msg_commit(29)]
    result = chain("A", beams, messages)
    assert result.refused == []
    assert result.settings[29][0].word == 0x02000000
    assert result.weights[29, 4, 0].tolist() == [504, 0]
