# Faults at the ports of both images, merged

Eleven faults were found by driving the ports of both images against the requirements and
the documents. Each mend came with a case that fails on the RTL before it, run on the
branch that made it. This record puts them together on main at 47a5cf0, where `make
tb-short` ran every short case on seed 1 in Verilator (56 passed, 0 failed, 3 known
failures listed) and `make unit` ran every unit testbench. The mends of items 6 to 8 were
merged earlier (89e4b80). Details of each are in the records named in the last column.

| Fault | Case | Before the mend | At 47a5cf0 | Record |
|---|---|---|---|---|
| Core access without the DAC reference hangs the port | `a_ref_loss_port`, `b_ref_loss_port`, bridge unit testbench | no reply to request 7 and later, 15 of 20 replies; unit testbench no answer within 4,000 cycles | pass, core reads answered busy at once | "Core register access during a reference outage" |
| FIFO pointers taken from a mixed Gray sample | FIFO unit testbench with random resolution | 0 of 26 runs pass (false fulls, stale and flushed words) | 26 of 26 pass | "Link FIFO pointers that jump across the crossing" |
| Retune to an equal or longer delay | `a_stream_start`, `b_stream_start` | 112 and 94 mismatches | still fails, listed | "Restarts that met words of an earlier frame, and beams whose blocks carry no sample" |
| Restart frame's message lost | `a_restart_crc`, `b_restart_crc` | 1,475 mismatches each | pass | same |
| Realign after a frame-phase mismatch | `b_realign_restart` | 330 mismatches | failed with 14 mismatches at 47a5cf0, passes with its expected samples mended (see below) | same |
| Bad block inside the restart frame | `a_restart_bad_block` | 1,190 mismatches | pass | same |
| Bad block after the first good block of a relock | `a_relock_crc`, `b_relock_crc` | 341 and 325 mismatches, mute after 517.6 samples or none | pass | "Relock, frame shift, header CRC errors and link training: faults and mends" |
| Output on the stale grid after a relock with other frame timing | `a_frame_shift`, `b_frame_shift` | 244 and 199 samples on the old grid | pass | same |
| Second bad block reopens the gate | `a_second_bad_block`, `b_second_bad_block` | live samples after the second mute | pass | merged at 89e4b80 |
| Commit right behind a retune | `a_retune_commit` | commit accepted at L = M | pass | merged at 89e4b80 |
| Gain write splits I and Q | `a_gain_switch` | one sample with I and Q from two gains | pass | merged at 89e4b80 |
| `CRC_ERRORS` misses a block with a broken header | `a_header_crc` | `CRC_ERRORS` 0 of 5 | pass, 5 and 5 | "Relock, frame shift, header CRC errors and link training: faults and mends" |
| Lock later than 60 us after a link reset | `a_link_resets` | eighth reset locked after 64.06 us | pass, 52.8 to 54.4 us | same |
| Beam whose blocks carry no sample | `a_sparse_blocks` | 1,042 mismatches | pass | "Restarts that met words of an earlier frame, and beams whose blocks carry no sample" |

## What the merge found

`b_realign_restart` passed on its own branch and failed on main with 14 mismatches. On
main the frame timer compares markers also while the link relocks, and a marker that
disagrees while the link is locked shuts the gates at once. In this case the sender
renumbers its frames while the link is still locked. A marker carries the frame bits
expected from the block before it, so the marker of block 1 of the renumbered frame is
the first to disagree, and the RTL shuts the outputs there, three blocks before the
broken sync slots of blocks 4 and 5. The case's expected samples still had the outputs
live until those bad blocks, so the 14 samples between the two mutes were wanted live
and came out as zeros. A trace of the timer in a copy of main showed the disagreeing
marker at block 1 and `realign` held from there through the lock loss to the block-0
marker of the restart frame, and with the frame timer of 29b393c the case passed.

The RTL follows the Beamformer specification here, so the case was mended, not the RTL.
The model's `realign` now takes the first disagreeing marker and, when it comes before
the outage, mutes from that block with the 30-sample bound of a bad block. Only
`b_realign_restart` changed when every case was written again, and it passes in
Verilator and in Icarus with 0 of 4,487 samples different, and the Icarus run found no
unknown output after reset. It was listed as a known failure at 47a5cf0 and is no longer
(57de81b).

Not run on main at this commit: the full-length cases, coverage, the four-state runs and
the netlist smoke test, which the release run of 47a5cf0 gives.
