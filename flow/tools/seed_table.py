#!/usr/bin/env python3
"""One table of the place-and-route runs of an image on several seeds, and the sign-off rule.

Each run directory is read from its nextpnr log and --report JSON. A run passes when every
clock meets its target, nextpnr reports no hold violation and no error, and its inputs are
those of the last run (the verdict file written by make pnr names the stamp of its inputs).
The image passes when the committed seed passes and at least one other seed does. A run
directory without a log, report or verdict counts as a failed run, and so does a run that make
pnr stopped at its time limit, whose verdict names the limit after the stamp.
"""

import argparse
import hashlib
import sys
from pathlib import Path

from pnr_report import ERROR_LINE, FMAX_LINE, HOLD_LINE, clock_name

CLOCKS = ["core_clk", "shell.link_clk", "shell.dac_clk", "shell.mgmt_clk", "rgmii_rxc", "sup_clk"]


def read_run(directory):
    """(figures by clock, hold count, errors, verdict) of one run directory, or a reason."""
    directory = Path(directory)
    log = directory / "pnr.log"
    verdict = directory / "verdict"
    stamp = directory / "routed.sha"
    if not log.is_file():
        return None, "no nextpnr log"
    if not verdict.is_file() or not stamp.is_file():
        return None, "no verdict"
    words = verdict.read_text().split()
    if len(words) < 2 or words[0] not in ("pass", "fail"):
        return None, f"unparsed verdict '{verdict.read_text().strip()}'"
    if words[1] != stamp_hash(stamp):
        return None, "verdict of other inputs"
    if words[0] == "fail" and len(words) > 2:
        return None, " ".join(words[2:])
    text = log.read_text()
    figures = {}
    for match in FMAX_LINE.finditer(text):
        figures[clock_name(match.group(1))] = (float(match.group(2)), float(match.group(4)), match.group(3))
    holds = len(HOLD_LINE.findall(text))
    errors = ERROR_LINE.findall(text)
    return (figures, holds, errors, words[0]), None


def stamp_hash(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


def judge(entry):
    figures, holds, errors, verdict = entry
    missing = [clock for clock in CLOCKS if clock not in figures]
    failing = [clock for clock, (_, _, status) in figures.items() if status != "PASS"]
    reasons = []
    if missing:
        reasons.append("no figure for " + ", ".join(missing))
    if failing:
        reasons.append("misses " + ", ".join(failing))
    if holds:
        reasons.append(f"{holds} hold violations")
    if errors and not failing:
        reasons.append(errors[0])
    if verdict != "pass" and not reasons:
        reasons.append("make pnr failed")
    return reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--image", required=True)
    parser.add_argument("--committed", type=int, required=True, help="the committed seed")
    parser.add_argument("runs", nargs="+", help="seed=directory")
    args = parser.parse_args()

    header = "| Seed | " + " | ".join(CLOCKS) + " | Hold | Result |"
    lines = [f"Image {args.image}, achieved MHz per clock", "", header,
             "|---:|" + "---:|" * len(CLOCKS) + "---|---|"]
    passed = set()
    seeds = []
    for item in args.runs:
        seed_text, _, directory = item.partition("=")
        if not seed_text.isdigit() or not directory:
            print(f"seed_table: '{item}' is not seed=directory", file=sys.stderr)
            return 2
        seed = int(seed_text)
        seeds.append(seed)
        entry, reason = read_run(directory)
        if entry is None:
            lines.append(f"| {seed} | " + " | ".join("-" for _ in CLOCKS) + f" | - | FAIL: {reason} |")
            continue
        figures = entry[0]
        reasons = judge(entry)
        cells = [f"{figures[clock][0]:.1f}" if clock in figures else "-" for clock in CLOCKS]
        result = "PASS" if not reasons else "FAIL: " + "; ".join(reasons)
        if not reasons:
            passed.add(seed)
        lines.append(f"| {seed} | " + " | ".join(cells) + f" | {entry[1]} | {result} |")
    if args.committed not in seeds:
        print(f"seed_table: the committed seed {args.committed} is not among the runs", file=sys.stderr)
        return 1
    others = sorted(passed - {args.committed})
    ok = args.committed in passed and bool(others)
    lines += ["", f"Image {args.image}: committed seed {args.committed} "
              f"{'passes' if args.committed in passed else 'fails'}, other seeds passing: "
              f"{', '.join(map(str, others)) or 'none'}; {'PASS' if ok else 'FAIL'}"]
    print("\n".join(lines))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
