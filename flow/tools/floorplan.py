"""Shell regions of the floorplan, read from flow/floorplan/shell_regions.json."""

import json
import re
from pathlib import Path

REGIONS_FILE = Path(__file__).resolve().parents[1] / "floorplan" / "shell_regions.json"

LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
PLACED_TYPES = LOGIC_TYPES + ("DP16KD", "MULT18X18D", "ALU54B")

# Logic tiles of the LFE5U-85F
LOGIC_COLUMNS = range(2, 125)
LOGIC_ROWS = range(2, 94)

SITE = re.compile(r"X(\d+)/Y(\d+)/")


class FloorplanError(Exception):
    pass


def site_location(bel):
    match = SITE.match(bel)
    if not match:
        raise FloorplanError(f"cannot read a location from site {bel}")
    return int(match[1]), int(match[2])


class Region:
    def __init__(self, entry):
        self.name = entry["name"]
        self.prefixes = tuple(entry["cells"])
        self.rectangles = [tuple(rectangle) for rectangle in entry["logic"]]
        self.ebr_sites = {tuple(site) for site in entry["ebr"]}
        # Anchors hold the few cells of a start-up path next to the clock cell they feed
        self.anchors = [(tuple(anchor["cells"]), [tuple(rectangle) for rectangle in anchor["logic"]])
                        for anchor in entry.get("anchors", [])]

    def holds(self, x, y, bel_type):
        if bel_type in LOGIC_TYPES:
            return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in self.rectangles)
        if bel_type == "DP16KD":
            return (x, y) in self.ebr_sites
        return False


class Floorplan:
    def __init__(self, path=REGIONS_FILE):
        try:
            data = json.loads(Path(path).read_text())
            self.regions = [Region(entry) for entry in data["regions"]]
            self.dsp_rows = set(data["dsp_rows"])
            self.ebr_rows = set(data["ebr_rows"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise FloorplanError(f"{path}: {error}") from error
        self.validate()

    def validate(self):
        names = [region.name for region in self.regions]
        if len(set(names)) != len(names) or "core" in names or "shell" in names:
            raise FloorplanError(f"region names must be unique and not core or shell: {names}")
        for region in self.regions:
            for x0, y0, x1, y1 in region.rectangles:
                if not (x0 <= x1 and y0 <= y1 and x0 in LOGIC_COLUMNS and x1 in LOGIC_COLUMNS
                        and y0 in LOGIC_ROWS and y1 in LOGIC_ROWS):
                    raise FloorplanError(f"{region.name}: rectangle {x0, y0, x1, y1} is not on the logic grid")
                crossed = [row for row in self.dsp_rows if y0 <= row <= y1]
                if crossed:
                    raise FloorplanError(f"{region.name}: rectangle {x0, y0, x1, y1} crosses DSP row {crossed[0]}")
            for x, y in region.ebr_sites:
                if y not in self.ebr_rows:
                    raise FloorplanError(f"{region.name}: EBR site {x, y} is not on an EBR row")
        for index, first in enumerate(self.regions):
            for second in self.regions[index + 1:]:
                if first.ebr_sites & second.ebr_sites:
                    raise FloorplanError(f"{first.name} and {second.name} share EBR sites")
                for x0, y0, x1, y1 in first.rectangles:
                    for u0, v0, u1, v1 in second.rectangles:
                        if x0 <= u1 and u0 <= x1 and y0 <= v1 and v0 <= y1:
                            raise FloorplanError(f"{first.name} and {second.name} overlap")

    def region_at(self, x, y, bel_type):
        """Shell region that holds a site, or None for the core."""
        for region in self.regions:
            if region.holds(x, y, bel_type):
                return region.name
        return None

    def anchor_of_cell(self, name):
        """Anchor rectangles of a shell cell, or None."""
        for region in self.regions:
            for prefixes, rectangles in region.anchors:
                if name.startswith(prefixes):
                    return rectangles
        return None

    def region_of_cell(self, name):
        """Shell region of a shell cell by its hierarchy, or None if any shell region will do."""
        for region in self.regions:
            if name.startswith(region.prefixes):
                return region.name
        return None

    def shell_regions(self, keys, data_drivers, chained):
        """Region of every shell cell, None where any shell region will do.

        keys maps each shell cell to its key (see shell_place.shell_keys), and data_drivers
        maps a flip-flop to the LUT in its slice cluster. A flip-flop in the cluster of a carry
        or RAM cell (in chained) follows that cell's region, and a plain LUT follows the region
        of the flip-flop it feeds, because a register is named after its own unit while
        Yosys names the LUT in front of it after any of its inputs.
        """
        regions = {name: self.region_of_cell(key) for name, key in keys.items()}
        for flip_flop, driver in data_drivers.items():
            if flip_flop not in regions or driver not in regions:
                continue
            if driver in chained or regions[flip_flop] is None:
                regions[flip_flop] = regions[driver]
            else:
                regions[driver] = regions[flip_flop]
        return regions
