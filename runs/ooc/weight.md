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

## Not checked

The operand broadcast from the core to the eight units is not part of these runs, because each unit sees its own input registers only. That path is covered by the full-core run below. Only seed 1 was run.
