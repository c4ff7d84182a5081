# Out-of-context timing of the weighting unit and antenna stage

One weighting unit (`dbf_weight`, six beams for A and four for B) and one antenna stage (`dbf_antenna`) were synthesized alone and placed and routed out of context at 120 MHz, a third above the 90 MHz core clock. The commands were:

```
yosys -p "read_slang -G BEAMS=6 rtl/dbf_pkg.sv rtl/core/dbf_weight.sv rtl/core/dbf_antenna.sv --top dbf_weight; synth_ecp5 -top dbf_weight -json build/core/ooc/weightA/net.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 120 --seed 1 --json build/core/ooc/weightA/net.json
```

The antenna stage used the same commands with `--top dbf_antenna`.

## First run

The first weighting unit routed at 123.3 MHz, but its placement estimate was 119.4 MHz and the margin was small. The worst path started at the EBR output, went through a LUT that yosys had added to emulate read-first behaviour on the weight memory, and then through the copy-write multiplexer into the EBR data input.

```
clk-to-q  5.05  5.05 Source memory_low.0.0.DOB4
routing   2.15  7.20 Net memory_low.0.0_DOB4[1] (42,22) -> (39,3)
logic     0.21  7.40 Source read_low_LUT4_Z_1.F
logic     0.21  7.99 Source write_data_low_LUT4_Z_22.F
setup     0.00  8.11 Source memory_low.0.0_DIB4_TRELLIS_FF_Q.DI
```

## Fix

Reads and writes of the weight memory never meet on one address, because in-band writes and the bank copy both go to the bank that is not being read. The memories now carry `no_rw_check`, so yosys drops the bypass and the EBR output goes straight to a register. The copy after a bank switch now takes its data from that register, one cycle later, instead of from the EBR output. The adder tree was also fixed at three levels for both variants, so that the weighting pipeline has the same length in A and B.

## Results

| Unit | Version | LUT4 | FF | EBR | MULT18X18D | Fmax after routing |
|---|---|---|---|---|---|---|
| `dbf_weight`, 6 beams | first run | 1166 | 1504 | 2 | 6 | 123.3 MHz |
| `dbf_weight`, 6 beams | after the fix | 1035 | 1354 | 2 | 6 | 154.8 MHz |
| `dbf_weight`, 4 beams | after the fix | 803 | 998 | 2 | 4 | 153.9 MHz |
| `dbf_antenna` | | 231 | 228 | 0 | 1 | 160.5 MHz |

The worst path of the weighting unit is now the multiplier itself, from the weight operand register through the MULT18X18D to the product register:

```
clk-to-q  0.46  0.46 Source weight_operand_TRELLIS_FF_Q_25.Q
routing   1.34  1.80 Net weight_operand[14] (63,6) -> (63,10)
logic     3.50  5.30 Source tree[0]_TRELLIS_FF_Q_89_DI_MULT18X18D_P9.P29
routing   1.16  6.46 Net tree[0]_TRELLIS_FF_Q_89_DI[29] (63,10) -> (63,6)
```

The antenna stage is limited by its gain multiplier in the same way (6.23 ns). Both leave about 1.9 ns of slack at 120 MHz. The input and product registers of the multipliers are fabric flip-flops, so the path includes the routing into and out of the DSP site.

## Control logic

The first attempt at the whole core for variant A estimated 41.2 MHz after placement, so the four control units were run out of context the same way at 120 MHz. Three of them were far too slow. Each limit was a long compare chain that started at a flip-flop or at an EBR output and ended in the decision register.

| Unit | Worst path before | Before | After |
|---|---|---|---|
| `dbf_bank_ctrl` | queue EBR output, commit checks, arm and refuse | 68.0 MHz | 134.0 MHz |
| `dbf_frame_timer` | position from slot and frame, marker compare, realign, frame number fix | 76.5 MHz | 144.2 MHz |
| `dbf_beam_ctrl` | frame number ahead, message frame compare, restart decision | 106.0 MHz | 129.9 MHz |
| `dbf_core_regs` | | 178.9 MHz | unchanged |

The timer now registers the block marker with its sample phase and keeps its position in the 32-frame window as a counter, so a marker costs one subtraction and a few compares. Frame numbers from frame messages are applied in a sample phase that does not advance the counter. The queue head is copied into a register before it is judged, and the bank readiness and earliest switch offset are registered every cycle. The sample position relative to the switch frame is registered too, which is safe because the strobes read it at phase 1 and 2, when it already holds the current sample. A first try at the registered head still ran at 71.0 MHz, because yosys folded the head register into the output register of the EBR that held the queue (5.05 ns clock to output). The queue is now in distributed RAM, which needs 68 RAM cells and no EBR.

## Whole core, variant A

The whole `dbf_core` for variant A was then run out of context at 90 MHz with the same tools. It takes 26,960 LUT4, 30,976 flip-flops, 68 distributed RAM cells, 58 EBRs and 140 MULT18X18D, which matches the plan's multiplier count. Placement took about 19 minutes, and the estimate after placement is far short.

| Run | Estimate after placement | Endpoints below zero slack | Worst slack |
|---|---|---|---|
| Before the control fixes | 41.2 MHz | not recorded | not recorded |
| After the control fixes | 51.3 MHz | about 1,000 to 2,000 of 31,000 | −8.4 ns |

Routing was stopped at the 40 minute cap with about 135,000 arcs left, and nextpnr prints no path report before routing, so the failing paths are not identified yet. Every unit met 120 MHz on its own, so the likely causes are the nets that cross the core: the sample phase that every unit decodes, the flush that clears six delay lines, and the placement of eight antenna units and six interpolators around three DSP rows. The next run should register a local copy of the sample phase and of the flush per beam and per antenna pair, and route without the cap to get the real paths.

## Not checked

The operand broadcast from the core to the eight units is only part of the whole-core run, which did not route. Only seed 1 was run, and variant B was not run as a whole core.
