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

## Runs at commit 9fb5663

Commit 9fb5663 has the RTL of e753ba6: per-beam copies of the timer's slot and frame with
`keep` on them and on the timer's own registers, the core's request register, the registered
beam status read, the registered SPI and MDIO requests, the shell device bus registers, the
capture's own management reset register, and the shell placement of 71b66c1.

```
make pnr VARIANT=<A|B> SEED=<1..4> PNR_THREADS=1
```

Achieved MHz (setup slack in ns where a clock misses), eight runs side by side on a machine
that also ran the release simulations:

| Image, seed | core_clk (90) | link_clk (120) | mgmt_clk (125) | dac_clk (120) | rgmii_rxc (125) | sup_clk (25) | Hold | Result | Wall time |
|---|---:|---:|---:|---:|---:|---:|---|---|---:|
| A, 1 | 89.4 (-0.08) | 152.5 | 124.6 (-0.02) | 275.7 | 241.0 | 194.9 | none | fail | 43 min |
| A, 2 | 88.2 (-0.22) | 158.4 | 126.3 | 282.8 | 254.6 | 194.9 | none | fail | 44 min |
| A, 3 | 90.0 (-0.001) | 156.0 | 124.7 (-0.02) | 278.0 | 254.6 | 194.9 | none | fail | 48 min |
| A, 4 | 90.0 (-0.002) | 157.8 | 121.8 (-0.21) | 287.0 | 253.8 | 194.7 | none | fail | 43 min |
| B, 1 | 88.3 (-0.22) | 144.8 | 124.5 (-0.03) | 278.0 | 253.9 | 191.4 | none | fail | 23 min |
| B, 2 | 84.8 (-0.69) | 150.7 | 127.2 | 282.8 | 246.9 | 191.4 | none | fail | 59 min |
| B, 3 | 90.4 | 151.1 | 125.3 | 287.0 | 253.8 | 193.0 | none | pass | 23 min |
| B, 4 | 89.1 (-0.12) | 154.8 | 127.7 | 282.8 | 263.0 | 191.4 | none | fail | 27 min |

Image B met every clock, hold included, on seed 3. No run of A met both `core_clk` and
`mgmt_clk`; seeds 3 and 4 missed `core_clk` by 1 and 2 ps (11.112 and 11.113 ns against
11.111 ns) and seed 3 missed `mgmt_clk` by 20 ps.

The limiting paths:

- `core_clk`: from a beam's slot copy through the look-ahead, the frame difference and its
  compare into the beam's switch position `relative` (A seeds 3 and 4, B seeds 1 and 2,
  11.11 to 11.80 ns), the same compare in the bank control from the timer's own frame register into
  `core.u_bank.relative` (A seeds 1 and 4, 11.11 to 11.19 ns), the interpolator's block
  advance of beam 5 from its sample-phase copy (A seed 2, 11.33 ns), and the link FIFO head of
  beam 3 into the interpolator of beam 3 at the other end of the die (B seed 4, 11.23 ns).
- `mgmt_clk`: inside the management port, from `engine.to_aux` through the answer multiplexer
  and `regs.bus_status` into `engine.reply_status`, and from `rx.position` into the receive
  parser's `rx.field` (7.83 to 8.21 ns), with 6 ns of routing across the 85 columns of the
  management region.

Checks on these runs:

```
make shell-match SEED=<1..4>    shell_place: 15348 shell cells on the same sites in both images
make floorplan-check            every core cell outside the shell regions, every shell cell in its own (every image and seed)
make route-check                7 paths inside their window (every image and seed):
  phase30 route less core_clk insertion   -0.684 to 0.316 ns (A 1), -0.480 to 0.520 ns (B 1), window -2.310 to 8.130
  STOP release after a dac_eclk edge      1.514 to 3.014 ns, window 0.200 to 3.967, 0.953 ns to spare
  rgmii_rxd[n], rgmii_rx_ctl              -0.425 to 0.575 ns, window -0.547 to 0.685, 0.110 ns to spare
ecppack --compress, image B seed 3          1,127,937 bytes
```

The STOP release keeps 0.95 ns to spare with `eclk_stop` held beside the ECLKSYNCB, against
17 ps before. Placement pictures: `2026-12-21-closure-a.png` (A seed 4) and
`2026-12-21-closure-b.png` (B seed 3).

## Timing-driven rip-up, commit 82fe673

Every failing path at 9fb5663 missed by 1 ps to 0.22 ns, and router1 by default does not rip
up a routed arc for timing. Commit 82fe673 adds `--tmg-ripup` to the router options
(`flow/settings.mk`) and changes nothing else; the RTL is that of 9fb5663. The static placer
is deterministic per seed, and the placed sites of all 62,675 cells of image B seed 1 are the
same in both runs, so these runs differ from those at 9fb5663 only in routing.

| Image, seed | core_clk (90) | link_clk (120) | mgmt_clk (125) | dac_clk (120) | rgmii_rxc (125) | sup_clk (25) | Hold | Result | Wall time |
|---|---:|---:|---:|---:|---:|---:|---|---|---:|
| B, 1 | 90.8 | 144.8 | 126.4 | 278.0 | 253.9 | 191.4 | none | pass | 26 min |
| B, 2 | 90.8 | 150.7 | 127.2 | 282.8 | 246.9 | 191.4 | none | pass | 53 min |
| B, 3 | 90.8 | 151.1 | 126.4 | 287.0 | 253.8 | 193.0 | none | pass | 28 min |
| B, 4 | 88.9 (-0.13) | 154.8 | 130.1 | 282.8 | 263.0 | 191.4 | none | fail | 32 min |
| A, 1 | 90.8 | 152.5 | 127.1 | 275.7 | 241.0 | 194.9 | none | pass | 40 min |
| A, 2 | 90.8 | 158.4 | 127.4 | 282.8 | 265.5 | 194.9 | none | pass | 64 min |
| A, 3 | rip-up not finished after 65 min (325 arcs left) | | | | | | | | |
| A, 4 | rip-up not finished after 65 min (43 arcs left) | | | | | | | | |

```
$ python3 flow/tools/seed_table.py --image B --committed 1 1=build/flow/B/seed1 ... 4=build/flow/B/seed4
Image B: committed seed 1 passes, other seeds passing: 2, 3; PASS
$ make bit VARIANT=B
ecppack --compress --input build/flow/B/seed1/routed.config --bit build/flow/B/image.bit.tmp    (1,128,735 bytes)
$ make floorplan-check VARIANT=B SEED=<1|3>; make route-check VARIANT=B SEED=<1|3>
check_floorplan: every core cell outside the shell regions, every shell cell in its own
check_route_delays: 7 paths inside their window (STOP 0.953 ns, RGMII 0.110 ns, phase30 1.830 ns to spare on seed 1)
```

```
$ python3 flow/tools/seed_table.py --image A --committed 1 1=build/flow/A/seed1 ... 4=build/flow/A/seed4
Image A: committed seed 1 passes, other seeds passing: 2; PASS
$ make shell-match SEED=<1|2>
shell_place: 15348 shell cells on the same sites in both images
$ make bit VARIANT=A                                 (1,286,018 bytes)
```

`make floorplan-check` and `make route-check` pass on seeds 1 and 2 of both images, with the
same start-up and RGMII figures as above.

Both images meet the release rule: every clock, hold included, on the committed seed and on
at least one more (B on seeds 1, 2 and 3, A on seeds 1 and 2). Seeds 3 and 4 of A were still
in the rip-up's last iterations when this record was written. The margins are small: 0.10 ns
on `core_clk` and 0.09 to 0.15 ns on `mgmt_clk` in every passing run. The placement pictures `2026-12-21-closure-a.png` and `2026-12-21-closure-b.png` are
drawn from seed 1 of each image at this commit.
