# Congestion of image A at commit 8db5e2f

The run of image A at 8db5e2f (seed 1, static placer, router1, one thread, shell placed
freely) was stopped after 55 minutes of routing with about 75,000 arcs still queued.
Router1 gives only totals, so we placed the same netlist again with the same settings and
routed it with router2 and `--router2-heatmap`, which writes the overused wires per tile
after every iteration. The placement is the same as in the stopped run: the static placer
reported the same legalised wirelength (552,211) and the annealer the same figures at every
iteration. A pre-route script dumped the site of every cell. We stopped router2 after three
iterations.

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --threads 1 --seed 1 \
  --json build/flow/A/image.json --lpf flow/constraints/dbf.lpf --router router2 \
  --router2-heatmap heat --pre-route dump_place.py -l pnr.log
Info: Max frequency for clock                '$glbnet$core_clk': 54.02 MHz (FAIL at 90.00 MHz)
Info:     iter=1 wires=865665 overused=61963 overuse=76538 archfail=NA
Info:     iter=2 wires=893407 overused=40060 overuse=44278 archfail=NA
Info:     iter=3 wires=906702 overused=28207 overuse=29978 archfail=NA
```

## Where the overused wires are

Overuse after the first iteration, summed over blocks of 16 columns by 12 rows (x to the
right, y downwards; DSP rows at y = 10, 34 and 58):

| Rows | x 0-15 | 16-31 | 32-47 | 48-63 | 64-79 | 80-95 | 96-111 | 112-127 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| 0-11 | 216 | 1430 | 1899 | 2155 | 2169 | 2439 | 755 | 104 |
| 12-23 | 288 | 1100 | 2727 | 2385 | 2448 | 2410 | 662 | 237 |
| 24-35 | 1355 | 2578 | 3176 | 3045 | 3103 | 3197 | 2451 | 1419 |
| 36-47 | 1298 | 2675 | 2578 | 2645 | 3254 | 3487 | 3155 | 1919 |
| 48-59 | 1633 | 3896 | 3747 | 4449 | 4985 | 4647 | 3218 | 1437 |
| 60-71 | 1695 | 2372 | 3970 | 4430 | 5352 | 4535 | 2707 | 1598 |
| 72-83 | 760 | 322 | 1201 | 1800 | 3005 | 3953 | 1841 | 1216 |
| 84-95 | 0 | 0 | 2 | 6 | 999 | 2551 | 1108 | 307 |

There is no single hot spot. The overuse covers the whole middle of the die and is highest
along DSP row 58 (rows 53 to 63 hold 22% of it, 2,745 per row against a mean of 1,442),
then along row 34 (15%). By wire type, the slice inputs and the short general routes
(V02 and H02, then H06 and V06) lead the heatmap.

By net, the interpolators hold 33% of the overuse, the weighting units 29%, the mixers 7%
and the beam control 4%. Single nets are led by the sample phase copies (`phase_interp`,
`phase_copy`, up to 459 each) and the weight readback multiplexer of the register block.

## Cause

Every unit's multipliers were spread along the DSP rows and over several rows, and the
unit's fabric went with them. The sites of the first run:

| Unit | Multiplier rows | Multiplier columns | Cell columns | Cell rows |
|---|---|---|---|---|
| weighting, antenna 2 | 58 | 4, 9, 31, 114, 115, 118 | 4 to 122 | 53 to 85 |
| weighting, antenna 1 | 10, 34, 58 | 63 to 114 | 63 to 119 | 7 to 81 |
| interpolator, beam 1 | 34, 58 | 8 to 105 | 7 to 105 | 33 to 84 |
| interpolator, beam 4 | 10, 58 | 17 to 97 | 12 to 98 | 9 to 78 |
| interpolator, beam 5 | 10, 34 | 44 to 87 | 44 to 96 | 2 to 51 |

The eight weighting units have 48 multipliers between them and took them wherever a DSP row
had a free site, so each unit's adder tree and operand bus crossed the die and
the units overlapped. The interpolators did the same in rows 10 and 34. Each route is short
in itself, but all of them pass through the same middle of the die, which is why the
overuse is spread evenly there and only the DSP rows stand out. The same spread gave the
54.0 MHz `core_clk` estimate after placement.

The fix is the core floorplan: a region for every interpolator, NCO and weighting unit
around its own DSP sites (Beamformer specification, section Core floorplan), together with
the multiplier registers moved into the MULT18X18D cells.

## Not checked

Router2 was stopped after three iterations, so it was not shown whether this placement
routes at all. The per-tile figures come from router2, not from the router1 run that was
stopped, although both start from the same placement.
