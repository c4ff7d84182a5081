"""make release with stand-in steps, for the order of its steps, its slots and its record."""

import hashlib
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

from deal_cases import deal

TOOLS = Path(__file__).resolve().parent
ROOT = TOOLS.parents[1]
JOBS = 15

# Each step sleeps, notes its start and end, leaves the files that later steps read and prints a
# line of figures. Seed tables and the bitstream compare are the real targets.
STAND_IN = r'''
import os, subprocess, sys, time
from pathlib import Path
sys.path.insert(0, os.environ["FLOW_TOOLS"])
from test_seed_table import make_run

step = sys.argv[1]
build = Path(os.environ["BUILD"])
repeat = "seed%s-repeat" % os.environ["COMMITTED"]
def note(event):
    with open(os.environ["STAND_IN_LOG"], "a") as handle:
        handle.write(f"{time.time():.3f} {event} {step}\n")

note("start")
single = ("tb-long", "tb-phy-reset", "coverage", "mark-sweep", "shell-match-seeds")
kind = step if step in single else step.rsplit("-", 1)[0]
early = step in ("gate-smoke-A", "gate-smoke-B", "four-state-1", "four-state-2", "four-state-3")
late = kind in ("four-state", "coverage", "mark-sweep", "tb-long", "tb-phy-reset") and not early
time.sleep(0.6 if kind == "synth" else 3.0 if early else 1.0 if late else 1.5 if kind.startswith("pnr") else 0.1)
image = step[-1]
status = 1 if step in os.environ.get("FAIL_STEPS", "").split() else 0
if kind == "pnr-repeat":
    (build / image / repeat).mkdir(parents=True)
    (build / image / repeat / "image.bit").write_bytes(b"bitstream " + image.encode())
    print("| core_clk | 90.0 | 95.0 | +0.58 | PASS |")
elif kind.startswith("pnr-"):
    make_run(build / step.split("-")[1] / ("seed" + image))
elif kind == "bit" and image not in os.environ.get("NO_BITSTREAM", ""):
    (build / image / "image.bit").write_bytes(b"bitstream " + image.encode())
elif kind in ("seed-table", "bit-match"):
    status = status or subprocess.run(["make", step]).returncode
figures = {"synth": "       36808 cells", "shell-match-seeds": "shell_place: 15348 shell cells on the same sites",
           "floorplan-check": "check_floorplan: every core cell outside the shell regions",
           "route-check": "check_route_delays: 5 paths inside their window with 0.5 ns to spare",
           "tb-long": "check sample rate  PASS  88809 samples per antenna",
           "tb-phy-reset": "check PHY reset  PASS  2 pulses",
           "coverage": "coverage PASS  96.5 % of 3857 RTL lines, limit 90.0 %",
           "gate-smoke": "case a_smoke: PASS (10 checks passed, 0 failed)",
           "four-state": f"{step}: 0 of 3 cases with unknown outputs, a failed check or no result",
           "mark-sweep": "sweep a_mark_sweep: PASS (5 checks passed, 0 failed)"}
if kind in figures:
    print(figures[kind])
note("end")
sys.exit(status)
'''


def clean_env():
    return {key: value for key, value in os.environ.items() if not key.startswith(("MAKE", "MFLAGS", "GIT_"))}


def make_value(name):
    result = subprocess.run(["make", "-s", "-C", str(ROOT), "--eval", f"show:\n\t@echo $({name})", "show"],
                            capture_output=True, text=True, env=clean_env())
    assert result.returncode == 0, result.stderr
    return result.stdout.strip()


def release_steps():
    return make_value("RELEASE_STEPS").split()


COMMITTED = make_value("PNR_SEED")
SEEDS = make_value("RELEASE_SEEDS").split()


def git_tree(path):
    path.mkdir()
    env = clean_env() | {"GIT_AUTHOR_NAME": "flow test", "GIT_AUTHOR_EMAIL": "flow-test@localhost",
                         "GIT_COMMITTER_NAME": "flow test", "GIT_COMMITTER_EMAIL": "flow-test@localhost"}
    (path / "README.md").write_text("tree\n")
    for command in (["init", "-q"], ["add", "README.md"], ["commit", "-q", "-m", "tree"]):
        subprocess.run(["git", *command], cwd=path, env=env, check=True)
    return path


def release(tmp_path, **extra):
    tree = git_tree(tmp_path / "tree")
    stand_in = tmp_path / "stand_in.py"
    stand_in.write_text(STAND_IN)
    env = clean_env() | {"GIT_DIR": str(tree / ".git"), "GIT_WORK_TREE": str(tree), "FLOW_TOOLS": str(TOOLS),
                         "STAND_IN_LOG": str(tmp_path / "events.txt"), "COMMITTED": COMMITTED} | extra
    build = tmp_path / "build"
    result = subprocess.run(["make", "-C", str(ROOT), "release", f"BUILD={build}/flow",
                             f"RELEASE_DIR={build}/release", f"RELEASE_RUN={sys.executable} {stand_in}",
                             f"RELEASE_JOBS={JOBS}"], capture_output=True, text=True, env=env, timeout=120)
    events = {}
    for line in (tmp_path / "events.txt").read_text().splitlines():
        moment, event, step = line.split()
        events.setdefault(step, {})[event] = float(moment)
    tree_commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=tree, capture_output=True, text=True,
                                 env=clean_env()).stdout.strip()
    return result, events, build, tree_commit


@pytest.fixture(scope="module")
def passing(tmp_path_factory):
    return release(tmp_path_factory.mktemp("passing"))


def summary(folder, build, steps):
    return subprocess.run([sys.executable, str(TOOLS / "release_record.py"), "summary", "--dir", str(folder),
                           "--build", str(build), "--committed", COMMITTED, *steps], capture_output=True, text=True)


def test_every_step_passes(passing):
    result, events, build, commit = passing
    steps = release_steps()
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == f"{len(steps) + 1} passed, 0 failed"
    assert set(events) == set(steps)
    text = (build / "release" / "summary.md").read_text()
    assert f"Commit `{commit}`, tree clean, run with RELEASE_JOBS={JOBS}" in text
    assert "The build folder was empty at the start." in text
    for image in "AB":
        digest = hashlib.sha256(b"bitstream " + image.encode()).hexdigest()
        assert text.count(f"`{digest}`") == 2
        assert (f"Image {image}: the second place and route of seed {COMMITTED} gives the same bitstream."
                in text)
        assert f"Image {image}: committed seed {COMMITTED} passes" in text and "; PASS" in text
    assert "| tb-long | pass |" in text and "Yosys" in text and "nextpnr" in text


def test_runs_and_checks_wait_for_what_they_need(passing):
    _, events, _, _ = passing
    start = {step: times["start"] for step, times in events.items()}
    end = {step: times["end"] for step, times in events.items()}
    assert start["synth-B"] >= end["synth-A"]
    for image in "AB":
        runs = [f"pnr-{image}-{seed}" for seed in SEEDS]
        for step in runs + [f"pnr-repeat-{image}"]:
            assert start[step] >= end[f"synth-{image}"]
        for step in (f"seed-table-{image}", f"floorplan-check-{image}", f"route-check-{image}"):
            assert start[step] >= max(end[run] for run in runs)
        assert start[f"bit-{image}"] >= end[f"pnr-{image}-{COMMITTED}"]
        assert start[f"bit-match-{image}"] >= max(end[f"bit-{image}"], end[f"pnr-repeat-{image}"])
    assert start["shell-match-seeds"] >= max(end[step] for step in end if step.startswith("pnr-") and
                                             "repeat" not in step)
    for step in ("tb-long", "tb-phy-reset", "coverage", "mark-sweep", "four-state-4", "four-state-12"):
        assert start[step] >= end["synth-B"]


def test_simulations_start_early_and_runs_get_slots_at_once(passing):
    _, events, _, _ = passing
    for step in ("gate-smoke-A", "gate-smoke-B", "four-state-1", "four-state-2", "four-state-3"):
        assert events[step]["start"] < events["synth-A"]["end"]
    # Had a queued simulation taken a slot that a run needs, that run would start only after a
    # simulation ended
    first_end = min(events[step]["end"] for step in make_value("RELEASE_LATE").split())
    for step in [step for step in events if step.startswith("pnr-")]:
        assert events[step]["start"] < first_end, step
    moments = sorted([(times["start"], 1) for times in events.values()] +
                     [(times["end"], -1) for times in events.values()])
    running, most = 0, 0
    for _, change in moments:
        running += change
        most = max(most, running)
    assert most <= JOBS


def test_failed_steps_fail_the_release_and_the_rest_go_on(tmp_path):
    result, events, build, _ = release(tmp_path, FAIL_STEPS="tb-long synth-B")
    assert result.returncode != 0
    tally = result.stdout.splitlines()[-1]
    # synth-B, tb-long, the five B runs, bit-B, bit-match-B and seed-table-B fail, and so does the
    # record for want of the B bitstreams
    assert tally == f"{len(release_steps()) - 10} passed, 11 failed", result.stdout
    text = (build / "release" / "summary.md").read_text()
    assert "| tb-long | FAIL |" in text
    assert "| pnr-B-3 | FAIL, not run, failed before it: synth-B |" in text
    assert f"| bit-B | FAIL, not run, failed before it: pnr-B-{COMMITTED} |" in text
    assert "no bitstream" in text and "Image B cannot be compared" in text
    assert f"Image B: committed seed {COMMITTED} fails" in text
    assert "pnr-B-1" not in events and "coverage" in events and "pnr-A-4" in events
    assert "| pnr-A-1 | pass |" in text and "| coverage | pass |" in text


def copy_record(passing, tmp_path):
    _, _, build, _ = passing
    copy = tmp_path / "build"
    shutil.copytree(build, copy)
    return copy


def test_missing_bitstream_fails_the_record(passing, tmp_path):
    build = copy_record(passing, tmp_path)
    (build / "flow" / "B" / f"seed{COMMITTED}-repeat" / "image.bit").unlink()
    result = summary(build / "release", build / "flow", release_steps())
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1].endswith("passed, 1 failed")
    assert "no bitstream" in result.stdout and f"seed{COMMITTED}-repeat/image.bit" in result.stdout


def test_unparsed_table_line_fails_the_record(passing, tmp_path):
    build = copy_record(passing, tmp_path)
    log = build / "release" / "seed-table-A.log"
    log.write_text(log.read_text().replace("| 3 |", "seed 3 lost\n| 3 |"))
    result = summary(build / "release", build / "flow", release_steps())
    assert result.returncode == 1
    assert "unparsed line in the seed table of image A: 'seed 3 lost'" in result.stdout


def test_dirty_tree_missing_verdict_and_silent_step_fail(passing, tmp_path):
    build = copy_record(passing, tmp_path)
    folder = build / "release"
    start = json.loads((folder / "start.json").read_text())
    start["status"] = ["?? notes.txt"]
    (folder / "start.json").write_text(json.dumps(start))
    (folder / "mark-sweep.pass").unlink()
    (folder / "coverage.log").write_text("coverage ran\n")
    result = summary(folder, build / "flow", release_steps())
    assert result.returncode == 1
    assert "the tree was not clean at the start (1 changed or untracked files)" in result.stdout
    assert "failed: coverage mark-sweep record" in result.stdout
    text = (folder / "summary.md").read_text()
    assert "| mark-sweep | FAIL, no verdict |" in text
    assert "| coverage | FAIL, no figure lines in coverage.log |" in text


def test_four_state_parts_hold_every_case_once():
    cases = sorted(str(path.parent) for path in (ROOT / "tests" / "cases").glob("*/case.txt")
                   if path.parent.name != "a_m128")
    parts, totals = deal(cases, 12)
    assert sorted(case for part in parts for case in part) == cases
    assert all(parts) and max(totals) <= 1.3 * sum(totals) / 12


def test_case_without_frames_cannot_be_dealt(tmp_path):
    (tmp_path / "x").mkdir()
    (tmp_path / "x" / "case.txt").write_text("variant = A\n")
    result = subprocess.run([sys.executable, str(TOOLS / "deal_cases.py"), "--parts", "1", "--part", "1",
                             str(tmp_path / "x")], capture_output=True, text=True)
    assert result.returncode == 1 and "has no frames line" in result.stderr


def test_repeat_run_routes_the_committed_seed_in_its_own_folder():
    result = subprocess.run(["make", "-n", "-B", "-C", str(ROOT), "pnr-repeat-A", "PNR_THREADS=1"],
                            capture_output=True, text=True, env=clean_env())
    assert result.returncode == 0, result.stderr
    joined = result.stdout.replace("\\\n", " ")
    assert f"--threads 1 --seed {COMMITTED} " in joined
    assert f"--write build/flow/A/seed{COMMITTED}-repeat/routed.json" in joined
    assert f"--input build/flow/A/seed{COMMITTED}-repeat/routed.config" in joined
