# Marker registration swept over a core period

The marker synchronizer now samples the toggle and a copy of it 2.78 ns later on both core edges and registers each marker in the chain whose edge is at least a quarter period from the toggle (Beamformer specification, section Start-up phase). The specification places the step in registration at the one link phase where the copy reaches its rising-edge sampler at the edge. With the lane skews of `a_smoke` that is a band from 7.29 to 7.56 ns of link phase, 0.27 ns wide, modulo 11.11 ns. We checked this with a sweep of the link phase over a whole core period and three power-ups at each phase, and ran the same sweep on the synchronizer before the change.

## Sampling model

In the sweep build `dbf_sample_flop` is replaced by a model that acts as a flip-flop unless `d` changes inside the setup-and-hold window of a speed grade 7 fabric flip-flop. nextpnr reports 0 ps of setup for `TRELLIS_FF`, on M in a two-flop test design and on DI in the record "Timing of the whole core". The speed grade 7 timing database that it reads gives the hold, at most 269 ps (M1):

```
Info:      setup  0.00  0.82 Source q_TRELLIS_FF_Q.M
SLOGICB  SetupHold  M1  setup [0, 0, 0]  hold [215, 242, 269]
```

A change inside [edge, edge + 0.269 ns] is taken or not depending on where the flop's own aperture lies in that window, and `q` settles 1 ns after the edge (assumed). The aperture is drawn once per run from `+seed` and the instance name. A fixed phase therefore resolves the same way on every marker of one power-up, which is the behaviour that the earlier wander check could not see, and at random between power-ups. `tb/sample_flop_tb.sv` checks the model in both simulators (14 checks, among them 29 to 35 of 64 flops taking a change 0.135 ns after the edge, the same choice on five repeats, and nothing changing before the resolution time).

## Sweep

`make mark-sweep MARK_SWEEP_JOBS=2` at dd940af ran `a_mark_sweep` at 112 link phases from 1.869 to 12.969 ns in steps of 100 ps, seeds 1, 2 and 3 at each, 336 runs in Verilator. It took 8 min 56 s with two runs at a time on the shared machine. The same sweep at 53c20bc, on the RTL of 7767933 with the marker bits still in `STATUS`, gave the same table in 11 min 49 s.

```
info latency plus link phase on the two sides: 4491.7, 4525.0 ns
check runs                 PASS  336 of 336 runs passed their case
check model in use         PASS  336 of 336 passing runs report their marker samplers through the model
check one step             PASS  latency plus phase 4491.7 ns up to 7.269 ns, 4525.0 ns from 7.569 ns
check disagreeing range    PASS  2 phases from 7.369 to 7.469 ns disagree, span 0.100 ns against a window of 0.270 ns
check step position        PASS  step between 7.269 and 7.569 ns, disagreement from 7.369 to 7.469 ns, specified 7.290 to 7.560 ns
check drift case           PASS  a_mark_drift passed on 3 of 3 seeds, changes inside the window: seed 1: late_rise_sampler 16, rise_sampler 16; ...
sweep a_mark_sweep: PASS (6 checks passed, 0 failed)
```

Every other phase gives the same latency on all three power-ups, and the latency falls by 0.1 ns per step on each side. The two disagreeing phases are exactly those where the copy changes inside the window of `late_rise_sampler`. At 10.069 and 10.169 ns the toggle itself is inside the window of `rise_sampler`, but the falling-edge chain is in use there and the seeds agree.

| Link phase ns | Seed 1 ns | Seed 2 ns | Seed 3 ns | Copy after a rising edge ns | Toggle after a rising edge ns |
|---|---|---|---|---|---|
| 7.269 | 4484.4 | 4484.4 | 4484.4 | 11.088 (0.023 before) | 8.310 |
| 7.369 | 4517.6 | 4517.6 | 4484.3 | 0.077 | 8.410 |
| 7.469 | 4517.5 | 4517.5 | 4484.2 | 0.177 | 8.510 |
| 7.569 | 4517.4 | 4517.4 | 4517.4 | 0.277 | 8.610 |
| 10.069 | 4514.9 | 4514.9 | 4514.9 | 2.777 | 0.000 |
| 10.169 | 4514.8 | 4514.8 | 4514.8 | 2.877 | 0.100 |

So the disagreeing range is found 0.1 ns wide on the 100 ps grid, which bounds the band at 0.1 to 0.3 ns, and it lies inside the specified 7.29 to 7.56 ns. The pin latency is 4484.3 ns on one side and 4517.6 ns on the other (latency plus link phase 4491.7 and 4525.0 ns, one output sample apart), as the specification gives.

## Before and after

For the synchronizer of 8f07026 we took its RTL with `git archive` and put its two toggle samplers into `dbf_sample_flop` cells, with no other change:

```
@@ -51,14 +51,14 @@
   logic rise_last, fall_last;
   logic rise_event, fall_event;
 
+  dbf_sample_flop #(.FALLING(0)) rise_sample (.clk(core_clk), .d(mark_toggle), .q(rise_first));
+  dbf_sample_flop #(.FALLING(1)) fall_sample (.clk(core_clk), .d(mark_toggle), .q(fall_first));
+
   always_ff @(posedge core_clk) begin
-    rise_first  <= mark_toggle;
     rise_second <= rise_first;
     rise_last   <= rise_second;
   end
 
-  always_ff @(negedge core_clk) fall_first <= mark_toggle;
-
   always_ff @(posedge core_clk) begin
     fall_second <= fall_first;
     fall_last   <= fall_second;
```

and ran `tb/mark_sweep.py --jobs 2 --rtl-tree <that tree> --replace <the changed dbf_mark_sync.sv>` with the testbench of a80fd9a, the same phases and seeds.

| Synchronizer | Disagreeing phases | Step | Result |
|---|---|---|---|
| 8f07026, rising chain until it wanders | 10.169 ns (seeds 1 and 3 at 4481.5 ns, seed 2 at 4514.8 ns) and 10.269 ns (seed 3 at 4481.4 ns, the others at 4514.7 ns) | where the toggle meets the rising edge of the chain kept, 10.07 to 10.34 ns | FAIL: step position, and `a_mark_drift` on 3 of 3 seeds (its marker reads, then in `STATUS`, gave 0 where 6, 8 and E are due) |
| 7767933, chain chosen from the copy | 7.369 and 7.469 ns | 7.29 to 7.56 ns, as specified | PASS |

In the model the earlier synchronizer never saw its rising chain wander, because each power-up resolved the toggle the same way on every marker, so it kept a chain that samples at its own edge. In the model the band it leaves is as narrow as the new one. The difference the sweep sees is where it lies, at the sampler of the marker itself rather than at a measurement that has a quarter period to spare on both chains.

## Drift

`a_mark_drift` starts at 5.79 ns, 1.5 ns before the step, where the rising-edge chain is chosen, and drifts the link at 100 ppm to 11.29 ns and back, holding 4 us at the far end and after the return. On the way the toggle crosses the step and then the rising edge of the chain in use. The specification keeps the chain through the lock, so the registration moves by one core cycle at that edge, and the frame timer must take the marker without realigning. The output keeps its timing and the pin latency follows the link:

```
check latency equal            PASS  spread 5.5 ns over 49 frames
check output timing            PASS  48 pairs of frames, 0 not one frame apart at the pins, latency 4480.4 to 4485.9 ns
check management replies       PASS  10 of 10 replies, 0 differ, 0 missing, 0 extra
```

The replies include `MARKER` before the drift (6, rising chain, quarter 3), at the far end (8, rising chain kept, quarter 0, a move since lock) and back at the start (E), and `PHASE_MISMATCHES` at 0. The output timing check is new, and a copy of the testbench that wants frames one sample more apart fails it on all 48 pairs. In tb-short the case runs on the RTL cell. In the sweep build it runs once per seed with `+sample_flop_each_edge`, so each of the 16 markers that fall inside the window of either rising-edge sampler on the way resolves afresh, and it passes on all three.

## Other cases

The marker bits were first placed in `STATUS[11:8]`, and `a_ref_loss` then read 0x6FF against its 0xFF. Its lane 0 lags by 1.01 bits, so the toggle reaches its samplers 5.21 ns after the 2.64 ns link phase, 3.26 ns before a rising edge, which is quarter 3 on the rising-edge chain, and we first gave the case that value (ed78feb). The interface has since moved the bits into their own register, `MARKER` (0x00008), so `a_ref_loss` expects 0xFF again and `a_mark_drift` reads `MARKER`. At dd940af the short cases give 30 passed and 0 failed (`python3 tests/run_cases.py` on every case but `a_m128`, 4 min 14 s), with `a_reset_dac` held as its known failure, and `make lint` and `make unit-mgmt` pass.

## Rerun on the merged tree

At 0c6fb72, where the PHY reset of `dbf_top` had become 10.49 ms by default, the sweep failed
every run: its own testbench build passed no PHY reset lengths, so `phy_reset_n` never rose
inside a run and the known-output check of the supervision pins could not start
(`check runs FAIL 0 of 336 runs passed their case`, `check drift case FAIL`). The step
itself was already in place (`check step position PASS`, disagreement at 7.369 and
7.469 ns). Commit 7ee50a8 builds the sweep with the short PHY reset of the top-level cases,
and there it passes:

```
make mark-sweep MARK_SWEEP_JOBS=4          (7ee50a8, 5 min 46 s)
check step position        PASS  step between 7.269 and 7.569 ns, disagreement from 7.369 to 7.469 ns, specified 7.290 to 7.560 ns
check drift case           PASS  a_mark_drift passed on 3 of 3 seeds
sweep a_mark_sweep: PASS (6 checks passed, 0 failed)
```

7ee50a8 has the RTL of 903d1e5 but the restart change of Design review row 22, which does
not touch the marker path.

## Not checked

The sweep uses lane skews with lane 0 lagging by less than a bit. With a lag of a bit or more the specification moves the step to 3.12 ns, which no sweep covers. Only variant A was swept, although the synchronizer is in the shell and the same for both. The step position in the device depends on the routed delay of the copy and the clock insertions, which neither the model nor nextpnr gives. In Icarus the model check passes and one point of the sweep was run (7.369 ns, seed 3, 2 min 10 s). It draws the same apertures as Verilator, because the model hashes the seed and the instance name itself, and gives the same 4484.3 ns. The sweep itself was run in Verilator only. The first run on the earlier RTL gave the replacement file another name, so the model was not in it. It still failed on the step position (10.07 ns), and the sweep now fails when a run does not report its samplers through the model.
