#!/usr/bin/env python3
"""Line coverage of the RTL per file from a Verilator lcov file, failing below the limit."""

import argparse
import os
import sys


def read_info(path, root):
    """Lines found and hit per source file under rtl/."""
    files = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                name = os.path.relpath(os.path.realpath(line[3:]), root)
                current = files.setdefault(name, {}) if name.startswith("rtl" + os.sep) else None
            elif line.startswith("DA:") and current is not None:
                number, count = line[3:].split(",")[:2]
                number = int(number)
                current[number] = max(current.get(number, 0), int(count))
            elif line == "end_of_record":
                current = None
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info", help="lcov file written by verilator_coverage --write-info")
    parser.add_argument("--root", default=".", help="repository root")
    parser.add_argument("--files", required=True, help="RTL file list, one path a line")
    parser.add_argument("--limit", type=float, default=90.0, help="total line coverage needed, percent")
    parser.add_argument("--table", help="write the per-file table here as well")
    args = parser.parse_args()

    root = os.path.realpath(args.root)
    with open(args.files) as handle:
        listed = [line.strip() for line in handle if line.strip()]
    files = read_info(args.info, root)
    if not files:
        sys.exit("coverage: no RTL lines in %s" % args.info)

    rows = []
    found_total = hit_total = 0
    for name in listed:
        lines = files.get(name)
        if lines is None:
            rows.append((name, 0, 0, None))
            continue
        hit = sum(1 for count in lines.values() if count > 0)
        rows.append((name, len(lines), hit, 100.0 * hit / len(lines) if lines else 100.0))
        found_total += len(lines)
        hit_total += hit

    total = 100.0 * hit_total / found_total if found_total else 0.0
    out = ["| File | Lines | Hit | Coverage |", "|---|---|---|---|"]
    for name, found, hit, percent in rows:
        out.append("| %s | %d | %d | %s |" % (name, found, hit,
                                               "no points" if percent is None else "%.1f %%" % percent))
    out.append("| Total | %d | %d | %.1f %% |" % (found_total, hit_total, total))
    text = "\n".join(out)
    print(text)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(text + "\n")

    missing = [name for name, _, _, percent in rows if percent is None]
    if missing:
        print("coverage: no coverage points in %s" % ", ".join(missing))
    verdict = "PASS" if total >= args.limit else "FAIL"
    print("coverage %s  %.1f %% of %d RTL lines, limit %.1f %%" % (verdict, total, found_total, args.limit))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
