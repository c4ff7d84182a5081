#!/usr/bin/env python3
"""Plant each fault of table.csv in a copy of the tree and check that its check fails."""

import argparse
import csv
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).parent / "table.csv"


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True)
    if listing.returncode == 0:
        return [name for name in listing.stdout.decode().split("\0") if name]
    # An exported tree without git: every file outside build/
    names = []
    for folder, subfolders, files in os.walk(ROOT):
        if Path(folder) == ROOT:
            subfolders[:] = [name for name in subfolders if name not in ("build", ".git")]
        names += [str((Path(folder) / name).relative_to(ROOT)) for name in files]
    return names


def make_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    for name in tracked_files():
        source = ROOT / name
        if not source.exists():
            continue
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)


def plant(tree, row):
    path = tree / row["file"]
    lines = path.read_text().split("\n")
    matches = [index for index, text in enumerate(lines) if text == row["original"]]
    if not matches:
        raise LookupError(f"line gone from {row['file']}: {row['original'].strip()}")
    hint = int(row["line"]) - 1
    index = min(matches, key=lambda candidate: abs(candidate - hint))
    lines[index] = row["mutated"]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "mutants"))
    parser.add_argument("--only", action="append", help="run only these ids")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    with TABLE.open() as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit("mutants: table.csv has no rows")

    def attempt(row):
        where = f"{row['file']}:{row['line']} {row['operator']}"
        if row["status"].startswith("equivalent"):
            return None, f"mutant {row['id']}: listed as {row['status']}, not run"
        tree = Path(args.build) / f"m{row['id']}"
        make_tree(tree)
        try:
            plant(tree, row)
        except LookupError as error:
            return False, f"mutant {row['id']}: FAIL, {error}"
        log = tree.parent / f"m{row['id']}.log"
        environment = dict(os.environ, BUILD_DIR=str(tree / "build" / "unit"))
        with log.open("w") as output:
            try:
                status = subprocess.run(row["check"], shell=True, cwd=tree, env=environment,
                                        stdout=output, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                return False, f"mutant {row['id']}: FAIL, check timed out ({where})"
        if status != 0:
            return True, f"mutant {row['id']}: caught by '{row['check']}' ({where})"
        return False, f"mutant {row['id']}: FAIL, survived '{row['check']}' ({where}), log {log}"

    # Each check must pass on the unchanged tree, or a fault that breaks the build would count as
    # caught
    def baseline(check):
        tree = Path(args.build) / f"clean{checks.index(check)}"
        make_tree(tree)
        log = tree.parent / f"clean{checks.index(check)}.log"
        environment = dict(os.environ, BUILD_DIR=str(tree / "build" / "unit"))
        with log.open("w") as output:
            try:
                status = subprocess.run(check, shell=True, cwd=tree, env=environment,
                                        stdout=output, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                return False, f"check '{check}': FAIL, timed out on the unchanged tree"
        if status != 0:
            return False, f"check '{check}': FAIL on the unchanged tree, log {log}"
        return None, f"check '{check}': passes on the unchanged tree"

    chosen = [row for row in rows if not args.only or row["id"] in args.only]
    checks = sorted({row["check"] for row in chosen if not row["status"].startswith("equivalent")})
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        clean = list(pool.map(baseline, checks))
        outcomes = list(pool.map(attempt, chosen))
    broken = {check for check, (verdict, _) in zip(checks, clean) if verdict is False}
    outcomes = clean + [
        (False, f"mutant {row['id']}: FAIL, its check fails without the fault")
        if verdict is True and row["check"] in broken else (verdict, message)
        for row, (verdict, message) in zip(chosen, outcomes)]
    caught = failed = 0
    for verdict, message in outcomes:
        print(message)
        if verdict is True:
            caught += 1
        elif verdict is False:
            failed += 1
    print(f"{caught} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
