# Registered copy of the link FIFO head

One of the worst `core_clk` paths of the closure runs at 903d1e5 ran from the head of the
link FIFO of the beam farthest from the link receiver into its interpolator's wait decision
(record "Fixes before release 1.0 and their closure runs"):

```
A 2  11.94 ns  shell.link_rx.beam[5].fifo.read_data -> core.g_beam[5].u_interp.waiting, 6 levels
A 3  11.65 ns  shell.link_rx.beam[5].fifo.read_data -> core.g_beam[5].u_interp.waiting, 5 levels
```

## Cause and fix

The head (`read_data`, `read_valid`) is a register in the link region, and the decision of a
far beam used it across the die. A plain register in the core would show a word that reaches
an empty FIFO one cycle late, and the word after a pop as well, which the early drop at
sample phase 2 and the decision at phase 1 read one cycle apart. The pins would then no
longer be cycle-exact.

We now keep a copy of each beam FIFO head in the core, next to its interpolator, and the
decision reads only the copy. The FIFO brings out its staged word (the word that becomes the
head on the next advance) and its valid bit, and the shell brings out `link_in_reset`. The
copy loads the staged word by the FIFO's own advance rule (staged word valid, and the copy
empty or popped) and clears on `core_rst`, `link_bad` or `link_in_reset`, as the FIFO head
does. The staged word used to be the block RAM output, with about 5 ns of clock-to-output.
The RAM now reads a word in the cycle in which the synchronized commit pointer first covers
it, one cycle before the FIFO can take it, so the staged word is a fabric register and every
FIFO decision (fetch, advance, pointers) is unchanged. The path into the copy is the route
across the die into a flip-flop data input or a one-LUT enable, with no logic of the
decision in it. The copies carry `keep`. The RAM read now comes one `core_clk` cycle after
the synchronizer instead of two, so the bound on the FIFO entries in the Timing budget's
crossing table is one period less the pointer delay.

The message FIFO uses the same module and leaves the new outputs open. In the shell netlist
the staged word of each beam FIFO is now 36 flip-flops behind the DP16KD output, and the old
head register of the beam FIFOs is gone, because nothing reads it. The core of A holds the
six copies (6 x 37 flip-flops, all kept).

## Results

Commit 3e05e35 against 35cf508, Verilator 5.046, Icarus, yosys with read_slang.

| Run | 35cf508 | 3e05e35 |
|---|---|---|
| `make lint` (Verilator -Wall, Icarus, read_slang, both variants) | not run | pass |
| `make unit` | not run | pass, all benches (core, interp, link, TDD, NCO, DAC, capture, MDIO and SPI, supervisor, management) |
| `make tb-short` | 40 passed, 0 failed | 40 passed, 0 failed, 0 known failures |
| Check lines of the 40 short cases (latency in ns, mismatches, FIFO peaks, mute and resume) | 662 lines | the same 662 lines |
| Beam FIFO alone, `synth_ecp5 -nowidelut` | 75 LUT4, 201 FF, 1 DP16KD | 131 LUT4, 237 FF, 1 DP16KD |
| Message FIFO alone, the same | 38 LUT4, 280 FF, 18 DPR16X4 | 62 LUT4, 352 FF, 18 DPR16X4 |
| Shell netlist (`flow/synth_shell.tcl`) | 5,486 LUT4, 7,473 FF, 56 DP16KD | 5,789 LUT4, 7,545 FF, 56 DP16KD |
| Core of A (`flow/synth_core.tcl`) | 18,513 LUT4, 29,023 FF | 18,517 LUT4, 29,245 FF |

The 40 short cases and both syntheses were run on both commits, lint and the unit benches
on 3e05e35 only. `make pack` also packs both images of 3e05e35 (A 42,290 LUT4 and 36,781 FF,
B 33,401 LUT4 and 29,371 FF, as nextpnr counts them), and `make pins` and `make flow-test`
pass there.

A lock-step bench, not kept in the tree, ran the FIFO of 35cf508 and the new FIFO with the
core's copy side by side on one write and read traffic. It had random commits and discards
(never both in one cycle), random pops from a register, 1 % flush pulses, read-side resets,
and write-side resets covered by a read-side flush, as `link_in_reset` covers a link reset.
Over 18 runs (16 and 512 entries, two clock ratios, 270,000 read cycles, about 500 read
resets, 3,000 flushes and 700 write resets each) the copy and the new head equalled the old
head, and `write_full` agreed, in every cycle. Planted in the new FIFO, a RAM read that
ignores fetch gave 59,848 mismatched cycles and one that skips the read in a flush gave 871.
The link unit bench now also checks its copies against the FIFO heads with random pops. A
FIFO that brings out the RAM word in place of the staged word fails that check in 1,344
cycles.

A write-side reset that is not covered by a read-side flush moves the commit pointer
backwards, and the FIFO then hands out stale words. The old and the new FIFO differ in which
stale word they show, so the two are the same only while the flush covers the link reset,
which `dbf_link_rx` does.

## Not checked

The shell netlist changed, and neither the shell placement nor any place-and-route run was
made with it, so no routed delay of the new paths is known yet. The interpolator's ports did
not change, so no out-of-context run was made. The Icarus four-state run and the netlist
smoke test were not run.
