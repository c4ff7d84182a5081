# TDD blanking unit

The TDD blanking unit `dbf_tdd` was placed and routed on its own at 120 MHz, a third above
`core_clk`, with the command `make ooc UNIT=dbf_tdd FREQ=120` at commit 3aed53c (Yosys 0.69,
nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7 --out-of-context`). Seeds 2 to 4
were run by hand with the same nextpnr options on the netlist that `make ooc` wrote.

## Results

| Seed | Achieved | Worst path |
|---|---|---|
| 1 | 180.77 MHz | frame copy through the commit check into `answer_status` |
| 2 | 157.46 MHz | frame copy through the commit check into `dropped` |
| 3 | 158.10 MHz | frame copy through the commit check into `dropped` |
| 4 | 165.29 MHz | frame copy through the commit check into `pending` |

```
Info: Max frequency for clock 'clk': 180.77 MHz (PASS at 120.00 MHz)
| LUT4 (TRELLIS_COMB) | 588 | 83640 | 1% |
| TRELLIS_FF | 322 | 83640 | 0% |
```

The position counter and the window compare never show up as the worst path. We gave each of
them its own cycle of the sample period from the start (anchor and wrap compares, then the next
position, then the window), so the limit is the commit check, a 16-bit subtraction from the
frame copy followed by the accept decision. It leaves at least 1.9 ns of slack on every seed,
so we left it as it is.

The register module got one more read source and a state that waits for the unit's answer. We
ran it before and after with `make ooc UNIT=dbf_core_regs FREQ=120`, seed 1, using the tree of
commit 147a98e for the figure before.

| `dbf_core_regs`, seed 1 | Before (147a98e) | After (3aed53c) |
|---|---|---|
| Achieved | 167.28 MHz | 158.53 MHz |
| Worst path | gain register into `reg_rdata` | weight readback select into `reg_rdata` |
| LUT4 | 1,423 | 1,468 |
| Flip-flops | 448 | 487 |

Both images still synthesize and pack (`make synth` and `make pack`, VARIANT=A and B, at
3aed53c). The figures before are those of the README, packed at 8db5e2f, which has the same RTL
as 147a98e.

| Image | LUT4 before | LUT4 after | Flip-flops before | Flip-flops after | EBR | Multipliers |
|---|---|---|---|---|---|---|
| A | 38,095 | 38,699 | 42,205 | 42,556 | 66 | 140 |
| B | 29,997 | 30,614 | 32,973 | 33,324 | 60 | 104 |

## Other runs at 3aed53c

`make lint` passes for both variants. `make unit-core` passes all 18 checks, and `make
tb-short` passes 12 of 12 cases with blanking disabled, which is the reset state. The core
unit test compiles its own file list, so `dbf_tdd.sv` was added to `tb/unit/core/run.sh`.

Two throwaway benches, kept out of the repository, were run in Icarus. One drove `dbf_tdd`
alone through a commit refused before the timing is known, a past and a far commit, a commit
while pending, a shadow write while pending, two schedules, a core reset with the timing kept
and one with the timer stopped for seven samples. Every sample decision matched a Python
reference of the specification, and the same reference with the anchor moved by one sample
reported 99 mismatches. The other was the core smoke test with schedules committed for
frames 7 and 9, expecting zero wherever the schedule blanks. Both variants matched on all
eight antennas for every checked sample, 131 samples per antenna of them blanked. Its only error was the test's
own check that a gate is open two frames after the mute, which reads a blanked sample.

## Not run

No place and route of either image includes the unit yet, so its `core_clk` figures in context
are unknown. The unit testbench, the model and the top-level case for blanking are written
separately and were not run here. The reference-loss path was only tried with the timer
stopped in a bench, not with the PLL and supervisor models of the top-level testbench.
