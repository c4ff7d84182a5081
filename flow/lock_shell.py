# nextpnr pre-place script: bind every shell cell to its site from the shell placement
import json
import os
import sys

sys.path.insert(0, "flow/tools")
from shell_place import shell_keys  # noqa: E402

placement = json.load(open(os.environ["SHELL_PLACEMENT"]))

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

# A shell cell missing here means the shell netlist changed since the placement was made
missing = sorted(set(placement) - set(keys))
extra = sorted(set(keys) - set(placement))
if missing or extra:
    raise RuntimeError(f"shell differs from its placement: {len(missing)} missing, {len(extra)} new, "
                       f"first {(missing + extra)[0]}")

# A flip-flop fed by a LUT of the core or by the packer's constant LUT is packed into that
# LUT's cluster, which the placer moves as one. Binding it alone makes the annealer bind a
# site twice (nextpnr 0.11.1 asserts in arch.h), so it is left to follow its LUT.
drivers = {}
for name, cell in ctx.cells:
    for port in cell.ports:
        if port.first == "F" and port.second.net is not None:
            drivers[port.second.net.name] = name
shell_cells = set(keys.values())
followers = set()
for key in placement:
    cell = ctx.cells[keys[key]]
    if cell.type == "TRELLIS_FF" and "DI" in cell.ports and cell.ports["DI"].net is not None:
        driver = drivers.get(cell.ports["DI"].net.name)
        if driver is not None and driver not in shell_cells:
            followers.add(key)

bound = 0
for key, bel in placement.items():
    cell = ctx.cells[keys[key]]
    if key in followers:
        continue
    if cell.bel is None:
        ctx.bindBel(bel, cell, STRENGTH_USER)
        bound += 1
    elif str(cell.bel) != bel:
        raise RuntimeError(f"{keys[key]} is already on {cell.bel}, the shell placement has {bel}")

print(f"lock_shell: {bound} shell cells bound, {len(followers)} left to follow a core LUT, "
      f"{len(placement) - bound - len(followers)} already placed")
