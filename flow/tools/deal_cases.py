#!/usr/bin/env python3
"""Deal top-level cases into parts of about equal frame count and print the cases of one part."""

import argparse
import re
import sys
from pathlib import Path

FRAMES = re.compile(r"^\s*frames\s*=\s*(\d+)\s*$", re.M)


def frames(case):
    path = Path(case) / "case.txt"
    if not path.is_file():
        raise ValueError(f"{path} not found")
    match = FRAMES.search(path.read_text())
    if not match:
        raise ValueError(f"{path} has no frames line")
    return int(match.group(1))


def deal(cases, parts):
    """Longest case first, each into the part with the fewest frames so far."""
    if len(cases) < parts:
        raise ValueError(f"{len(cases)} cases cannot fill {parts} parts")
    sizes = sorted(((frames(case), case) for case in cases), key=lambda item: (-item[0], item[1]))
    dealt = [[] for _ in range(parts)]
    totals = [0] * parts
    for count, case in sizes:
        lightest = totals.index(min(totals))
        dealt[lightest].append(case)
        totals[lightest] += count
    return dealt, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--parts", type=int, required=True)
    parser.add_argument("--part", type=int, required=True, help="1 to --parts")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    if not 1 <= args.part <= args.parts:
        print(f"deal_cases: part {args.part} is not in 1 to {args.parts}", file=sys.stderr)
        return 2
    try:
        dealt, _ = deal(args.cases, args.parts)
    except ValueError as error:
        print(f"deal_cases: {error}", file=sys.stderr)
        return 1
    print("\n".join(dealt[args.part - 1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
