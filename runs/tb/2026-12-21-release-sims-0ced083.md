# Long simulations on the RTL of 903d1e5

The full-length runs, the coverage, the netlist smoke test and the four-state run were made
again in a tree exported from commit 0ced083, whose RTL, testbench and cases are those of
903d1e5. The four targets ran side by side, four-state with five jobs, on a machine shared
with other builds. `tb-long` first stopped at once because scipy was missing from the
machine's Python (not a project fault, `.ci/run` installs it) and passed when started again.

| Target | Result | Wall time |
|---|---|---:|
| `make tb-long` | `a_m128`, `a_long`, `b_long` and `a_capture_full` pass, 30.000000 MS/s on all eight antennas, 0 irregular periods; `a_capture_full` reads back 24,576 words from frame 56, offset 20, 0 differ | 466 s |
| `make coverage` | 97.2 % of 3,994 RTL lines over every short case; `dbf_crc32.sv` 8 of 8 lines; lowest `dbf_antenna.sv` 86.0 %, `dbf_tdd.sv` 88.0 % | 1,517 s |
| `make gate-smoke` | `a_smoke` and `b_smoke` pass all 10 checks each on the synthesized netlists, 1,920 samples exact, latency 4487.7 ns (A) and 4519.4 ns (B) | 2,407 s |
| `make four-state` | 0 of 40 cases with an unknown control output after reset | 2,362 s |

```
coverage PASS  97.2 % of 3994 RTL lines, limit 90.0 %
four-state: 0 of 40 cases with unknown outputs or no result
four-state a_reset_rgmii: PASS (the case: FAIL, 7 checks passed, 7 failed)
four-state a_reset_sup: PASS (the case: FAIL, 6 checks passed, 7 failed)
```

The four-state verdict judges unknown outputs only, and every case passes it. Two cases fail
their own checks in Icarus while they pass in Verilator: `a_reset_rgmii` and `a_reset_sup`
get none of their management replies and no frame can be aligned. Both passed in Icarus at
9fb5663. The cause is not known yet.
