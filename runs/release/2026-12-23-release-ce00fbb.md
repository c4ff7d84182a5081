# Release run of ce00fbb

Commit ce00fbb holds the marker hold of the marker synchronizer, the read-ahead buffer of every
beam, the frame-boundary lane search with the deskew's sync slot (record "Late marker after a
stopped link clock, retunes to a longer delay, sync-like payload"), the registered request of
the shell bus, and a shell placement of seed 1 made for that shell. `make release` ran once
from a fresh clone of it, with an empty `build/` linked to a new cache folder and its console
output written outside the checkout, on the 15-core build machine with 15 slots, from 01:05 to
01:54 UTC (48.5 min). Yosys 0.69, nextpnr-ecp5 0.11.1, ecppack 1.4, Verilator 5.046, Icarus
Verilog 13, Python 3.11.7.

```
42 passed, 0 failed
Image A: committed seed 1 passes, other seeds passing: 2, 3, 4; PASS
Image B: committed seed 1 passes, other seeds passing: 2, 3, 4; PASS
```

The record tool found the tree clean and the build folder empty.

## The run before it

The same target on dbfcf8f, the commit before the shell bus change, with a shell placement of
seed 1 for the new link receiver (18,777 shell cells), was stopped after the image B runs had
ended. Every B run failed `mgmt_clk` on one path that lies inside the shell, so its placement
decided it and no seed could help:

```
ERROR: Max frequency for clock        '$glbnet$shell.mgmt_clk': 117.84 MHz (FAIL at 125.00 MHz)
Info:      setup  0.36  8.49 Source shell.shell_bus.rdata_TRELLIS_FF_Q_22.LSR
Info: 2.06 ns logic, 6.42 ns routing
```

The path ran from the engine's address register through the aux address decode and the
refusal of an unmapped address into the reset of the shell bus's answer register, with the
decode spread from column 111 to column 83 of the management region. The shell bus now
registers the engine's request before it decodes it (`dbf_shell_bus` alone reaches 196.5 MHz at
166 MHz out of context), and the shell was placed again (18,834 shell cells).

| Run | dbfcf8f, `mgmt_clk` | ce00fbb, `mgmt_clk` |
|---|---:|---:|
| B 1 | 117.8 MHz, FAIL | 130.6 MHz |
| B 2 | 117.4 MHz, FAIL | 134.2 MHz |
| B 4 | 117.9 MHz, FAIL | 127.3 MHz |

## Place and route

All eight runs met every clock with no hold violation, one thread each, side by side with the
simulations. Each second run of seed 1 gave the same bitstream as the first.

| Run | Wall time | core_clk slack | link_clk slack | mgmt_clk slack |
|---|---:|---:|---:|---:|
| A 1 | 24.0 min | +0.45 ns | +0.78 ns | +0.60 ns |
| A 2 | 17.3 min | +0.10 ns | +0.40 ns | +0.54 ns |
| A 3 | 46.3 min | +0.32 ns | +0.47 ns | +0.89 ns |
| A 4 | 17.1 min | +0.15 ns | +0.67 ns | +0.52 ns |
| B 1 | 9.2 min | +1.39 ns | +0.52 ns | +0.34 ns |
| B 2 | 9.3 min | +0.94 ns | +0.50 ns | +0.55 ns |
| B 3 | 9.0 min | +0.38 ns | +0.47 ns | +0.70 ns |
| B 4 | 10.1 min | +1.20 ns | +0.65 ns | +0.15 ns |

The `core_clk` margin of image A is smaller than at 47a5cf0 (+0.56 to +0.81 ns). Its worst path
on seed 2 is the read-ahead buffer's head into the interpolator's input decision (11.01 ns, six
levels), on seed 4 the frame timer's position into its look-ahead slot (10.96 ns).

| Check | Result |
|---|---|
| Shell match | 18,834 shell cells on the same sites in both images, seeds 1 to 4 |
| Floorplan check | every core cell outside the shell regions and every shell cell in its own, every run |
| Route check | 19 paths inside their windows on every run: `phase30` −0.89 to +0.11 ns (window −2.31 to +8.13), STOP release 1.10 ns to spare, RGMII clock less data −0.253 to +0.323 ns (window −0.547 to +0.685), hand-over 2.41 ns to spare, marker copy less toggle +0.20 to +0.23 ns and 0 to +0.14 ns (window ±1.5) |
| Crossings | largest per pair over the eight runs in the Timing budget; `core_clk` to `link_clk` 7.13 ns (A seed 2, bound 8.33 ns) and `core_clk` to `mgmt_clk` 6.07 ns (bound 8 ns) |
| Bitstreams | A 1,375,167 bytes, B 1,196,555 bytes, the same from the second run of seed 1 |

Synthesis: A 26,890 LUT4 and 7,453 carry cells (41,796 LUT4 counting a carry cell as two),
38,536 FF, 114 EBR, 140 multipliers; B 21,723 LUT4 and 5,710 carry cells (33,143), 31,088 FF,
108 EBR, 104 multipliers.

## Simulations

| Step | Result | Wall time |
|---|---|---:|
| `tb-long` | `a_m128`, `a_long`, `b_long`, `a_capture_full` pass; 30 MS/s within 0.00 ppm on all eight antennas, 0 irregular periods; 24,576 capture words read back, 0 differ | 7.5 min |
| `tb-phy-reset` | 2 pulses of 10,487,829 ns (10 ms needed), first MDC 164,265 ns after a pulse (100 us needed) | 9.8 min |
| `coverage` | 96.9 % of 4,229 RTL lines over every short case | 29.4 min |
| `gate-smoke-A`, `gate-smoke-B` | `a_smoke` and `b_smoke` pass all 10 checks on the synthesized netlists, latency 4,487.7 and 4,519.4 ns | 26.9 and 16.3 min |
| `four-state-1` to `-12` | all 67 short cases pass their checks in Icarus with 0 unknown values after reset | 15.4 to 24.8 min each |
| `mark-sweep` | 336 of 336 runs pass; registration one cycle apart only at 7.369 and 7.469 ns of link phase, inside the specified 7.29 to 7.56 ns; `a_mark_drift` passes on 3 of 3 seeds | 10.7 min |

Placement pictures of seed 1: `2026-12-23-release-ce00fbb-a.png` and
`2026-12-23-release-ce00fbb-b.png`, drawn by `flow/tools/placement_plot.py` from the routed
images.

Not part of this run: `make ci`, `make model` and the out-of-context runs, which are recorded on
their own.
