# Restarts that met words of an earlier frame, and beams whose blocks carry no sample

Seven top-level cases were added for streams that start while the beam FIFO still holds words that do
not belong to them, and for beams with M above 10 L. Five pass after the mends below, and the two
retune cases stay listed as known failures. All runs are Verilator, seed 1, `tests/run_cases.py`.

## Causes and fixes

Beams with M above 10 L (`a_sparse_blocks`: 1/11, 2/21, 3/31, 3/34 and 5/57, D of 92 to 102) leave
some blocks without a sample, and the sample after such a block lies two blocks on. The interpolator's
tracker stepped one block per carry and always started a frame in block 0, so it counted a mismatch
and shifted zeros about once a frame from the first empty block on (signal time 12 of the start frame
at 1/11). It now steps one or two blocks, from the signs of the next position plus M - 10 L and
M - 20 L, and starts in block 1 when ph is 10 L or more.

A CRC error in block 5 of the restart frame R (`a_restart_bad_block`) empties the FIFO of a beam at
1/3 before its start at slot 8 of R + 1, and the start ended the resume hold of the bad block. The
search then dropped blocks 6 and 7 of R and the first blocks of R + 1 as stale and ran a frame late for
good. A restart now keeps the hold, since it runs on the grid the hold was reckoned for. Only a commit
that starts a new stream ends it.

A CRC error in block 0 of R (`a_restart_crc`, `b_restart_crc`) loses R's frame message, so every beam
must start R + 1. The controller emptied the FIFO after a miss only for offsets below 80, and from the
beam's own frame start, so a beam at 1/3 started R + 1 on blocks 1 to 7 of R and one at 1/4 kept words
of R behind a flush from slot 79. A waiting beam now checks at slot 13 of every frame F whether it has
F's message, and if not empties its FIFO up to slot 8 of F + 1, unless it still has a start of F - 1 to
come (offset 94 or more).

After a relock with the FIFOs of four beams at 4/5 nearly full (`b_realign_restart`), the realign hold
lasted one block and the flush popped one word every other cycle, so the beams started R without its
first blocks and the FIFO level reached 147 words. A flush now pops in every cycle. Even that leaves
the last blocks of R - 1 in a full FIFO at slot 8 of R, so a restart flush is followed by a purge that
drops words up to the first one opening a block with a lower index than the last word dropped, which is
block 0 of R. Eight local copies of the case, one for each hold length from one to eight blocks, pass.

The model now restarts a beam at the first frame from R whose block 0 the core has taken, since that
block carries the frame message. All existing cases regenerate byte for byte the same.

## Results

| Case | Main (29b393c) | After |
|---|---|---|
| `a_sparse_blocks` | FAIL, 1042 mismatches, no frame aligned, `FIFO_UNDERFLOWS`/`COUNT_MISMATCHES` reply differs | PASS |
| `a_restart_crc` | FAIL, 1475 mismatches, resume check | PASS |
| `b_restart_crc` | FAIL, 1475 mismatches, resume check, FIFO peak 146 words | PASS |
| `a_restart_bad_block` | FAIL, 1190 mismatches, resume check | PASS |
| `b_realign_restart` | FAIL, 330 mismatches, FIFO peak 147 words | PASS |
| `a_stream_start` | FAIL, 112 mismatches | FAIL, 112 mismatches (known failure) |
| `b_stream_start` | FAIL, 94 mismatches | FAIL, 94 mismatches (known failure) |
| the 44 other short cases | 44 passed | 44 passed, all 709 check lines the same |
| interpolator unit bench | 17 of 20 cases pass (1/11, 3/34 and 5/57 starting in block 1 fail) | 20 of 20, Icarus and Verilator |

```
check samples                  FAIL  5778 compared, 1475 mismatches
check resume                   FAIL  link error in slot 17300, relock at 162334.3 ns
case a_restart_crc: FAIL (16 checks passed, 2 failed)
check samples                  FAIL  4517 compared, 330 mismatches
check beam FIFO level          FAIL  peaks 147 147 147 147 0 0 words, limit 88
case b_realign_restart: FAIL (10 checks passed, 2 failed)
```

## Retune to an equal or longer delay, not mended

When a commit retunes a beam to a longer D, the old stream runs to the new stream's output 0 and needs
its samples only up to nominal time 80 Fc - (Dnew - Dold) - 1. The rest of frame Fc - 1 sits in the FIFO
between its last needed word and block 0 of Fc, and the old stream takes its last word three core
cycles before the new stream's first decision. In `a_stream_start` (1/4 to 1/6) that is four words, in
`b_stream_start` ten (1/2 to 1/4), and from 4/5 to a D of 102 in B about 71. A FIFO that pops at most
one word per cycle cannot drop them in three cycles, and no later start of the dropping can help, since
the words lie behind words the old stream still needs. A mend needs a way to pass those words without
popping them one by one, such as a read pointer moved to a frame boundary recorded by the writer, or a
buffer in the core that takes the old stream's last words ahead of need. Both reach into the beam FIFO
of the shell or change the interpolator's input path, and neither was tried. The two cases stay in
`tests/cases/known_failures.txt`.

## Not checked

Only seed 1 and Verilator were run. The Icarus four-state run, the long cases and place and route were
not made on these changes. The purge relies on the restart flush having removed block 0 of the frame
before R, which holds for full load of B at every hold length run here but was not proven in general.
