# Shell clocks of image B after the receiver fixes

This run checks the shell fixes that followed the first place and route of both images at
6efb76a. That run met every shell clock, but with little room in `link_clk` (138.8 MHz in B,
123.5 MHz in A), and its worst `core_clk` path in B started at a beam FIFO block RAM in the
shell. We routed image B again at commit b426a51 with the same settings: seed 1, static
placer, router1, one thread, shell placed freely, Yosys 0.69 and nextpnr-ecp5 0.11.1. The core
netlist was the one of 6efb76a, so only the shell differs.

```
BUILD_DIR=<dir>/shell FILE_LIST=flow/files.f SYNTH_OPTIONS=-nowidelut yosys -c flow/synth_shell.tcl
BUILD_DIR=<dir>/B SHELL_JSON=<dir>/shell/shell.json yosys -c flow/join.tcl
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --threads 1 --seed 1 \
  --json <dir>/B/image.json --lpf flow/constraints/dbf.lpf --report report.json -l pnr.log
python3 flow/tools/pnr_report.py --log pnr.log --report report.json
```

## Causes and fixes

The worst `link_clk` path of both images at 6efb76a was the link reset. Its synchronizer
fans out to the whole receiver, but it was placed near the supervisor that drives it and the
management port's event counters that also use it, and the route to the receiver took
3.63 ns in B and 4.36 ns in A:

```
7.20 ns  link_clk  shell.link_lane[0].capture.rst  ->  shell.link_rx.train.run_start[1]
   routing 3.63  shell.link_lane[0].capture.rst [42, 33] -> shell.link_rx.deframer.retrain_LUT4_D [15, 66]
```

The receiver and its lanes now take the reset through a second two-stage synchronizer of
their own, which the placer keeps beside them. The beam FIFO block RAMs also tend to sit next
to their reader in the core, so we register the memory writes once more in the FIFO.

The worst `core_clk` path of B ran from a beam FIFO block RAM through the interpolator's
pop logic. The RAM had no output register, so 5.05 ns of the 13.07 ns were its
clock-to-output:

```
13.07 ns  core_clk  shell.link_rx.beam[1].fifo.memory.0.0  ->  core.g_beam[1].u_interp.fifo_pop
   clk-to-q 5.05  shell.link_rx.beam[1].fifo.memory.0.0 [60, 70]
```

The FIFO output now goes through a fabric register, with the block RAM stage holding the next
word, so the first-word fall-through behaviour and the throughput of one word per cycle are
kept. The top-level cases `a_full_load` and `b_full_load` pass after each of these changes,
with a latency of 4490.6 and 4518.1 ns every time.

## Results

| Clock | Target MHz | 6efb76a MHz | b426a51 MHz | Slack at b426a51 ns |
|---|---:|---:|---:|---:|
| shell.link_clk | 120.0 | 138.8 | 158.8 | +2.03 |
| shell.mgmt_clk | 125.0 | 156.9 | 156.7 | +1.62 |
| shell.dac_clk | 120.0 | 255.8 | 258.5 | +4.46 |
| rgmii_rxc | 125.0 | 280.4 | 254.1 | +4.07 |
| sup_clk | 25.0 | 175.7 | 175.6 | +34.30 |
| core_clk | 90.0 | 76.5 | 81.6 | -1.15 |

nextpnr reported no hold violation in either run. An intermediate run with only the reset and
the FIFO write changes (shell at befaa5f) gave 153.9 MHz on `link_clk`, 149.5 MHz on
`mgmt_clk` and 76.2 MHz on `core_clk`.

The worst shell paths at b426a51 are inside the units, with no long route left in them:

```
6.38 ns  mgmt_clk  shell.mgmt.fabric.rx.position         ->  shell.mgmt.fabric.rx.field      9 levels
6.30 ns  link_clk  shell.link_rx.deframer.slot           ->  shell.link_rx.deframer.mark_index  6 levels
3.87 ns  dac_clk   shell.dac_tx.read_slot                ->  shell.dac_tx.current            1 level
12.26 ns core_clk  core.g_beam[0].u_ctrl.shadow_offset   ->  core.u_bank.earliest           33 levels
```

The worst `mgmt_clk` path at 6efb76a, in both images, and at befaa5f was the shell event
counter update, from the synchronized Gray count through the decode, the subtraction and the
32-bit add (6.37 ns in B and 6.75 ns in A at 6efb76a). Commit cc25abe registers the increment
before the add. It passes the management unit tests and the two top-level cases but has not
been routed in context yet.

## Not checked

Image A was not routed with these changes, because its run takes over an hour. No second
seed was run. The shell was placed freely, so the shell lock and the shell match were not
tested. The `core_clk` figure belongs to the core and is listed only to show that the shell
no longer starts its worst path. Input and output timing at the pins is not constrained.
