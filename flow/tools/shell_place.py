#!/usr/bin/env python3
"""Extract the shell placement from a nextpnr netlist, or compare the shell of two images."""

import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

CORE_PREFIX = "core."
GENERATED_PREFIX = "$nextpnr"

# Constant drivers are made by the packer for the whole design and move with the core
SHARED_CELLS = ("$PACKER_GND", "$PACKER_VCC")


class Failure(Exception):
    pass


def shell_keys(connections):
    """Map each shell cell to a name that is the same in both images.

    The packer numbers the carry cells it adds across the whole design, so their names
    differ between images. Such a cell is named instead after the first user-named net or
    cell next to its carry cell group, plus its own suffix (for example CCU2_COMB1).
    """
    groups, net_cells = defaultdict(list), defaultdict(set)
    for name, nets in connections.items():
        for net in nets:
            net_cells[net].add(name)
        if name.startswith(GENERATED_PREFIX):
            groups[name.split("$")[1]].append(name)
    keys, unnamed = {}, 0
    for name in connections:
        if name.startswith(SHARED_CELLS):
            continue
        if not name.startswith(GENERATED_PREFIX):
            if not name.startswith(CORE_PREFIX):
                keys[name] = name
            continue
        group = groups[name.split("$")[1]]
        nets = {net for member in group for net in connections[member] if not net.startswith("$PACKER")}
        neighbours = {cell for net in nets if net.startswith(GENERATED_PREFIX) for cell in net_cells[net]
                      if not cell.startswith(GENERATED_PREFIX)}
        named = sorted({net for net in nets if not net.startswith(GENERATED_PREFIX)} | neighbours)
        if not named:
            unnamed += 1
            continue
        if any(item.startswith(CORE_PREFIX) for item in named):
            continue
        key = named[0] + "|" + name.split("$", 2)[2]
        if key in keys:
            raise Failure(f"packer cells {keys[key]} and {name} get the same name {key}")
        keys[key] = name
    return keys, unnamed


def read_netlist(path):
    design = json.loads(Path(path).read_text())
    tops = [m for m in design["modules"].values() if not m.get("attributes", {}).get("blackbox")]
    if len(tops) != 1:
        raise Failure(f"{path}: expected one top module, found {len(tops)}")
    bit_names = {}
    for net, entry in tops[0]["netnames"].items():
        for bit in entry["bits"]:
            bit_names.setdefault(bit, net)
    connections, bels, types = {}, {}, {}
    for name, cell in tops[0]["cells"].items():
        connections[name] = [bit_names[bit] for bits in cell["connections"].values() for bit in bits
                             if bit in bit_names]
        bels[name] = cell.get("attributes", {}).get("NEXTPNR_BEL")
        types[name] = cell["type"]
    return connections, bels, types


def shell_placement(path):
    connections, bels, _ = read_netlist(path)
    keys, unnamed = shell_keys(connections)
    if unnamed:
        raise Failure(f"{path}: {unnamed} packer cells have no named net")
    placement = {}
    for key, name in keys.items():
        if not bels[name]:
            raise Failure(f"{path}: shell cell {name} is not placed")
        placement[key] = bels[name]
    if not placement:
        raise Failure(f"{path}: no shell cells")
    return placement


def extract(args):
    placement = shell_placement(args.netlist)
    content = {"generated_by": "make shell-placement, with flow/tools/shell_place.py extract",
               "cells": dict(sorted(placement.items()))}
    Path(args.output).write_text(json.dumps(content, indent=0) + "\n")
    print(f"shell_place: {len(placement)} shell cells written to {args.output}")


def compare(args):
    first, second = shell_placement(args.first), shell_placement(args.second)
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    moved = sorted(key for key in set(first) & set(second) if first[key] != second[key])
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
