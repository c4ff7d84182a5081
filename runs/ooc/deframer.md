# Out-of-context timing of the link receiver after the deframer, frame timer and training mends

The deframer now gives its bad pulse for every bad block once payload may be taken and counts every
CRC failure, the frame timer compares the markers while the link relocks, the marker toggle has no
reset, each lane aligner keeps a one-block match history in distributed RAM, and the training
retries at most twice before it sweeps again. Every changed unit and the whole receiver were run
out of context with `make ooc UNIT=<module> FREQ=160` (flow synthesis options, seed 2, default
parameters), before the mends on a copy of commit 29b393c and after them on commit 2491ccc. The
Makefile target holds every clock to one frequency, so in `dbf_link_rx` the `core_clk` side is
also asked for 160 MHz while its target is 120 MHz.

| Unit | Clock | Before | After | Target |
|---|---|---:|---:|---:|
| `dbf_link_rx` | `link_clk` | 162.87 MHz | 174.89 MHz | 160 MHz |
| `dbf_link_rx` | `core_clk` | 130.24 MHz | 130.51 MHz | 120 MHz |
| `dbf_lane_align` | `link_clk` | 268.89 MHz | 279.33 MHz | 160 MHz |
| `dbf_deframer` | `link_clk` | 183.35 MHz | 191.79 MHz | 160 MHz |
| `dbf_link_train` | `link_clk` | 198.33 MHz | 199.36 MHz | 160 MHz |
| `dbf_mark_sync` | `link_clk` / `core_clk` | 753.01 / 392.46 MHz | 753.01 / 410.85 MHz | 160 / 120 MHz |
| `dbf_frame_timer` | `core_clk` | 127.26 MHz | 133.10 MHz | 120 MHz |

| `dbf_link_rx` | LUT4 | FF | LUT RAM (RAMW) |
|---|---:|---:|---:|
| before | 3,330 | 2,516 | 18 |
| after | 3,646 | 2,640 | 42 |

## Cause and fix

The first form of the aligner history was a 40-stage shift register of the four offset matches per
lane, 1,280 flip-flops in all. It spread the receiver, and `link_clk` fell to 158.6 MHz with the
FIFO pointer decode and the deframer verdict into the write pointer as worst paths. The history
moved into distributed RAM (three RAM16X4 per lane), but its asynchronous read then sat in front of
the candidate decision (6.71 ns, 149.1 MHz). The entry after the write position is now read a
cycle ahead from a registered address into a register, which leaves the aligner at three logic
levels.

Clearing the sweep scores in `LOAD` put one more term on the score registers behind the
retrain pulse (6.64 ns, 150.5 MHz). The first sweep point now replaces the runs instead. The
deframer's run-start compare of the beam ranges was next (6.27 ns, 159.4 MHz); a flag per beam,
registered at slot 3 from the header count, replaces the compare of begin and end. The sync and
header check slots are decoded one slot ahead, and the verdict is taken from its registered slot
flag alone, which the framing reset clears. None of these adds a cycle of latency: every decode
still acts in the same slot as before, so the marker, the verdict and the mute budget are
unchanged.

Worst `link_clk` path of `dbf_link_rx` after the fix:

```
| 5.72 | posedge link_clk | posedge link_clk | 6 | `deframer.expect_index_TRELLIS_FF_Q` | `deframer.mark_frame_lsb_TRELLIS_FF_Q_3` |
```

The worst `core_clk` path is the beam FIFO read pointer into its block RAM (7.66 ns), as before.

## Not checked

The runs use one seed. The receiver has not been placed in a full image at this commit, so the
shell placement and the link region have not seen the 24 new RAM16X4 cells.
