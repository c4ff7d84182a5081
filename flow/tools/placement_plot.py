#!/usr/bin/env python3
"""Draw the placement of a nextpnr-ecp5 JSON netlist on the device grid."""

import argparse
import re
import sys
from collections import defaultdict

import matplotlib

from shell_place import Failure, read_netlist, shell_keys

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402

BEL = re.compile(r"X(\d+)/Y(\d+)/")

GROUPS = [
    ("core logic", "#4a7fc1", 1.0),
    ("shell logic", "#e08a2c", 1.0),
    ("block RAM", "#2a9d55", 9.0),
    ("multiplier", "#c0392b", 9.0),
    ("I/O and clocking", "#555555", 6.0),
]


def group_of(cell_type, in_shell):
    if cell_type == "DP16KD":
        return "block RAM"
    if cell_type in ("MULT18X18D", "ALU54B"):
        return "multiplier"
    if cell_type in ("TRELLIS_SLICE", "TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        return "shell logic" if in_shell else "core logic"
    return "I/O and clocking"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON written by nextpnr --write")
    parser.add_argument("output", help="PNG file")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        connections, bels, types = read_netlist(args.netlist)
        keys, _ = shell_keys(connections)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"placement_plot: {error}", file=sys.stderr)
        return 1
    shell = set(keys.values())

    points = defaultdict(list)
    unplaced = 0
    for name, cell_type in types.items():
        match = BEL.match(bels[name] or "")
        if not match:
            unplaced += 1
            continue
        points[group_of(cell_type, name in shell)].append((int(match.group(1)), int(match.group(2))))
    if not points or unplaced:
        print(f"placement_plot: {unplaced} cells without a placement", file=sys.stderr)
        return 1

    figure, axes = plt.subplots(figsize=(6.4, 5.0), dpi=100)
    for label, colour, size in GROUPS:
        if points[label]:
            x, y = zip(*points[label])
            axes.scatter(x, y, s=size, c=colour, marker="s", linewidths=0,
                         label=f"{label} ({len(points[label])})")
    axes.set_xlim(-1, 127)
    axes.set_ylim(96, -1)
    axes.set_aspect("equal")
    axes.set_xlabel("column")
    axes.set_ylabel("row")
    axes.set_title(args.title, fontsize=10)
    axes.legend(loc="upper center", bbox_to_anchor=(0.5, -0.12), ncol=3, fontsize=7, markerscale=2,
                frameon=False)
    figure.tight_layout()
    figure.savefig(args.output, dpi=100)
    return 0


if __name__ == "__main__":
    sys.exit(main())
