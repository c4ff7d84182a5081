# nextpnr pre-route script: every cell that place_core.py constrained must sit in its region
import sys

sys.path.insert(0, "flow/floorplan")
from core import Floorplan, inside, in_pocket, in_shell, variant_of  # noqa: E402

names = []
for name, cell in ctx.cells:
    names.append(name)
plan = Floorplan(variant_of(names))

checked = 0
outside = []
for name, cell in ctx.cells:
    if "CORE_REGION" not in cell.attrs:
        continue
    region = str(cell.attrs["CORE_REGION"]).strip()
    location = ctx.getBelLocation(cell.bel)
    x, y = location.x, location.y
    if region.endswith("/dsp"):
        ok = (x, y) in plan.dsp_sites(region[:-4]) if region[:-4] in plan.sites else False
    else:
        rects = plan.areas.get(region, [])
        ok = inside(rects, x, y) and not in_shell(x, y) and not in_pocket(x, y)
    checked += 1
    if not ok:
        outside.append(f"{name} ({region}) at X{x}/Y{y}")

if checked == 0:
    raise RuntimeError("check_core: no cell carries a core region, so the floorplan was not applied")
if outside:
    raise RuntimeError(f"check_core: {len(outside)} of {checked} cells outside their region, first {outside[0]}")
print(f"check_core: {checked} cells placed in their regions, none outside")
sys.stdout.flush()
