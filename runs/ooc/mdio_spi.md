# MDIO and SPI controllers

Both controllers run on `mgmt_clk` (125 MHz), so we time them out of context a third faster,
at 167 MHz, with the flow's own target:

```
make ooc UNIT=dbf_mdio FREQ=167
make ooc UNIT=dbf_spi FREQ=167
```

The I/O-cell registers in `dbf_control_pins` are not part of these runs. nextpnr refuses a
`syn_useioff` flip-flop in an out-of-context design ("IOLOGIC functionality ... can only be
used with pin-constrained PIO"), so those registers are only packed in a full image.

## SPI half-period decisions

The first SPI run, before the controller was committed, missed 167 MHz. Its transfer
decisions compared the 7-bit half-period count against 2n, 2n + 1 and 2n + 2 in the same
cycle that they shifted the 32-bit transmit register, so the compare sat in front of the
enables of 32 flip-flops:

```
ERROR: Max frequency for clock 'mgmt_clk': 161.06 MHz (FAIL at 167.00 MHz)
| 6.21 | posedge mgmt_clk | posedge mgmt_clk | 9 | `half_TRELLIS_FF_Q` | `transmit_TRELLIS_FF_Q_21` |
```

The half-period count moves only once every ten cycles, so we now register the three
decisions one cycle after it moves and use the registered flags at the end of the half
period. The bus timing of the transfer is unchanged.

```
Info: Max frequency for clock 'mgmt_clk': 201.65 MHz (PASS at 167.00 MHz)
| 4.96 | posedge mgmt_clk | posedge mgmt_clk | 5 | `tick_TRELLIS_FF_Q_1` | `transmit_TRELLIS_FF_Q_29` |
```

## Results at 167 MHz, seed 1

| Unit | Commit | LUT4 | FF | Achieved | Slack | Worst path |
|---|---|---:|---:|---:|---:|---|
| `dbf_spi`, compares in the shift cycle | not committed | 225 | 154 | 161.1 MHz | −0.22 ns | `half` to `transmit`, 9 levels |
| `dbf_spi`, decisions registered | 052c80f | 226 | 157 | 201.7 MHz | +1.03 ns | `tick` to `transmit`, 5 levels |
| `dbf_mdio` | 052c80f | 196 | 141 | 177.3 MHz | +0.35 ns | `bit_index` to `mdio_release`, 11 levels |

Hold was clean in both runs. The MDIO path is the decode of the next bit index into the
release flag. It meets the target, so it was left as it is.

## In the full image

In this branch the device ports of both controllers are parked until the shell bus
decoder drives them, so `make synth VARIANT=A` at 281b9b8 removes the controllers and keeps
only the constant pin levels (21,558 LUT4 and 42,203 flip-flops after synthesis, 38,110 LUT4
after `make pack VARIANT=A`). The shell netlist keeps `phy_mdio` as an inout port on one
`TRELLIS_IO` with `DIR=BIDIR`, `make pins` reports 50 ports placed, and `make tb-short`
passes all 12 cases. The four-state run of `a_smoke` in Icarus
(`tb/run_tb.sh --icarus tests/cases/a_smoke`) passes its 10 checks with no unknown value on
the control pins after 13000 ns, so the initial values of the I/O registers hold the pins
before the management reset reaches them.

To see the registers packed and the controllers reached from the management port, we ran a
scratch copy of 281b9b8, outside the repository, with a temporary connection from the
request engine to the two controllers for addresses `0x00030` to `0x0003F`. Its pack of
image A came to 38,566 LUT4 and 42,501 flip-flops, 456 and 298 more than without the
controllers, and put all nine pin registers into seven I/O cells (the `phy_mdio` cell holds
the output, output-enable and input registers):

```
Info: IOLOGIC component shell.control_pins.release_cell_TRELLIS_FF_Q connected to PIO Bel X58/Y0/PIOB
Info: IOLOGIC component phy_mdc_TRELLIS_FF_Q connected to PIO Bel X58/Y0/PIOA
Info: IOLOGIC component spi_miso_TRELLIS_FF_DI connected to PIO Bel X9/Y0/PIOA
```

In the same copy the `a_smoke` case passed all 10 of its checks in Verilator with added
models of a PHY (MDIO driven 200 ns after each rising edge of MDC) and of a DAC (MISO
driven 20 ns after each falling edge of SCLK). Over the management port it wrote an MDIO read
command, read `MDIO_STATUS` busy, read the PHY's word 52 us later, sent a 24-bit SPI word
that the DAC model received as `0x01235A`, and read back the bits that the model returned.

## Not checked

* The controllers inside a placed and routed image. The scratch copy was packed only.
* The pin paths themselves, which nextpnr does not time. Their budget is worked out by
  hand in the Timing budget document, sections MDIO and SPI.
* The unit testbenches of the controllers against a PHY register model and an SPI target
  model are written separately from the specification and were not run here.
