#!/usr/bin/env python3
"""Release record: the tree and tools it was made from, and the verdict and figures of every step."""

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

TOOLS = [["yosys", "-V"], ["nextpnr-ecp5", "-V"], ["ecppack", "--version"], ["verilator", "--version"],
         ["iverilog", "-V"], ["python3", "--version"]]

# Lines quoted from the log of each step. A step that ran and passed must show at least one.
FIGURES = [
    (r"synth-", r"^\s+\d+ +(cells|LUT4|CCU2C|TRELLIS_FF|DP16KD|MULT18X18D)$"),
    (r"pnr-repeat-", r"^\| (core_clk|shell\.\w+|rgmii_rxc|sup_clk) \||^Hold: "),
    (r"shell-match-seeds$", r"^shell_place: "),
    (r"floorplan-check-", r"^seed \d+|^check_floorplan: "),
    (r"route-check-", r"^seed \d+|^check_route_delays: "),
    (r"tb-long$", r"^case \S+: |^check sample rate|^check capture against pins"),
    (r"tb-phy-reset$", r"^case \S+: |^check PHY reset"),
    (r"coverage$", r"^coverage (PASS|FAIL) "),
    (r"gate-smoke-", r"^case \S+: |^check latency window"),
    (r"four-state-", r"^four-state-\d+: |^four-state \S+: FAIL"),
    (r"mark-sweep$", r"^sweep \S+: (PASS|FAIL)"),
]


def git(*command):
    result = subprocess.run(["git", *command], capture_output=True, text=True)
    return result.stdout if result.returncode == 0 else None


def start(args):
    folder = Path(args.dir)
    build = folder.parent
    entries = sorted(path.name for path in build.iterdir()) if build.is_dir() else []
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    commit = git("rev-parse", "HEAD")
    status = git("status", "--porcelain")
    record = {
        "time": time.time(),
        "jobs": args.jobs,
        "build": str(build),
        "build_entries": entries,
        "commit": commit.strip() if commit is not None else None,
        "status": status.splitlines() if status is not None else None,
    }
    (folder / "start.json").write_text(json.dumps(record, indent=1) + "\n")
    print(f"release: commit {record['commit']}, {args.jobs} jobs, record in {folder}")
    return 0


def clock(seconds):
    seconds = int(round(seconds))
    return f"{seconds // 3600}:{seconds // 60 % 60:02d}:{seconds % 60:02d}"


def read_step(folder, step):
    """(passed, wall seconds or None, note) of one step."""
    passed = (folder / f"{step}.pass").is_file()
    failed = (folder / f"{step}.fail").is_file()
    log = folder / f"{step}.log"
    first = log.read_text(errors="replace").splitlines()[:1] if log.is_file() else []
    note = first[0] if first and first[0].startswith("not run") else ""
    if passed == failed:
        return False, None, "no verdict" if not passed else "both pass and fail files"
    times = (folder / f"{step}.time")
    words = times.read_text().split() if times.is_file() else []
    if len(words) != 2 or not all(word.isdigit() for word in words):
        return False, None, "no start and end time"
    return passed, int(words[1]) - int(words[0]), note


def figures(folder, step):
    pattern = next((lines for prefix, lines in FIGURES if re.match(prefix, step)), None)
    if pattern is None:
        return None
    log = folder / f"{step}.log"
    if not log.is_file():
        return []
    return [line for line in log.read_text(errors="replace").splitlines() if re.search(pattern, line)]


def seed_table(folder, image):
    """Lines of the seed table of one image, from its step log, or a reason."""
    log = folder / f"seed-table-{image}.log"
    if not log.is_file():
        return None, f"no log seed-table-{image}.log"
    lines = log.read_text(errors="replace").splitlines()
    title = f"Image {image}, achieved MHz per clock"
    if title not in lines:
        return None, f"no seed table of image {image} in seed-table-{image}.log"
    table = []
    for line in lines[lines.index(title):]:
        table.append(line)
        if re.match(rf"^Image {image}: committed seed \d+ (passes|fails), other seeds passing: .*; (PASS|FAIL)$",
                    line):
            return table, None
        if line != title and line and not line.startswith("|"):
            return None, f"unparsed line in the seed table of image {image}: '{line}'"
    return None, f"seed table of image {image} has no verdict line"


def bitstream(path):
    if not path.is_file():
        return None
    data = path.read_bytes()
    return len(data), hashlib.sha256(data).hexdigest()


def tool_versions():
    lines, problems = [], []
    for command in TOOLS:
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            problems.append(f"{command[0]}: {error}")
            continue
        text = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
        if not text:
            problems.append(f"{command[0]} gave no version")
            continue
        lines.append(text[0])
    return lines, problems


def summary(args):
    folder = Path(args.dir)
    build = Path(args.build)
    problems = []
    out = ["# Release record", ""]

    # Commit and tree
    path = folder / "start.json"
    try:
        started = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        started = {}
        problems.append(f"no start record: {error}")
    commit = started.get("commit")
    status = started.get("status")
    if not isinstance(commit, str) or not re.fullmatch(r"[0-9a-f]{40}", commit):
        problems.append("no commit in the start record (git rev-parse HEAD failed)")
        commit = "unknown"
    if status is None:
        problems.append("no tree status in the start record (git status --porcelain failed)")
        tree = "tree status unknown"
    elif status:
        problems.append(f"the tree was not clean at the start ({len(status)} changed or untracked files)")
        tree = "tree not clean"
    else:
        tree = "tree clean"
    entries = started.get("build_entries")
    if entries is None:
        empty = "The state of the build folder at the start is unknown."
    elif entries:
        empty = f"The build folder held {', '.join(entries)} at the start."
    else:
        empty = "The build folder was empty at the start."
    wall = clock(time.time() - started["time"]) if "time" in started else "unknown"
    out += [f"Commit `{commit}`, {tree}, run with RELEASE_JOBS={started.get('jobs', 'unknown')} "
            f"in {wall}. {empty}", ""]

    # Steps
    rows, failures, passed = [], [], 0
    for step in args.steps:
        ok, seconds, note = read_step(folder, step)
        found = figures(folder, step)
        if ok and found == []:
            ok, note = False, f"no figure lines in {step}.log"
        if ok:
            passed += 1
        else:
            failures.append(step)
        result = ("pass" if ok else "FAIL") + (f", {note}" if note else "")
        rows.append(f"| {step} | {result} | {clock(seconds) if seconds is not None else '-'} |")

    # Seed tables
    tables = []
    for image in ("A", "B"):
        table, reason = seed_table(folder, image)
        if table is None:
            problems.append(reason)
        else:
            tables += table + [""]

    # Bitstreams and the second run of the committed seed
    bits = ["| Image | Run | Bytes | SHA-256 |", "|---|---|---:|---|"]
    repeats = []
    for image in ("A", "B"):
        first = bitstream(build / image / "image.bit")
        second = bitstream(build / image / f"seed{args.committed}-repeat" / "image.bit")
        for label, name, found in (("seed %d" % args.committed, "image.bit", first),
                                   ("seed %d again" % args.committed, f"seed{args.committed}-repeat/image.bit",
                                    second)):
            if found is None:
                problems.append(f"no bitstream {build / image / name}")
                bits.append(f"| {image} | {label} | - | missing |")
            else:
                bits.append(f"| {image} | {label} | {found[0]} | `{found[1]}` |")
        if first is None or second is None:
            repeats.append(f"Image {image} cannot be compared, because a bitstream is missing.")
        elif first[1] == second[1]:
            repeats.append(f"Image {image}: the second place and route of seed {args.committed} "
                           "gives the same bitstream.")
        else:
            repeats.append(f"Image {image}: the second place and route of seed {args.committed} "
                           "gives a different bitstream.")

    versions, tool_problems = tool_versions()
    problems += tool_problems

    if problems:
        failures.append("record")
    else:
        passed += 1
    tally = f"{passed} passed, {len(failures)} failed"

    out += ["## Result", "", tally + (" (" + ", ".join(failures) + ")" if failures else "") + ". Logs are in "
            f"`{folder}`, one per step.", ""]
    if problems:
        out += ["The record itself fails:", ""] + [f"- {problem}" for problem in problems] + [""]
    out += ["## Steps", "", "| Step | Result | Wall time |", "|---|---|---:|"] + rows + [""]
    out += ["## Place and route", ""] + tables
    out += ["## Bitstreams", ""] + bits + [""] + repeats + [""]
    out += ["## Figures", ""]
    for step in args.steps:
        found = figures(folder, step)
        if found:
            out += [f"### {step}", "", "```"] + found + ["```", ""]
    out += ["## Tools", "", "```"] + versions + ["```", ""]
    (folder / "summary.md").write_text("\n".join(out))

    for problem in problems:
        print(f"release record: {problem}")
    if failures:
        print(f"failed: {' '.join(failures)} (logs in {folder})")
    print(f"summary in {folder / 'summary.md'}")
    print(tally)
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    begin = commands.add_parser("start", help="record the commit, the tree and the build folder")
    begin.add_argument("--dir", required=True, help="release folder, emptied first")
    begin.add_argument("--jobs", type=int, required=True)
    end = commands.add_parser("summary", help="write summary.md and print the tally")
    end.add_argument("--dir", required=True)
    end.add_argument("--build", required=True, help="flow build folder with A/ and B/")
    end.add_argument("--committed", type=int, required=True, help="the committed seed")
    end.add_argument("steps", nargs="+")
    args = parser.parse_args()
    return start(args) if args.command == "start" else summary(args)


if __name__ == "__main__":
    sys.exit(main())
