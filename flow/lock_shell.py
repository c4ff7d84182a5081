# nextpnr pre-place script: bind every shell cell to its site from the shell placement
import json
import os

placement = json.load(open(os.environ["SHELL_PLACEMENT"]))

# A shell cell missing here means the shell netlist changed since the placement was made
missing = [name for name in placement if name not in ctx.cells]
if missing:
    raise RuntimeError(f"{len(missing)} placed shell cells not in the design, first {missing[0]}")

bound = 0
for name, bel in placement.items():
    cell = ctx.cells[name]
    if cell.bel is None:
        ctx.bindBel(bel, cell, STRENGTH_USER)
        bound += 1
    elif str(cell.bel) != bel:
        raise RuntimeError(f"{name} is already on {cell.bel}, the shell placement has {bel}")

print(f"lock_shell: {bound} shell cells bound, {len(placement) - bound} already placed")
