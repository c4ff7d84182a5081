# Image B meets every clock at commit 8db5e2f

Image B was placed and routed at commit 8db5e2f, which carries the shell fixes (receiver
reset, registered FIFO writes and outputs, event counters) and the core fixes (one
sample-phase and link-bad register per beam and antenna pair kept apart, registered block
compares in the interpolator, the minimum of the beams' switch offsets over two cycles, two
registers around every multiplier). The settings were those of the earlier runs: seed 1,
static placer, router1, one thread, shell placed freely, Yosys 0.69, nextpnr-ecp5 0.11.1.

```
make synth VARIANT=B
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --threads 1 --seed 1 \
  --json build/flow/B/image.json --lpf flow/constraints/dbf.lpf --report report.json -l pnr.log
python3 flow/tools/pnr_report.py --log pnr.log --report report.json
```

Every clock meets its target and nextpnr reported no hold violation. The run took 21
minutes (placement 3 minutes, router 12 minutes).

| Clock | Target MHz | B at 6efb76a | B at 8db5e2f | Setup slack ns |
|---|---:|---:|---:|---:|
| core_clk | 90 | 76.5 | 93.0 | +0.36 |
| shell.link_clk | 120 | 138.8 | 161.1 | +2.12 |
| shell.mgmt_clk | 125 | 156.9 | 162.5 | +1.85 |
| shell.dac_clk | 120 | 255.8 | 238.9 | +4.15 |
| rgmii_rxc | 125 | 280.4 | 293.6 | +4.59 |
| sup_clk | 25 | 175.7 | 140.5 | +32.88 |

| Resource | Used | Available |
|---|---:|---:|
| LUT4 (TRELLIS_COMB) | 29,997 | 83,640 |
| TRELLIS_FF | 32,973 | 83,640 |
| DP16KD | 60 | 208 |
| MULT18X18D | 104 | 156 |

The worst `core_clk` path is now core control logic with 0.36 ns to spare, from the frame
counter to a beam's switch-offset register:

```
10.75 ns  16 levels  core.u_timer.frame -> core.g_beam[3].u_ctrl.relative
```

The routed crossings between clocks are all below 2.6 ns, against a shortest destination
period of 8 ns; the 5.11 ns from `sup_clk` is the route to the `dac_tx_enable` pad.

The margin of 0.36 ns is thin, and the other seeds show it. Seed 1 was routed a second time
with `--textcfg` and `--write` and gave the same 93.03 MHz; ecppack packed that configuration
into a bitstream in 6 seconds (not committed). The placement picture is
`2026-12-20-third-b.png`.

| Seed | core_clk MHz | Other clocks | Result |
|---|---:|---|---|
| 1 | 93.0 | all pass | every clock met |
| 2 | 88.1 | all pass (link 147.8, mgmt 160.7) | core_clk fails by 0.24 ns |
| 3 | 84.3 | all pass | core_clk fails |
| 4 | | | not run |

So B meets every clock on the committed seed but not yet on a second one. Image A at the
same commit was still routing after 60 minutes, with about 100,000 overused wires, when this
record was written; at 6efb76a it reached 58.7 MHz on `core_clk`, and the six chained
compares behind that path were removed in commit d592e17, which 8db5e2f contains. The shell was not
locked in these runs.
