# Beams of variant B did not restart after a core reset

`b_reset_core` runs four beams at 4/5 (24 MS/s) and resets the core through `CONTROL` bit 1 in block 3 of the fourth running frame. Before the fix no beam came back after the reset, the outputs stayed zero and every beam FIFO filled up. `a_reset_core` (six beams at 1/3) and `a_core_reset` passed. All runs below are Verilator, seed 1, through `tests/run_cases.py`.

```
check samples                  FAIL  6930 compared, 2948 mismatches
check beam FIFO level          FAIL  peaks 511 511 511 511 0 0 words, limit 88
```

## Cause

After the realign hold a beam restarts at an interpolator frame only when the frame number matches a frame message it has kept, and the beam controller kept just the latest message. The message of frame F travels in block 0 of F and reaches the core about 12 samples into F. A beam at 4/5 (D = 13) starts its frame F 101 slots after the registration of F, which is slot 21 of F + 1. By then the message of F + 1 has replaced that of F, so the match failed at every frame and the beam waited for ever. With nothing popped, the link kept filling the FIFO to 511 words. A beam at 1/3 (D = 26) starts at slot 8 of F + 1, before the next message arrives, which is why variant A passed.

The RTL was wrong here. The model and the case already follow the specification, and the case was regenerated unchanged.

## Fix

Each beam controller now keeps the frame messages of the last two frames and takes the phase from the one that names the frame it starts (`dbf_beam_ctrl.sv`).

Keeping two messages opens a second hazard, which we found by moving the reset through blocks 0 to 7 of the frame with the guard below taken out. With the reset in block 6 the hold ends at a block-0 marker after the message of the frame before it has been seen. The 4/5 beam then started that earlier frame at slot 21 of the restart frame, whose own payload had been dropped in the hold, and took block 0 of the restart frame as its own. The output ran exactly one frame early (the sample at signal time 4652 equals the expected one at 4732):

```
check samples                  FAIL  6960 compared, 2948 mismatches
check beam FIFO level          PASS  peaks 83 83 83 83 0 0 words, limit 88
```

The controller therefore records the low five bits of the restart frame when the request ends, and a beam never starts a frame registered before it. The rule, with the two kept messages, is now in the Beamformer specification, section Restart after a core reset. The reset in block 6 was added as the case `b_reset_core_late`.

## Results

The fix is commit 1af594d and the new case commit a2b0175.

| Case or step | Before | After |
|---|---|---|
| `b_reset_core` | 2948 mismatches, FIFO peaks 511 | pass, 0 of 6930 mismatched, FIFO peaks 87 |
| `b_reset_core_late` (reset in block 6) | with two messages but no frame guard, 2948 mismatches, one frame early | pass, 0 of 6960 mismatched, FIFO peaks 87 |
| Reset in blocks 0, 1, 2, 4, 5 and 7, not kept as cases | with two messages but no frame guard, all pass | not run |
| `make tb-short` at a2b0175 | | 23 passed, 0 failed, `a_reset_dac` held as the one known failure |
| `make unit-core`, `make unit-interp` | | 18 of 18 and 17 of 17 pass in both simulators |
| `make model-test`, `make lint`, `make doc-check` | | pass (372 model tests) |
| Synthesis of B, core part (before at 8c714a4) | 13,571 LUT4, 21,480 FF | 13,752 LUT4, 21,540 FF |

## Not checked

Only seed 1 was run. The seed moves the supervision and PHY oscillators and so the end of the reset, which decides the restart frame. The Icarus four-state run and the netlist run were not made on these cases, and place and route was not run after the change. A beam with D of 101 or 102 starts its frame at slot 12 or 13, close to when that frame's message arrives. Reading the RTL, a beam that misses the message waits one frame while the words of the skipped frame stay in its FIFO, and would then start one frame early. No case covers it, because the test ratios reach D = 89 at most.
