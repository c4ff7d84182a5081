# Link FIFO pointers that jump across the crossing

A block commit moves the commit pointer of a link FIFO by three to eight words in one
`link_clk` edge, and a restart of the read side moves the read pointer by the whole level.
Several gray bits then change at once, and a `core_clk` edge inside their skew can take a
value that is neither the old nor the new pointer (7 to 12 is 0000000100 to 0000001010,
sampled as 0000001000, which decodes to 15). In normal running such a sample lasts one cycle
and does no harm. But the read side loaded its pointer from the synchronized commit pointer
in every cycle of a core reset or flush, so a mixed sample in the last cycle was kept, and the
write side took every read pointer sample into its full flag, so a mixed sample of a restart
made the flag rise for a cycle and a good block was discarded. A two-state simulation with
ideal synchronizers cannot show either.

## Fix

A restart now loads the commit pointer only in a cycle in which the last two synchronized
samples are equal, and is held past its request until it has done so (at most two
`core_clk` cycles, since a commit changes at most two successive samples and commits to one
FIFO are a block apart). The full flag keeps the last read pointer that two successive samples
agreed on, which is never ahead of the real one. The rule is stated in the Timing budget,
section Clock domain crossings. Both FIFO shapes (beam and message) use the same module.

## Testbench

`tb/unit/fifo/run.sh` (`make unit-fifo`, part of `make unit`) runs `tb/unit/fifo/tb_fifo.sv`
with `tb/dbf_sync_bits_random.sv` in place of `dbf_sync_bits`: per-bit route delays up to
2.43 ns and random resolution inside the flip-flop window. The link clock drifts against
`core_clk`, core resets and flushes are swept against the commits, and link resets, reader
stalls that fill the FIFO and pop gaps come on top. The checks are listed in the testbench
README. Each run is seed 1 to 12 of each shape in Verilator and seed 1 of each in Icarus,
3000 blocks for the beam shape and 6000 for the message shape.

Before, at 29b393c (`FIFO_RTL` pointing at that commit's `dbf_async_fifo.sv`), every run
fails:

```
FAIL  verilator beam seed 3 (see .../beam_verilator_3.log)
    FAIL  12064.578 ns: false full: at most 7 words in the FIFO
    FAIL  50238.889 ns: first word after a restart, 747, is inside a block
    FAIL  53905.556 ns: stale word 681, committed at 43336.029 ns, after word 800
FAIL  verilator beam seed 4 (see .../beam_verilator_4.log)
    FAIL  275716.667 ns: word 4502 committed at 275315.563 ns survived the restart that ended at 275683.333 ns
FAIL  verilator message seed 2 (see .../message_verilator_2.log)
    FAIL  23238.889 ns: stale word 77, committed at 20494.641 ns, after word 87
fifo: 0 of 26 runs passed
```

Over the 26 runs the first 20 failure lines of each were 274 false fulls, 91 restarts that
left the read pointer inside a block, 111 stale words, 17 words that survived a flush and 16
words that were never written (stale RAM contents). After, at 3cdc07a:

```
pass  verilator beam seed 1: 1977 restarts (510 core resets, 1457 flushes, and the link resets), 24 near a mixed commit sample
pass  verilator message seed 9: 4408 restarts (1133 core resets, 3257 flushes, and the link resets), 13 near a mixed commit sample
fifo: 26 of 26 runs passed
```

| Runs | Before | After |
|---|---:|---:|
| beam, Verilator, seeds 1 to 12 | 0 of 12 pass | 12 of 12 |
| message, Verilator, seeds 1 to 12 | 0 of 12 | 12 of 12 |
| beam and message, Icarus, seed 1 | 0 of 2 | 2 of 2 |
| longest commit to staged register | | 46.7 ns (bound 47.1 ns) |
| restart held past its request | | at most 2 cycles |
| false full cycles | 274 reported | 0 |

A wider sweep of seeds 1 to 30 of both shapes in Verilator, 3000 blocks each, gave the same split (60 of 60
failing before, 60 of 60 passing after).

## Checks seen to fail

Each check was run once against a planted fault in a copy of the FIFO as of c158762 (beam
shape, seed 1, Verilator unless named):

| Fault | Failing check |
|---|---|
| restart loads on three equal samples | restart held more than 2 cycles past its request |
| commit seen one cycle later | word staged late (5.6 ns past its bound) |
| fetch blocked two cycles after a restart | word staged late |
| restart held six cycles after every request | restart hold, and words not staged |
| one pointer position skipped every 512 words | words skipped without a restart, stale word, false full |
| a word fetched only with another one committed behind it | words not staged |
| every written word published at once | word not committed (commit pending, and discarded), word never written, false full |
| full flag unknown (Icarus) | write_full unknown |
| 20 blocks only | words never handed out at the end, and every coverage check |

The model check (`tb/sync_bits_tb.sv`) fails with `+sync_skew_ns=0`, where no mixed sample
appears at half the skew. The unmended runs above show the restart, stale word and unwritten
word checks failing.

## Not checked

The model's skew is the largest routed crossing delay of the Timing budget, and the routes
of the present netlist are not read into it. The top-level testbench has no case for this
fault, because its synchronizers are ideal. The bound of two hold cycles assumes commits to
one FIFO at least a block apart, which the deframer gives and which the testbench keeps. No
case has been run with commits closer together.
