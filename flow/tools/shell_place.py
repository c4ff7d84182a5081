#!/usr/bin/env python3
"""Extract the shell placement from a nextpnr netlist, or compare the shell of two images."""

import argparse
import json
import sys
from pathlib import Path

CORE_PREFIX = "core."

# Constant drivers are made by the packer for the whole design and move with the core
SHARED_CELLS = ("$PACKER_GND", "$PACKER_VCC")


class Failure(Exception):
    pass


def shell_cells(path):
    design = json.loads(Path(path).read_text())
    tops = [m for m in design["modules"].values() if not m.get("attributes", {}).get("blackbox")]
    if len(tops) != 1:
        raise Failure(f"{path}: expected one top module, found {len(tops)}")
    placement = {}
    for name, cell in tops[0]["cells"].items():
        if name.startswith(CORE_PREFIX) or name.startswith(SHARED_CELLS):
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            raise Failure(f"{path}: shell cell {name} is not placed")
        placement[name] = bel
    if not placement:
        raise Failure(f"{path}: no shell cells")
    return placement


def extract(args):
    placement = shell_cells(args.netlist)
    Path(args.output).write_text(json.dumps(dict(sorted(placement.items())), indent=0) + "\n")
    print(f"shell_place: {len(placement)} shell cells written to {args.output}")


def compare(args):
    first, second = shell_cells(args.first), shell_cells(args.second)
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    moved = sorted(name for name in set(first) & set(second) if first[name] != second[name])
    for label, names in (("only in first", only_first), ("only in second", only_second), ("moved", moved)):
        for name in names[:20]:
            print(f"shell_place: {label}: {name} {first.get(name, '')} {second.get(name, '')}",
                  file=sys.stderr)
    if only_first or only_second or moved:
        raise Failure(f"shells differ: {len(only_first)} only in first, {len(only_second)} only in "
                      f"second, {len(moved)} moved, of {len(first)}")
    print(f"shell_place: {len(first)} shell cells on the same sites in both images")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    extract_parser = commands.add_parser("extract")
    extract_parser.add_argument("netlist")
    extract_parser.add_argument("output")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("first")
    compare_parser.add_argument("second")
    args = parser.parse_args()
    try:
        {"extract": extract, "compare": compare}[args.command](args)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"shell_place: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
