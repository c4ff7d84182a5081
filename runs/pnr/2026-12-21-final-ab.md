# Runs at the final commit

These runs use the integrated design: the calibration capture, MDIO and SPI in the shell,
TDD blanking and the restart fix in the core, the multipliers with their own registers, the
shell placement made again at 30d9a67 (`make shell-placement`, 15,168 shell cells inside
their regions) and the core floorplan of 07d3ffe, later 6348456. Each ran with one thread in
a tree exported with `git archive`, Yosys 0.69 and nextpnr-ecp5 0.11.1, static placer and
router1. The machine was shared with the release simulations and other place-and-route
runs, so the wall times below are long.

## Shell locked and core floorplan, commit f500084

```
make pnr VARIANT=A SEED=<1..4> PNR_THREADS=1
make pnr VARIANT=B SEED=<1..4> PNR_THREADS=1
```

All eight runs applied the lock and the floorplan as intended:

```
lock_shell: 77071 cells kept to their regions, 15162 shell cells bound, 6 already placed
place_core: variant A, 33342 cells in 43 regions, flip-flops free
```

Spreading converged in every run (overlap COMB 9.7 to 12.7 %, FF 2.5 to 4.0 %), but the
static placer's strict legalisation of all cells did not end. It had run 22 minutes in B
(27,264 cells) and 15 minutes in A (36,783 cells) when the runs were stopped to free the
machine for the runs below. The same step had not ended after 12 to 15 minutes at 07d3ffe
(record "Core floorplan and the first runs of both images with it"), so no routed image with
both the lock and the core floorplan exists, and the release's four-seed table of the locked
images is not produced.

| Image | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| A, locked | legalisation not ended | legalisation not ended | legalisation not ended | legalisation not ended |
| B, locked | legalisation not ended | legalisation not ended | legalisation not ended | legalisation not ended |

## Shell placed freely, commit 5cb9cf1

```
make pnr VARIANT=B SEED=<1..4> SHELL_LOCK=0 PNR_THREADS=1
```

None of the four runs routed. Seed 1 was stopped before routing by the floorplan check,
with 41 of 25,124 held cells outside their region and one of them 9 tiles away, one more than
the check allows:

```
RuntimeError: check_core: 41 of 25124 cells outside their region, at most 9 tiles away, first core.g_beam[2].u_interp.advance_TRELLIS_FF_Q_DI_LUT4_Z_C_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_A1_LUT4_Z
```

Seeds 2 to 4 reached the placer's final refinement and printed nothing more for 24 minutes
after its fifth iteration (`at iteration #5: temp = 0.000000`), the stall that the corefloor
record found in image A at 6348456. They were stopped at 00:41. At 6348456, whose floorplan is
the same, the same runs of B met every clock on seeds 1 to 3 (`core_clk` 95.8, 97.3 and
95.3 MHz). The netlist differs from that commit by the restart fix in the beam controllers
and the DAC ring buffer change, so the placement and the cells near the area borders
differ, and the stall and the check margin are as sensitive to that as to the seed.

| Image | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| B, free | stopped by the floorplan check (9 tiles) | refinement stalled | refinement stalled | refinement stalled |

## Cause and next step

The locked runs differ from the free runs of the same floorplan only in the region
constraints of the lock: every shell cell to its shell region and every other cell to the
rest of the die, with the core floorplan's own regions on top for the cells it holds. The
strict legaliser then has to fit every cell of a slice cluster into the intersection of
these regions, and it did not finish within the time given. The corefloor record suspects
cells left outside non-rectangular areas (beams 0 and 3 are cut by the link receiver's
region), which we have not tested. The next step is to give the core floorplan rectangular
areas clear of the shell regions, so that the lock need not constrain core cells at all.

Not checked here: image A without the lock at this commit, hold on the runs that did not
route, and the shell match on these placements.
