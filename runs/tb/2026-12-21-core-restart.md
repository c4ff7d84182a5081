# Core reset during a switch, restart at D of 102 and the NCO phase after a reset

Three faults of the core reset were fixed in the bank and beam controllers, and a fourth turned up on the new cases with aimed resets. All runs are Verilator, seed 1, with `tb/run_tb.sh`.

## Causes and fixes

A core reset cleared the armed commit, but beam settings, NCO words and the weight set select are configuration and survive it. A reset after the first interpolator frame start of a switch therefore left the started beams on the new set and the weights (before slot 121) and NCO words (before slot 119) on the old one. The bank controller now decides in the first cycle of the reset, while the beams still hold their pending flags. Once a beam that is on in the old or the new set has started frame Fc, every beam takes its shadow settings and NCO word, the weight set switches and the new weights are copied into the shadow bank while the reset is held. Before that the commit is dropped. A beam that is off in both sets switches with the NCO words, so it never counts as the first stage.

Each NCO ran from phase 0 at the end of the reset. Every beam controller now holds its accumulator at 0 from the reset or realign until the sample with signal time 0 of the restart frame R enters the mixer at slot 119 of R.

A beam with D of 102 starts R at slot 12, and its restart decision was read one sample ahead from a match registered twice behind the frame message. It needed the message by core cycle 33 after slot 0, and the receive path delivers it 31 to 34 cycles after slot 0 (the probe below, `b_reset_core` swept over the link phase). With the message late in every frame the beam never restarted and its FIFO filled. The decision is now completed in the frame start cycle, also from a message arriving in that cycle, which allows up to cycle 36.

The aimed resets of the new cases give one restart frame, and the beams at 4/5 (B) and 1/3 (A), whose offsets wrap, then lost the first blocks of R. Block 7 of R - 1 is committed with the block-0 marker that ends the realign hold and reaches the FIFO one or two samples later. The interpolator drops one word every other cycle, so at full load some of its eight words were still at the head a frame later, and the start dropped them one per sample while its grid ran on. Each beam FIFO is now emptied up to slot 8 of R. Block 0 of R arrives at slot 10 or later.

```
message of frame 23 at slot 10 phase 1 (link phase 6 to 9 ns)
message of frame 23 at slot 10 phase 2 (12 to 21 ns)
message of frame 23 at slot 11 phase 0 (0 and 24 to 33 ns)
message of frame 23 at slot 11 phase 1 (0.5 to 5.5 ns)
```

## Results

| Case or step | Before (8f07026) | After |
|---|---|---|
| `tb_reset_switch` (new unit bench, resets from slot 23 to 127) | | 180 dropped, 135 finished, 0 errors, Icarus and Verilator |
| `tb_core` NCO check after a reset | with the hold taken out, a4000000 at signal time 0 of R | pass, both variants |
| `a_reset_switch` | listed failure at eeb8232 (old words and weights, late restarts) | 924 of 29802 mismatched, all before signal time 0 of R |
| `b_reset_switch` | listed failure at eeb8232 | 290 of 23655 mismatched, the same |
| `a_nco_phase_reset`, `b_nco_phase_reset` | listed failures at eeb8232 | 45 of 6442 and 20 of 6202 mismatched, the same |
| `b_restart_late_message` | listed failure, beam 0 never restarts, FIFO 155 words | 19 samples read as missing (below) |
| Local case like `b_reset_core` with 4/39 and 3/29, link phase 3 ns | 2858 mismatches, FIFO peak 361 | pass at 11 link phases from 0 to 33 ns |
| Ten short cases (core resets, retune, commits, full load, TDD) | pass | pass |
| Core of A, `synth_ecp5 -nowidelut` | 18,649 LUT4, 28,846 FF | 18,796 LUT4, 28,909 FF |

The five new cases still fail, on points of the model and the testbench. The first outputs of a restarted beam carry the D signal times before signal time 0 of R. The RTL holds the NCO at 0 there, and the model gives them the phase accumulated since the start of the run, which no core can know after a reset. With `nco_values` setting the phase to 0 from the reset's cut up to signal time 0 of R, `a_reset_switch`, `b_reset_switch` and both NCO phase cases pass with no mismatch. In `b_restart_late_message` the second reset falls where sample 0 of frame 160 would leave the pins, so the testbench finds no anchor for that frame, although beam 0 (D = 102) sends its signal times 58 to 79 after the reset. Anchored by its computed time, the case passes with no mismatch. Both changes belong to the model and the testbench and were tried only in copies outside the tree.

## Not checked

Only seed 1 was run, and neither the Icarus four-state run nor place and route was made on these changes. The restart path adds a compare from the bank controller's frame message register into each interpolator's start registers, and its routed delay has not been read. A frame message that reaches the core after the frame start of a beam with D of 102 still makes that beam miss R. It then waits with its FIFO emptied and never starts a frame early.
