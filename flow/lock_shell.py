# nextpnr pre-place script: shell regions for every cell, and the shell placement if one is given
import json
import os
import sys

sys.path.insert(0, "flow/tools")
from floorplan import PLACED_TYPES, Floorplan  # noqa: E402
from shell_place import shell_keys  # noqa: E402

floorplan = Floorplan()

# Plain loops, because the map iterators of the bindings fail inside comprehensions
connections = {}
for name, cell in ctx.cells:
    nets = []
    for port in cell.ports:
        if port.second.net is not None:
            nets.append(port.second.net.name)
    connections[name] = nets

keys, unnamed = shell_keys(connections)
if unnamed:
    raise RuntimeError(f"{unnamed} packer cells have no named net")
shell_cells = {name: key for key, name in keys.items()}

# Flip-flops fed from a LUT output, which the packer may put into the LUT's slice
drivers = {}
for name, cell in ctx.cells:
    for port in cell.ports:
        if port.first == "F" and port.second.net is not None:
            drivers[port.second.net.name] = name
data_drivers = {}
chained = set()
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and "DI" in cell.ports and cell.ports["DI"].net is not None:
        if cell.ports["DI"].net.name in drivers:
            data_drivers[name] = drivers[cell.ports["DI"].net.name]
    if cell.type == "TRELLIS_COMB" and "MODE" in cell.params and str(cell.params["MODE"]) != "LOGIC":
        chained.add(name)

# Regions
# A shell cell goes by its key, so that the packer's carry cells at the ends of a chain share
# the region of the chain, and a flip-flop goes with the LUT that feeds it. Shell cells outside
# the named hierarchies may use any shell region. Every other cell, the packer's constant LUTs
# included, is kept to the rest of the die.
region_names = [region.name for region in floorplan.regions]
for name in region_names + ["shell", "core"]:
    ctx.createRectangularRegion(name, 1, 1, 0, 0)

tile_bels = {}
for bel in ctx.getBels():
    bel_type = str(ctx.getBelType(bel))
    if bel_type not in PLACED_TYPES:
        continue
    location = ctx.getBelLocation(bel)
    if bel_type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        tile_bels.setdefault((location.x, location.y), []).append(bel)
    region = floorplan.region_at(location.x, location.y, bel_type)
    if region is None:
        ctx.addBelToRegion("core", bel)
    else:
        ctx.addBelToRegion(region, bel)
        ctx.addBelToRegion("shell", bel)

cell_regions = floorplan.shell_regions(shell_cells, data_drivers, chained)

# Anchors, one region each
anchors = {}
for name, key in shell_cells.items():
    rectangles = floorplan.anchor_of_cell(key)
    if rectangles:
        anchors.setdefault(tuple(rectangles), []).append(name)
for index, rectangles in enumerate(anchors):
    ctx.createRectangularRegion(f"anchor{index}", 1, 1, 0, 0)
    for (x, y), bels in tile_bels.items():
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles):
            for bel in bels:
                ctx.addBelToRegion(f"anchor{index}", bel)
anchor_of = {name: f"anchor{index}" for index, names in enumerate(anchors.values()) for name in names}

constrained = 0
for name, cell in ctx.cells:
    if cell.type not in PLACED_TYPES:
        continue
    if name in shell_cells:
        region = anchor_of.get(name) or cell_regions[name] or "shell"
    else:
        region = "core"
    ctx.constrainCellToRegion(name, region)
    constrained += 1

# Shell placement
placement_file = os.environ.get("SHELL_PLACEMENT")
if not placement_file:
    print(f"lock_shell: {constrained} cells kept to their regions, no shell placement given")
else:
    placement = json.load(open(placement_file))["cells"]

    missing = sorted(set(placement) - set(keys))
    extra = sorted(set(keys) - set(placement))
    if missing or extra:
        raise RuntimeError(f"shell differs from {placement_file}: {len(missing)} missing, {len(extra)} new, "
                           f"first {(missing + extra)[0]}; run make shell-placement")

    # A flip-flop shares a cluster with the LUT that drives it, and binding one member of a
    # cluster alone makes the annealer bind a site twice (nextpnr 0.11.1 asserts in arch.h).
    # shell_prepack.py must have given every shell flip-flop a shell driver.
    for name in shell_cells:
        cell = ctx.cells[name]
        if cell.type != "TRELLIS_FF" or "DI" not in cell.ports or cell.ports["DI"].net is None:
            continue
        driver = drivers.get(cell.ports["DI"].net.name)
        if driver is not None and driver not in shell_cells:
            raise RuntimeError(f"shell flip-flop {name} is driven by {driver} outside the shell; "
                               f"is flow/tools/shell_prepack.py in the pre-pack scripts?")

    bound = 0
    for key, bel in placement.items():
        cell = ctx.cells[keys[key]]
        if cell.bel is None:
            ctx.bindBel(bel, cell, STRENGTH_USER)
            bound += 1
        elif str(cell.bel) != bel:
            raise RuntimeError(f"{keys[key]} is already on {cell.bel}, the shell placement has {bel}")

    print(f"lock_shell: {constrained} cells kept to their regions, {bound} shell cells bound, "
          f"{len(placement) - bound} already placed")
