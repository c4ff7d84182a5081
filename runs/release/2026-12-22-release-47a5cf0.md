# Release run of 47a5cf0

Commit 47a5cf0 holds the mends of the port faults (record "Faults at the ports of both
images, merged"), the joined management region with the engine and parser timing changes,
and the shell placement of seed 1 made at ec9ee44, whose shell netlist is the same
(records "Joined management pieces and the management paths" and "Shell placements on
the joined management region"). `make release` ran once from a fresh clone of it, with an
empty `build/` linked to a new cache folder and its console output written outside the
checkout, on the 15-core build machine with 15 slots, from 21:33 to 22:10 UTC (37 min).
Yosys 0.69, nextpnr-ecp5 0.11.1, ecppack 1.4, Verilator 5.046, Icarus Verilog 13, Python
3.11.7.

```
39 passed, 3 failed (four-state-5, four-state-6, four-state-8)
Image A: committed seed 1 passes, other seeds passing: 2, 3, 4; PASS
Image B: committed seed 1 passes, other seeds passing: 2, 3, 4; PASS
```

The record tool found the tree clean and the build folder empty. The three failed steps
are four-state parts, each failed by one case of `tests/cases/known_failures.txt`
(`a_stream_start`, `b_stream_start`, `b_realign_restart`) whose sample check fails as it
does in Verilator. Every case of every part, those three included, passed its check of
unknown outputs after reset.

## Place and route

All eight runs met every clock with no hold violation, one thread each, side by side with
the simulations. Each second run of seed 1 gave the same bitstream as the first.

| Run | Wall time | core_clk slack | link_clk slack | mgmt_clk slack |
|---|---:|---:|---:|---:|
| A 1 | 16.4 min | +0.58 ns | +0.63 ns | +1.06 ns |
| A 2 | 25.4 min | +0.74 ns | +0.82 ns | +1.04 ns |
| A 3 | 25.7 min | +0.81 ns | +0.65 ns | +0.86 ns |
| A 4 | 17.3 min | +0.56 ns | +0.98 ns | +0.97 ns |
| B 1 | 14.2 min | +0.74 ns | +0.65 ns | +1.07 ns |
| B 2 | 14.9 min | +0.74 ns | +0.65 ns | +0.86 ns |
| B 3 | 10.9 min | +0.60 ns | +0.47 ns | +0.82 ns |
| B 4 | 9.2 min | +0.74 ns | +0.98 ns | +1.06 ns |

| Check | Result |
|---|---|
| Shell match | 17,053 shell cells on the same sites in both images, seeds 1 to 4 |
| Floorplan check | every core cell outside the shell regions and every shell cell in its own, every passing run |
| Route check | 19 paths inside their windows on every run: `phase30` −0.90 to +0.27 ns (window −2.31 to +8.13), STOP release 1.10 ns to spare, RGMII clock less data −0.245 to +0.323 ns (window −0.547 to +0.685), hand-over 1.75 ns to spare, marker copy less toggle −0.008 and +0.168 ns (window ±1.5) |
| Bitstreams | A 1,317,690 bytes, B 1,156,041 bytes, the same from the second run of seed 1 |

Synthesis: A 24,802 LUT4 and 7,304 carry cells (39,410 LUT4 counting a carry cell as
two), 37,781 FF, 114 EBR, 140 multipliers; B 20,112 LUT4 and 5,588 carry cells (31,288),
30,441 FF, 108 EBR, 104 multipliers.

## Simulations

| Step | Result | Wall time |
|---|---|---:|
| `tb-long` | `a_m128`, `a_long`, `b_long`, `a_capture_full` pass; 30 MS/s within 0.00 ppm on all eight antennas, 0 irregular periods; 24,576 capture words read back, 0 differ | 7.4 min |
| `tb-phy-reset` | 2 pulses of 10,487,829 ns (10 ms needed), first MDC 164,265 ns after a pulse (100 us needed) | 8.8 min |
| `coverage` | 97.0 % of 4,143 RTL lines over every short case | 25.0 min |
| `gate-smoke-A`, `gate-smoke-B` | `a_smoke` and `b_smoke` pass all 10 checks on the synthesized netlists, latency 4,487.7 and 4,519.4 ns | 30.1 and 16.2 min |
| `four-state-1` to `-12` | 0 unknown values after reset in any case; 3 cases fail their sample check (the known failures) | 14.9 to 19.4 min each |
| `mark-sweep` | 336 of 336 runs pass; registration one cycle apart only at 7.369 and 7.469 ns of link phase; `a_mark_drift` passes on 3 of 3 seeds | 10.3 min |

Placement pictures of seed 1: `2026-12-22-release-47a5cf0-a.png` and
`2026-12-22-release-47a5cf0-b.png`, drawn by `flow/tools/placement_plot.py` from the
routed images.

Not part of this run: `make ci`, `make model` and the out-of-context runs, which are
recorded on their own.

## After the run

`b_realign_restart` failed here on expected samples that the case had not updated to the
frame timer's relock comparison, which shuts the outputs at the first disagreeing marker
while the link is still locked (record "Faults at the ports of both images, merged").
Its expectation was mended at 57de81b, with no change to the RTL, and the case then
passed alone in Verilator and in Icarus, with no unknown output in Icarus. The other
steps of this run were not repeated.
