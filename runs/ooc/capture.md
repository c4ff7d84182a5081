# Calibration capture out of context

The capture (`dbf_capture` with its 48 block RAMs) was placed and routed on its own. Its
write side runs on `core_clk` (90 MHz) and its read side and registers on `mgmt_clk`
(125 MHz), so we timed `core_clk` at 120 MHz and `mgmt_clk` at 165 MHz, about a third above
each. It meets both on all four seeds at commit 42d9e39.

## Command

Yosys 0.69 and nextpnr-ecp5 0.11.1, from commit 42d9e39.

```
make ooc UNIT=dbf_capture FREQ=167
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed <n> --threads 2 \
    --pre-pack clocks.py --json build/flow/ooc/dbf_capture/unit.json --report report.json -l pnr.log
```

The first command synthesizes the unit and times every clock at 167 MHz. The second
reuses its netlist with `clocks.py` holding the two lines `ctx.addClock("core_clk", 120)`
and `ctx.addClock("mgmt_clk", 165)`.

## Result

| Resource | Used |
|---|---|
| TRELLIS_COMB | 1,026 |
| TRELLIS_FF | 1,343 |
| DP16KD | 48 |

| Seed | core_clk at 120 MHz | mgmt_clk at 165 MHz | core to mgmt | mgmt to core |
|---|---|---|---|---|
| 1 | 164.91 MHz | 193.20 MHz | 1.11 ns | 2.81 ns |
| 2 | 166.03 MHz | 178.76 MHz | 1.31 ns | 2.77 ns |
| 3 | 145.65 MHz | 199.40 MHz | 1.17 ns | 2.46 ns |
| 4 | 161.73 MHz | 184.57 MHz | 1.09 ns | 2.58 ns |

With one 167 MHz constraint on both clocks (`make ooc`, seed 1) `mgmt_clk` passes and
`core_clk` fails at 164.91 MHz, which is still 37% above its 120 MHz target:

```
Info: Max frequency for clock 'mgmt_clk': 193.20 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock 'core_clk': 164.91 MHz (FAIL at 167.00 MHz)
```

The worst `core_clk` path runs from the armed frame number through the frame compare and
the trigger into the capture state and write index, five LUT levels. No hold violation
was reported.

## What failed and how it was fixed

The first netlist met 120 MHz on `core_clk` but reached only 165.86 MHz on `mgmt_clk` on
seed 2. Its worst path was the compare of the 48-bit status word from the write side with
its previous sample, which drove the enable of the held copy through five LUT levels. We
gave the compare its own register. The next limit was the request decode into the read
data (165.3 MHz at the single 167 MHz constraint), so the decode got a register stage as
well, and then the antenna select of the read word (168.2 MHz), which now has its own
register ahead of the answer. The read answer came to seven `mgmt_clk` cycles after the
start of an access.

The first row comes from the two-clock run on seed 2 and the others from `make ooc` at
167 MHz on seed 1.

| Netlist | mgmt_clk | Worst mgmt_clk path |
|---|---|---|
| First | 165.86 MHz | status compare into the held copy's enable |
| Compare registered, command answer in the status word | 165.26 MHz | request decode into the read data |
| Decode registered | 168.22 MHz | antenna select into the read data |
| Antenna select registered | 193.20 MHz | synchronized status into the compare |

## Shell synthesis

`make synth VARIANT=A` at 42d9e39 gives the shell netlist below, against the shell of
commit 147a98e without the capture.

| Cell | Without capture | With capture |
|---|---|---|
| LUT4 | 3,992 | 5,057 |
| TRELLIS_FF | 5,432 | 6,816 |
| CCU2C | 608 | 622 |
| DP16KD | 8 | 56 |

Image A comes to 114 DP16KD and image B (`make synth VARIANT=B`) to 108, so the capture
adds exactly its 48 to each. Both images pack for the device (`make pack`):

| Image | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| A | 39,200 | 43,589 | 114 | 140 |
| B | 31,102 | 34,357 | 108 | 104 |

## Other checks on the same RTL

`make lint` and `make tb-short` pass at 42d9e39, the latter with all 12 short cases, so
the existing shell registers answer as before through the new decode. `make unit-mgmt`
passes at 93a5803, and the management port has not changed since. The four-state Icarus run
of `a_core_reset` (`tb/run_tb.sh --icarus tests/cases/a_core_reset`) passes its 12 checks
with `check known outputs PASS 0 unknown values after 13000 ns`. No case reads or arms the
capture yet.

## Not checked

The capture was not placed in its region along EBR row 82, so the routes from the core
outputs and to the management port are not those of a full image, and no image has been
placed and routed with it. The clock domain crossings are reported by nextpnr but not
timed: the command toggle and its held fields, the status word, the reset level and the
block RAMs themselves. The cancel and the trigger in the same `core_clk` cycle were not
exercised in simulation.
