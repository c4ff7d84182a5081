#!/usr/bin/env python3
"""Core floorplan of both images: a region for every unit around its own DSP sites.

The weighting units sit side by side along DSP row 10, so the beam broadcast runs
along that row. Every antenna stage keeps its fabric in its weighting unit's area and
its multiplier in row 34 just below it. The beams fill rows 34 and 58, beam 0 nearest
the link receiver. place_core.py applies this description in nextpnr and
check_core.py checks the placement against it.
"""

import argparse
import json
import re
import sys
from pathlib import Path

# LFE5U-85F sites
DSP_ROWS = (10, 34, 58)
EBR_ROWS = (22, 46, 70, 82)
MULT_COLUMNS = (4, 5, 8, 9, 13, 14, 17, 18, 22, 23, 26, 27, 31, 32, 35, 36, 40, 41, 44, 45,
                49, 50, 53, 54, 58, 59, 62, 63, 69, 70, 73, 74, 78, 79, 82, 83, 87, 88, 91, 92,
                96, 97, 100, 101, 105, 106, 109, 110, 114, 115, 118, 119)
EBR_COLUMNS = (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46,
               49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93,
               96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118, 120)
SLICE_COLUMNS = range(2, 125)
SLICE_ROWS = [y for y in range(2, 94) if y not in DSP_ROWS + EBR_ROWS]
SLICES_PER_TILE = 4

# Shell logic areas as (x0, y0, x1, y1) and EBR pockets as sites, from the shell regions
# of the floorplan. They step around the DSP rows, so every DSP site stays with the core.
SHELL_REGIONS = Path(__file__).resolve().parent / "shell_regions.json"


def read_shell(path=SHELL_REGIONS):
    try:
        regions = json.loads(Path(path).read_text())["regions"]
        return ({region["name"]: [tuple(rect) for rect in region["logic"]] for region in regions},
                {tuple(site) for region in regions for site in region["ebr"]})
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: {error}") from error


# Core box, less the shell, and the three bands of fabric, one per DSP row
CORE_BOX = [(2, 8, 117, 81)]
BANDS = {10: (8, 33), 34: (34, 55), 58: (56, 81)}

BEAMS = {"A": 6, "B": 4}
ANTENNAS = 8
MULTIPLIERS = {"A": {"beam": 14, "weight": 6, "antenna": 1},
               "B": {"beam": 16, "weight": 4, "antenna": 1}}

# Weighting unit a takes sites 6a onwards of row 10 in both variants, and antenna a
# takes site 6a + 5 of row 34, below it.
WEIGHT_PITCH = 6

# Beams per row, each with the site index it starts from. A beam takes the next
# free sites of its row from there.
BEAM_ROWS = {
    "A": {58: [(0, 6), (1, 20), (2, 34)], 34: [(3, 0), (4, 16), (5, 33)]},
    "B": {58: [(0, 6), (1, 30)], 34: [(2, 0), (3, 27)]},
}

# The broadcast source sits at the middle of the weighting band, next to the beams
BUS_AREA = (56, 26, 74, 33)

# Register block, bank control and frame timer reach every unit, so they sit at the
# middle of the die, over the bus and the row 34 beams
CONTROL_AREA = (46, 24, 84, 42)

CELL_UNITS = [
    (re.compile(r"core\.g_beam\[(\d)\]\."), "beam{}"),
    (re.compile(r"core\.g_antenna\[(\d)\]\.u_weight\."), "weight{}"),
    (re.compile(r"core\.g_antenna\[(\d)\]\.u_antenna\."), "antenna{}"),
    (re.compile(r"core\.(operand|live|phase|bank|copy)_source(_|$)"), "bus"),
    (re.compile(r"core\.u_(regs|bank|timer)\."), "control"),
]


class Failure(Exception):
    pass


SHELL, POCKETS = read_shell()


def inside(rects, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects)


def in_shell(x, y):
    return any(inside(rects, x, y) for rects in SHELL.values())


def in_pocket(x, y):
    return (x, y) in POCKETS


def clip_to_core(rects):
    """Cut rectangles to the core box."""
    result = []
    for x0, y0, x1, y1 in rects:
        for cx0, cy0, cx1, cy1 in CORE_BOX:
            nx0, ny0, nx1, ny1 = max(x0, cx0), max(y0, cy0), min(x1, cx1), min(y1, cy1)
            if nx0 <= nx1 and ny0 <= ny1:
                result.append((nx0, ny0, nx1, ny1))
    return result


class Floorplan:
    def __init__(self, variant):
        if variant not in BEAMS:
            raise Failure(f"variant must be A or B, not {variant!r}")
        self.variant = variant
        self.beams = BEAMS[variant]
        self.counts = MULTIPLIERS[variant]
        self.sites = {}
        self.areas = {}
        self.unit_area = {}
        self._assign_sites()
        self._make_areas()

    def _take(self, row, start, count, used):
        taken = []
        index = start
        while len(taken) < count:
            if index >= len(MULT_COLUMNS):
                raise Failure(f"row {row} has no room for {count} sites from {start}")
            if (row, index) not in used:
                taken.append((row, index))
                used.add((row, index))
            index += 1
        return taken

    def _assign_sites(self):
        used = set()
        for a in range(ANTENNAS):
            self.sites[f"weight{a}"] = self._take(10, WEIGHT_PITCH * a, self.counts["weight"], used)
            self.sites[f"antenna{a}"] = self._take(34, WEIGHT_PITCH * a + 5, 1, used)
        for row, beams in BEAM_ROWS[self.variant].items():
            for beam, start in beams:
                self.sites[f"beam{beam}"] = self._take(row, start, self.counts["beam"], used)
        if len({b for b in range(self.beams)} ^ {int(u[4:]) for u in self.sites if u.startswith("beam")}):
            raise Failure(f"beam rows of variant {self.variant} do not name every beam once")

    def _make_areas(self):
        # Within a band, neighbouring areas meet halfway between their DSP sites
        for row, (y0, y1) in BANDS.items():
            if row == 10:
                units = [f"weight{a}" for a in range(ANTENNAS)]
            else:
                units = [f"beam{b}" for b, _ in BEAM_ROWS[self.variant].get(row, [])]
            # An antenna's site counts with its weighting unit, which holds its fabric
            spans = []
            for u in units:
                columns = [MULT_COLUMNS[i] for _, i in self.sites[u]]
                if u.startswith("weight"):
                    columns += [MULT_COLUMNS[i] for _, i in self.sites[u.replace("weight", "antenna")]]
                spans.append((min(columns), max(columns), u))
            spans.sort()
            for k, (first, last, unit) in enumerate(spans):
                left = 2 if k == 0 else (spans[k - 1][1] + first) // 2 + 1
                right = 124 if k == len(spans) - 1 else (last + spans[k + 1][0]) // 2
                self.areas[unit] = clip_to_core([(left, y0, right, y1)])
        for c in range(ANTENNAS // 2):
            self.areas[f"pair{c}"] = self.areas[f"weight{2 * c}"] + self.areas[f"weight{2 * c + 1}"]
        self.areas["bus"] = clip_to_core([BUS_AREA])
        self.areas["control"] = clip_to_core([CONTROL_AREA])
        self.areas["core"] = list(CORE_BOX)
        for unit in self.sites:
            self.unit_area[unit] = unit.replace("antenna", "weight")
        for name in ("bus", "control", "core") + tuple(f"pair{c}" for c in range(ANTENNAS // 2)):
            self.unit_area[name] = name

    # Sites of each kind in an area
    def slice_tiles(self, area):
        return [(x, y) for x in SLICE_COLUMNS for y in SLICE_ROWS
                if inside(self.areas[area], x, y) and not in_shell(x, y)]

    def ebr_sites(self, area):
        return [(x, y) for y in EBR_ROWS for x in EBR_COLUMNS
                if inside(self.areas[area], x, y) and not in_pocket(x, y) and not in_shell(x, y)]

    def dsp_sites(self, unit):
        return [(MULT_COLUMNS[index], row) for row, index in self.sites[unit]]

    def check(self):
        """Raise on shared or missing DSP sites, or a unit cut off from its sites."""
        problems = []
        seen = {}
        for unit, sites in self.sites.items():
            kind = re.match(r"[a-z]+", unit).group(0)
            if len(sites) != self.counts[kind]:
                problems.append(f"{unit} has {len(sites)} DSP sites, needs {self.counts[kind]}")
            for site in sites:
                if site in seen:
                    problems.append(f"{unit} and {seen[site]} share DSP site {site}")
                seen[site] = unit
        for area in self.areas:
            if not self.slice_tiles(area):
                problems.append(f"area {area} has no slices")
        # Every multiplier needs fabric of its own area within two rows and columns
        for unit in self.sites:
            fabric = set(self.slice_tiles(self.unit_area[unit]))
            for x, y in self.dsp_sites(unit):
                if not any((x + dx, y + dy) in fabric for dx in range(-2, 3) for dy in range(-2, 3)):
                    problems.append(f"{unit} has no fabric of its area next to its DSP site X{x}/Y{y}")
        if problems:
            raise Failure("; ".join(problems))


def variant_of(names):
    """Variant from the beam count of a netlist."""
    beams = {name[len("core.g_beam["):].split("]")[0] for name in names if name.startswith("core.g_beam[")}
    for variant, count in BEAMS.items():
        if len(beams) == count:
            return variant
    raise Failure(f"{len(beams)} beams in the netlist, expected {' or '.join(map(str, BEAMS.values()))}")


def unit_of_name(name):
    for pattern, unit in CELL_UNITS:
        match = pattern.match(name)
        if match:
            return unit.format(*match.groups())
    return None


def drawing(plan):
    """Floorplan as text, two columns and three rows of the device per character."""
    grid = [[" "] * 63 for _ in range(32)]

    def paint(rects, mark, over_shell=False):
        for x0, y0, x1, y1 in rects:
            for y in range(y0, y1 + 1):
                for x in range(x0, x1 + 1):
                    if over_shell or not in_shell(x, y):
                        grid[y // 3][x // 2] = mark

    for area, rects in plan.areas.items():
        if area.startswith("weight"):
            paint(rects, area[-1])
        elif area.startswith("beam"):
            paint(rects, "abcdef"[int(area[-1])])
    paint(plan.areas["control"], "r")
    paint(plan.areas["bus"], "s")
    for name, rects in SHELL.items():
        paint(rects, name[0].upper(), over_shell=True)
    for unit in plan.sites:
        for x, y in plan.dsp_sites(unit):
            grid[y // 3][x // 2] = "#" if unit.startswith("antenna") else "="
    return "\n".join("".join(row).rstrip() for row in grid)


def budget(plan):
    rows = []
    for area in sorted(plan.areas, key=lambda a: (re.sub(r"\d", "", a), a)):
        units = [u for u, a in plan.unit_area.items() if a == area and u in plan.sites]
        dsp = sum(len(plan.sites[u]) for u in units)
        rows.append((area, dsp, len(plan.ebr_sites(area)), len(plan.slice_tiles(area)) * SLICES_PER_TILE))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=("check", "draw", "budget"))
    parser.add_argument("variant", choices=sorted(BEAMS))
    args = parser.parse_args()
    try:
        plan = Floorplan(args.variant)
        plan.check()
    except Failure as error:
        print(f"floorplan: {error}", file=sys.stderr)
        return 1
    if args.command == "draw":
        print(drawing(plan))
    elif args.command == "budget":
        print("| Area | DSP sites | EBR sites | Slices |")
        print("|---|---:|---:|---:|")
        for area, dsp, ebr, slices in budget(plan):
            print(f"| {area} | {dsp} | {ebr} | {slices} |")
    else:
        print(f"floorplan: variant {args.variant}, {len(plan.sites)} units, {len(plan.areas)} areas")
    return 0


if __name__ == "__main__":
    sys.exit(main())
