# Closure of both images with the shell locked

Every run here used Yosys 0.69 and nextpnr-ecp5 0.11.1, the static placer and router1, one
thread per run, eight runs side by side on 15 cores in a tree exported from the commit named,
with the shell locked cell for cell and the core multipliers bound to their units' sites
(record "Shell lock with bound multipliers").

## Eight runs at commit 770ccc1

Commit 770ccc1 adds to 8a9e22e the request register at the core's edge, per-beam copies of
the frame timer, the registered SPI and MDIO requests and a new shell placement.

```
make pnr VARIANT=<A|B> SEED=<1..4> PNR_THREADS=1
```

| Image, seed | core_clk (90) | link_clk (120) | mgmt_clk (125) | dac_clk (120) | rgmii_rxc (125) | sup_clk (25) | Hold | Wall time |
|---|---:|---:|---:|---:|---:|---:|---|---:|
| A, 1 | 87.4 | 156.0 | 95.3 | 290.1 | 254.8 | 171.3 | none | 55 min |
| A, 2 | not finished | | | | | | | |
| A, 3 | 84.2 | 161.0 | 96.3 | 293.9 | 254.5 | 171.6 | none | 48 min |
| A, 4 | 86.5 | 159.8 | 95.3 | 289.1 | 254.5 | 171.6 | none | 46 min |
| B, 1 | 90.9 | 156.1 | 95.0 | 276.9 | 252.7 | 172.3 | none | 33 min |
| B, 2 | 87.9 | 162.6 | 95.4 | 294.7 | 254.3 | 172.2 | none | 29 min |
| B, 3 | 89.3 | 160.7 | 95.1 | 278.1 | 250.4 | 171.6 | none | 28 min |
| B, 4 | 93.2 | 157.1 | 96.1 | 297.0 | 252.1 | 172.3 | none | 27 min |

A seed 2 was stopped after 70 minutes with 10,727 arcs left, to free the machine for the
next runs. `core_clk` met 90 MHz in B on seeds 1 and 4, and the register and frame paths of
the earlier runs were gone. What limited the runs, and the fix of each:

- `mgmt_clk`, every run (95.0 to 96.3 MHz): from `shell.capture.mgmt_rst` through four LUTs
  of the receive parser to `shell.mgmt.fabric.rx.field` (10.41 to 10.51 ns, 6 ns of it one
  route). The register is the management reset synchronizer, which drives 2,370 loads. Its
  output net has 41 names, Yosys names the register after the first in sort order, the
  capture's port `shell.capture.mgmt_rst`, and the lock therefore kept it in the capture
  region at the bottom of the die. The capture now takes the reset through a register of its
  own, and the MDIO, SPI and control-pin cells are named in the management region, so the
  synchronizer's first name is in the management region (commit c851ae8).
- `core_clk` in A seeds 3 and 4 (11.87 and 11.56 ns): from `core.u_timer.frame_copy` through
  an adder named after `core.output_frame` into the frame compare of beam 5. Synthesis had
  merged the timer's own frame register with beam 5's copy, which had the same input, and
  beam 5's `frame + 1` then shared the timer's adder near the core's output. The timer's
  registers now carry `keep` as well (commit e753ba6).
- `core_clk` in A seed 1 and B seed 4 (11.44 and 10.73 ns): from the slot copy through the
  look-ahead (`slot == 79`, `frame + 1`), the 16-bit frame difference and its compare into
  the beam's switch position `relative`. Commit 0c27884 let each beam controller load its
  slot, frame and look-ahead from the timer's next values; the runs below show that this
  made the path longer, and it was reverted.
- `core_clk` in B seed 2 (11.38 ns): from the core's request register through the beam status
  multiplexer into the register read data. A status read now answers from a register that
  selects the word by the address in every cycle (commit a52e57d).
- `core_clk` in B seed 3 (11.20 ns): from the link receiver's FIFO read data of beam 3, in the
  link region at the left edge, into the interpolator of beam 3 on row 34 (3.81 ns of route).
  Not changed.

Two runs with router2 and `--tmg-ripup` on seed 1 of the same commit were stopped: image B
reached no overused wire at iteration 76 but went on ripping up for timing to iteration 464
(over 60 minutes) without ending, and image A still had 6,777 overused wires at iteration 38.
The flow keeps router1.

## Runs at commit 0c27884

Commit 0c27884 carries every fix above on the shell placement of 71b66c1 (15,348 cells),
with each beam controller loading its slot, frame and look-ahead from the timer's next
values. All eight runs started together. Three runs of B finished:

| Image, seed | core_clk (90) | link_clk (120) | mgmt_clk (125) | dac_clk (120) | rgmii_rxc (125) | sup_clk (25) | Hold | Wall time |
|---|---:|---:|---:|---:|---:|---:|---|---:|
| B, 1 | 85.5 | 150.8 | 127.5 | 282.8 | 253.9 | 195.1 | none | 23 min |
| B, 3 | 85.0 | 156.0 | 123.5 | 282.8 | 249.4 | 194.9 | none | 20 min |
| B, 4 | 85.1 | 153.0 | 121.4 | 283.0 | 253.9 | 191.4 | none | 20 min |

The management reset fix worked: `mgmt_clk` rose from about 95 MHz to 121.4 to 127.5 MHz and
met 125 MHz on seed 1. The worst `mgmt_clk` path is now inside the management engine, from
`engine.to_aux` through the answer multiplexer and `regs.bus_status` into
`engine.reply_status` (7.84 to 8.24 ns, 6.1 to 6.5 ns of routing across the management region).

`core_clk` got worse in every run, 85.0 to 85.5 MHz. The worst path now ran from the timer's
state (`position`, `mark_expected`) through the marker compare, `take_mark` and the next
frame value into the beam controller's look-ahead register (11.70 to 11.77 ns): loading the
look-ahead from the next values put its adder behind the timer's marker decision, which is
deeper than the slot copy it replaced. The change was reverted (commit 9fb5663), and the
A runs and B seed 2 were stopped after 21 minutes, before their routing ended.
