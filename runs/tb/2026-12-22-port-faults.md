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
| Realign after a frame-phase mismatch | `b_realign_restart` | 330 mismatches | fails with 14 mismatches, listed (see below) | same |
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

`b_realign_restart` passed on its own branch and fails on main, where the frame timer
holds `realign` from the first marker that disagrees, also while the link relocks. In
this case the sender renumbers its frames while the link is still locked, so the hold now
starts at block 1 of that frame and lasts about 5 us, through the lock loss of blocks 4
and 5, until the block-0 marker of the restart frame R. The first 14 samples of R
(signal time -13 to 0) then leave as zeros. With the frame timer of 29b393c and every
other change of main the case passes (run by hand in a copy of main). A trace of beam 0
shows the restart flush ending at slot 8 of R with block 0 of R at the head of the FIFO,
and the beam taking it when it starts R at slot 21 of R + 1 (its offset is 101 samples).
Where the 14 samples are lost is not found yet. The case is listed in
`tests/cases/known_failures.txt` with this reason.

Not run on main at this commit: the full-length cases, coverage, the four-state runs and
the netlist smoke test, which the release run of 47a5cf0 gives.
