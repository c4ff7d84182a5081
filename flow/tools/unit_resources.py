#!/usr/bin/env python3
"""Count LUT4, distributed RAM, flip-flop, EBR and multiplier cells per unit in synthesized images.

A carry cell (CCU2C) counts as two LUT4 and a TRELLIS_DPR16X4 as one 16 x 4 distributed RAM.
"""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

# Units by the hierarchical name of their cells, first match wins
UNITS = [
    ("Link receiver, deskew, deframer", r"shell\.(link_rx|link_lane\[\d+\]|link_reset|link_rx_reset)\."),
    ("Fractional polyphase interpolator", r"core\.g_beam\[\d+\]\.(u_interp|u_read_ahead)\."),
    ("NCO and mixer", r"core\.g_beam\[\d+\]\.u_mixer\."),
    ("Weighting and summation", r"core\.g_antenna\[\d+\]\.u_weight\."),
    ("Antenna gain, clip, TDD blanking", r"core\.(g_antenna\[\d+\]\.u_antenna|tdd|u_tdd)\."),
    ("Core control and registers", r"core\."),
    ("Calibration capture", r"shell\.capture\."),
    ("DAC output interface", r"shell\.dac_tx\."),
    ("Management port and register bus", r"shell\.(mgmt|shell_bus|mdio|spi|control_pins)\."),
    ("Clocks, resets and supervision", r"shell\."),
]

# Cell types and what they count as
KINDS = {
    "LUT4": ("LUT4", 1),
    "CCU2C": ("LUT4", 2),
    "TRELLIS_FF": ("FF", 1),
    "DP16KD": ("EBR", 1),
    "MULT18X18D": ("MULT", 1),
    "TRELLIS_DPR16X4": ("LUTRAM", 1),
}
COLUMNS = ["LUT4", "LUTRAM", "FF", "EBR", "MULT"]


def count(path):
    with open(path) as handle:
        netlist = json.load(handle)
    tops = [module for module in netlist["modules"].values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"{path}: expected one top module, found {len(tops)}")

    table = defaultdict(Counter)
    unmatched = Counter()
    for name, cell in tops[0]["cells"].items():
        kind = KINDS.get(cell["type"])
        if kind is None:
            continue
        name = name.lstrip("\\")
        for unit, pattern in UNITS:
            if re.match(pattern, name):
                table[unit][kind[0]] += kind[1]
                break
        else:
            unmatched[kind[0]] += kind[1]
    if unmatched:
        table["Top level"] = unmatched
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("images", nargs="+", help="VARIANT=image.json, e.g. A=build/flow/A/image.json")
    args = parser.parse_args()

    images = []
    for item in args.images:
        variant, _, path = item.partition("=")
        if not path:
            sys.exit(f"expected VARIANT=path, got {item}")
        images.append((variant, count(path)))

    units = [unit for unit, _ in UNITS] + ["Top level"]
    header = ["Unit"] + [f"{column} {variant}" for column in COLUMNS for variant, _ in images]
    print("| " + " | ".join(header) + " |")
    print("|" + "---|" * len(header))
    totals = {variant: Counter() for variant, _ in images}
    for unit in units:
        if not any(unit in table for _, table in images):
            continue
        row = [unit]
        for column in COLUMNS:
            for variant, table in images:
                value = table.get(unit, Counter())[column]
                totals[variant][column] += value
                row.append(str(value))
        print("| " + " | ".join(row) + " |")
    row = ["Total"]
    for column in COLUMNS:
        for variant, _ in images:
            row.append(str(totals[variant][column]))
    print("| " + " | ".join(row) + " |")


if __name__ == "__main__":
    main()
