#!/usr/bin/env python3
"""Plant each fault of table.csv in a copy of the tree and check that its check fails."""

import argparse
import csv
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).parent / "table.csv"


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True,
                             capture_output=True).stdout.decode()
    return [name for name in listing.split("\0") if name]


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
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    with TABLE.open() as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit("mutants: table.csv has no rows")

    caught = failed = 0
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        if row["status"].startswith("equivalent"):
            print(f"mutant {row['id']}: listed as {row['status']}, not run")
            continue
        tree = Path(args.build) / f"m{row['id']}"
        make_tree(tree)
        try:
            plant(tree, row)
        except LookupError as error:
            print(f"mutant {row['id']}: FAIL, {error}")
            failed += 1
            continue
        log = tree.parent / f"m{row['id']}.log"
        environment = dict(os.environ, BUILD_DIR=str(tree / "build" / "unit"))
        with log.open("w") as output:
            try:
                result = subprocess.run(row["check"], shell=True, cwd=tree, env=environment,
                                        stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
                status = result.returncode
            except subprocess.TimeoutExpired:
                status = None
        where = f"{row['file']}:{row['line']} {row['operator']}"
        if status is None:
            print(f"mutant {row['id']}: FAIL, check timed out ({where})")
            failed += 1
        elif status != 0:
            print(f"mutant {row['id']}: caught by '{row['check']}' ({where})")
            caught += 1
        else:
            print(f"mutant {row['id']}: FAIL, survived '{row['check']}' ({where}), log {log}")
            failed += 1
    print(f"{caught} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
