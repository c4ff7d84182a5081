# Generated cases against the RTL

We ran the six cases of `tests/cases/` through the top-level testbench in
Verilator (`tb/run_tb.sh tests/cases/<case>`, seed 1) to see whether the
model and the RTL agree before the cases are used for sign-off. The RTL was
the state of the tree at the time of the run.

## Findings and fixes

The first run of `a_full_load` failed on every nonzero sample, and only the
antennas with unity gain matched. The generator wrote the gains over the
management port but the model still used the reset gain. The model now takes
the gains that the host writes.

With the gains fixed, every case still failed from the sample after each
switch. The RTL adds the old NCO word once more after the boundary sample, so
its new word starts to act one sample later than the specification's switch
rule. A copy of the model with that change matches the RTL on every sample of
`a_full_load`, `b_full_load`, `a_retune` and `a_m128`, weights, gains,
interpolator and bank switch included. The committed cases keep the
specification's rule, so they fail until the RTL is changed.

`a_m128` first missed its management deadline (54 of 64 replies). The bank
loads of six beams at M = 128 took 2.68 ms, against an estimate of 2.25 ms at
120 ns per register word. The estimate is now 150 ns per word with 10 %
margin on top.

The two recovery cases do not match yet. In `a_link_error` the RTL keeps its
gates open after the CRC error and the testbench reports the mute as missing
(`muted after -1.0 samples, core saw link_bad 17791.7 ns later`). From
signal time 4680 on, the RTL matches the model with the restart rule again.
In `b_relock` the RTL output after relock is closest to the model one frame
later (correlation 0.95 at 80 samples, no match at 0), which suggests a frame
offset after relock.

## Results

| Case | Mismatches as committed | With the RTL NCO switch in the model |
|---|---|---|
| `a_full_load` | 320 of 3920 | 1 |
| `a_m128` | 320 of 88560 | 1 |
| `b_full_load` | 320 of 4160 | 1 |
| `a_retune` | 720 of 6960 | 1 |
| `a_link_error` | 512 of 5957 | 186 |
| `b_relock` | 393 of 3825 | 327 |

The single remaining mismatch in each steady case is the last sample of the
frame before the first nonzero frame. The testbench anchors frames without
content at the middle of the latency window (4550 ns) while the measured
latency is 4518 ns to 4524 ns, so that sample is read from the next DAC
sample. Management replies matched in every case, and the latency was inside
the window wherever frames could be aligned.

Not checked: the Icarus and gate-level runs, other seeds, and the relock
resume time, which the flags of `b_relock` leave open for 200 blocks after
the link restarts.
