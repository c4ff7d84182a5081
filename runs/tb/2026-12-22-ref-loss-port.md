# Core register access during a reference outage

A read of `CORE_BUILD` while `dac_ref_clk` was stopped got no reply, and neither did any
later request, `STATUS` and the SPI controller included, until the reference came back.
The Beamformer specification (Resets, core row) and the Integration guide (PLL and
reference status) want core registers to answer busy and every shell access to be served.

## Cause and fix

The busy answer was made only on the core side of `dbf_mgmt_bridge`, in `core_clk`, from
`core_rst || cfg_rst`, and the request engine's `WAIT` state ends only with the bridge's
`done`. With the reference gone `core_clk` stops, no answer toggle flips and the engine
waits until the clock returns.

The bridge now keeps `core_down`, a flip-flop that `core_rst || cfg_rst` sets at once
and that is released on a `core_clk` edge, synchronized into `mgmt_clk` by two
flip-flops. A core access with no answer after 32 `mgmt_clk` cycles while `core_down` is
seen is answered busy on the management side. Until the late answer of that access has
come, every later core access is answered busy at once, and the request toggle and the
held fields are left alone, so the late toggle is never taken as the answer of a new
request. The late answer comes a few core cycles after the clock returns, while the core
is still held in reset, so it is busy and the abandoned access never reaches the core. No
other unit had the same cause: the shell registers, `CONTROL`, MDIO and SPI run in
`mgmt_clk` alone, and the capture already ends its wait on its own synchronized write-side
reset.

## Checks

`tb/unit/mgmt/tb_bridge.sv` (`make -C tb/unit/mgmt bridge`, part of `all`) drives the
bridge with a core register slave and stops `core_clk` in 24 outages per run, with the
access in the core, between the stop and the reset, after the reset and across a
management reset, and a slow acknowledge (80 core cycles) outside a reset. Three seeds in
Icarus and one in Verilator:

```
PASS: 250 accesses, 111 OK, 139 busy, 117 reached the core
PASS: 235 accesses, 104 OK, 131 busy, 110 reached the core
PASS: 253 accesses, 102 OK, 151 busy, 108 reached the core
PASS: 263 accesses, 106 OK, 157 busy, 112 reached the core
```

On the earlier bridge (29b393c) every seed ends at the time limit, after 65, 68 and 65
errors:

```
ERROR at 42736000 ps: no answer to the access at 01045 within 4000 cycles
ERROR at 76624000 ps: no answer to the access at 010d1 within 4000 cycles
FATAL: tb_bridge.sv:358: FAIL: timeout
```

Four changed copies of the new bridge were each caught by the testbench with seed 1:
accesses passed on while one is abandoned (79 errors), the busy wait without `core_down`
(16, a slow acknowledge answered busy), no abandoned state (79) and the abandoned state
cleared without the late answer (79). The first, third and fourth are caught by the time
limit on the busy answers that follow an abandoned access, not by a wrong answer.

The top-level cases `a_ref_loss_port` (seed 101) and `b_ref_loss_port` (seed 102) stop the
reference for 60 us. `STATUS` answers with bits 1, 3 and 5 clear, `CORE_BUILD` and `GAIN`
answer busy, `CONTROL`, `MDIO_STATUS` and an SPI read of the clock chip are served, and 30
us later `STATUS` and the core reads answer the same way. A new case key,
`reply_wait_us = 10`, holds the case host to 10 us per reply. After the reference returns,
the core reads give their values and a `GAIN[0]` write aimed at the end of the core reset
answers OK. On the earlier bridge both fail:

```
  114841.697 ns: no reply to request 7
  125513.910 ns: no reply to request 8
check management replies       FAIL  15 of 20 replies, 6 differ, 5 missing, 0 extra
check management complete      FAIL  15 of 20 expected replies arrived
check management deadline      FAIL  last reply at 166842.9 ns, deadline frame 65
check SPI transfers            FAIL  0 to the DAC, 0 to the clock chip (1 wanted), 0 errors
case a_ref_loss_port: FAIL (12 checks passed, 4 failed)
case b_ref_loss_port: FAIL (12 checks passed, 4 failed)
```

| Run | Before (29b393c) | After |
|---|---|---|
| `make -C tb/unit/mgmt bridge` | fails, no answer in the outage | 4 of 4 runs pass |
| `a_ref_loss_port`, `b_ref_loss_port` (Verilator) | 0 of 2 pass | 2 of 2 pass, 16 checks each |
| the same in Icarus (four-state) | not run | 2 of 2 pass |
| `make tb-short` | not run | 46 passed, 0 failed |

## Not checked

`STATUS` bits 0, 6 and 7 are left free in the outage. They are `core_clk` copies, and the
runs read bit 0 (link locked) as 0 while the link stays locked, which the documents do not
describe. The routed delay of `core_down` into `mgmt_clk` has not been read from a layout,
because neither image has been laid out with this bridge. On a board the core PLL may keep
`core_clk` running off frequency without its reference, and then the core side answers
busy as before. The simulation only covers a stopped clock.
