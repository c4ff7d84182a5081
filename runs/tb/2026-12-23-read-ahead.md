# A new stream that starts behind the old stream's unused words

A retune to an equal or longer delay lost block 0 of the new stream (`a_stream_start`,
`b_stream_start`). The old stream stops at output 0 of the new stream's frame Fc and so leaves
its words of Fc - 1 from nominal time 79 - (Dnew - Dold) on unused, ahead of block 0 of Fc in the
beam FIFO. It takes its last word three core cycles before the new stream's first decision, and
the interpolator dropped at most one word a cycle, so the first decision saw a stale word, shifted
zero and then dropped block 0 of Fc as stale. That is four words for 1/4 to 1/6 in A, ten for 1/2
to 1/4 in B and at most 56 between the rates of B.

## Fix

Each beam now reads its FIFO through `dbf_read_ahead`, a 64-word LUT RAM buffer in the core that
replaces the head copy. It captures every word as the word advances into the FIFO head and pops
the FIFO while two more words fit, so a word reaches the interpolator in the same cycle as before.
Each word is marked when it opens a frame. At sample phase 2 before a stream start the interpolator
gives `fifo_skip` instead of its one-word early drop, and in the next cycle the buffer drops every
word ahead of the first marked one, or empties itself and drops arrivals until a marked word
comes. The shell is unchanged.

## Results

All Verilator, seed 1. Before is 040d78a, after is the commit that adds `dbf_read_ahead`.

| Check | Before | After |
|---|---|---|
| `a_stream_start` | FAIL, samples 2878 compared, 112 mismatches (known failure) | PASS, 0 mismatches |
| `b_stream_start` | FAIL, samples 7274 compared, 94 mismatches (known failure) | PASS, 0 mismatches |
| the 57 other short cases | 57 passed | 57 passed, all 954 check lines the same, FIFO level peaks included |
| `make lint` | pass | pass |
| `make unit` | not run | every unit passes, the interpolator bench 20 of 20 in Icarus and Verilator with the skip modelled in its queue |
| `make doc-check` | not run | pass |

```
check samples                  PASS  2878 compared, 0 mismatches
check beam FIFO level          PASS  peaks 20 0 0 0 0 0 words, limit 88
check samples                  PASS  7274 compared, 0 mismatches
check beam FIFO level          PASS  peaks 47 81 35 77 0 0 words, limit 88
```

Out of context at 120 MHz (`make ooc UNIT=... FREQ=120 PNR_THREADS=1`, seed 2):

| Unit | LUT4 | FF | LUT RAM | Fmax | Worst path |
|---|---:|---:|---:|---:|---|
| `dbf_read_ahead` | 505 | 90 | 40 | 130.5 MHz | `previous_block` through the frame mark into the RAM write, 7.66 ns, 7 levels |
| `dbf_interp` (18 taps) | 2085 | 2015 | 0 | 147.1 MHz | coefficient EBR to `coef_word`, 6.80 ns, 0 levels, as before |

A first version read the skip target from a four-entry queue through a multiplexer and reached
122.9 MHz (`marked_read` into `head_data`, 8.13 ns). The target is now always in entry 0 of a
shifting queue.

## Not checked

The Icarus four-state run, the long cases, synthesis of the whole images and place and route
were not made. `dbf_core` was not run out of context, because the whole core does not close
out of context. The other ratios of the fault report (1/3 to 1/5, 2/7 to 2/9 and 1/4 to 1/8 in A, 4/5 to 2/5
and 3/4 to 3/7 in B) have no case of their own and were not run. The buffers add about
3,000 LUT4 to A and 2,000 to B, which the Resources table does not show yet.
