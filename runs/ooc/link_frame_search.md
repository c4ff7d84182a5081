# Link receiver out of context after the cross-lane frame search

The frame search at the final taps now takes a place only when all eight lanes report the
boundary sequence within the deskew window with a header nibble that fits, the trainer goes on
once without the places taken when the first block after training is bad, and the deskew waits
for a quiet interval before it opens its window (Beamformer specification, section Lock). We
timed `dbf_link_rx` with `make ooc UNIT=dbf_link_rx FREQ=160`, which holds both clocks to
160 MHz. The targets are 160 MHz for `link_clk` and 120 MHz for `core_clk`.

## Runs

Each row is one change to the new search logic and the run that followed it, seed 2 unless
stated.

| Change | link_clk (MHz) | core_clk (MHz) | Worst link_clk path |
|---|---:|---:|---|
| ce00fbb (before) | 167.4 | 141.6 | see record "Link receiver out of context after the frame-boundary search" |
| first search, decision straight from the 8-cycle windows | 121.7 | 123.6 | window OR across the lanes into the take and the age registers' reset, 8.22 ns |
| presence and oldest entry registered per lane | 133.3 | 141.9 | the take age through the lane's position subtraction into its anchor neighbours |
| lane registers the take, anchor neighbours follow the anchor | 146.7 | 135.8 | marked and excluded flags into the decision and the age enables, 6.82 ns |
| verdicts registered once more before the take | 159.6 | 141.8 | trainer's dwell select and compare into its state, 6.26 ns |
| end of a search found a cycle ahead | 149.2 | 142.4 | restart through the lane's search state into its anchor, 6.70 ns |
| lane's place kept apart from its search state | 162.2 | 143.2 | no violation at 160 MHz |
| count instead of a mark per entry, deskew quiet interval | 153.8 | 143.5 | pulses through the new window-open term into the arrival enables, 6.50 ns |
| OR of the pulses registered | 152.6 | 141.4 | lane sync pulse into the OR register across the die, 6.55 ns |
| OR taken from the registered pulses | 146.1 | 134.6 | trainer's resume strobe into the take and the 32 age enables, 6.84 ns |
| ages loaded every cycle (5619486) | 162.3 | 142.8 | none at 160 MHz; no hold violation |
| same RTL, seed 3 | 153.3 | 140.1 | deframer beam range compare into `payload_first`, 6.52 ns, logic of ce00fbb |
| windows without a clear, summaries loaded every cycle, oldest entry only (1df1781) | **167.0** | **141.9** | none at 160 MHz; no hold violation |

From the log of 1df1781, seed 2:

```
| core_clk | 160.0 | 141.9 | -0.80 | FAIL |
| link_clk | 160.0 | 167.0 | +0.26 | PASS |
Hold: nextpnr reported no hold or minimum-delay violation.
```

The last change came from the shell placement, not from timing. With 5619486 the placer's
strict legaliser did not finish in 30 minutes, in the old link region and in one four
columns wider, while the same flow placed the shell of ce00fbb with the new core, and the new
shell with the search's take held off, in about 11 minutes. The cause was not found. The
link region's flip-flops had 249 distinct clock, reset and enable groups against 213 at
ce00fbb and 243 with the take held off, and its LUT demand was 94 % of the old region and
79 % of the wider one (76 % at ce00fbb). With the windows shifting without a clear, the
summaries loaded without enables and the newest-entry alternative dropped, the shell placed
in 11 minutes in the wider region (x up to 31). The
same RTL with the newest entry kept also placed, in regions up to column 35 and 39, but
those take more of the fabric next to the DSP sites of beams 0 and 3.

`core_clk` fails only the 160 MHz that `make ooc` gives every clock. Its worst path is the beam
FIFO block RAM's 5.05 ns clock-to-output and its route into the output register, as in the
earlier records, and it passes 120 MHz. Seed 3 misses 160 MHz on `link_clk` by 0.27 ns on a
deframer path that this change did not touch. The unit spreads over the whole die out of
context, and every fix above took a routed path of five to six levels between the lanes and
the deskew down to two or three.

## Resources

Yosys `synth_ecp5 -nowidelut` of `dbf_link_rx` alone:

| Cell | d7d6377 | 5619486 | 1df1781 |
|---|---:|---:|---:|
| LUT4 | 3,386 | 4,266 | 3,964 |
| CCU2C | 409 | 464 | 464 |
| TRELLIS_DPR16X4 | 90 | 90 | 90 |
| TRELLIS_FF | 3,207 | 4,033 | 3,919 |

The growth is the per-lane report (kind, nibble, the offsets of the last twelve cycles, the
registered take and the marked place) and the deskew's windows, summaries and verdicts.

## Not checked

Seeds 1, 3 and 4 were not run on 1df1781. The paths between `link_clk` and `core_clk` are not timed by
nextpnr. The image runs of the release time the unit in place.
