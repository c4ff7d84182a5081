#!/usr/bin/env python3
"""Check a placed image against the shell regions: no core cell in a shell region or EBR pocket,
and every shell cell inside its own region."""

import argparse
import json
import sys
from collections import Counter
from pathlib import Path

from floorplan import PLACED_TYPES, REGIONS_FILE, Floorplan, FloorplanError, site_location
from shell_place import Failure, read_netlist, shell_keys


def data_drivers(netlist):
    """Flip-flops fed from a LUT output, with that LUT."""
    design = json.loads(Path(netlist).read_text())
    top = [module for module in design["modules"].values()
           if not module.get("attributes", {}).get("blackbox")][0]
    outputs = {}
    for name, cell in top["cells"].items():
        for bit in cell["connections"].get("F", []):
            outputs[bit] = name
    found = {}
    for name, cell in top["cells"].items():
        if cell["type"] == "TRELLIS_FF":
            for bit in cell["connections"].get("DI", []):
                if bit in outputs:
                    found[name] = outputs[bit]
    chained = {name for name, cell in top["cells"].items()
               if cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE", "LOGIC") != "LOGIC"}
    return found, chained


def check(netlist, floorplan):
    connections, bels, types = read_netlist(netlist)
    keys, unnamed = shell_keys(connections)
    if unnamed:
        raise Failure(f"{netlist}: {unnamed} packer cells have no named net")
    shell = {name: key for key, name in keys.items()}
    regions = floorplan.shell_regions(shell, *data_drivers(netlist))

    counts, errors = Counter(), []
    for name, cell_type in types.items():
        if cell_type not in PLACED_TYPES:
            continue
        if not bels[name]:
            raise Failure(f"{netlist}: {name} is not placed")
        x, y = site_location(bels[name])
        found = floorplan.region_at(x, y, cell_type)
        if name in shell:
            wanted = regions[name]
            counts[found or "outside"] += 1
            if found is None or (wanted is not None and found != wanted):
                errors.append(f"shell cell {name} on {bels[name]} is in {found or 'the core'}, "
                              f"not in {wanted or 'a shell region'}")
        else:
            counts["core"] += 1
            if found is not None:
                errors.append(f"core cell {name} on {bels[name]} is in shell region {found}")
    if not counts["core"] or len(counts) < 2:
        raise Failure(f"{netlist}: found no core or no shell cells to check")
    return counts, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="placed or routed netlist written by nextpnr")
    parser.add_argument("--regions", default=REGIONS_FILE)
    args = parser.parse_args()
    try:
        counts, errors = check(args.netlist, Floorplan(args.regions))
    except (Failure, FloorplanError, OSError, KeyError, ValueError) as error:
        print(f"check_floorplan: {error}", file=sys.stderr)
        return 1
    print("check_floorplan: " + ", ".join(f"{count} {name}" for name, count in sorted(counts.items())))
    for line in errors[:20]:
        print(f"check_floorplan: {line}", file=sys.stderr)
    if errors:
        print(f"check_floorplan: {len(errors)} cells out of place", file=sys.stderr)
        return 1
    print("check_floorplan: every core cell outside the shell regions, every shell cell in its own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
