# Interpolator and NCO mixer out of context

We place and route each signal unit of the core on its own at 120 MHz, a third
above the 90 MHz `core_clk`, on the LFE5U-85F, speed 7, CABGA554. Both
interpolator sizes and the NCO mixer pass on seeds 1 and 2, with at least 1.42 ns
of slack in the interpolator and 0.45 ns in the NCO mixer.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1. RTL at commit cfaa6ed for
the interpolator and 5e00e22 for the NCO mixer.

## Commands

Variant A interpolator (`TAPS` = 18) and the NCO mixer use the flow's own target:

```
make ooc UNIT=dbf_interp FREQ=120
make ooc UNIT=dbf_nco_mixer FREQ=120
```

`make ooc` cannot set a parameter, so the variant B interpolator and the seed 2
runs were made with the same steps by hand:

```
yosys -q -l synth.log -p "read_slang --top dbf_interp -G TAPS=21 \
  -v $(yosys-config --datdir)/ecp5/cells_bb.v -f flow/files.f; \
  synth_ecp5 -top dbf_interp -nowidelut; write_json unit.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 120 \
  --seed 2 --json unit.json --report report.json -l pnr.log -q
python3 flow/tools/pnr_report.py --log pnr.log --report report.json
```

## Results

| Unit | Seed | LUT4 | FF | DP16KD | MULT18X18D | Fmax MHz | Slack ns |
|---|---:|---:|---:|---:|---:|---:|---:|
| `dbf_interp`, A (K = 18) | 1 | 1637 | 2331 | 6 | 12 | 150.1 | +1.67 |
| `dbf_interp`, A (K = 18) | 2 | 1637 | 2331 | 6 | 12 | 147.4 | +1.55 |
| `dbf_interp`, B (K = 21) | 1 | 1800 | 2659 | 8 | 14 | 144.6 | +1.42 |
| `dbf_interp`, B (K = 21) | 2 | 1800 | 2659 | 8 | 14 | 145.7 | +1.47 |
| `dbf_nco_mixer` | 1 | 746 | 640 | 1 | 2 | 128.4 | +0.55 |
| `dbf_nco_mixer` | 2 | 746 | 640 | 1 | 2 | 126.9 | +0.45 |

nextpnr reported no hold violation in any run. The synthesis log shows the
coefficient banks inferred as 36-bit wide block RAMs with byte enables, six of
them for A and eight for B, and the sine table as one dual-read block RAM:

```
mapping memory dbf_interp.g_bank[0].g_word[0].memory via $__PDPW16KD_
mapping memory dbf_nco_mixer.u_table.quarter_wave via $__DP16KD_
```

Per beam, A needs 1637 LUT4 and B 1800 for the interpolator, plus 746 for the
NCO mixer. Six beams of A come to about 14,300 LUT4 for both units, against the
22,200 in the customer's estimate.

## Interpolator

The first run closed at only 125.0 MHz. Its worst path ran from a coefficient
block RAM, whose output register is not used, through the bank select into the
multiplier operand register:

```
Info:   clk-to-q  5.05  5.05 Source g_bank[0].g_word[1].memory.0.0.DOB7
Info:    routing  1.88  6.93 Net g_bank[0].g_word[1].memory.0.0_DOB7[0] (51,22) -> (53,9)
Info:      logic  0.21  7.13 Source g_bank[0].g_word[1].memory.0.0_DOB7_LUT4_B.F
Info:      logic  0.21  7.88 Source g_bank[1].g_word[2].memory.0.0_DOA0_LUT4_C_Z_LUT4_D_Z_LUT4_Z_88.F
Info: Max frequency for clock 'core_clk': 124.95 MHz (PASS at 120.00 MHz)
```

The block RAM clock-to-out alone takes 5.05 ns and the route from the EBR row
to the DSP row another 1.9 ns. We now register each RAM word before the bank
select. To keep the tap and coefficient operands aligned, the delay line moves
one cycle later (sample phase 2), and the output register takes the rounded sum
directly, so the latency stays at five sample periods from `frame_start` to
output 0.

The RAM output still went through a LUT. Synthesis had added a read-write
bypass to each coefficient RAM, because a write can meet a read of the same
word. Writes only reach a bank that is not in use, so we marked the memories
`no_rw_check`, which removed about 200 LUT4 and 70 FF per beam. The carry path
of the phase accumulator, which must pick the next input sample and phase in one
cycle, never showed up as the worst path. The worst path is now the multiplier
itself:

```
Info:   clk-to-q  0.46  0.46 Source tap_i[0]_TRELLIS_FF_Q_11.Q
Info:    routing  1.47  1.93 Net tap_i[0][12] (57,15) -> (58,10)
Info:      logic  3.50  5.43 Source coef_operand[0]_MULT18X18D_A9_1.P31
Info:    routing  1.23  6.66 Net coef_operand[0]_MULT18X18D_A9_1_P9[31] (58,10) -> (58,12)
Info: Max frequency for clock 'core_clk': 150.11 MHz (PASS at 120.00 MHz)
```

| Variant A, seed 1 | LUT4 | FF | Fmax MHz | Worst path |
|---|---:|---:|---:|---|
| First version | 1870 | 2177 | 125.0 | RAM to bank select to operand, 8.00 ns |
| RAM word registered | 1862 | 2396 | 145.5 | RAM to bypass LUT to register, 6.87 ns |
| No read-write bypass | 1663 | 2327 | 147.0 | operand through multiplier, 6.80 ns |
| Reset guards, disabled beam zeroed | 1637 | 2331 | 150.1 | operand through multiplier, 6.66 ns |

## NCO mixer

The NCO mixer met 120 MHz from the first run (132.8 MHz). Two paths take turns
at the top, each near 7.8 ns. One runs from the sine table to a multiplier
operand and is again dominated by the 5.05 ns RAM clock-to-out. The other runs
from the correction product through the rounding add and the clamp. We took the
rounding from bit 22 upwards to shorten its carry chain, then read sine and
cosine on the two table ports at once and registered the correction step, so
that no path holds a multiplier output and a clamp together. Neither change
raised Fmax beyond the spread between seeds, which is why we kept the 4-period
latency rather than spending a cycle on a table output register.

| NCO mixer, seed 1 | Fmax MHz | Worst path |
|---|---:|---|
| First version | 132.8 | table to operand, 7.53 ns |
| Mixer tags reset | 128.2 | correction product to clamp, 7.80 ns, 18 levels |
| Rounding from bit 22 | 129.9 | correction product to clamp, 7.70 ns |
| Dual-read table, registered step | 128.4 | table to operand, 7.79 ns |

## Not checked

These runs are out of context, so the routes between the EBR rows and the DSP
rows may be longer in the full core. At 90 MHz the margin on the worst paths
above is about 3.2 ns in the NCO mixer and 4.2 ns in the interpolator. nextpnr reports only the worst
path, so the accumulator carry path has no figure of its own beyond being
within the worst slack. Seeds 3 and 4 were not run.
