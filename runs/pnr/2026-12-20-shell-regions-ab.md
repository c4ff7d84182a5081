# Shell regions and one shell placement

The shell now has fixed regions (`flow/floorplan/shell_regions.json`), is placed once from
image A inside them, and both images bind every shell cell to that placement before their own
placement. The core is kept out of the regions in both images. Everything below ran on
Yosys 0.69 and nextpnr-ecp5 0.11.1 with the static placer and router1, from commits on top of
147a98e with the calibration capture merged.

```
make synth VARIANT=A; make synth VARIANT=B
make shell-placement                       # writes flow/floorplan/shell_placement.json
make pnr VARIANT=B SEED=2 PNR_THREADS=1
make pnr VARIANT=A SEED=2 PNR_THREADS=2
make shell-match PNR_SEED=2
make floorplan-check VARIANT=A SEED=2; make floorplan-check VARIANT=B SEED=2
make route-check VARIANT=A SEED=2; make route-check VARIANT=B SEED=2
```

## Getting a shell placement that both images can use

The constant-driver problem of the record "Second place and route of both images" is fixed in
the flow. A pre-pack script (`flow/tools/shell_prepack.py`) gives each of the 32 shell
flip-flops with a constant data input its own constant LUT, and any flip-flop fed across the
shell boundary a buffer LUT on its own side (none in this netlist). No locked shell cell then shares a slice cluster with the
packer's constant LUTs or with a core LUT.

The first placements inside the regions did not legalise. The static placer sat in its strict
legaliser for more than 20 minutes and was stopped, and HeAP gave up on cells that it could not
fit:

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_14$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts
ERROR: Unable to find legal placement for cell 'shell.capture.bus_rdata_LUT4_D_Z_LUT4_Z_9' of type 'TRELLIS_COMB' after 10001 attempts
```

Both were clusters split across regions. The packer's cells at the ends of a carry chain are
named `$nextpnr_CCU2C_<n>`, so they fell into the catch-all shell region while the rest of the
chain was in the link region, and a LUT of the capture fed a flip-flop of the shell bus, which
the packer puts into one slice. The lock now takes a packer cell's region from its key and puts
a flip-flop into the region of the LUT that feeds it, and the link region was widened to column
27 to give its carry chains room beside the FIFO RAM slices. The static placer then placed
image A in 15 minutes. HeAP still stopped on a core flip-flop
(`core.g_antenna[0].u_weight.sum_im_TRELLIS_FF_Q_16`) and is not used.

With that placement, image B (seed 1) placed but the router stopped on one arc:

```
Warning: Failed to find a route for arc 8 of net shell.capture.command_arm_LUT4_B_Z[0].
ERROR: Routing design failed.
```

The net is the capture's write reset, whose LUT feeds the data input of three flip-flops. The
packer pairs such a LUT with whichever of them it meets first, and that order follows the whole
netlist. In image A it paired `shell.capture.aborted`, in image B `shell.capture.reset_sync`,
whose locked site in another tile has no route to the LUT's local output. The pre-pack script
now gives every shell flip-flop that shares a LUT with others, except the first by name, a
buffer LUT (24 in this shell), so every shell LUT has at most one flip-flop to pair with. The
shell placement was made again (14,424 cells, 17.5 minutes) and both images were run on it.

## Results

Both images routed on the one shell placement at commit fe95d51, seed 2 (B with one
thread, A with two), and the shell cells sit on the same sites in both:

```
$ make shell-match SEED=2
shell_place: 14424 shell cells on the same sites in both images
$ make floorplan-check VARIANT=A SEED=2
check_floorplan: 2467 capture, 68912 core, 1014 dac, 5503 link, 5338 management
check_floorplan: every core cell outside the shell regions, every shell cell in its own
$ make floorplan-check VARIANT=B SEED=2
check_floorplan: 2467 capture, 51540 core, 1014 dac, 5503 link, 5338 management
check_floorplan: every core cell outside the shell regions, every shell cell in its own
```

Timing is not met. `shell.mgmt_clk` and `core_clk` fail in both images, and nextpnr reported no
hold violation.

| Clock | Target MHz | A free (6efb76a) | A locked, seed 1 (first placement) | A locked, seed 2 | B free (8db5e2f) | B locked, seed 2 |
|---|---:|---:|---:|---:|---:|---:|
| core_clk | 90 | 58.7 | 72.7 | 77.0 | 93.0 | 84.6 |
| shell.link_clk | 120 | 123.5 | 113.7 | 143.9 | 161.1 | 144.1 |
| shell.mgmt_clk | 125 | 148.2 | 87.3 | 93.3 | 162.5 | 89.4 |
| shell.dac_clk | 120 | 226.6 | 284.0 | 266.3 | 238.9 | 284.6 |
| rgmii_rxc | 125 | 234.2 | 246.1 | 293.8 | 293.6 | 293.8 |
| sup_clk | 25 | 174.7 | 157.6 | 155.3 | 140.5 | 159.4 |
| Wall time | | 58 min | 59 min | 53 min | 21 min | 66 min |

The free runs had no calibration capture. The worst `mgmt_clk` path is the read data of the
shell bus:

```
10.72 ns  6 levels  shell.mgmt.fabric.engine.address -> shell.shell_bus.rdata   (A, seed 2)
   routing 4.67  shell.spi_done_LUT4_D_Z_LUT4_D_Z_LUT4_D [86, 7] -> shell.shell_bus.rdata_TRELLIS_FF_Q_3 [87, 85]   (A, seed 1)
```

The address decode sits in the management region at the top and the `rdata` register at the
bottom, in the capture region, because the lock puts a flip-flop into the region of the LUT
that feeds it and Yosys named that mux LUT after the capture's read data. One cycle at 125 MHz
does not cover the height of the die. The worst `core_clk` paths are multiplier paths of the
core (`u_weight.weight_operand -> product`, 12.99 ns in A), which the core floorplan is meant to
address.

The start-up paths and the RGMII receive window fit their windows (`make route-check`), with
little to spare:

| Path | Window ns | A, seed 2 | B, seed 2 |
|---|---|---|---|
| phase30 route less core_clk insertion | -2.31 to 8.13 | -0.67 to 0.33 | -0.67 to 0.33 |
| STOP release after a dac_eclk edge | 0.20 to 3.97 | 2.45 to 3.95 | 2.30 to 3.80 |
| RGMII clock less data, each of 5 pins | -0.547 to 0.685 | -0.325 to 0.675 | -0.325 to 0.675 |

`eclk_stop` is routed in 1.90 ns (A) and 1.75 ns (B), because the placement put it at the top of
the DAC region, 15 rows from the ECLKSYNCB. Every crossing between clocks is below 6.2 ns
against bounds of 8 ns and more; the list is in the Timing budget document, section Clock
domain crossings.

## Checks seen to fail

Each check was run once on a deliberately broken input and failed:

```
$ python3 move_cell.py build/flow/B/seed2/routed.json b2_moved.json shell.dac_tx.eclk_stop_TRELLIS_FF_Q X120/Y31/SLICEA.FF1
$ python3 flow/tools/shell_place.py compare build/flow/A/seed2/routed.json b2_moved.json      # exit 1
shell_place: moved: shell.dac_tx.eclk_stop_TRELLIS_FF_Q X120/Y31/SLICEA.FF0 X120/Y31/SLICEA.FF1
shell_place: shells differ: 0 only in first, 0 only in second, 1 moved, of 14424

$ python3 move_cell.py build/flow/B/seed2/routed.json b2_core_in_pocket.json core.g_beam[3].u_interp.g_bank[1].g_word[3].memory.0.0 X114/Y70/EBR44
$ python3 flow/tools/check_floorplan.py b2_core_in_pocket.json                                   # exit 1
check_floorplan: core cell core.g_beam[3].u_interp.g_bank[1].g_word[3].memory.0.0 on X114/Y70/EBR44 is in shell region dac
check_floorplan: 1 cells out of place

$ python3 flow/tools/check_route_delays.py build/flow/B/seed2/route_delays.json --report build/flow/B/seed2/report.json --margin 0.5   # exit 1
check_route_delays: 6 of 7 paths outside their window less 0.5 ns
```

`move_cell.py` was a throwaway script that rewrote one `NEXTPNR_BEL` attribute in a copy of the
routed netlist. The same three failures, and the release at VCO cycle 2 against a 0.9 ns route,
are kept as unit tests in `flow/tools/test_shell_checks.py`, which `make flow-test` runs. The
first shell placement, checked against the widened link region, also failed with 674 core cells
in columns 24 to 27.

## A second placement rule, tried on image B

To see what the open timing items would gain, the shell was placed once more from image A in
an exported tree with two changes to the lock, and image B was routed on it (seed 2, one
thread). A plain LUT now takes the region of the flip-flop it feeds, while a flip-flop still
follows a carry or RAM cell, and `eclk_stop`, `divider_rst` and the `phase30` sampler are held
to a few tiles beside the ECLKSYNCB and the PLL (x 121 to 124, y 43 to 49, and x 117 to 124,
y 2 to 7). The regions themselves did not change.

| Figure | B on the committed placement | B on the second rule |
|---|---:|---:|
| shell.mgmt_clk MHz | 89.4 | 106.7 |
| shell.link_clk MHz | 144.1 | 128.6 |
| core_clk MHz | 84.6 | 87.7 |
| `eclk_stop` route ns | 1.75 | 1.21 |
| STOP release margin ns | 0.17 | 0.71 |
| phase30 margin ns | 1.64 | 1.18 |

The floorplan check passed and the routed shell matched that placement on all 14,424 cells.
The worst `mgmt_clk` path moved to the capture's bus input
(`engine.address -> capture.access_wdata`, 9.37 ns), which is the die-height path again, in the
other direction. Image A on this placement was still routing when this record was written, so
the committed placement is unchanged.

## Not checked, and open

- `shell.mgmt_clk` misses 125 MHz in both images (93.3 and 89.4 MHz) on the shell bus between
  the management region at the top and the capture along row 82. The placement rule above
  gains 17 MHz in B but does not close it. The bus between the management port and the
  capture needs a register stage at each end in the RTL.
- `core_clk` misses 90 MHz in both images; the worst paths are core multiplier paths.
- The STOP release keeps 17 ps in A against the assumed clock insertion on the committed
  placement; holding `eclk_stop` beside the ECLKSYNCB gave 0.71 ns in B.
- The RGMII hold side keeps 10 ps at the top of the assumed primary network delay; 49 taps
  instead of 45 would centre the window.
- Only seed 2 was routed on the committed placement; seeds 1, 3 and 4 were not run. Image A
  seed 1 ran on the first placement (commit 03f892b) and is in the table for comparison only.
- The gate-level smoke test and the four-state run were not repeated after the DAC start and
  RGMII input delay changes; `make unit-dac`, `make unit-mgmt`, `make lint`, `make tb-short`
  (12 of 12) and `make pack` for both images passed on them.
