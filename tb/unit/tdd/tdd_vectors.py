"""Event plan of the TDD unit testbench and the model's verdict on every output sample."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from dbf.interp import FRAME_SAMPLES  # noqa: E402
from dbf.tdd import Commit, Schedule, Tdd, timeline  # noqa: E402

# The core hands over signal time 0 of frame F in output slot 128 after F is registered
HANDOVER = 128
FRAMES = 97
FIRST_CHECKED = 7

COMMIT, MUTE, CORE_RESET, REFERENCE_LOSS, REFUSALS, MANAGEMENT_RESET = range(1, 7)

# Link frame and block at which the host acts, the action and its arguments
PLAN = [
    (9, 2, COMMIT, (11, Schedule(40, 5, 25, 1))),
    (13, 2, COMMIT, (15, Schedule(150, 140, 20, 1))),
    (17, 2, COMMIT, (19, Schedule(7, 3, 3, 1))),
    (21, 2, COMMIT, (23, Schedule(40, 5, 25, 0))),
    (25, 2, REFUSALS, ()),
    (49, 2, COMMIT, (51, Schedule(33, 3, 13, 1))),
    (54, 3, MUTE, ()),
    (60, 1, CORE_RESET, (100,)),
    (66, 2, COMMIT, (70, Schedule(150, 140, 20, 1))),
    (71, 0, CORE_RESET, (90,)),
    (76, 4, REFERENCE_LOSS, (6000, 7)),
    (84, 2, COMMIT, (86, Schedule(40, 5, 25, 1))),
    (91, 2, MANAGEMENT_RESET, ()),
]

# Output samples after a disturbance in which a sample that the schedule sends may still be zero
SETTLE = {MUTE: 3 * FRAME_SAMPLES, CORE_RESET: 8 * FRAME_SAMPLES, REFERENCE_LOSS: 10 * FRAME_SAMPLES,
          MANAGEMENT_RESET: FRAMES * FRAME_SAMPLES}


def handed_over(frame, block):
    """Signal time of the sample that the core hands over when block `block` of link frame `frame` starts."""
    return frame * FRAME_SAMPLES + 10 * block - HANDOVER


def verdicts():
    total = FRAMES * FRAME_SAMPLES
    tdd = Tdd()
    for frame, block, action, arguments in PLAN:
        if action == COMMIT:
            tdd.commits.append(Commit(arguments[0], arguments[1]))
        elif action == REFERENCE_LOSS:
            tdd.losses.append(handed_over(frame, block) + 3)
        elif action == MANAGEMENT_RESET:
            tdd.resets.append(handed_over(frame, block))
    sends, _ = timeline(total, tdd)

    marks = ["S" if send else "B" for send in sends]
    for frame, block, action, _ in PLAN:
        if action in SETTLE:
            start = handed_over(frame, block) - 2
            for t in range(max(start, 0), min(start + SETTLE[action], total)):
                marks[t] = "s" if marks[t] == "S" else marks[t]
    for t in range(FIRST_CHECKED * FRAME_SAMPLES):
        marks[t] = "-"
    return marks


def plan_lines():
    lines = []
    for frame, block, action, arguments in PLAN:
        values = [0] * 5
        if action == COMMIT:
            schedule = arguments[1]
            values = [arguments[0], schedule.period, schedule.on, schedule.off, schedule.enable]
        elif arguments:
            values[:len(arguments)] = arguments
        lines.append(" ".join(str(v) for v in [frame, block, action] + values))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for plan.txt and verdicts.txt")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "plan.txt"), "w") as handle:
        handle.write("\n".join(plan_lines()) + "\n")
    with open(os.path.join(args.out, "verdicts.txt"), "w") as handle:
        handle.write("\n".join(verdicts()) + "\n")


if __name__ == "__main__":
    main()
