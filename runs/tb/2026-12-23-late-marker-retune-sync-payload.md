# Late marker after a stopped link clock, retunes to a longer delay, sync-like payload

Three faults at the ports were still open on 040d78a. Each now has its own cases, written
from the Beamformer specification and the Integration guide, which failed on the RTL of
040d78a and pass on the merged mends (integration commit 3d69717, the RTL of dbfcf8f).

## Late marker

The deframer's marker is a one-cycle register, and it keeps its value while `link_clk` is
stopped. When the clock stopped in the cycle in which it was high, the marker synchronizer's
toggle took it on the first edge after the clock came back, so the core saw the marker of a
block sent a whole stop earlier. The frame timer compares markers also while the link
relocks, so it counted a mismatch and held `realign` until a block-0 marker after lock, and
the beams restarted as after a core reset. A stop of the forwarded clock in slot 9 of a block
and a link reset whose divider stop falls in the marker cycle both do this.

The marker synchronizer now drops every marker, with the chain choice and quarter that it
brings, from a pause of `link_clk` (four `core_clk` samples without a change of the divider's
top bit), a stopped clock or a link reset until 31 `core_clk` cycles after it ends. That is
longer than the path from the link pins to `blk_mark`.

The new testbench event `link_reset_at_mark` aims a link reset at the marker cycle and checks
that the divider stopped with the marker high (`check aimed link reset PASS 2 of 2 resets`).

## Retune to an equal or longer delay

The old stream leaves its unused words of frame Fc - 1 ahead of block 0 of Fc, and the
interpolator could drop only one of them a cycle in the three cycles before the new stream's
first decision. Each beam now reads its FIFO through a 64-word read-ahead buffer in the core,
which marks the first word of every frame and drops every word ahead of the first marked one
in one cycle when a new stream starts. The shell is unchanged by this mend, and the other 57
short cases gave the same 954 check lines, FIFO level peaks included (record "A new stream
that starts behind the old stream's unused words").

## Sync-like payload

A payload that repeats every block, such as two constant carriers, passed the lane aligner's
three-block rule at its own place. On every lane it gave a deskew that passed and a deframer
that found no good block for 64 blocks; on some lanes a deskew that failed three times and a
new sweep. The final lane search now takes only the frame boundary, where the block-0 pattern
and its complement meet, the searches after a word slip or failed deskew look within two bits
of it, and the deframer takes a sync pair only in the slot the deskew marks (record "Link
receiver out of context after the frame-boundary search"). The worst-case lock time in the
Beamformer specification is now 59.1 us.

## Results

Verilator, seed 1. Before is the RTL of 040d78a, after the merged mends.

| Case | Before | After |
|---|---|---|
| `a_stop_mark` (stops in slots 8, 10, 30, 9) | FAIL: resume after the slot 9 stop, `PHASE_MISMATCHES` reads 1, 80 sample mismatches | PASS, 20 checks |
| `b_stop_mark` (stops in slots 0, 21, 39, 9) | FAIL: resume, `PHASE_MISMATCHES` 1, 109 mismatches | PASS, 20 checks |
| `a_reset_mark` (two aimed link resets) | FAIL: both resumes, 2 replies differ, 982 mismatches | PASS, 20 checks |
| `a_stream_start` (1/4 to 1/6) | FAIL, 112 mismatches | PASS |
| `b_stream_start` (four retunes) | FAIL, 94 mismatches | PASS |
| `a_stream_longer` (1/3 to 1/5, 2/7 to 2/9, 1/4 to 1/8) | FAIL, 148 mismatches, 0 at every m = 0 | PASS |
| `b_stream_longer` (4/5 to 2/5, 3/4 to 3/7, 3/4 to 1/2, 2/5 to 1/4) | FAIL, 88 mismatches | PASS |
| `b_stream_equal` (the retunes of `b_stream_start` on their own antennas) | FAIL, 97 mismatches; 11/14 to 3/4 exact | PASS |
| `a_sync_payload` (0x9999 and 0xAAAA at 3/10, eight link resets) | FAIL: one lock 134.8 us after its reset | PASS, locks 54.4 to 55.1 us after the reset |
| `b_sync_payload` (0xEEEE at 3/5 and 0x5555 at 1/5, eight link resets) | FAIL: two locks 133.1 and 134.8 us after their resets | PASS, 54.4 to 55.1 us |
| `a_link_resets` | PASS, 52.8 to 54.4 us | PASS, 54.4 to 55.1 us |
| `make tb-short` | 57 passed, 2 listed known failures | 67 passed, 0 failed, no known failure listed |

```
check link relock              PASS  reset ended at 134317.5 ns, lock 54446.4 ns later, limit 60000 ns
case a_stop_mark: PASS (20 checks passed, 0 failed)
case a_reset_mark: PASS (20 checks passed, 0 failed)
```

`make lint`, `make unit`, `make doc-check`, `make pins`, `make flow-test`, `make model-test`
and `make mutants` (7 of 7 caught) passed on the integration commit. The equivalence proof of
planted fault 3 had wired the deframer by position, which no longer matched its ports, and now
connects it by name; a wrapper with a wrong spare bit makes it fail.

## Not checked

The reported retune 11/14 to 3/4 (D 13 to 13) in B was exact before the mend as well, in every
setup tried. The A sync-payload case is seed dependent before the mend (seeds 151 and 153 of
the generator failed, five others locked in time), and the case uses 151. No case drives the
frame-search retry or a near search after a failed deskew; the link unit testbench covers the
frame search with constant-carrier streams on every lane, on some lanes and with whole sync
pairs. A retune outside the variant's rates that lengthens D by 80 or more is not covered by
the buffer (Beamformer specification, Known limitations) and has no case. The Icarus runs of
the new cases before the mends gave the same verdicts as Verilator; after the mends they run
in the release's four-state parts.
