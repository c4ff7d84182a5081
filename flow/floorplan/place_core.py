# nextpnr pre-place script: constrain every core cell to its area of the core floorplan
import collections
import os
import re
import sys

sys.path.insert(0, "flow/floorplan")
from core import Floorplan, unit_of_name, variant_of  # noqa: E402

FABRIC_BELS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
CARRY_PORTS = ("FCI", "FCO", "FXA", "FXB", "OFX")
LOCAL_FANOUT = 64


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def base_name(name):
    return name if name.startswith("$") else name.split("$")[0]


# Variant from the beam count of the netlist
names = []
for name, cell in ctx.cells:
    names.append(name)
variant = variant_of(names)
if os.environ.get("CORE_VARIANT", variant) != variant:
    raise RuntimeError(f"place_core: netlist is variant {variant}, CORE_VARIANT is {os.environ['CORE_VARIANT']}")
plan = Floorplan(variant)
plan.check()

# Plain loops, because the map iterators of the bindings fail inside comprehensions
cell_nets = {}
drivers = {}
sinks = collections.defaultdict(list)
for name, cell in ctx.cells:
    nets = []
    for port in cell.ports:
        net = port.second.net
        if net is None:
            continue
        nets.append((port.first, net.name))
        if port.second.type == PortType.PORT_OUT:
            drivers[net.name] = (name, port.first)
        else:
            sinks[net.name].append((name, port.first))
    cell_nets[name] = nets

# Registers, multipliers and block RAMs are named after what they hold, so they take the
# unit of their name. Synthesis names a LUT after one of its nets, often an input from
# another unit (the register readback multiplexer carries the names of the beam and
# antenna signals it reads), so a LUT takes the area of the registers it feeds instead.
SEQUENTIAL = ("TRELLIS_FF", "MULT18X18D", "DP16KD", "TRELLIS_RAMW")
types = {}
unit = {}
for name, cell in ctx.cells:
    types[name] = cell.type
    if name.startswith("core."):
        unit[name] = unit_of_name(base_name(name))
    elif name.startswith("$nextpnr"):
        unit[name] = None
area = {name: (plan.unit_area[u] if u and types[name] in SEQUENTIAL else None) for name, u in unit.items()}


# Every multiplier is bound to a site of its own unit, in name order (taps, then the mixer),
# left to right. The static placer stalls when a region is full, and a DSP area always is.
def bind_multipliers():
    multipliers = collections.defaultdict(list)
    for name, cell in ctx.cells:
        if cell.type != "MULT18X18D":
            continue
        owner = unit.get(name)
        if owner is None or owner not in plan.sites:
            raise RuntimeError(f"place_core: multiplier {name} belongs to no unit of the floorplan")
        multipliers[owner].append(name)
    short = [f"{u} {len(multipliers[u])}/{len(plan.sites[u])}" for u in plan.sites
             if len(multipliers[u]) != len(plan.sites[u])]
    if short:
        raise RuntimeError("place_core: multipliers per unit differ from the floorplan: " + ", ".join(short))
    bels = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "MULT18X18D":
            location = ctx.getBelLocation(bel)
            bels[location.x, location.y] = bel
    for owner, names in multipliers.items():
        for name, site in zip(sorted(names, key=natural), sorted(plan.dsp_sites(owner))):
            cell = ctx.cells[name]
            ctx.bindBel(bels[site], cell, STRENGTH_USER)
            cell.setAttr("CORE_REGION", f"{owner}/dsp")
    return sum(len(names) for names in multipliers.values())


# With CORE_FLOORPLAN=dsp only the multipliers are bound, and every other core cell keeps the
# region that the shell lock gave it. No area region is made then: with the regions of the
# areas present, even unused, the static placer did not spread the locked image at all
# (overlap above 99 % for 1,100 iterations), and it spread normally without them.
mode = os.environ.get("CORE_FLOORPLAN", "dsp")
if mode not in ("areas", "dsp"):
    raise RuntimeError(f"place_core: CORE_FLOORPLAN must be areas or dsp, not {mode}")
if mode == "dsp":
    bound = bind_multipliers()
    print(f"place_core: variant {variant}, {bound} multipliers bound to their units' sites, "
          f"other cells in the lock's regions")
    sys.stdout.flush()


def hold_areas():
    # Registers that synthesis named after a net of dbf_core (broadcast copies, sample phase
    # and link-bad copies) take the area of their loads
    def load_areas(name):
        found = set()
        for port, net in cell_nets[name]:
            if drivers.get(net, (None,))[0] != name or len(sinks[net]) > LOCAL_FANOUT:
                continue
            for sink, _ in sinks[net]:
                if area.get(sink) is not None:
                    found.add(area[sink])
        return found

    def pair_of(areas):
        pairs = set()
        for name in areas:
            if not name.startswith(("weight", "pair")):
                return None
            pairs.add(int(name[-1]) // 2 if name.startswith("weight") else int(name[-1]))
        return f"pair{pairs.pop()}" if len(pairs) == 1 else None

    for _ in range(3):
        for name in unit:
            if area[name] is None and types[name] in SEQUENTIAL and re.match(r"core\.[^.]+$", base_name(name)):
                found = load_areas(name)
                if len(found) == 1:
                    area[name] = found.pop()
                elif found:
                    area[name] = pair_of(found)
    for name in unit:
        if area[name] is None and types[name] in SEQUENTIAL and name.startswith("core."):
            area[name] = "core"

    # LUTs by the registers that they feed, through any other LUTs
    sys.setrecursionlimit(200000)
    reached = {}

    def fed_areas(name):
        if name in reached:
            return reached[name]
        reached[name] = collections.Counter()
        found = collections.Counter()
        for port, net in cell_nets[name]:
            if drivers.get(net, (None,))[0] != name:
                continue
            for sink, _ in sinks[net]:
                if sink not in unit:
                    continue
                if types[sink] == "TRELLIS_COMB":
                    found.update(fed_areas(sink))
                elif area[sink] is not None:
                    found[area[sink]] += 1
        reached[name] = found
        return found

    # A LUT that feeds several areas with no majority, such as a register write decode,
    # stays in the core box, or in the pair area when it feeds one pair of weighting units.
    # In the control area the static placer left such LUTs up to 15 tiles outside.
    for name in unit:
        if types[name] == "TRELLIS_COMB":
            found = fed_areas(name)
            if found:
                choice, count = found.most_common(1)[0]
                area[name] = choice if 2 * count > sum(found.values()) else (pair_of(found) or "core")
            elif unit[name] is not None:
                area[name] = plan.unit_area[unit[name]]

    # Carry chains, the parts of one LUT RAM or carry cell and the generated cells move as
    # one, so each group takes the area that most of its members have
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    first_part = {}
    for name in area:
        first_part.setdefault(base_name(name), name)
        parent[root(name)] = root(first_part[base_name(name)])
    for net, (driver, port) in drivers.items():
        if port not in CARRY_PORTS:
            continue
        for sink, sink_port in sinks[net]:
            if sink_port in CARRY_PORTS and driver in area and sink in area:
                parent[root(sink)] = root(driver)
    members = collections.defaultdict(list)
    for name in area:
        members[root(name)].append(name)
    for group in members.values():
        if len(group) < 2:
            continue
        votes = collections.Counter(area[name] for name in group if area[name] is not None)
        choice = votes.most_common(1)[0][0] if votes else None
        for name in group:
            area[name] = choice

    # Whatever is left of the core stays in the core box
    for name in area:
        if area[name] is None and name.startswith("core."):
            area[name] = "core"

    # A flip-flop fed by a LUT counts with the LUT's area
    for name in area:
        if types[name] != "TRELLIS_FF":
            continue
        for port, net in cell_nets[name]:
            if port in ("DI", "M") and net in drivers and types.get(drivers[net][0]) == "TRELLIS_COMB":
                area[name] = area.get(drivers[net][0])

    # Regions: fabric and block RAM per area, DSP sites per unit
    tiles = collections.defaultdict(list)
    for name in plan.areas:
        for tile in plan.slice_tiles(name):
            tiles[tile].append(name)
        for site in plan.ebr_sites(name):
            tiles[site].append(name)
    dsp_sites = {}
    for name in plan.sites:
        for site in plan.dsp_sites(name):
            dsp_sites[site] = name

    occupied = set()
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        occupied.add((location.x, location.y))
    empty = next((x, y) for y in range(96) for x in range(127) if (x, y) not in occupied)

    regions = list(plan.areas) + [f"{name}/dsp" for name in plan.sites]
    for name in regions:
        ctx.createRectangularRegion(name, empty[0], empty[1], empty[0], empty[1])
    ctx.createRectangularRegion("anywhere", 0, 0, 126, 95)
    capacity = collections.Counter()
    multiplier_bels = {}
    for bel in ctx.getBels():
        bel_type = ctx.getBelType(bel)
        location = ctx.getBelLocation(bel)
        site = (location.x, location.y)
        if bel_type in FABRIC_BELS or bel_type == "DP16KD":
            for name in tiles.get(site, ()):
                ctx.addBelToRegion(name, bel)
                capacity[name, bel_type] += 1
        elif bel_type == "MULT18X18D" and site in dsp_sites:
            ctx.addBelToRegion(f"{dsp_sites[site]}/dsp", bel)
            capacity[f"{dsp_sites[site]}/dsp", bel_type] += 1
            multiplier_bels[site] = bel

    # Constrain, with every multiplier on a site of its own unit
    use = collections.Counter()
    held = 0
    multipliers = collections.defaultdict(list)
    for name, cell in ctx.cells:
        if name not in area or area[name] is None:
            continue
        if cell.type == "MULT18X18D":
            owner = unit.get(name)
            if owner is None or owner not in plan.sites:
                raise RuntimeError(f"place_core: multiplier {name} belongs to no unit of the floorplan")
            multipliers[owner].append(name)
            continue
        elif cell.type == "TRELLIS_FF":
            # Flip-flops are released from the lock's core region and follow their logic. Held
            # there, or with their LUTs, the static placer stalled at 67 to 97% flip-flop
            # overlap, and it converges with them free.
            if area[name] is not None:
                use[area[name], cell.type] += 1
            if cell.bel is None:
                ctx.constrainCellToRegion(name, "anywhere")
            continue
        elif cell.type in FABRIC_BELS or cell.type == "DP16KD":
            region = area[name]
        else:
            continue
        if cell.bel is not None:
            continue
        ctx.constrainCellToRegion(name, region)
        cell.setAttr("CORE_REGION", region)
        use[region, cell.type] += 1
        held += 1

    for owner in multipliers:
        use[f"{owner}/dsp", "MULT18X18D"] += len(multipliers[owner])
    bind_multipliers()

    print(f"place_core: variant {variant}, {held} cells in {len(regions)} regions, flip-flops free")
    print("place_core: region            LUT4         FF    EBR   MULT")
    for name in regions:
        fields = []
        for bel_type in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
            fields.append(f"{use[name, bel_type]}/{capacity[name, bel_type]}")
        print(f"place_core: {name:14s} " + " ".join(f"{field:>11s}" for field in fields))
    sys.stdout.flush()


if mode == "areas":
    hold_areas()
