# Release run of 05e8dd1

Commit 05e8dd1 was meant to be release 1.0 (`ID` 0x44420100). It holds the fixes of the
Design review rows 20 to 32, the RGMII capture clock over fabric routing, the link FIFO
head copies next to the interpolators, the registered FIFO read reset and the folded
decode of the management engine, and a shell placement made on that RTL (16,115 cells).
`make release` ran once from a fresh clone of it with no `build/` folder, on the 15-core
build machine with 15 slots, from 15:14 to 17:09 UTC (1 h 55 min). Yosys 0.69, nextpnr-ecp5 0.11.1,
Verilator 5.046, Icarus Verilog 13.

Every simulation and check of the release passed. Place and route did not: no run of
either image ended inside the 110-minute limit, so neither image has a routed result at
this commit, and the steps that need one (seed tables, bitstreams, their repeat compare,
shell match, floorplan and route checks) failed with it. Release 1.0 is therefore not
made.

The release record tool also failed the record because the tree was not clean at the
start. The one untracked file was `release.log`, the console output of `make release`,
which the command that started the run wrote into the checkout. It is not an input of any
step. The next release run must write its console output outside the checkout.

## Simulations and checks

| Step | Result | Wall time |
|---|---|---:|
| `synth-A`, `synth-B` | A 24,334 LUT4 and 6,952 carry cells (38,238 LUT4 counting a carry cell as two), 36,812 FF, 114 EBR, 140 multipliers; B 19,712 LUT4 and 5,327 carry cells (30,366), 29,624 FF, 108 EBR, 104 multipliers | 2.5 and 2.0 min |
| `tb-long` | `a_m128`, `a_long`, `b_long`, `a_capture_full` pass; 30.000000 MS/s on all eight antennas, 0 irregular periods; 24,576 capture words read back from frame 56, offset 20, 0 differ | 9.5 min |
| `tb-phy-reset` | 2 pulses of 10,487,829 ns (10 ms needed), first MDC 164,265 ns after a pulse (100 us needed) | 12 min |
| `coverage` | 97.2 % of 4,035 RTL lines over every short case; `dbf_crc32.sv` 8 of 8 | 26 min |
| `gate-smoke-A`, `gate-smoke-B` | `a_smoke` and `b_smoke` pass all 10 checks on the synthesized netlists, 1,920 samples exact, latency 4,487.7 and 4,519.4 ns | 36 and 25 min |
| `four-state-1` to `-12` | 0 of 40 cases with an unknown control output after reset, a failed check or no result | 16 to 26 min each |
| `mark-sweep` | 336 of 336 runs pass; frame registered one cycle apart only at 7.369 and 7.469 ns of link phase, inside the specified 7.29 to 7.56 ns; `a_mark_drift` passes on 3 of 3 seeds | 14 min |

## Place and route

Ten runs (both images on seeds 1 to 4, and seed 2 of each a second time for the
bitstream compare) started together after synthesis, one thread each. All were stopped at
110 minutes.

| Run | State when stopped | Arcs left | Worst slack after the first pass |
|---|---|---:|---:|
| A 1 | timing-driven rip-up | 3,632 | -0.58 ns |
| A 2 | timing-driven rip-up | 3,181 | -0.53 ns |
| A 3 | first routing pass | 17,971 | |
| A 4 | first routing pass | 15,412 | |
| B 1 | timing-driven rip-up | 2,046 | -0.48 ns |
| B 2 | timing-driven rip-up | 1,964 | -0.49 ns |
| B 3 | timing-driven rip-up | 2,535 | -0.53 ns |
| B 4 | timing-driven rip-up | 2,223 | -0.74 ns |

```
Image A: committed seed 2 fails, other seeds passing: none; FAIL
Image B: committed seed 2 fails, other seeds passing: none; FAIL
20 passed, 22 failed
```

The second run of seed 2 of each image followed the first one line for line in the
router's progress report as far as both got, so place and route is deterministic here, but
with no routed result there is no bitstream to compare.

The first routing pass of every run spent long stretches at 30 to 260 s per 1,000 arcs,
with about half of the arcs of each block ripped up. On the shell placement of the RGMII
change alone (record "RGMII receive clock over general routing") the first pass of A seed
2 took 13.5 minutes, and B seed 2 showed a few slow blocks, routed in 37 minutes and
missed `core_clk` by 0.07 ns, while A seed 2 was stopped at 75 minutes in its rip-up.

## Diagnostic run with router2

To see where the router meets congestion we placed B seed 2 again on the release netlist
(the placement is the same, the static placer being deterministic) and routed it with
`--router router2 --router2-heatmap`, without the timing-driven rip-up. This is a
diagnostic setting, not the release flow.

| Figure | Value |
|---|---|
| Overused wires, first and twelfth iteration | 47,128 and 603 |
| Router2 time | 263 s |
| `core_clk` | 85.16 MHz, fails 90 |
| `mgmt_clk` | 108.66 MHz, fails 125 |
| `link_clk`, `dac_clk`, `rgmii_rx_clk` | 126.0, 183.4, 212.4 MHz, pass |

The congestion of the first iteration is spread over the core: by net group the largest
shares are the interpolators (37,341), the weighting units (26,126), the management
fabric (9,102), the mixers (8,140) and the capture's RAM words (7,007). By position the
densest areas are the band next to the capture region (rows 80 to 87, columns 64 to 95)
and columns 8 to 15 beside the link region. No single net or region explains it. Router2
resolves the congestion in minutes but leaves `core_clk` 0.6 ns and `mgmt_clk` 1.2 ns
short, and router1 with the timing-driven rip-up reaches timing on uncongested placements
but does not end inside the limit on these.

## Not done

No image routed at 05e8dd1, so there are no clock figures, no crossing delays, no RGMII
window or other routed check, no shell match and no bitstream at this commit. The last
routed figures remain those of 903d1e5 (record "Fixes before release 1.0 and their closure
runs") for both images, and for the RGMII change those of B seed 2 at 091932e. The
figures in the Timing budget are therefore not release figures.

Next steps: find which part of the new netlist or shell placement makes the first pass
congested, for example by routing the new core on a shell placement with only one of the
changes at a time, and look at a first pass with router2 followed by the timing-driven
rip-up of router1, which nextpnr does not offer in one run today.
