# Relock, frame shift, header CRC errors and link training: faults and mends

Four faults at the link ports, each with a new top-level case written by
`model/tools/gen_cases.py` (seeds 131 to 136). Every case was run on a copy of commit 29b393c, before
any mend, and on the mended tree, with `tb/run_tb.sh` in Verilator and seed 1.

## Bad blocks during a relock

After a lock loss the deframer takes payload again from the first good block (G1), but it gave its
bad pulse only while locked. A CRC error between G1 and the new lock therefore neither muted the
outputs nor flushed the FIFOs and histories, and the data before it left with a hole.
`a_relock_crc` (five beams at 1/3 and one at 1/10) and `b_relock_crc` (three at 4/5 and one at 1/7)
lose lock twice: two bad blocks, G1 to G4 and a CRC error in G5, then three bad blocks, G1 to G7
and a CRC error in G8, when the slow beam's first data is already at the pins. Before the mend:

```
check samples                  FAIL  5508 compared, 341 mismatches
check mute                     FAIL  link error in slot 18380, muted after 517.6 samples, core saw link_bad 17114.3 ns later
check mute                     FAIL  link error in slot 20780, muted after -1.0 samples, core saw link_bad 21792.1 ns later
case a_relock_crc: FAIL (19 checks passed, 5 failed)
case b_relock_crc: FAIL (19 checks passed, 5 failed)
```

The two resume checks of the first bad blocks failed as well. The deframer now gives the pulse for
every bad block once payload may be taken (locked, after a lock loss, or after a retrain with the
core timer aligned). Both cases pass, with every mute after 17.6 samples.

## CRC errors in a block with a broken header

The CRC event was counted only for a block that the sync and header checks had passed.
`a_header_crc` flips block index bits 29 to 31 and the top count bits of beams 0 and 5 in five
blocks and reads `BAD_BLOCKS` and `CRC_ERRORS`. Before the mend `CRC_ERRORS` read 0:

```
check management replies       FAIL  18 of 18 replies, 1 differ, 0 missing, 0 extra
```

Every CRC failure now counts, and the case reads five of each.

## Relock with another frame timing

The timer compared markers only while the link was locked, so after a relock with another frame
timing the first good blocks left on the old grid until the realign. `a_frame_shift` (beams at 1/8,
1/9 and 1/10) and `b_frame_shift` (four at 1/7) have the sender put a block of zeros into its
stream. The model runs in the sender's time with the block behind the zeros lost and the realign
of a frame-phase mismatch, and the case moves the link and the expected samples one block on from
inside the mute. Before the mend:

```
  189339.000 ns: sample 4191 flag Z wanted 0000...0000 got 000000000000ffffffff0000000100010000ff...
check samples                  FAIL  4997 compared, 244 mismatches
check samples                  FAIL  5797 compared, 199 mismatches
```

The timer now compares every marker, counts a mismatch once and holds `realign` from it until the
restart. Both cases pass, `PHASE_MISMATCHES` reads 1 in both, and the latency after the restart
equals the one before the shift (seven frames measured at 4517.2 ns in A). With the timer change
alone `a_link_resets` failed all eight resume checks: a link reset cleared the marker toggle, which
the core took for a marker, and the timer now compares that one too. The toggle has no reset now.

## Lock time after link resets

`a_link_resets` writes `CONTROL` 0x101 eight times at full load, 30 frames apart. Before the mend
the eighth reset locked late:

```
check link relock              FAIL  reset ended at 707372.9 ns, lock 64057.7 ns later, limit 60000 ns
```

A failed search went back to `LOAD` with the sweep point still at 31 and the runs kept, so one
point measured at tap 0 was scored as point 31 and the taps were centred again, with no bound on
the number of tries, and payload matching a sync pattern made an aligner chase it while the real
sync slots passed. Each aligner now keeps the last block of matches, a failed search or deskew is
tried again at most twice at the same taps, and the sweep then starts over from point 0. After the
mend the eight resets lock 52.8 to 54.4 us after their end, against the derived bound of 58.1 us.

The receiver testbench shows the other side of the same fault. In its Icarus run at a clock offset
of 0.3 ns the aligners failed the first four of its eight sweep points on five lanes before the
mend (best runs of 4 and 5 points), and they pass all eight after it, so the lanes are centred on
other taps, lane 3 finds its word boundary one bit over, and the deskewed word comes one
`link_clk` cycle later. The marker from the frame boundary at the pins to `blk_mark` moves from
118.5 to 129.4 ns to 128.8 to 139.7 ns in that run, and over the four runs of the bench from
118.5 to 140.7 ns to 127.9 to 140.7 ns, which the specification now gives. The top-level cases
keep their latency and their `MARKER` readings.

## Results after the mends

| Check | Result |
|---|---|
| `make tb-short` | 50 passed, 0 failed, no known failures |
| `make unit` | every unit bench passes |
| `tb/unit/link/run.sh` | the deframer vectors gain a payload error between the lock loss and the relock and a header index error; before the mend they read 3 CRC errors and 5 bad pulses against 4 and 6 |

## Not checked

No case sends payload that repeats a sync pattern at one slot in three blocks in a row, the
residual named in the specification's known limitations, and no case finds a mismatch while the
link stays locked. The Icarus four-state run, coverage and the netlist smoke run were not run on
these commits. The mute hold check of the testbench passes when `link_bad` comes after the end of
its window (the G5 error above showed "zero from 519.4 to 40 samples" as a pass), so it did not see
the missing pulse itself; the mute and sample checks did.
