# Timing of the whole core

Every unit of the core meets 120 MHz on its own, but the whole `dbf_core` does not meet
90 MHz, neither out of context nor in the full device. These runs look for the reason
and fix what crosses the units. The first full images at commit 6efb76a (shell placed
freely, seed 1, static placer, router1) are the reference in the device.

| Image at 6efb76a | core_clk achieved | Worst core path |
|---|---:|---|
| A | 58.67 MHz | beam control `shadow_offset` through the six-beam minimum into `u_bank.earliest` (17.04 ns) |
| B | 76.53 MHz | beam FIFO EBR in the shell through the interpolator input decision into `fifo_pop` (13.07 ns) |

The out-of-context runs were made by hand with the flow's synthesis options and a net
report after placement:

```
yosys -q -l synth.log -p "read_slang --top dbf_core -G VARIANT=0 \
  -v $(yosys-config --datdir)/ecp5/cells_bb.v -f flow/files.f; \
  synth_ecp5 -top dbf_core -nowidelut; write_json unit.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --router router2 \
  --out-of-context --freq 90 --seed 1 --threads 1 --timing-allow-fail \
  --json unit.json --report report.json --pre-route longnets.py -l pnr.log -q
```

nextpnr prints no path before routing, so the pre-route script (a few lines of nextpnr
Python) lists every net with the estimated delay to its farthest load.

## Merged sample-phase decodes

Every unit decoded the same `sample_phase` port, so synthesis merged all the decodes into
one LUT per phase. Three nets ran across the whole core:

```
10.15 ns  1625 loads  g_beam[0].u_mixer.phase2_LUT4_Z.F -> g_beam[2].u_interp.sum_i ...
 8.95 ns  2737 loads  g_beam[0].u_interp.step_LUT4_Z.F  -> u_timer.mark_late ...
 8.73 ns  2395 loads  g_beam[0].u_interp.decide_LUT4_Z.F -> u_bank.nco_switch ...
```

The broadcast copies per antenna pair were merged in the same way. A `(* keep *)` on the
signal keeps the wire but not the flip-flops, so one operand register fed all eight
weighting units. The attribute has to sit on the `always_ff` block, so that read_slang
puts it on the flip-flop cells.

The core now registers the sample phase one cycle ahead next to the port and keeps one
copy per beam for the interpolator, one per beam for the beam control and the mixer, and
one each for the timer, the bank control and the operand stream. The link-bad pulse is
kept once per beam and once per antenna pair and joined with `realign` at its loads,
which keeps the flush and mute in the same cycle as before. Each weighting unit has its
own operand register, and the in-band weight writes are registered in each unit. After
this the largest net with an estimated delay above 4.5 ns has 417 loads.

## Interpolator input decision

In image B the worst core path started at the beam FIFO in the shell, whose EBR output
was not registered then:

```
clk-to-q  5.05  5.05 Source shell.link_rx.beam[1].fifo.memory.0.0.DOB15
routing   1.12  6.17 Net fifo_data[69] (60,70) -> (61,63)
   (eight more LUT levels in core.g_beam[1].u_interp)
setup     0.00 13.07 Source core.g_beam[1].u_interp.fifo_pop_TRELLIS_FF_Q.DI
6.71 ns logic, 6.36 ns routing
```

The block-index compares against the head word are now vectors indexed by the head's
block number and registered together with `next_block`, and the take, drop and pop terms
that do not depend on the head word are formed apart. In the synthesized core of
variant A the path from `fifo_data` to `fifo_pop` falls from 9 to 7 LUT levels, about
1.5 ns at the routed delays above. The beam FIFO in the shell now also holds its read
data in a fabric register (b426a51), which takes the 5.05 ns EBR clock-to-out out of
this path.

## Earliest switch offset

In image A the worst core path (17.04 ns, 7.05 ns logic and 9.99 ns routing) ran from
`shadow_offset` in the beam control of beam 0 through the compare that forms each beam's
`earliest_offset` and six chained compare-and-select stages into `u_bank.earliest`. The
beam control now registers `earliest_offset`, and the bank control takes the minimum
over pairs of beams first and over the pairs in the next cycle. The value only moves after
a retune or a switch, and the queue head now waits five cycles instead of three after the
last busy beam, so it still sees the new offsets.

## Multiplier registers

Out of context, most of the long nets sit on both sides of the multipliers. The operand
and product registers are fabric flip-flops, and the placer leaves them far from the DSP
sites, because variant A uses 140 of the 156 multipliers and each unit's multipliers end
up spread along the DSP rows.

```
9.23 ns  g_beam[4].u_interp.product_i[2] FF -> adder of the first tree level
7.88 ns  g_antenna[7].u_weight.operand_reg  -> MULT18X18D of g_antenna[5]   (before the copies)
```

The interpolator and the weighting unit now register each product twice, so the route
from the DSP site to the adder tree has a cycle of its own, and the last tree level is
folded into the accumulator (interpolator) or the combining stage (weighting) as a
three-input add. Each interpolator multiplier has its own coefficient register, and the
weighting unit forms the weight operand one cycle early, so the register in front of its
multiplier holds no logic. None of this changes the latency. It costs about 320 LUT4 and
330 flip-flops per interpolator and 80 LUT4 and 280 flip-flops per weighting unit.


## Results

| Run | RTL | Estimate after placement | Arcs above 4.5 ns | Largest long net |
|---|---|---:|---:|---:|
| Whole core A, before | 3681146 | 60.52 MHz | 1624 | 2737 loads |
| Whole core A, phase and flush copies | 003847a | 52.80 MHz | 1801 | 417 loads |
| Whole core A, second product registers | 029c55c | 56.32 MHz | 1678 | 576 loads |

The estimate did not improve much, because the multiplier routes above set it in every
run. In the last run many of the long arcs are plain register-to-register moves (for
example `product_q` to `product_far_q`, 10.51 ns), which fit in a cycle, but others
still end at a DSP input, such as `coef_operand_i` of beam 2 at 9.66 ns before the
3.5 ns multiplier. The multipliers of one beam are still spread along the DSP rows, so
a region per unit is the next step.

A full image B with the core at 2453064 (phase copies and the shorter input decision, but
not the second product registers) and the registered beam FIFO was placed the same way
as the reference run. Its core_clk estimate after placement is 57.32 MHz, against
61.78 MHz for image B at 6efb76a, which routed at 76.53 MHz. Its routing had not finished
when this record was written.

## Latency

The shell's DAC crossing and serializer are now counted as four output samples, as the
DAC testbench measures, so `SHELL_SAMPLES` is 4 and every switch offset follows from it.
`tb/unit/core/run.sh` checks 132 output samples from registration to the pins for both
variants and passes. The top-level cases `a_full_load` and `b_full_load` pass with no
sample wrong, at 4490.6 ns and 4518.1 ns from pin to pin, and `a_link_error` passes.

## Not checked

Routing of the whole core did not converge. router2 still had 7,612 overused wires after
19 iterations in the first run and 5,771 after 11 in the second, and both were stopped,
so the figures above are placement estimates. The third run was stopped after placement.
Variant B was not run as a whole core out of context, no full image with any of these
changes has finished routing yet, and only seed 1 was used.
