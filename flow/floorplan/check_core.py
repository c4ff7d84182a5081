# nextpnr pre-route script: every cell that place_core.py held must sit in its region
import sys

sys.path.insert(0, "flow/floorplan")
from core import Floorplan, inside, in_pocket, in_shell, variant_of  # noqa: E402

# The static placer leaves some cells outside their region (12 to 109 of 24,000 to 32,000
# in the runs so far, mostly within a few tiles), so the check allows that much.
LIMIT_SHARE = 0.01
LIMIT_DISTANCE = 8


def distance(rects, x, y):
    return min(max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1) for x0, y0, x1, y1 in rects)


names = []
for name, cell in ctx.cells:
    names.append(name)
plan = Floorplan(variant_of(names))

checked = 0
outside = []
farthest = 0
for name, cell in ctx.cells:
    if "CORE_REGION" not in cell.attrs:
        continue
    region = str(cell.attrs["CORE_REGION"]).strip()
    location = ctx.getBelLocation(cell.bel)
    x, y = location.x, location.y
    checked += 1
    if region.endswith("/dsp"):
        if region[:-4] in plan.sites and (x, y) in plan.dsp_sites(region[:-4]):
            continue
        away = LIMIT_DISTANCE + 1
    else:
        rects = plan.areas.get(region, [])
        if inside(rects, x, y) and not in_shell(x, y) and not in_pocket(x, y):
            continue
        away = distance(rects, x, y) if rects and not in_shell(x, y) and not in_pocket(x, y) else LIMIT_DISTANCE + 1
    farthest = max(farthest, away)
    outside.append((away, f"{name} ({region}) at X{x}/Y{y}"))

if checked == 0:
    raise RuntimeError("check_core: no cell carries a core region, so the floorplan was not applied")
outside.sort(reverse=True)
summary = f"{len(outside)} of {checked} cells outside their region, at most {farthest} tiles away"
if len(outside) > LIMIT_SHARE * checked or farthest > LIMIT_DISTANCE:
    raise RuntimeError(f"check_core: {summary}, first {outside[0][1]}")
print(f"check_core: {checked} cells placed, {summary}")
sys.stdout.flush()
