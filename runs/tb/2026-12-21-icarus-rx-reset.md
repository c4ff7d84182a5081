# Receive buffer dead after power-on in Icarus (a_reset_sup, a_reset_rgmii)

In the four-state run at 0ced083, whose RTL and testbench equal those of 357056f, `a_reset_sup` and `a_reset_rgmii` failed their own checks in Icarus while both passed in Verilator. The management port answered nothing at all, so the beams were never set up, no frame could be aligned and the samples stayed at zero. No pin showed an unknown value, so `make four-state` itself counted both cases as passed.

## Cause

The reset chain of the receive elastic buffer (`rx_reset_chain` in `dbf_mgmt_rx_fifo`) is set asynchronously by `mgmt_rst` and released on `rgmii_rxc`. At power-on `mgmt_rst` comes out of `dbf_reset_sync`, whose stages start at 1, so it is high from time zero with no rising edge. Icarus therefore never ran the set branch. Verilator did take the rise at time zero (its log shows `rx_rst` falling at 12738.3 ns), and on the board the set is a level, so neither of them shows the fault.

Up to 9fb5663 the set branch still ran on a clock edge, because `phy_reset_n` rose one `sup_clk` cycle after the power-on reset and with the timings of these runs `rgmii_rxc` would have run for about 140 ns before `mgmt_rst` fell. This was read from the RTL of 9fb5663 and was not run. Since the supervisor counts `PHY_RESET_CYCLES` after the power-on reset, `phy_reset_n` rises at 12.7 us, long after `mgmt_rst` fell at 10.35 us. The cases stop `rgmii_rxc` while the PHY is in reset, so the chain saw no edge in reset at all. It shifted from X to 0 on the first two clock edges, and `rx_rst` went from X to 0 without ever being 1. The write pointers and their Gray copies were never cleared and stayed X, so `write_enable` went X on the first byte and the buffer never passed a byte on.

We checked the PHY reset lengths first. The Icarus build gets the short lengths through `-P dbf_tb.PHY_RESET_CYCLES=64 -P dbf_tb.PHY_WAIT_CYCLES=512` and `-DPHY_RESET_PARAMETERS`, in the same way as Verilator, and both see one pulse ending at the same `sup_clk` edge. Icarus reports it 5.8 ns shorter (12721.3 against 12727.1 ns) only because the PHY model times it from the first `sup_clk` edge, where `phy_reset_n` goes from X to 0. A dump of the management port and the supervisor over the first 30 us (Icarus, `+timeout_us=32`, with a `$dumpvars` module outside the tree) gave:

```
mgmt_rst          1 at 0 ns, 0 at 10350.8 ns
rgmii_rxc         first rise at 12730.3 ns
rx_reset_chain    x at 0 ns, x0 at 12730.3 ns, 00 at 12738.3 ns
rx_rst            x at 0 ns, 0 at 12738.3 ns
write_enable      0 at 12730.3 ns, x at 12762.3 ns (first byte of the power-on request)
```

## Fix

`rx_reset_chain` now starts at 1 from its declaration, as the stages of `dbf_reset_sync` and the capture's `write_reset` do. This is the state that the asynchronous set gives on the board. The shell netlist (`synth_ecp5 -nowidelut`) is the same as before cell for cell, in names, types, parameters and connections, so the committed shell placement is unaffected. The chain's two flip-flops were already `REGSET=SET`.

## Results

Runs with `TB_BUILD=build/tb tb/run_tb.sh [--icarus]`, seed 1. The fix is commit 31b2b7c, and the before figures are from 357056f, or from the log of the four-state run at 0ced083 where marked.

| Case | Simulator | Before | After |
|---|---|---|---|
| `a_reset_sup` | Icarus | 6 passed, 7 failed, 0 of 16 replies | 13 passed |
| `a_reset_sup` | Verilator | 13 passed | 13 passed |
| `a_reset_rgmii` | Icarus | 7 passed, 7 failed, 0 of 20 replies (0ced083) | 14 passed |
| `a_reset_rgmii` | Verilator | 14 passed | 14 passed |

```
before  info power-on: receive reset ended at 12738.3 ns, first request began 2268.8 ns later and was lost
after   info power-on: receive reset ended at 12738.3 ns, first request began 5.0 ns later and was answered
```

On the fix, `make lint`, `make unit` (with `UNIT_JOBS=2`) and `make doc-check` pass, and `make tb-short` passes 40 of 40 cases.

## Not checked

The other 27 short cases were not run in Icarus, so `make four-state` as a whole was not repeated. Only seed 1 was run, and no place and route was made, because the shell netlist did not change.

The core side of the register bridge (`core_reset_chain` in `dbf_mgmt_bridge`) follows the same pattern with `core_clk`. In these runs it is set on the first `core_clk` edge at 10246.8 ns, only 104 ns before `mgmt_rst` falls. A power-on with the DAC reference missing until after that would leave the bridge unknown in Icarus in the same way. It was left unchanged.
