#!/usr/bin/env python3
"""Draw planted faults: a random line of each target file and one operator that applies to it.

New rows are appended to table.csv; existing rows are never changed by this script.
"""

import argparse
import csv
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from operators import KINDS  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).parent / "table.csv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "status"]

# target file, kind of operators, check that must catch the fault
TARGETS = [
    ("rtl/core/dbf_nco_mixer.sv", "rtl", "tb/unit/nco/run.sh"),
    ("rtl/core/dbf_interp.sv", "rtl", "tb/unit/interp/run.sh"),
    ("rtl/shell/dbf_deframer.sv", "rtl", "tb/unit/link/run.sh"),
    ("flow/constraints/dbf.lpf", "lpf", "make pins"),
    ("flow/settings.mk", "settings", "make flow-test"),
    ("rtl/shell/dbf_capture.sv", "rtl", "tb/unit/capture/run.sh"),
    ("rtl/core/dbf_tdd.sv", "rtl", "tb/unit/tdd/run.sh"),
]


def is_code(kind, text):
    stripped = text.strip()
    if not stripped:
        return False
    comment = "//" if kind == "rtl" else "#"
    return not stripped.startswith(comment)


def candidates(kind, lines):
    operators = KINDS[kind]
    found = []
    for number, text in enumerate(lines, 1):
        if not is_code(kind, text):
            continue
        for name, operator in operators.items():
            mutated = operator(text)
            if mutated is not None and mutated != text:
                found.append((number, name, text, mutated))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--target", action="append", help="draw only for these files")
    args = parser.parse_args()

    rows = []
    if TABLE.exists():
        with TABLE.open() as handle:
            rows = list(csv.DictReader(handle))
    next_id = max((int(row["id"]) for row in rows), default=0) + 1

    chooser = random.Random(args.seed)
    drawn = []
    for path, kind, check in TARGETS:
        if args.target and path not in args.target:
            continue
        lines = (ROOT / path).read_text().splitlines()
        options = candidates(kind, lines)
        if not options:
            sys.exit(f"draw: no line of {path} takes any operator")
        number = chooser.choice(sorted({option[0] for option in options}))
        choice = chooser.choice([option for option in options if option[0] == number])
        drawn.append({"id": str(next_id), "file": path, "line": str(number), "operator": choice[1],
                      "original": choice[2], "mutated": choice[3], "check": check, "status": "drawn"})
        next_id += 1

    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS)
        writer.writeheader()
        writer.writerows(rows + drawn)
    for row in drawn:
        print(f"{row['id']}: {row['file']}:{row['line']} {row['operator']}")


if __name__ == "__main__":
    main()
