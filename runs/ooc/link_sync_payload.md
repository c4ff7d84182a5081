# Link receiver out of context after the frame-boundary search

The lane aligners now keep two blocks of sync matches and search the frame boundary at the
final taps, the deskew marks the sync slot for the deframer, and the trainer has the frame
and near searches (Beamformer specification, section Lock). We timed `dbf_link_rx` with
`make ooc UNIT=dbf_link_rx FREQ=160` (seed 2), which holds both clocks to 160 MHz. The
targets are 160 MHz for `link_clk` and 120 MHz for `core_clk`, a third above their clocks in
the images.

## Runs

| Commit | link_clk (MHz) | core_clk (MHz) | Worst link_clk path |
|---|---:|---:|---|
| 6649f73 | 123.5 | 123.6 | `anchor_next` compare through the candidate select into the countdown reset, 8.10 ns |
| 8d5d830 | 155.6 | 141.7 | deframer `retrain` across the die into the trainer's reset fan-out, 6.43 ns |
| d7d6377 | 167.5 | 142.1 | aligner `offset` to `found`, 5.97 ns, 5 levels |
| 3d69717 (with the marker hold) | 167.4 | 141.6 | link_clk +0.28 ns at 160 MHz; no hold violation |

The first version put the anchor compare, the mode select of the candidates and the
priority encoder in front of the countdown. Registering the near window from the next
position and the candidates with their position before the decision fixed that. The
retrain request then became the worst path, because it reaches every register of the
trainer, so the trainer registers it first.

From the log of d7d6377:

```
Info: Max frequency for clock 'link_clk': 167.50 MHz (PASS at 160.00 MHz)
ERROR: Max frequency for clock 'core_clk': 142.09 MHz (FAIL at 160.00 MHz)
```

`core_clk` fails only the 160 MHz that `make ooc` gives every clock. Its worst path is the
beam FIFO block RAM's 5.05 ns clock-to-output and 2 ns of routing into its output register
(7.04 ns), as in the earlier records, and it passes 120 MHz. The crossings stay below
1.6 ns. No hold violation was reported.

## Resources

Yosys `synth_ecp5 -nowidelut` of `dbf_link_rx` alone:

| Cell | 040d78a | d7d6377 |
|---|---:|---:|
| LUT4 | 2,522 | 3,386 |
| CCU2C | 350 | 409 |
| TRELLIS_DPR16X4 | 42 | 90 |
| TRELLIS_FF | 2,835 | 3,207 |

Nearly all of the growth is in the eight aligners (66 to 167 LUT4, 38 to 83 flip-flops and 3
to 9 distributed RAMs each): the second block of history, the anchor with its neighbours,
the near window and the registered candidates. The Resources table of the specification
counts the image netlists and was not updated here.

## Not checked

Seeds 1, 3 and 4 were not run. The paths between `link_clk` and `core_clk` are not timed by
nextpnr.
