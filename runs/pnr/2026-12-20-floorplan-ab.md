# Core floorplan and the first runs of both images with it

These runs apply the core floorplan (Beamformer specification, section Core floorplan)
together with the multiplier registers in the MULT18X18D cells. The netlists are those of
commit 51be3b4 (the multiplier change merged), which later commits did not change: image
A has 38,126 LUT4s, 33,513 flip-flops and 140 multipliers, image B 30,021 LUT4s, 26,549
flip-flops and 104 multipliers. Each run was made in a tree exported with `git archive` at
the commit named, with nextpnr-ecp5 0.11.1, one thread and router1.

```
make pnr VARIANT=A SEED=1 PNR_THREADS=1
```

## Getting a placer to honour the regions

The floorplan holds every unit's cells to an area around its own DSP sites. Finding a
placer that keeps to the areas and finishes took six attempts. The runs without the shell
lock (`free`) use the same nextpnr command as `make pnr` less the lock.

| Commit | Placer and holding | Result |
|---|---|---|
| 8aeddaf | static, every cell held, multipliers held to their unit's sites | spreading stalled at 15 to 23% overlap (COMB 14.5%, FF 23.5%, MUL 16.8% at iteration 690), stopped by hand |
| 2d3a255 | HeAP, as above | `Unable to find legal placement for cell 'core.u_bank.queue.0.1$DPRAM_COMB0'`, the parts of one LUT RAM had different areas |
| a6af690 | HeAP, LUT RAM parts together, constant-fed flip-flops free | A stopped on `core.g_antenna[2].u_antenna.enable_TRELLIS_FF_Q` after 112,930,339 attempts, B on `first_sum` of antenna 0 after 10,001 |
| e74a32d | HeAP, flip-flops free | legalised, but the annealing refinement stopped advancing (B after iteration 5, A after 15) |
| 88497fe | HeAP, multipliers bound to their sites | annealing stopped again (B after iteration 10, A after 5) |
| 88497fe | static, multipliers bound, flip-flops free | placed and routed, 43 of 23,921 held cells (B) and 109 of 32,052 (A) outside their area |

A stack sample of the stalled HeAP runs (gdb on the running process) showed them inside
the annealer's random site search (the xorshift loop of `random_bel_for_cell`), so we did
not wait longer. The multipliers are bound because a region that is full by design keeps
the static placer's spreading from converging.

## First routed results and their causes

With the static placer and the floorplan at 88497fe, image A routed for the first time
since 6efb76a, in 33 minutes (router 17.5 minutes, against more than an hour unfinished at
8db5e2f). Every shell clock met its target in both images, and nextpnr reported no hold
violation. `core_clk` failed in both on the same path:

```
14.03 ns  core_clk  8 levels  shell.mgmt.fabric.bridge.core_reg_addr  ->  core.u_regs.reg_rdata   (A)
  routing 3.58  core.reg_req_LUT4_C_Z_LUT4_Z_C_LUT4_C_Z_LUT4_D_C_LUT4_D_Z_LUT4_D_Z[1] (78,53) -> (29,33)
  routing 4.34  core.reg_req_LUT4_C_Z_LUT4_Z_C_LUT4_C_D[1] (29,33) -> (90,59)
  2.12 ns logic, 11.91 ns routing
```

This is the register readback multiplexer. Synthesis names a LUT after one of its nets,
and these LUTs carried the names of the beam and antenna signals they read, so the
floorplan spread them over the beam and antenna areas. Commit 25eaef6 gives a LUT the area
of the registers it feeds. B then reached 82.2 MHz, and its worst path became a register
write decode at column 99 driving the enable register of antenna 0 at column 15:

```
12.17 ns  core_clk  cfg_rst -> reg_req -> core.u_regs.coef_in_use... -> core.g_antenna[0].u_antenna.enable_TRELLIS_FF_Q.CE
  routing 4.33  core.u_regs.coef_in_use_LUT4_D_A_LUT4_C_2_Z[3] (99,31) -> (15,31)
  1.50 ns logic, 10.67 ns routing
```

Commit c82c809 gives the register block, the bank control and the frame timer an area at
the middle of the die, together with every LUT that feeds several areas with no majority.

| Clock | Target MHz | A 8db5e2f | A 88497fe | B 8db5e2f seed 1 | B 88497fe | B 260f7a8 |
|---|---:|---:|---:|---:|---:|---:|
| core_clk | 90 | not routed (54.0 placed) | 71.3 | 93.0 | 73.0 | 82.2 |
| shell.link_clk | 120 | | 152.0 | 161.1 | 146.5 | 151.7 |
| shell.mgmt_clk | 125 | | 159.5 | 162.5 | 153.2 | 150.6 |
| shell.dac_clk | 120 | | 246.2 | 238.9 | 241.7 | 246.4 |
| rgmii_rxc | 125 | | 274.1 | 293.6 | 270.3 | 231.1 |
| sup_clk | 25 | | 147.9 | 140.5 | 140.6 | 182.6 |

The runs at 88497fe and 260f7a8 in this table are free runs (no shell lock), seed 1.

## The floorplan check

`check_core.py` (as at commit a6af690) was run once on a bad input: image B placed without any region, with the
cells of beam 0 only marked as held. It stopped the run as it should:

```
RuntimeError: check_core: 3935 of 5944 cells outside their region, first core.g_beam[0].u_ctrl.dividend_...$CCU2_COMB1 (beam0) at X70/Y47
```

## With the shell regions and lock

Commit 3629f53 merges the shell floorplan: a committed shell placement of image A, region
constraints that keep every shell cell to its shell region and every core cell to the rest
of the die, and constant and buffer LUTs added before packing so that image B can lock the
same shell. The core floorplan is applied after the lock and overrides the core region for
the cells it holds. With the static placer this combination did not finish:

| Commit | Core flip-flops | Result |
|---|---|---|
| 3629f53 | in the lock's core region | spreading stalled at 95 to 97% flip-flop overlap (iteration 730 of B), stopped |
| e96ade4 | held with the LUT that feeds them, others in the core region | stalled at 67% flip-flop overlap (iteration 730 of B), stopped |
| 07d3ffe | free | spreading converged (flip-flops 5% at iteration 510 of B), but strict legalisation of 26,374 cells (B) and 35,762 (A) had not ended after 15 and 12 minutes, stopped |

The free runs below use the same commit and the same command less the lock, as in the
first runs.

## Image B meets every clock without the lock

At commit 6348456, where a LUT that feeds several areas without a majority stays in the
core box instead of the control area, image B meets every clock on seeds 1, 2 and 3 with
no hold violation. Seed 3 was run with the floorplan check in report-only mode, and its
count (51 cells, at most 7 tiles away) is within the check's limits.

```
check_core: 24021 cells placed, 48 of 24021 cells outside their region, at most 6 tiles away   (seed 1)
Info: Max frequency for clock                '$glbnet$core_clk': 95.8 MHz (PASS at 90.00 MHz)
10.44 ns  core_clk  17 levels  core.u_timer.frame  ->  core.u_bank.relative
```

| Clock | Target MHz | B 8db5e2f seed 1 | B 6348456 seed 1 | seed 2 | seed 3 | seed 4 |
|---|---:|---:|---:|---:|---:|---:|
| core_clk | 90 | 93.0 | 95.8 | 97.3 | 95.3 | stopped by the check |
| shell.link_clk | 120 | 161.1 | 138.4 | 142.7 | 153.4 | |
| shell.mgmt_clk | 125 | 162.5 | 141.8 | 130.3 | 140.0 | |
| shell.dac_clk | 120 | 238.9 | 278.0 | 257.5 | 262.7 | |
| rgmii_rxc | 125 | 293.6 | 217.7 | 267.6 | 251.9 | |
| sup_clk | 25 | 140.5 | 157.5 | 147.0 | 157.1 | |

At 8db5e2f B met `core_clk` on seed 1 only (88.1 and 84.3 MHz on seeds 2 and 3). Seed 4 was
stopped before routing by the floorplan check:

```
RuntimeError: check_core: 49 of 24021 cells outside their region, at most 11 tiles away, first core.g_beam[0].u_mixer.out_tag_LUT4_D (bus) at X50/Y38
```

The LUT belongs to beam 0's mixer output and feeds the broadcast source register, so it
is held in the source area while its inputs pull it toward the beam. Each run
took 21 minutes (placement 4 to 5, router 9.5 to 11). The worst `core_clk` path is now
control logic of the bank queue, not the datapath. The placement picture of seed 1 is
`2026-12-20-floorplan-b.png`, and that of the first routed A (88497fe) is
`2026-12-20-floorplan-a.png`.

## Image A at 6348456

Both runs of A (seeds 1 and 2, without the lock) converged in the static placer but then
stopped advancing in the annealing refinement after its fifth iteration, for more than 15
minutes. A stack sample showed the same loop as in the stalled HeAP runs (the random site
search of the annealer, called here from the static placer's refinement step). The first
routed A, at 88497fe, had finished this step in 7.9 minutes with no shell regions and the
LUTs placed by name. What makes the search loop is not found yet. A likely candidate, not
tested, is a cell that the legaliser left outside its area (48 to 109 per run): the annealer
moves it toward the area's bounding box with a window that shrinks to a few tiles, and the
areas of beams 0 and 3, cut by the link receiver's region, have bounding boxes that contain
no site of the area there. Rectangular areas, or no cell left outside, would avoid it.

## Not checked

- No image was routed with the merged shell lock and the floorplan, so `make pnr`, the shell
  match between the images and the shell's own floorplan check were not run on a routed
  image of this branch. Core flip-flops are free and may sit in a shell region, which the
  shell's floorplan check would report.
- Image A was not routed at 6348456, and no A run meets `core_clk`.
- The B runs are free runs, so their shell placement differs from the committed one, and no
  bitstream was written from them.
