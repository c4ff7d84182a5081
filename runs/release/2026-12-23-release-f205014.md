# Release run of f205014

Commit f205014 holds the marker hold that runs through a core reset, the bank queue whose head
takes a weight write or a retune in one cycle, the cross-lane frame search of the link
receiver with the search that goes on after a bad first block (record "Marker chain after a
core reset, the queue's head times, a payload that forges the frame boundary"), and a shell
placement of seed 1 made for that shell with the link region widened from column 27 to 31.
`make release` ran once from a fresh clone of it, with an empty `build/` linked to a new cache
folder and its console output written outside the checkout, on the 15-core build machine with
15 slots, from 06:33 UTC (to 08:26 UTC (112.5 min)). Yosys 0.69, nextpnr-ecp5 0.11.1, ecppack 1.4, Verilator
5.046, Icarus Verilog 13, Python 3.11.7.

```
41 passed, 1 failed (pnr-A-4)
Image A: committed seed 1 passes, other seeds passing: 2, 3; PASS
Image B: committed seed 1 passes, other seeds passing: 2, 3, 4; PASS
```

The record tool found the tree clean and the build folder empty. The one failed step is the
run of image A on seed 4, which the flow stopped at its time limit of 110 minutes while the
router still had 29 overused wires. It counts as failed, and both images still pass their seed
rule.

## The shell placement before it

`make shell-placement` with the first version of the search (5619486) did not leave the
placer's strict legaliser in 30 minutes, in the old link region and in one four columns
wider. The same flow placed the shell of ce00fbb with the new core in 11.7 minutes, and the new
shell with the search's take held off in 10.7 minutes, so the new search logic decided it. Its
cause was not found: the link region's LUT demand was 94 % of the old region and 79 % of the
wider one (76 % at ce00fbb), and its flip-flops had 249 clock, reset and enable groups against
213. With the deskew's windows shifting without a clear, their summaries loaded without
enables and the newest-entry alternative dropped (1df1781), the shell placed in 11.4 minutes
in the wider region, and that placement is committed (20,357 shell cells). The same RTL with
the newest entry kept placed in regions up to column 35 and 39, which take more fabric next to
the DSP sites of beams 0 and 3, and was not used.

## Place and route

Seven of the eight runs met every clock with no hold violation, one thread each, side by side
with the simulations. Each second run of seed 1 gave the same bitstream as the first. Image A
routes much more slowly than at ce00fbb (17 to 46 minutes there): seed 2 needed 88.9 minutes and
seed 4 did not finish in 110.

| Run | Wall time | core_clk slack | link_clk slack | mgmt_clk slack |
|---|---:|---:|---:|---:|
| A 1 | 29.7 min | +0.68 ns | +1.26 ns | +0.42 ns |
| A 2 | 88.9 min | +0.10 ns | +1.36 ns | +0.42 ns |
| A 3 | 35.1 min | +0.05 ns | +1.30 ns | +0.42 ns |
| A 4 | stopped at 110 min | - | - | - |
| B 1 | 23.0 min | +0.35 ns | +1.14 ns | +0.24 ns |
| B 2 | 19.1 min | +0.79 ns | +1.23 ns | +0.42 ns |
| B 3 | 13.5 min | +0.75 ns | +1.37 ns | +0.43 ns |
| B 4 | 12.8 min | +0.17 ns | +1.31 ns | +0.43 ns |

The `core_clk` margin of image A is +0.05 and +0.10 ns on seeds 3 and 2. On both the worst
path runs from the message FIFO's read data through the frame timer's frame compare and the
bank queue's commit window check into the write data of the queue RAM (11.06 and 11.01 ns, 8.1
ns of it routing).

| Check | Result |
|---|---|
| Shell match | 20,357 shell cells on the same sites in both images, seeds 1 to 3; seed 4 not compared, its A run was stopped |
| Floorplan check | every core cell outside the shell regions and every shell cell in its own, on every run that finished |
| Route check | 19 paths inside their windows on every run that finished: `phase30` −0.89 to +0.28 ns (window −2.31 to +8.13), STOP release 0.59 ns to spare, RGMII clock less data −0.253 to +0.277 ns (window −0.547 to +0.685), hand-over 2.15 ns to spare, marker copy less toggle 0 to +0.23 ns and −0.16 to +0.15 ns (window ±1.5) |
| Crossings | largest per pair over the seven runs in the Timing budget; `core_clk` to `link_clk` 4.79 ns (B, bound 8.33 ns) and `core_clk` to `mgmt_clk` 5.50 ns (bound 8 ns) |
| Bitstreams | A 1,394,501 bytes, B 1,214,990 bytes, the same from the second run of seed 1 |

Synthesis: A 42,950 LUT4 counting a carry cell as two, 39,399 FF, 114 EBR, 140 multipliers;
B 34,202 LUT4, 31,905 FF, 108 EBR, 104 multipliers (`flow/tools/unit_resources.py` on the two
netlists; the Resources table of the Beamformer specification).

## Simulations

| Step | Result | Wall time |
|---|---|---:|
| `tb-long` | `a_m128`, `a_long`, `b_long`, `a_capture_full` pass; 30 MS/s within 0.00 ppm on all eight antennas, 0 irregular periods; 24,576 capture words read back, 0 differ | 9.2 min |
| `tb-phy-reset` | 2 pulses of 10,487,829 ns (10 ms needed), first MDC 164,265 ns after a pulse (100 us needed) | 10.6 min |
| `coverage` | 96.9 % of 4,345 RTL lines over every short case | 41.7 min |
| `gate-smoke-A`, `gate-smoke-B` | `a_smoke` and `b_smoke` pass all 10 checks on the synthesized netlists, latency 4,487.7 and 4,519.4 ns | 34.8 and 24.2 min |
| `four-state-1` to `-12` | all 78 short cases pass their checks in Icarus with 0 unknown values after reset | 28.5 to 40.3 min each |
| `mark-sweep` | 336 of 336 runs pass; registration one cycle apart only at 7.369 and 7.469 ns of link phase, inside the specified 7.29 to 7.56 ns; `a_mark_drift` passes on 3 of 3 seeds | 12.2 min |

Placement pictures of seed 1: `2026-12-23-release-f205014-a.png` and
`2026-12-23-release-f205014-b.png`, drawn by `flow/tools/placement_plot.py` from the routed
images.

Not part of this run: `make ci`, `make model`, `make shell-placement` and the out-of-context
runs, which are recorded on their own.
