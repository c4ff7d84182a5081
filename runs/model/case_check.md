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

## Directed cases

We added six directed cases for the planned tests of the design review and
ran each once in Verilator (`tb/run_tb.sh tests/cases/<case>`, seed 1)
against the RTL of the working tree. They build and parse in the testbench,
and the runs take about 20 s each. With three of the six we also ran local
copies that are not committed: NCO words set to zero, to separate the known
NCO switch fault from what the case is about, and for the relock a copy
without the 1/10 beam and one without link errors.

| Case | Failed checks | Sample mismatches | Replies differing | With zero NCO words |
|---|---|---|---|---|
| `a_back_to_back` | latency, samples | 2480 of 6080 | 0 of 20 | 1 mismatch |
| `a_core_reset` | samples | 2611 of 8159 | 0 of 19 | |
| `a_relock_blocks` | latency, samples, 8 resume | 2502 of 6136 | 0 of 10 | 2426 mismatches |
| `a_ref_loss` | samples | 1 of 7797 | 0 of 20 | |
| `a_bank_load` | latency, samples, replies | 1982 of 7981 | 3 of 25 | 1488 mismatches |
| `a_powerup` | latency, samples | 320 of 3920 | 0 of 16 | |

The single mismatch in `a_ref_loss` and in the zero-word `a_back_to_back` is
the anchoring of the last sample before the first frame with content, as in
the steady cases above. Every case with a nonzero NCO word still fails on the
NCO switch, so no frame aligns.

`a_back_to_back` is otherwise right. With zero words both sets switched at
their own boundaries, the commit outside the window and the second commit for
one frame were refused, and `REFUSED_COMMITS` read 2 and `QUEUE_OVERFLOWS` 0.
The second set names N+1 from frame N and is accepted only because every
beam has D = 26. With a beam of D of 68 or more the specification refuses it
as late, so the case keeps all beams at 1/3.

`a_bank_load` shows that the RTL arms a commit naming a bank under reload.
The reload was answered `status 0x00520001` (busy at word 82),
`REFUSED_COMMITS` read 0 against 1 and `BUSY_ANSWERS` 2 against 1, and beam 0
went to bank 1 two frames early. We believe the RTL is wrong, because the
specification clears the complete flag when the first coefficient word is
accepted, so the commit must be refused and the reload accepted. The
management reset and the reads after it matched.

`a_core_reset` passes the first reset and fails the second. After the first
the beams come back on their exact fractional grid at 4522 ns. After the
second, which ends about half a block later in its frame, every frame aligns
best at 3722 ns, 24 output samples early and outside the 4400 to 4700 ns
window. The relock case shows the same offset (3719.5 ns after the first
outage, and in `a_link_error` after its bad block), so we believe the frame
timer realignment in the RTL is wrong. This diagnosis was wrong, see the
correction below.

`a_relock_blocks` mutes within 17.6 samples after each of the eight
outages, but after the first one the RTL keeps the gate shut where the model
ramps up from the first good block, and then runs 24 samples early. The copy
without link errors matches. The specification takes payload from the first
good block, and restarts the beams at the next frame only after a frame-phase
mismatch, so we believe the RTL is wrong on both points.

`a_ref_loss` passes: `dac_tx_enable` fell 200 ns after the reference
stopped, a `GAIN` read in the outage answered busy, and after the restart
`STATUS` read `0xFF` with the configuration kept.

## Fixes on the model and testbench side

The model wrote `link.hex` with the link errors already applied, and the
testbench applied them once more, so `a_link_error` sent a clean block. This
is why the first record above found the mute missing. `link.hex` now holds
what the sender transmits. Rerun, `a_link_error` mutes after 17.6 samples but
its mute check still fails, because with a 1/10 beam the correct output
reopens 56.6 samples after the bad block, inside the window of 30 to 60
samples that the testbench requires to be zero. `a_relock_blocks` avoids
this by sending the second bad block of each outage from the sender, so the
testbench checks the mute of the first one only.

The testbench host looks at its reset queue only between requests. A reset
event that falls while the host waits for a later case request is served
after that request, which moved the first core reset of `a_core_reset` by
40 us. Each reset event now has an `ID` read due at the same time.

Not checked: Icarus, other seeds, and a register write in the first core
cycle after a reference loss, which needs a testbench event. The power-up
case only varies the link phase until the testbench can set the sample
counter and divider states.

## Correction: the 24-sample offset

The frame timer was not at fault. Both failures came from the three-bit block
index that each word carries in the beam FIFO, which repeats every frame.

After a bad block the shell empties the beam FIFO and the interpolator finds
its place again by matching the index of the first new word against its own
grid. A beam's grid runs `114 - D` samples behind the link, so for a fast beam
it was up to nine blocks short of the first good block when that block
arrived. Modulo 8 the word then read as one block ahead or as stale, and the
beam took it a frame early or dropped it. The best match of 24 samples early
that the testbench reported was a match on this wrongly placed output, not a
shift of the timer. The fix (commits 52a552e and 003847a) has each beam
controller wait for the first word in the emptied FIFO and then hold the
search for `max(114 - D - 37, 0)` samples, which leaves the grid about 2.5
blocks short of the word.

After a core reset the core flushed the FIFOs for one cycle only, so words of
older frames were still queued when the streams restarted, and their repeated
indices matched the new grid. The frame timer now holds `realign` from the
aligning marker to the next later block-0 marker, and every beam drops its
FIFO words and stays silent until then (commit 52a552e).

Two other faults behind these cases were diagnosed correctly above. The
deframer took payload only from the ninth good block after a lock loss, where
the specification takes it from the first (commit 06547cb). The bank logic
armed a commit for a bank under reload (commit 1b48382). Finally, the
generator assumed that a reset could not start before its event plus 2 us,
which no longer held once the testbench served resets on time. It now allows
0.5 us, and `a_core_reset` and `a_bank_load` were regenerated (commit
7970acb).

| Case | Before (commit c610659) | After (commit 176bcf8) |
|---|---|---|
| `a_core_reset` | 55 mismatches | pass |
| `a_bank_load` | 565 mismatches, 3 replies | pass |
| `a_link_error` | 449 mismatches, resume | pass |
| `a_relock_blocks` | 2425 mismatches, 8 resumes | pass |
| `b_relock` | 326 mismatches | pass |

## Results at commit 176bcf8

Every case passes in Verilator with seed 1. The twelve short cases ran through
`python3 tests/run_cases.py`, and `a_m128` through `tb/run_tb.sh` with the
rate check (`+rate`).

```
0 known failures listed in tests/cases/known_failures.txt
12 passed, 0 failed
check sample rate              PASS  88809 samples per antenna, 0 irregular periods, rate within 0.00 ppm of 30 MS/s, 0 expected samples not read
case a_m128: PASS (11 checks passed, 0 failed)
```

| Case | Checks passed | Samples compared | Replies | Latency (ns) |
|---|---|---|---|---|
| `a_back_to_back` | 10 | 6080 | 20 | 4518.7 to 4518.8 |
| `a_bank_load` | 12 | 7936 | 25 | 4490.4 |
| `a_core_reset` | 12 | 8069 | 19 | 4488.7 |
| `a_full_load` | 10 | 3920 | 16 | 4490.6 |
| `a_link_error` | 12 | 5957 | 16 | 4486.1 |
| `a_m128` | 11 | 88560 | 64 | 4489.7 |
| `a_powerup` | 10 | 3920 | 16 | 4489.7 |
| `a_ref_loss` | 12 | 7797 | 20 | 4489.0 |
| `a_relock_blocks` | 26 | 6136 | 10 | 4486.1 |
| `a_retune` | 10 | 6960 | 17 | 4518.3 to 4518.4 |
| `a_smoke` | 10 | 1920 | 6 | 4487.7 |
| `b_full_load` | 10 | 4160 | 12 | 4518.1 |
| `b_relock` | 12 | 3825 | 12 | 4487.1 |

No sample or reply differs from the model in any case. Every mute takes
17.6 samples after a bad block and 7.6 samples after the stopped clock of
`b_relock`, and every gate reopening is free of steps. The latency moves by
one output sample between cases with the link phase, as the arrival phase
allows.

Not checked at this commit: Icarus, other seeds, the long runs at full load,
coverage and the netlist run. `b_relock` leaves its resume open in the
expectation and is judged by a live output, and no case reads the underflow
counter.
