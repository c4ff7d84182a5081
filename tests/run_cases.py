#!/usr/bin/env python3
"""Run the top-level testbench on the short cases and hold the results against the known failures."""

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KNOWN = ROOT / "tests" / "cases" / "known_failures.txt"


def read_known():
    known = {}
    if not KNOWN.exists():
        sys.exit(f"run_cases: {KNOWN} not found")
    for number, line in enumerate(KNOWN.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, _, reason = line.partition(" ")
        if not reason.strip():
            sys.exit(f"run_cases: {KNOWN.name}:{number} gives no reason for {name}")
        known[name] = reason.strip()
    return known


def variant_of(case):
    text = (case / "case.txt").read_text()
    match = re.search(r"^\s*variant\s*=\s*([AB])", text, re.M)
    if not match:
        sys.exit(f"run_cases: no variant in {case}/case.txt")
    return match.group(1)


def run_group(variant, cases, build):
    command = ["tb/run_tb.sh", *[str(case) for case in cases]]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                            env={**__import__("os").environ, "TB_BUILD": str(build / variant)})
    return result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="+", type=Path)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "tb_short")
    args = parser.parse_args()

    known = read_known()
    cases = [case.resolve() for case in args.cases]
    for case in cases:
        if not (case / "case.txt").exists():
            sys.exit(f"run_cases: {case} has no case.txt")
    groups = {}
    for case in cases:
        groups.setdefault(variant_of(case), []).append(case)

    with ThreadPoolExecutor(max_workers=len(groups)) as pool:
        outputs = dict(zip(groups, pool.map(lambda item: run_group(item[0], item[1], args.build),
                                            groups.items())))

    results = {}
    for variant, output in outputs.items():
        print(output.rstrip())
        for match in re.finditer(r"^case (\S+): (PASS|FAIL)", output, re.M):
            results[match.group(1)] = match.group(2)

    passed = failed = missed = 0
    for case in cases:
        name = case.name
        outcome = results.get(name)
        if outcome is None:
            print(f"case {name}: no result, counted as failed")
            failed += 1
        elif outcome == "PASS" and name in known:
            print(f"case {name}: passes but is listed as a known failure; update {KNOWN.name}")
            failed += 1
        elif outcome == "PASS":
            passed += 1
        elif name in known:
            print(f"case {name}: known failure ({known[name]})")
            missed += 1
        else:
            print(f"case {name}: new failure")
            failed += 1
    print(f"{missed} known failures listed in tests/cases/{KNOWN.name}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
