# Testbench fixes and the first release runs

The RTL moved during these runs. The short cases, the sweeps and the coverage run used commit c610659, the long runs 479b904, the netlist 003847a and the four-state runs 1f95266. Every run used seed 1 and Verilator unless named.

## Frames without content

Frames before the first content frame were read at the middle of the latency window (4550 ns). Where the run's real latency was near 4520 ns, the last zero sample of that frame was read from the next DAC period, which already held the first ramp sample. The testbench now aligns every frame it can on its content first, and reads every other frame at the latency measured on the aligned frames of its own run segment. Segments are split at each link error, link stop or start, reference stop or start and reset event, because a restart may move the latency by one sample inside the window.

The `b_full_load` link phase sweep, rerun with the fix, gives an exact match at every phase, so the early sample was an artefact of the testbench and not a design finding. A copy of `a_smoke` whose expectation was made nonzero at that sample still fails on exactly that sample, so the comparison keeps its reach.

| Link phase (ns) | 0.0 | 2.0 | 4.1 | 5.8 | 6.0 | 8.3 | 12.5 | 16.6 | 25.0 | 31.0 | 32.5 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Latency (ns) | 4525.0 | 4523.0 | 4520.9 | 4519.2 | 4552.3 | 4550.0 | 4545.8 | 4541.7 | 4533.3 | 4527.3 | 4525.8 |
| Mismatches | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

With the link at −50, 20 and 50 ppm the case also passes, at 4544.6, 4554.0 and 4524.5 ns.

## Soft resets on time

The host used to serve a reset event only between case requests, so a reset that fell while it waited for a reply came late. Resets and the reads after them now go out from their own process on UDP port 41001 at the event time, and the case host holds back any request due at or after a reset until that reset has been served.

`a_core_reset` then fails on 55 samples around its resets. Its generator assumes that a reset cannot start before the event time plus 2 us, but the CONTROL write now reaches the supervisor within about 1 us. A local copy regenerated with 500 ns in place of 2000 ns passes all 12 checks, so the case has to be regenerated.

## Write after a reset

The new event `core_write_after_reset <addr> <data>` was added to local copies of `a_ref_loss` (at 141000 ns, in the outage) and of the regenerated `a_core_reset` (with the second reset), writing `GAIN[0]` with its own value. Both writes answered OK in the first core cycle.

```
info write after reference loss: core_rst fell 24.8 ns from the prediction, write reached the core 11.1 ns after it, status OK
check transmit enable return   PASS  enable back 5462.8 ns after the reference, core aligned with a gate open 5383.8 ns after it
info write after core reset: core_rst fell -9.7 ns from the prediction, write reached the core 11.1 ns after it, status OK
```

The committed cases do not carry the event yet, because they must stay unchanged.

## Delay line model

The DELAYF model used an intra-assignment delay, of which Verilator keeps only the last scheduled edge. It is now a transport delay through a ring of time-stamped edges. The primitive testbench sends 2000 bits of 0.5 ns through 100 taps (2.5 ns, five bits in flight).

| Model | Verilator | Icarus |
|---|---|---|
| before | 806 of 2000 bits wrong | 0 wrong |
| after | 0 wrong, 29 passed | 0 wrong, 29 passed |

## Netlist run

Every register read of the first netlist run returned X because `cells_sim.v` of yosys declares DP16KD as an empty black box. Its outputs float, and the reply buffer of the management port is a DP16KD, so the data words and the FCS of every reply were unknown. The script now drops that declaration from a copy of the library, and `sim/ecp5/DP16KD.v` models the x36 pseudo dual port and the x18 modes with INITVAL, which are the modes the netlist uses (62 and 6 of 68 instances).

`phy_mdio` was X in that netlist because the RTL of the time assigned a bare `1'bz` to the pin, which synth_ecp5 turned into a constant x on an output port. The RTL has since driven the pin through a disabled tristate. Without `-iopad`, which the flow does not use, yosys left a generic `$_TBUF_` cell on the pin, so the netlist build also reads `simcells.v` of yosys. The pin has since become an input. A netlist made with `-iopad` was tried once and was worse: every output pad came out X, because the TRELLIS_IO model of yosys sets its tristate control in an `always @(*)` that Icarus never runs while the T pin floats.

## Release targets

| Target | Result |
|---|---|
| `tb-long` | pass, three cases, 30.000000 MS/s on all eight antennas, no irregular period |
| `coverage` | pass, 95.6 % of 3120 RTL lines |
| `gate-smoke` | not finished by the end of the day, see below |
| `four-state` | partial: 8 of 12 cases run, all pass every check with no unknown output after reset |

```
check samples                  PASS  90000 compared, 0 mismatches
check sample rate              PASS  90249 samples per antenna, 0 irregular periods, rate within 0.00 ppm of 30 MS/s, 0 expected samples not read
info antenna 0: 90249 samples in 3008.267 us, 30.000000 MS/s
```

The lines above are from `a_long`. `a_long` and `b_long` run six beams at 10 MS/s and four beams at 24 MS/s for 1080 frames, with 86400 exact nonzero samples each, and both pass every check. `a_m128` spends most of its 3 ms on bank loads and has only 320 nonzero samples. The target took 7 min 22 s.

The first four-state run showed that Icarus misreads a `case` statement on a queue of strings. Every event of a case was played as the wrong kind (the management reset of `a_bank_load` stopped the link clock), so earlier Icarus runs of cases with events are void. The event player now compares the kinds one by one.

The coverage total includes the 1028 lines of the NCO table, which every run reaches. Without them it is 93.5 %. The lowest files are `dbf_crc32.sv` (26.7 %), `dbf_mgmt_rx.sv` (86.2 %), `dbf_core_regs.sv` (86.7 %) and `dbf_antenna.sv` (87.0 %). Nine files hold only instances and have no line points. The run took 5 min 22 s.

The netlist of `a_smoke` was built in 30 min (Icarus) and its run was still going when this record was written, with no unknown output and no reply mismatch reported in its first minutes. The four-state cases run were `a_ref_loss`, `a_core_reset`, `a_link_error`, `a_smoke`, `a_full_load`, `b_full_load` and `b_relock`, plus `a_back_to_back`, which has no events and so was valid in the first run. `a_bank_load`, `a_powerup`, `a_relock_blocks` and `a_retune` were not run with the fix. A case of about 100 frames takes 6 to 8 min, so the full target needs about 1 h 30 min.

## Cases before and after

| Case | Before | After |
|---|---|---|
| a_full_load, a_retune, a_powerup, a_m128 | 1 mismatch each | pass |
| a_ref_loss | 1 mismatch | pass, transmit enable return included |
| a_smoke | | pass, also in Icarus |
| a_back_to_back, b_full_load | pass | pass |
| a_core_reset | 2611 mismatches | 55 mismatches, pass when regenerated |
| a_bank_load | 561 mismatches, 3 replies | 565 mismatches, 3 replies |
| a_link_error | 447 mismatches, resume | 449 mismatches, resume |
| a_relock_blocks | 2426 mismatches, 8 resumes | 2425 mismatches, 8 resumes |
| b_relock | 327 mismatches | 326 mismatches |

The last four failed for the RTL causes recorded in the case check of the model. On the RTL of 406f73b, `a_link_error` passes in Verilator as well as in Icarus, and `a_smoke` and `a_link_error` both align one sample earlier (4487.7 and 4486.1 ns) than on c610659.

## Not run

Seeds other than 1 on the new checks, variant B at gate level, the new event in a committed case, four of the twelve four-state cases, and the full set of short cases on the latest RTL.

## Netlist smoke test at 78bb3e6

The gate-level smoke test was run to the end on `a_smoke` at commit 78bb3e6, with
`tb/run_tb.sh --gate tests/cases/a_smoke`: yosys netlist of variant A, Icarus with the yosys
cell library and our DP16KD and MULT18X18D models. The build and the run took 68 minutes
together, and every check passed.

```
check known outputs            PASS  0 unknown values after 13000 ns
check latency window           PASS  1 frames measured, 4487.7 to 4487.7 ns, limits 4400.0 to 4700.0 ns
check samples                  PASS  1920 compared, 0 mismatches
check management replies       PASS  6 of 6 replies, 0 differ, 0 missing, 0 extra
case a_smoke: PASS (10 checks passed, 0 failed)
```

The netlist predates commit d592e17, which changed the core's bank control timing; that
change has been simulated at RTL level only.

## Release simulations at 80defe8

The RTL, the testbench and the cases of 80defe8 are those of the final commit of this round; later commits changed the flow, the documents and the run records only. Each target ran in its own tree exported with `git archive`, on a machine shared with place-and-route runs.

| Target | Result | Wall time |
|---|---|---|
| `make coverage` | 96.4 % of 3,777 RTL lines over all 30 cases (95.1 % without the generated NCO table), `dbf_crc32.sv` lowest at 26.7 % | 55 min |
| `make four-state FOUR_STATE_JOBS=4` | 29 of 29 short cases run to their end in Icarus with no unknown output after reset; `a_reset_dac` fails its listed first-sample check there as in Verilator | 112 min |
| `make gate-smoke` | `a_smoke` and `b_smoke` pass all 10 checks each on the netlists of A and B, latency 4487.7 and 4486.1 ns | 122 min |

`make tb-long` passed at 12457ef (`a_m128`, `a_long`, `b_long` at 30.000000 MS/s, 614 s), before the restart fix of 80defe8, which changes only the restart of a beam after a core reset.
