# Shell lock with bound multipliers

Every run here used Yosys 0.69 and nextpnr-ecp5 0.11.1, the static placer and router1, one
thread per run, side by side in trees exported from the commit named. The shell is locked
cell for cell in every run.

## The area regions stop the placer from spreading (commit c0ce4eb)

The core floorplan was first reduced to the multipliers: `place_core.py` bound every
multiplier to its unit's sites and held no other cell, but it still made the regions of
all its areas. Image A and image B, seeds 1 and 2 each, did not spread at all:

```
make pnr VARIANT=<A|B> SEED=<1|2> PNR_THREADS=1 CORE_FLOORPLAN=dsp   (script that still made the area regions)
Info: overlap: COMB=99.8%, FF=99.7%, RAM=95.2%, MUL=0.0%       (B seed 1, iteration 1,100 and every one before it)
```

They were stopped after about 20 minutes. Three placement-only runs of image B, seed 1,
then separated the causes (`--no-route`, the shell lock and a small script binding the
multipliers):

| Run | Overlap at iteration 100 | Legalised | Wire length after refinement |
|---|---|---|---:|
| lock only | COMB 95.5 %, FF 95.1 % | yes | 486,798 (stopped at refinement iteration 20) |
| lock, multipliers bound, no other region | COMB 77.5 %, FF 74.0 % | yes | 344,648 |
| the same, core flip-flops released to the whole die | COMB 77.5 %, FF 74.0 % | yes | 342,430 |

With the multipliers bound and no area region, the placer spreads, legalises and places
B with 29 % less wire than with the lock alone. Releasing the flip-flops gains nothing, so
they stay in the lock's core region, which keeps them out of the shell. `place_core.py` now
binds the multipliers only unless `CORE_FLOORPLAN=areas` is given, and makes no region in
that mode (commit de271c9).

Image B of commit c0ce4eb with this binding, seed 1, routed and met `core_clk` (91.1 MHz)
and `link_clk` (132.5 MHz). `mgmt_clk` reached 58.8 MHz on the shell bus answer path
(`capture.bus_done -> shell_bus.status`, 17.01 ns), which crossed the die on the shell
placement of that time. Image A of the same commit reached 82.0 MHz on `core_clk`, limited
by the interpolator's block advance of beam 1 (12.19 ns, 8.7 ns of it routing).

## Eight runs at commit 8a9e22e

Commit 8a9e22e registers the shell bus request and each device's answer (so the route
between the management port and the capture runs between two registers), adds the second
lock rule (a plain LUT takes the region of the flip-flop it feeds) and the start-up anchors,
delays RGMII receive data by 49 taps, and carries a shell placement made with the
multipliers bound (`make shell-placement`, 15,325 cells).

```
make pnr VARIANT=<A|B> SEED=<1..4> PNR_THREADS=1
```

Achieved MHz, all eight side by side on 15 cores:

| Image, seed | core_clk (90) | link_clk (120) | mgmt_clk (125) | dac_clk (120) | rgmii_rxc (125) | sup_clk (25) | Hold | Wall time |
|---|---:|---:|---:|---:|---:|---:|---|---:|
| A, 1 | 80.3 | 148.3 | 119.2 | 274.1 | 272.4 | 189.4 | none | 46 min |
| A, 2 | 82.3 | 153.7 | 112.2 | 263.4 | 273.7 | 189.4 | none | 46 min |
| A, 3 | not finished | | | | | | | |
| A, 4 | 79.1 | 148.9 | 116.2 | 274.2 | 272.4 | 189.0 | none | 41 min |
| B, 1 | 84.4 | 148.3 | 118.4 | 261.6 | 272.4 | 189.3 | none | 34 min |
| B, 2 | 83.7 | 152.7 | 118.2 | 261.3 | 273.0 | 188.5 | none | 23 min |
| B, 3 | 85.1 | 152.7 | 114.4 | 263.9 | 273.0 | 184.4 | none | 26 min |
| B, 4 | 81.5 | 149.6 | 119.6 | 261.6 | 269.0 | 188.5 | none | 23 min |

A seed 3 was stopped by mistake at 52 minutes with 81 arcs left to route. Every run placed
and legalised. The shell-bus change worked: no `mgmt_clk` path crosses the die any more.
Two paths limited every run:

- `core_clk`, six of the seven finished runs, all but A seed 1: from the register bridge's
  request register (`shell.mgmt.fabric.bridge.core_reg_addr`), which sits in the management
  region at the top, through the core register decode and readback multiplexer into
  `core.u_regs.reg_rdata` or `complete_all`, 11.75 to 12.65 ns with 9.4 to 9.8 ns of routing.
  In A seed 1 the worst path ran from `core.u_timer.frame`, one register for the whole core,
  through the `frame + 1` compare of the beam controllers into
  `core.g_beam[3].u_ctrl.active_match` (12.45 ns).
- `mgmt_clk`, every run: from `shell.shell_bus.device_address` through the SPI controller's
  20-bit address decode into `shell.spi.receive_shift` (8.36 to 8.91 ns, six LUT levels spread
  over the 85 columns of the management region).

The fixes for the next runs, each a register with no logic before it on the long route:

- the core registers the bridge's request fields at its edge before decoding them
  (commit c2c3d4d);
- each beam controller gets its own copy of the timer's slot and frame, loaded from the
  same next value, so every copy equals the timer in every cycle (commit c2c3d4d);
- the SPI and MDIO controllers register the request and its address decode and answer two
  cycles after the start (commit 7e8d39e).

The first change made the core unit testbench fail two checks after a bad block. Its wait
on the sample phase returned just after a rising edge once a register access took a cycle
more, and the pulse it then set fell again before any edge. The testbench now sets the pulse
at a falling edge.
