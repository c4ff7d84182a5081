# First place and route of image A

This is the first run of the whole six-beam image. It was made from commit 0e7357c,
exported with `git archive` into a clean folder, with `make synth VARIANT=A` and then
`make pnr VARIANT=A PNR_THREADS=1` (seed 1, static placer, router1, yosys 0.69,
nextpnr-ecp5 0.11.1), side by side with image B. The shell lock did not exist yet at that
commit, and the calibration capture was not yet in the RTL.

The run fails timing in the same three clocks as image B and meets the other four.
nextpnr printed no hold violation. The wall time was 66 minutes, of which the router took
51, about twice as long as for B.

| Clock | Target MHz | Achieved MHz | Setup slack ns |
|---|---:|---:|---:|
| core_clk | 90.0 | 41.5 | -13.01 |
| shell.link_clk | 120.0 | 71.8 | -5.60 |
| shell.mgmt_clk | 125.0 | 80.5 | -4.42 |
| shell.dac_clk | 120.0 | 250.9 | +4.35 |
| rgmii_rxc | 125.0 | 212.0 | +3.28 |
| sup_clk | 25.0 | 153.2 | +33.47 |
| dac_ref_clk | 30.0 | 741.8 | +31.99 |

| Resource | Used | Available | Use |
|---|---:|---:|---:|
| LUT4 (TRELLIS_COMB) | 35938 | 83640 | 43% |
| TRELLIS_FF | 34323 | 83640 | 41% |
| LUT RAM (TRELLIS_RAMW) | 85 | 10455 | 1% |
| DP16KD | 68 | 208 | 33% |
| MULT18X18D | 145 | 156 | 93% |
| IO (TRELLIS_IO) | 50 | 365 | 14% |

Image A uses 145 multipliers, five more than the 140 that the plan gives it, and 11 are
left. The 35,938 LUT4 sites are below the 44,000 to 50,000 the customer expects, mainly
because the capture and parts of the management port were still missing.

## Worst paths

```
24.12 ns  core_clk   34 levels  shell.link_rx.mark_sync.blk_index  -> core.u_timer.frame
13.94 ns  link_clk   15 levels  shell.link_rx.deframer.slot        -> deframer.block_crc.crc
12.42 ns  mgmt_clk    8 levels  shell.mgmt.fabric.reply_ram.memory -> shell.mgmt.fabric.tx.crc
```

These are the same three paths as in image B, so the variant does not matter for them.
The core path runs from the block index through the multiplier that forms
`mark_position` in the frame timer and two carry chains into the frame counter. The
record of image B gives the fixes.

## Shell placement

With the shell placed freely, the two images put it in different places. All 10,958
shell cells have the same names in both images, which shows that the separate shell
netlist and the naming of the packer's carry cells work, but 10,844 of them sit on
different sites (`python3 flow/tools/shell_place.py compare` on the two routed
netlists). A shell lock, which binds the shell of both images to one placement made from
image A, was added to the flow after this run.

## Clock domain crossings

The same crossings as in image B are reported, with routed maximum delays from 1.05 ns
(link_clk to falling core_clk) to 3.49 ns (core_clk to sup_clk).

## Not checked

No bitstream was written because timing failed. Input and output timing at the pins was
not checked.
