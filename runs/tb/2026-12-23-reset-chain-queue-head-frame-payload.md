# Marker chain after a core reset, the queue's head times, a payload that forges the frame boundary

Three faults at the ports were open on ce00fbb. Each now has top-level cases whose checks come
from the Beamformer specification and the Beamformer interface. Every case failed on the RTL of
ce00fbb (main at 8110593, Verilator, seed 1) for the reason below. All 78 short cases pass on
the RTL of f205014 in Verilator with seed 1 (49 in A and 29 in B), as they did on the first
merge of the mends at 30337ff.

## Marker chain after a core reset

The marker hold in `dbf_mark_sync` was loaded by `core_rst` as well as by a pause or a link
reset, so no marker was taken during a core reset, and 31 cycles after it the link was already
locked as seen in `core_clk`. The chain chosen at power-up stayed in use although the link
phase had moved into another quarter. The pause watch and the hold now run without the core
reset, and the markers of the reset choose the chain again.

| Case | ce00fbb | f205014 |
|---|---|---|
| `a_reset_chain` | FAIL, `MARKER` after the core reset reads 0x0000000F, 0x6 wanted | PASS |
| `b_reset_chain` | FAIL, the same | PASS |

Both power up at a link phase of 7.64 ns (`MARKER` 0x5), drift 10.70 ns later at 300 ppm to
60 ps before the step from quarter 3 to quarter 2, and write `CONTROL` 0x102.

## Queue head times

A retune held the head for 19 `core_clk` cycles (the beam controller's 11-cycle divider, five
quiet cycles and the decision states) and a weight write for 2. The oldest entry now waits in
a register in front of the queue memory, a weight write or retune leaves the head in one
cycle, and only a commit waits until the beams' new offsets reach its checks (record "Out-of-context timing of the bank controller and the beam controller after
the queue head change"). The model counts the head in core cycles and raises an error where the late
rule would differ between a message's earliest and latest arrival.

| Case | ce00fbb | f205014 |
|---|---|---|
| `a_queue_retunes` | FAIL, `QUEUE_OVERFLOWS` 0x17, 2296 samples wrong | PASS, 0 overflows |
| `b_queue_retunes` | FAIL, `QUEUE_OVERFLOWS` 0x17, 1830 samples wrong | PASS |
| `a_commit_full_set` | FAIL, `REFUSED_COMMITS` 1, second set not on air | PASS |
| `b_commit_full_set` | FAIL, the same | PASS |
| `a_commit_next` | FAIL, `REFUSED_COMMITS` 1, 1680 samples wrong | PASS |

`b_commit_full_set` queues six retunes and 48 writes (beams 0 and 1 twice), because four and
32 are checked in time on ce00fbb as well. `a_bank_load` was changed: its in-band commit now
comes in a pause of the coefficient reload, because with the new head times the commit's
check met one reload word, which then answered busy and stopped the burst. That meeting is
specified and is covered cycle by cycle by the unit testbench `tb_bank_race`.

## Frame boundary forged by the payload

With beam 0 at 1/5 sending I = Q = 0x6666 in blocks 1 to 7 and 0x1111 in block 0, and beam 1
at 3/10 sending 0x5555 and 0xAAAA, every lane shows the frame boundary's sync sequence at one
slot and bit offset. Where the frame search met it first, lanes took it, the deskew failed and
the near searches looked only next to it. The search now takes a place only when all eight
lanes report it within the deskew window with a header nibble that fits, goes on once without
the places taken when the first block after training is bad, and the deskew opens its window
only after 8 quiet cycles (record "Link receiver out of context after the cross-lane frame
search").

| Case | ce00fbb | f205014 |
|---|---|---|
| `a_frame_payload` | FAIL, no relock before the next reset after any of the 8 resets | PASS, 54.6 to 55.0 us |
| `b_frame_payload` | FAIL, the same | PASS, 54.7 to 55.4 us |
| `a_frame_header` | FAIL, 5 of 8 resets without relock before the next one | PASS, 58.7 to 59.4 us |
| `b_frame_header` | FAIL, no relock after any of the 8 resets | PASS, 58.7 to 59.1 us |
| `a_sync_payload` | PASS, 54.4 to 55.1 us | PASS, 54.7 to 55.5 us |
| `a_link_resets` | PASS | PASS, 54.7 to 55.4 us |

In `a_frame_header` and `b_frame_header` the nibble after the forged place fits the header
(block index 0 after block 0 and 1 after block 1, counts 1 and 2), so the deskew takes the
forged set, the first block fails its CRC, and the search goes on without it. A probe on the
receiver's `take` and `trial_failed` (not committed) saw this in all eight resets of both
cases on seed 1 before the deskew's newest-entry alternative was dropped; the lock times on
f205014, 58.7 to 59.4 us, are those of that path (about 4 us more than a plain lock).

The reset times of the two cases were chosen with a probe of the lane search on ce00fbb so
that the search starts between the real boundary and the forged place in every reset, on
seed 1. A change of the testbench or the management timing can move them out of that window,
and the 60 us check does not show it.

The receiver's unit testbench has two more streams, `forged_frame` and `forged_header`, whose
forged place is followed by a nibble that fits the header, and a `+lead` that starts the frame
search where the forged place passes first. On ce00fbb `forged_frame` with `+lead=93.3333`
locks after 37.7 us against a 24.1 us limit for its short sweep; on 30337ff it locks after
20.4 us, and `forged_header` with `+lead=8.3333 +expect_trial` takes the forged set, finds the
first block bad and locks after 23.8 us (the same on 1df1781, the RTL of f205014). Over 41 leads a block apart, no run of either stream
or of the clean stream had a deskew error.

## Not run

The new cases ran on seed 1 only and in Verilator. The four-state run and coverage of the
release cover them.
