# Release runs at 9fb5663

The release simulations ran at commit 9fb5663, whose RTL is that of the final commit of these
runs: the registered shell device bus, SPI and MDIO requests, the capture's own management
reset register, the core's request register, the registered beam status read and the
per-beam copies of the frame timer. Each ran in its own tree exported with `git archive`, side
by side with place-and-route runs on the same machine, so the wall times are long.

## Full-length runs

```
make tb-long                      exit 0, 890 s
case a_m128: PASS (12 checks passed, 0 failed)
case a_long: PASS (12 checks passed, 0 failed)
case b_long: PASS (12 checks passed, 0 failed)
case a_capture_full: PASS (15 checks passed, 0 failed)
check sample rate  PASS  88809 / 90249 / 90489 / 138329 samples per antenna, 0 irregular periods, rate within 0.00 ppm of 30 MS/s
check capture against pins  PASS  24576 words from frame 56 offset 20, 0 differ, 0 not at the pins
check latency window  PASS  4489.7, 4488.5, 4484.9 and 4517.4 ns, limits 4400.0 to 4700.0 ns, spread 0.0 ns in each case
```

## Line coverage

```
make coverage                     exit 0, 1,598 s
coverage PASS  96.5 % of 3857 RTL lines, limit 90.0 %
```

Without the generated NCO table (1,028 lines, all hit) the figure is 95.2 %. The lowest file is
still `rtl/common/dbf_crc32.sv` at 26.7 %.

## Netlist smoke test and four-state run

```
make four-state                   exit 0, 5,871 s
four-state: 0 of 29 cases with unknown outputs or no result
```

Every short case ran to its end in Icarus with no unknown value on a control, RGMII, SPI, MDIO
or DAC pin after the power-on reset of its group; `a_reset_dac` keeps its one listed failure
there too.

```
make gate-smoke                   exit 0, 5,396 s
case a_smoke: PASS (10 checks passed, 0 failed)     netlist of image A, 1,920 samples exact, latency 4487.7 ns
case b_smoke: PASS (10 checks passed, 0 failed)     netlist of image B, 1,920 samples exact, latency 4486.1 ns
2 passed, 0 failed
```

Both netlists show no unknown value on any checked output after reset.
