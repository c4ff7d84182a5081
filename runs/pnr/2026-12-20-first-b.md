# First place and route of image B

This is the first run of the whole four-beam image. It was made from commit 0e7357c,
exported with `git archive` into a clean folder, with `make synth VARIANT=B` and then
`make pnr VARIANT=B PNR_THREADS=1` (seed 1, static placer, router1, yosys 0.69,
nextpnr-ecp5 0.11.1). Image A was routed beside it with the same settings. The shell lock
did not exist yet at that commit, so the shell was placed freely, and the calibration
capture was not yet in the RTL.

The run fails timing in three clocks and meets the other four. nextpnr printed no hold
violation. The wall time was 37 minutes, of which the router took 25.

| Clock | Target MHz | Achieved MHz | Setup slack ns |
|---|---:|---:|---:|
| core_clk | 90.0 | 41.9 | -12.74 |
| shell.link_clk | 120.0 | 77.3 | -4.61 |
| shell.mgmt_clk | 125.0 | 87.4 | -3.44 |
| shell.dac_clk | 120.0 | 211.9 | +3.61 |
| rgmii_rxc | 125.0 | 204.1 | +3.10 |
| sup_clk | 25.0 | 134.2 | +32.55 |
| dac_ref_clk | 30.0 | 619.6 | +31.72 |

| Resource | Used | Available | Use |
|---|---:|---:|---:|
| LUT4 (TRELLIS_COMB) | 28915 | 83640 | 35% |
| TRELLIS_FF | 26989 | 83640 | 32% |
| LUT RAM (TRELLIS_RAMW) | 85 | 10455 | 1% |
| DP16KD | 62 | 208 | 30% |
| MULT18X18D | 109 | 156 | 70% |
| IO (TRELLIS_IO) | 50 | 365 | 14% |

## Worst paths

```
23.85 ns  core_clk   33 levels  shell.link_rx.mark_sync.blk_index  -> core.u_timer.frame
12.94 ns  link_clk   15 levels  shell.link_rx.deframer.slot        -> deframer.block_crc.crc
11.44 ns  mgmt_clk    7 levels  shell.mgmt.fabric.reply_ram.memory -> shell.mgmt.fabric.tx.crc
```

The core path starts at the registered block index, goes through a MULT18X18D that
forms `mark_position` in the frame timer (3.5 ns), then through two carry chains and the
`take_mark` compare into the frame counter, all in one 11.1 ns cycle. The fix is in the
core RTL: the block index times a constant should come from a small table or shifts and
adds, registered, with the mark decision a cycle later. Commit 7ee19fb, which keeps
constant products out of the DSPs, may already remove the multiplier from this path.

The link path is the block CRC update over one 32-bit slot, and the management path runs
from the reply RAM output through the transmit CRC. Both were shortened after this
commit (7077311 and 0aa0664 for the CRC, e78f0e9 and f18613b for the management port),
so the next run at a later commit will show whether they now close.

## Clock domain crossings

nextpnr reports these paths between clocks and does not time them against either clock,
so each must be synchronized by design. The routed maximum delays are short compared with
every clock period.

| From | To | Max delay ns |
|---|---|---:|
| core_clk | link_clk, dac_clk, mgmt_clk, sup_clk | 1.42, 1.63, 3.44, 2.34 |
| link_clk | core_clk (both edges), mgmt_clk, sup_clk | 1.35, 1.36, 1.33, 1.74 |
| mgmt_clk | core_clk, rgmii_rxc, sup_clk | 1.92, 2.24, 1.32 |
| rgmii_rxc | mgmt_clk | 1.13 |
| sup_clk | core_clk, link_clk, mgmt_clk | 1.68, 1.36, 1.67 |
| dac_ref_clk | sup_clk | 1.06 |

The link_clk to falling core_clk path is the phase-checked marker synchronizer, which
samples on the opposite edge by design.

## Not checked

No bitstream was written because timing failed. The shell placement was not locked and
not compared with image A. Input and output timing at the pins is not constrained in
nextpnr and was not checked.
