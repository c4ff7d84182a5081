#!/usr/bin/env python3
"""Draw a placement on the device grid, from a nextpnr-ecp5 JSON netlist or from the committed
shell placement, optionally over the shell regions and the core floorplan of each variant."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import matplotlib

from shell_place import Failure, read_netlist, shell_keys

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "floorplan"))
import core  # noqa: E402

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.patches import Patch, Rectangle  # noqa: E402

BEL = re.compile(r"X(\d+)/Y(\d+)/(.+)$")

GROUPS = [
    ("core logic", "#4a7fc1", 1.0),
    ("shell logic", "#e08a2c", 1.0),
    ("block RAM", "#2a9d55", 9.0),
    ("multiplier", "#c0392b", 9.0),
    ("I/O and clocking", "#555555", 6.0),
]

# Site names of the committed placement, which carries no cell types
SITE_GROUPS = [
    (re.compile(r"SLICE[A-D]\.(K[01]|FF[01]|RAMW)$"), "logic"),
    (re.compile(r"EBR\d$"), "block RAM"),
    (re.compile(r"MULT18_\d+|ALU54_\d+$"), "multiplier"),
    (re.compile(r"(PIO|IOLOGIC|SIOLOGIC)[A-D]$|[LRTB]DCC\d+$|EHXPLL_|(BRG)?ECLK|CLKDIV|DQS|DLL"),
     "I/O and clocking"),
]

SHELL_COLOUR = "#f3c48b"
PLACED_SHELL_COLOUR = "#9a5413"
WEIGHT_COLOUR = "#c9daf0"
BEAM_COLOUR = "#cfe8d2"
CONTROL_COLOUR = "#7d5ba6"
SITE_COLOUR = "#c0392b"
ANTENNA_COLOUR = "#111111"


def group_of(cell_type, in_shell):
    if cell_type == "DP16KD":
        return "block RAM"
    if cell_type in ("MULT18X18D", "ALU54B"):
        return "multiplier"
    if cell_type in ("TRELLIS_SLICE", "TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        return "shell logic" if in_shell else "core logic"
    return "I/O and clocking"


def group_of_site(site):
    for pattern, group in SITE_GROUPS:
        if pattern.match(site):
            return "shell logic" if group == "logic" else group
    raise Failure(f"site kind {site} unknown")


def read_points(path):
    """Cell locations by group, from a routed or placed netlist or from a shell placement file."""
    design = json.loads(Path(path).read_text())
    points = defaultdict(list)
    if "modules" in design:
        connections, bels, types = read_netlist(path)
        keys, _ = shell_keys(connections)
        shell = set(keys.values())
        located = [(bels[name], group_of(cell_type, name in shell)) for name, cell_type in types.items()]
    elif isinstance(design.get("cells"), dict):
        located = []
        for site in design["cells"].values():
            match = BEL.match(site or "")
            located.append((site, group_of_site(match[3]) if match else None))
    else:
        raise Failure(f"{path} is neither a nextpnr netlist nor a shell placement")
    unplaced = 0
    for bel, group in located:
        match = BEL.match(bel or "")
        if not match:
            unplaced += 1
            continue
        points[group].append((int(match[1]), int(match[2])))
    if unplaced or not points:
        raise Failure(f"{path}: {unplaced} cells without a placement")
    return points


def draw_floorplan(axes, variant):
    plan = core.Floorplan(variant)
    plan.check()

    def box(rect, **style):
        x0, y0, x1, y1 = rect
        axes.add_patch(Rectangle((x0 - 0.5, y0 - 0.5), x1 - x0 + 1, y1 - y0 + 1, **style))

    # A shell label sits in the largest rectangle of its region, clear of the EBR rows, and runs
    # upwards in a narrow one
    def shell_label(rects, text):
        x0, y0, x1, y1 = max(rects, key=lambda r: (r[2] - r[0] + 1) * (r[3] - r[1] + 1))
        y = (y0 + y1) / 2
        if any(abs(y - row) < 3 for row in core.EBR_ROWS):
            y += 5
        axes.text((x0 + x1) / 2, y, text, ha="center", va="center", fontsize=6, zorder=6,
                  rotation=90 if x1 - x0 < 10 else 0,
                  bbox={"boxstyle": "round,pad=0.1", "facecolor": "white", "edgecolor": "none", "alpha": 0.8})

    # A core label sits on the tile of its area nearest the middle of the area's own tiles
    def core_label(area, text):
        tiles = plan.slice_tiles(area)
        middle_x = sum(x for x, _ in tiles) / len(tiles)
        middle_y = sum(y for _, y in tiles) / len(tiles)
        x, y = min(tiles, key=lambda tile: (tile[0] - middle_x) ** 2 + (tile[1] - middle_y) ** 2)
        axes.text(x, y, text, ha="center", va="center", fontsize=6, zorder=6)

    for area, rects in plan.areas.items():
        kind = re.match(r"[a-z]+", area)[0]
        if kind in ("weight", "beam"):
            colour = WEIGHT_COLOUR if kind == "weight" else BEAM_COLOUR
            for rect in rects:
                box(rect, facecolor=colour, edgecolor="#6f7f8f", linewidth=0.5, zorder=1)
            core_label(area, f"{kind[0]}{area[len(kind):]}")
    for area in ("bus", "control"):
        for rect in plan.areas[area]:
            box(rect, fill=False, edgecolor=CONTROL_COLOUR, linewidth=0.8, linestyle="--", zorder=4)
    x0, y0, x1, y1 = plan.areas["bus"][0]
    axes.text((x0 + x1) / 2, y1 - 1.5, "bus", ha="center", va="center", fontsize=5, color=CONTROL_COLOUR,
              zorder=6)
    x0, y0, x1, y1 = plan.areas["control"][0]
    axes.text(x0 + 1, y1 - 1.5, "control", ha="left", va="center", fontsize=5, color=CONTROL_COLOUR,
              zorder=6)

    for name, rects in core.SHELL.items():
        for rect in rects:
            box(rect, facecolor=SHELL_COLOUR, edgecolor="#b0661b", linewidth=0.5, zorder=2)
        shell_label(rects, name)
    for x, y in core.POCKETS:
        box((x, y, x + 1, y), facecolor=SHELL_COLOUR, edgecolor="#b0661b", linewidth=0.5, zorder=2)

    sites = [site for unit in plan.sites if not unit.startswith("antenna") for site in plan.dsp_sites(unit)]
    antennas = [site for unit in plan.sites if unit.startswith("antenna") for site in plan.dsp_sites(unit)]
    axes.scatter(*zip(*sites), s=5, marker="s", c=SITE_COLOUR, linewidths=0, zorder=5)
    axes.scatter(*zip(*antennas), s=5, marker="s", c=ANTENNA_COLOUR, linewidths=0, zorder=5)
    return len(sites) + len(antennas)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placement", help="JSON written by nextpnr --write, or the shell placement file")
    parser.add_argument("output", help="PNG file")
    parser.add_argument("--title", default="")
    parser.add_argument("--floorplan", action="append", choices=sorted(core.BEAMS), default=[],
                        help="draw the shell regions and the core floorplan of this variant, one panel each")
    args = parser.parse_args()

    try:
        points = read_points(args.placement)
        panels = args.floorplan or [None]
        figure, axes_list = plt.subplots(1, len(panels), figsize=(6.4 if len(panels) == 1 else 9.6, 5.0),
                                         dpi=100, squeeze=False)
        multipliers = {}
        for axes, variant in zip(axes_list[0], panels):
            if variant:
                multipliers[variant] = draw_floorplan(axes, variant)
                axes.set_title(f"Image {variant}", fontsize=9)
            for name, colour, size in GROUPS:
                if points[name]:
                    if variant and name == "shell logic":
                        colour, size = PLACED_SHELL_COLOUR, 1.0
                    axes.scatter(*zip(*points[name]), s=size, c=colour, marker="s", linewidths=0, zorder=3,
                                 label=f"{name} ({len(points[name])})")
            axes.set_xlim(-1, 127)
            axes.set_ylim(96, -1)
            axes.set_aspect("equal")
            axes.set_xlabel("column", fontsize=8)
            axes.set_ylabel("row", fontsize=8)
            axes.tick_params(labelsize=7)
    except (Failure, core.Failure, OSError, KeyError, ValueError) as error:
        print(f"placement_plot: {error}", file=sys.stderr)
        return 1

    if args.floorplan:
        handles = [Patch(facecolor=SHELL_COLOUR, edgecolor="#b0661b", label="shell region and EBR pocket"),
                   Patch(facecolor=WEIGHT_COLOUR, edgecolor="#6f7f8f", label="weighting area (w)"),
                   Patch(facecolor=BEAM_COLOUR, edgecolor="#6f7f8f", label="beam area (b)"),
                   Patch(fill=False, edgecolor=CONTROL_COLOUR, linestyle="--", label="bus and control areas"),
                   Patch(facecolor=SITE_COLOUR, label="beam and weighting multiplier site"),
                   Patch(facecolor=ANTENNA_COLOUR, label="antenna stage multiplier site")]
        handles += [Patch(facecolor=PLACED_SHELL_COLOUR if name == "shell logic" else colour,
                          label=f"placed {name} ({len(points[name])})")
                    for name, colour, _ in GROUPS if points[name]]
        figure.legend(handles=handles, loc="lower center", ncol=3, fontsize=7, frameon=False)
        figure.suptitle(args.title, fontsize=10)
        figure.tight_layout(rect=(0, 0.12, 1, 0.97))
    else:
        axes = axes_list[0][0]
        axes.set_title(args.title, fontsize=10)
        axes.legend(loc="upper center", bbox_to_anchor=(0.5, -0.12), ncol=3, fontsize=7, markerscale=2,
                    frameon=False)
        figure.tight_layout()
    figure.savefig(args.output, dpi=100)
    for variant, count in multipliers.items():
        print(f"placement_plot: image {variant}, {count} multiplier sites")
    return 0


if __name__ == "__main__":
    sys.exit(main())
