# Multipliers with their own registers

Every multiplier of the core now uses the input and output registers inside its
MULT18X18D, so the route into a DSP site and the route out of it each have a whole
`core_clk` cycle. Before, each product was formed by an unregistered multiplier
between fabric flip-flops, and with 140 of the 156 multipliers in use the placer
left those flip-flops far from the DSP rows (record "Timing of the whole core").
No unit port moved by a cycle, so the latency is unchanged.

## The cell

`synth_ecp5` maps a product to an unregistered MULT18X18D and does not absorb the
registers around it, so the core instantiates the cell through `dbf_mult18`
(`rtl/common/dbf_mult18.sv`). It sets `REG_INPUTA_CLK`, `REG_INPUTB_CLK` and
`REG_OUTPUT_CLK` to `CLK0`, ties `CE0` high, `RST0` low and both sign inputs high,
and leaves the pipeline register off unless `PIPELINE` is set. None of the core
units sets it, because each one either has no spare cycle after the product or
keeps a fabric register there for the route to its adder tree.

nextpnr-ecp5 0.11.1 times the cell by its register parameters. With input and
output registers it takes the `MULT18X18D_REGS_ALL` entry of the speed 7 database:
0.06 ns setup on A and B and 0.66 ns from the clock to P, against 3.50 ns from A
to P unregistered. It stops with an error when A and B are registered differently.
A small test design (fabric registers, `dbf_mult18`, a fabric adder) placed out of
context at 300 MHz starts its critical path at the DSP:

```
clk-to-q  0.66  0.66 Source m.multiplier.P2
routing   1.04  1.70 Net p[2] (23,10) -> (22,9)
```

and the first NCO version below ended its worst path at a DSP input:

```
routing   1.04  8.66 Net operand_a_x[10] (57,8) -> (58,10)
setup     0.06  8.72 Source u_mult_a.multiplier.A10
```

Note that nextpnr does not time the multiplier array between the input and output
registers in this mode. The same database gives 3.46 ns for it (`REGS_INPUT`, clock
to P), which fits an 11.1 ns cycle with room to spare.

The synthesized images keep the parameters on every cell. At 410225d all 140
MULT18X18D of image A and all 104 of image B have `CLK0` on A, B and the output,
`NONE` on the pipeline, and `CE0` and `RST0` on constants. A test design with all
three registers was placed, routed and packed by ecppack, and its configuration
carries `MULT18_5.REG_INPUTA_CLK CLK0` and the matching pipeline and output words.

## Simulation model

`sim/ecp5/MULT18X18D.v` now models the input, pipeline and output registers, each
with the clock, enable and reset its parameters name, synchronous or asynchronous
reset by `RESETMODE`, and the sign inputs registered with their operands. A
registered C input or the bypass mode stops the simulation, and the cascade
inputs are not modelled. `tb/run_tb.sh models` checks both the
core's setting and one with all three registers, a separate output enable and an
asynchronous reset: products two and three edges later, a hold on each enable, the
reset timing and the registered sign. It reports `44 passed, 0 failed` in Verilator
and Icarus. A copy of the model that ignores the output register fails 6 checks,
and a copy whose synchronous reset acts at once fails 1.

## Units

| Unit | Registers now in the DSP | Fabric register kept after the product |
|---|---|---|
| `dbf_interp` | coefficient (A), tap (B), first product | `product_far_i`, `product_far_q` |
| `dbf_weight` | weight operand (B), beam operand (A), first product | `tree[0]` |
| `dbf_nco_mixer` | the four operand registers, both products | none, the products go straight to the sums |
| `dbf_antenna` | gain (B), clipped sample (A), product | none |

Two units needed more than the move.

In the NCO mixer the sine table feeds a DSP input through the phase multiplexer.
The EBR's 5.05 ns clock-to-out and the route down to the DSP row gave 8.72 ns
(114.6 MHz). A table word stays valid from sample phase 2 to the next phase 1,
because the phase accumulator moves only at phase 0, so we copy both table
outputs into fabric registers every cycle and feed the multipliers and `sine0`
from the copies, which hold the same word at phase 1. The multiplier B register
used to hold its operands at phase 2. The product of that cycle is never read, so
it now takes the phase 0 terms and needs no enable.

The interpolator already missed 120 MHz before this change (115.0 MHz in A and
108.7 MHz in B at 147a98e), on the block tracker path from `next_time` through the
11-bit add and compare into `block_hit` and `block_stale`. Moving the registers
left it at 119.85 MHz in B. The compare now runs one cycle earlier, at the step,
from the values that the step loads (`stage_ph` at a restart, and `stage_m` and
`derived_ten_l` at a frame start), and the decision only reads the registered
`advance`. A copy that forgets `stage_m` at a frame start fails 8 of the 34
interpolator unit runs.

## Results

`make ooc UNIT=<unit> FREQ=120 PARAMS=...` with seed 1, the interpolator with
`-G TAPS=18` and `-G TAPS=21` and the weighting unit with `-G BEAMS=6` and
`-G BEAMS=4`. Before is 147a98e, after is the unit's last commit (unchanged at
410225d).

| Unit | RTL | LUT4 | FF | Fmax MHz | Worst path |
|---|---|---:|---:|---:|---|
| interpolator A | 147a98e | 1901 | 2675 | 115.02 | `next_time` to `block_hit`, 8.69 ns |
| interpolator A | f306023 | 1902 | 1967 | 122.94 | `next_time` to `block_hit`, 8.13 ns |
| interpolator A | 410225d | 1967 | 1970 | 143.74 | coefficient EBR to `coef_word`, 6.96 ns |
| interpolator B | 147a98e | 2069 | 3071 | 108.67 | `next_time` to `block_hit`, 9.20 ns |
| interpolator B | f306023 | 2071 | 2245 | 119.85 | `next_time` to `block_stale`, 8.34 ns |
| interpolator B | 410225d | 2138 | 2248 | 142.86 | `stage_start` to `advance`, 7.00 ns |
| NCO mixer | 147a98e | 746 | 640 | 128.44 | table EBR to `operand_a_x`, 7.79 ns |
| NCO mixer, operands only | | 746 | 498 | 114.63 | table EBR to the DSP A input, 8.72 ns |
| NCO mixer | ac8ac7e | 747 | 530 | 167.53 | table EBR to `cosine_word`, 5.97 ns |
| weighting, 6 beams | 147a98e | 1128 | 1671 | 152.42 | `operand_reg` through the multiplier, 6.56 ns |
| weighting, 6 beams | b0c1197 | 1126 | 1257 | 165.10 | weight EBR to `read_low_reg`, 6.06 ns |
| weighting, 4 beams | 147a98e | 792 | 1209 | 157.83 | `weight_operand` through the multiplier, 6.34 ns |
| weighting, 4 beams | b0c1197 | 796 | 933 | 165.73 | weight EBR to `read_high_reg`, 6.03 ns |
| antenna stage | 147a98e | 266 | 228 | 159.95 | `multiplier_in` through the multiplier, 6.25 ns |
| antenna stage | b7137b0 | 294 | 169 | 186.12 | rounding into the clip, 5.37 ns |

No worst path runs through a multiplier any more. nextpnr reported no hold
violation in these runs, except that the reports of the two intermediate runs
(interpolator B at f306023 and the NCO mixer with operands only) were overwritten
before their hold lines were read.

`make synth` (yosys `stat` of the joined image):

| Image | RTL | LUT4 | CCU2C | FF | EBR | MULT18X18D |
|---|---|---:|---:|---:|---:|---:|
| A | 147a98e | 21,559 | 6,402 | 42,205 | 66 | 140 |
| A | 410225d | 21,781 | 6,496 | 33,531 | 66 | 140 |
| B | 147a98e | 17,097 | 4,892 | 32,973 | 60 | 104 |
| B | 410225d | 17,210 | 4,958 | 26,561 | 60 | 104 |

`make pack` at 410225d packs image A into 38,545 LUT4 and 33,531 flip-flops and
image B into 30,274 and 26,561, against 38,095 and 42,205, and 29,997 and 32,973 at
8db5e2f, whose RTL is the same as 147a98e. The unit runs put most of the LUT4
growth in the early block advance compare of each interpolator (about 65 LUT4) and
in each antenna stage (28).

## Checks

At 410225d `make lint` passes, `make unit-interp` passes all 17 cases in both
simulators, `make unit-nco` matches 1071 samples, `make unit-core` passes all 18
checks, and `make tb-short` passes all 12 short cases bit-exact, at ac8ac7e and again
at 410225d. The pin-to-pin latency of every case is the same as before, for example
4490.6 ns in `a_full_load` and 4518.1 ns in `b_full_load`. The planted faults in the
NCO mixer and the interpolator (rows 1 and 2 of the fault table, the first with its
line hint moved to 186) are still caught.

The netlist smoke test `tb/run_tb.sh --gate tests/cases/a_smoke` also passes at
410225d. It simulates the yosys netlist of variant A in Icarus, so all 140
multipliers run as registered MULT18X18D cells in our model, and it took 53
minutes.

```
check latency window           PASS  1 frames measured, 4487.7 to 4487.7 ns, limits 4400.0 to 4700.0 ns
check samples                  PASS  1920 compared, 0 mismatches
case a_smoke: PASS (10 checks passed, 0 failed)
```

## Whole core

The whole core of variant A at ac8ac7e was placed and routed out of context as in
the record "Timing of the whole core" (static placer, router2, 90 MHz, seed 1), with
a pre-route script that lists the estimated delay of every arc.

| Run | RTL | Estimate after placement | Arcs above 4.5 ns |
|---|---|---:|---:|
| Second product registers | 029c55c | 56.32 MHz | 1678 |
| DSP registers | ac8ac7e | 54.35 MHz | 3356 |

The arc counts come from different scripts and are only a rough comparison, and
ours includes the two constant nets, which now feed `CE0`, `RST0` and the sign
inputs of every DSP (734 and 682 loads). The longest real arcs are the phase copy
`phase_ahead` (9.09 ns, 15 loads), the coefficient read address of beam 5 (9.09 ns)
and DSP outputs of antenna 7 to its `tree[0]` register (up to 8.31 ns). The last
now have a whole cycle. The slack histogram after placement has a few hundred
endpoints below zero, down to -7.3 ns.

The router did not converge. router2 went from 51,451 overused wires in its first
iteration to 11,251 in its tenth, when the run was stopped at 40 minutes, of which
placement took less than 14. The second run of the earlier record had 5,771 left after 11
iterations, so this netlist is not easier to route, and the 280 extra constant
loads may add to that. The figures of this section are estimates after placement.

## Not checked

Only seed 1 was run. Variant B was not run as a whole core, and no full image was
placed and routed with these changes, so the figures above are out of context.
nextpnr prints no path before routing, so the paths behind the 54.35 MHz estimate
are not known. The netlist of variant B was not simulated, and the four-state run
and the other planted faults were not repeated. The model's registered modes follow the parameter names of
the cell and were checked against our own testbench only, not against a vendor
model.
