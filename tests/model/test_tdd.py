import dataclasses

import numpy as np
import pytest

from dbf.scenario import Beam, bank_for, build_scenario, config_messages, place_messages, steering_weights
from dbf.tdd import (Commit, Schedule, Tdd, blank, commit_frame_ahead, frame_word, judge_commit, switch_points,
                     timeline)
from dbf.top import run

EXAMPLE = Schedule(period=40, on=5, off=25, enable=1)


def window(sends, first, count=80):
    return [t for t in range(count) if sends[first + t]]


# Transmit window
def test_example_schedule_has_two_windows_per_frame():
    # PERIOD 40, ON 5, OFF 25 committed for frame 0x0100: signal times 5 to 24 and 45 to 64 are sent
    sends, position = timeline(0x0102 * 80, Tdd([Commit(0x0100, EXAMPLE)]))
    for frame in (0x0100, 0x0101):
        assert window(sends, frame * 80) == list(range(5, 25)) + list(range(45, 65))
    assert sends[:0x0100 * 80].all()
    assert position[0x0100 * 80] == 0 and position[0x0100 * 80 + 79] == 39
    points = [(t - 0x0100 * 80, on) for t, on in switch_points(Tdd([Commit(0x0100, EXAMPLE)]), 0x0101 * 80)]
    assert points == [(0, False), (5, True), (25, False), (45, True), (65, False)]


@pytest.mark.parametrize("on, off, sent", [
    (5, 25, lambda p: 5 <= p < 25),
    (30, 10, lambda p: p >= 30 or p < 10),
    (17, 17, lambda p: False),
    (0, 39, lambda p: p < 39),
    (39, 0, lambda p: p == 39),
])
def test_window_rule(on, off, sent):
    schedule = Schedule(40, on, off, 1)
    assert [bool(schedule.sends(p)) for p in range(40)] == [sent(p) for p in range(40)]


def test_disabled_schedule_sends_everything():
    for schedule in (Schedule(40, 17, 17, 0), Schedule(0, 50, 3, 0)):
        assert schedule.sends(np.arange(100)).all()


def test_five_millisecond_frame_opened_one_microsecond_early():
    # 5 ms period with 3.5 ms downlink, then ON moved 30 samples back so that the window wraps
    plain = Schedule(150000, 0, 105000, 1)
    early = Schedule(150000, 149970, 105000, 1)
    assert plain.sends(0) and plain.sends(104999) and not plain.sends(105000) and not plain.sends(149999)
    assert early.sends(149970) and early.sends(0) and not early.sends(149969) and not early.sends(105000)
    assert int(early.sends(np.arange(150000)).sum()) == 105030


def test_radio_frame_moved_to_signal_time_20():
    moved = Schedule(150000, 20, 105020, 1)
    sends, _ = timeline(3 * 80, Tdd([Commit(1, moved)]))
    assert window(sends, 80, 80) == list(range(20, 80))


def test_position_runs_through_the_frame_number_wrap():
    # p = (80 n + t) mod PERIOD with n counted in frames, not in 16-bit frame numbers
    schedule = Schedule(300000, 0, 1000, 1)
    anchor = 65530
    _, position = timeline((65536 + 4) * 80, Tdd([Commit(anchor, schedule)]))
    for frame in (65535, 65536, 65537):
        assert position[frame * 80 + 7] == ((frame - anchor) * 80 + 7) % 300000


def test_samples_before_the_anchor_keep_the_old_schedule():
    second = Schedule(40, 30, 10, 1)
    tdd = Tdd([Commit(2, EXAMPLE), Commit(4, second)])
    sends, position = timeline(6 * 80, tdd)
    assert position[4 * 80 - 1] == (2 * 80 - 1) % 40
    assert window(sends, 3 * 80) == list(range(5, 25)) + list(range(45, 65))
    assert position[4 * 80] == 0
    assert window(sends, 4 * 80) == [t for t in range(80) if t % 40 >= 30 or t % 40 < 10]


def test_recommit_of_the_active_schedule_restarts_the_position():
    odd = Schedule(33, 3, 13, 1)
    sends, position = timeline(5 * 80, Tdd([Commit(1, odd), Commit(3, odd)]))
    assert position[3 * 80 - 1] == (2 * 80 - 1) % 33
    assert position[3 * 80] == 0
    assert not sends[3 * 80 + 2] and sends[3 * 80 + 3]


def test_disable_at_a_frame_sends_the_anchor_sample():
    off = Schedule(40, 5, 25, 0)
    sends, _ = timeline(4 * 80, Tdd([Commit(1, EXAMPLE), Commit(2, off)]))
    assert not sends[2 * 80 - 1]
    assert sends[2 * 80:].all()


# Commit rule
def test_commit_must_name_a_frame_ahead():
    assert judge_commit(0x0100, 0x00F0, 12, EXAMPLE) == []
    assert judge_commit(0x00F0, 0x00F0, 12, EXAMPLE) == ["not ahead"]
    assert judge_commit(0x00EF, 0x00F0, 12, EXAMPLE) == ["not ahead"]
    assert judge_commit((0x00F0 + 32767) % 65536, 0x00F0, 12, EXAMPLE) == []
    assert judge_commit((0x00F0 + 32768) % 65536, 0x00F0, 12, EXAMPLE) == ["not ahead"]
    assert judge_commit(0x0005, 0xFFFE, 40, EXAMPLE) == []


def test_next_frame_is_too_late_in_the_last_sample_period():
    assert judge_commit(0x0101, 0x0100, 78, EXAMPLE) == []
    assert judge_commit(0x0101, 0x0100, 79, EXAMPLE) == ["not ahead"]
    assert judge_commit(0x0102, 0x0100, 79, EXAMPLE) == []
    assert judge_commit(0x0000, 0xFFFF, 79, EXAMPLE) == ["not ahead"]


def test_commit_refused_while_pending_or_without_timing():
    assert judge_commit(0x0100, 0x00F0, 0, EXAMPLE, pending=True) == ["pending"]
    assert judge_commit(0x0100, 0x00F0, 0, EXAMPLE, timing_known=False) == ["timing unknown"]


@pytest.mark.parametrize("schedule, refused", [
    (Schedule(0, 0, 0, 1), True),
    (Schedule(40, 40, 5, 1), True),
    (Schedule(40, 5, 40, 1), True),
    (Schedule(40, 39, 39, 1), False),
    (Schedule(1, 0, 0, 1), False),
    (Schedule((1 << 20) - 1, (1 << 20) - 2, 0, 1), False),
    (Schedule(0, 50, 60, 0), False),
])
def test_schedule_values_checked_only_when_enabled(schedule, refused):
    assert bool(judge_commit(0x0100, 0x00F0, 0, schedule)) == refused


def test_frame_register_and_commit_frame():
    assert frame_word(0x00F0, 12) == 0x000C00F0
    assert commit_frame_ahead(0xFFF0, 3, 100) == 0x0054


# Losses and resets
def test_lost_schedule_blanks_until_the_next_anchor():
    tdd = Tdd([Commit(1, EXAMPLE), Commit(6, EXAMPLE)], losses=[3 * 80 + 10])
    sends, position = timeline(8 * 80, tdd)
    assert window(sends, 2 * 80) == list(range(5, 25)) + list(range(45, 65))
    assert not sends[3 * 80 + 10:6 * 80].any()
    assert (position[3 * 80 + 10:6 * 80] == -1).all()
    assert window(sends, 6 * 80) == list(range(5, 25)) + list(range(45, 65))


def test_loss_of_a_disabled_schedule_changes_nothing():
    sends, _ = timeline(4 * 80, Tdd([Commit(1, Schedule(40, 5, 25, 0))], losses=[100]))
    assert sends.all()


def test_management_reset_turns_blanking_off():
    sends, _ = timeline(4 * 80, Tdd([Commit(1, EXAMPLE)], resets=[2 * 80 + 30]))
    assert not sends[2 * 80 + 29]
    assert sends[2 * 80 + 30:].all()


def test_unconfirmed_timing_blanks_only_an_enabled_schedule():
    sends, position = timeline(5 * 80, Tdd([Commit(2, EXAMPLE)], unconfirmed=[(100, 200)]))
    assert sends[100:160].all()
    assert not sends[160:200].any()
    assert position[200] == 0 and not sends[200] and sends[205]


# Blanking in the antenna stage
def test_blanking_zeroes_all_antennas_on_one_sample():
    total = 3 * 80
    output = np.arange(total * 16, dtype=np.int64).reshape(total, 8, 2) + 1
    output[:, 3] = 0
    flags = np.full(total, "E")
    blanked, new_flags = blank(output, flags, Tdd([Commit(1, EXAMPLE)]))
    for t in range(80, 160):
        sent = 5 <= (t - 80) % 40 < 25
        assert (blanked[t] == output[t]).all() == sent or not output[t].any()
        assert bool(blanked[t].any()) == sent
        assert new_flags[t] == ("E" if sent else "Z")
    assert (blanked[:80] == output[:80]).all()


@pytest.fixture(scope="module")
def blanked_run():
    # A beam at 1/3 with a CRC error in block 3 of frame 31, antenna 5 disabled
    beams = [Beam(1, 3, word=123456789, tones=[(0.1, 0.95, 0.0)])]
    weights = steering_weights([10.0], scale=0.9)
    messages, _ = place_messages(config_messages(beams, weights), 26, 28)
    enables = [1, 1, 1, 1, 1, 0, 1, 1]
    options = dict(trusted_block=26 * 8, link_errors=[((31 * 8 + 3) * 40 + 20, 0x10000)], antenna_enable=enables)
    scenario = build_scenario("A", 35, beams, 28, messages, {(0, 0): bank_for("A", 3)}, **options)
    plain = run(scenario)
    tdd = Tdd([Commit(29, Schedule(40, 5, 25, 1)), Commit(32, Schedule(150, 140, 20, 1))])
    blanked = run(dataclasses.replace(scenario, tdd=tdd))
    return plain, blanked, tdd


def test_blanking_combines_with_mute_and_enable(blanked_run):
    plain, blanked, tdd = blanked_run
    sends, _ = timeline(len(plain.output), tdd)
    assert (blanked.output[sends] == plain.output[sends]).all()
    assert not blanked.output[~sends].any()
    assert (blanked.flags[~sends] == "Z").all()
    assert not blanked.output[:, 5].any()

    # The mute falls inside frames 29 to 31, and its zeros stay where the schedule sends
    muted = (plain.flags == "Z") & sends
    assert muted[29 * 80:32 * 80].any()
    assert not blanked.output[muted].any()


def test_switch_points_exact_in_a_run(blanked_run):
    plain, blanked, _ = blanked_run
    peak = np.abs(blanked.output).reshape(len(blanked.output), -1).max(axis=1)
    exact = plain.flags[32 * 80:34 * 80] == "E"
    assert exact.all()
    for t in range(32 * 80, 34 * 80):
        position = (t - 32 * 80) % 150
        assert (peak[t] > 0) == (position >= 140 or position < 20) or plain.output[t].max() == 0
