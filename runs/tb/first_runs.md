# First runs of the top-level testbench

The primitive models were checked on their own first. `tb/run_tb.sh models` builds `tb/ecp5_models_tb.sv` in both simulators and checks PLL lock, output periods and phases against the reference, a 200 ppm reference step, free running and relock after a reference stop, the CLKDIVF word slip, x1 and x2 DDR loopbacks, the DELAYF tap size, the clock buffers and the multiplier. Both simulators report `24 passed, 0 failed`, and a copy with CLKOS_DIV set to 4 fails with exit status 1.

## Bring-up

The first run against the real `dbf_top`, on a small case of idle frames and three register reads, got no management replies. The testbench started frame 0 at 6 us, but the supervisor holds every domain in its power-on reset for 255 `sup_clk` cycles (10.2 us) and the PLLs only lock after it. Frame 0 was moved to 15 us, and the three replies then matched `mgmt_rx.hex` byte for byte.

Icarus needed several changes that Verilator did not. It stopped with `vvp_fun_anyedge_aa: recv_object(...) not implemented` on a `wait` for a queue size inside an automatic task, so the host now polls every 8 ns while it waits for a reply. It has no `string.getc`, rejects a ternary between a string and a literal, and allows no output arguments in functions. A failure note called as a task from a function printed nothing in Verilator, so it is a void function now. The RGMII capture first wrote its bytes into the shared frame pool, where they interleaved with frames built by the host, so each captured frame is now buffered and then copied whole.

## Cases from the model

All cases in `tests/cases` were run in Verilator with `tb/run_tb.sh`, seed 1. A 50-frame case simulates in about 2 s after a 30 s build. The first full run was made when the cases and the RTL were a few hours old, and the second after both had moved on.

| Case | First run | Latest run |
|---|---|---|
| a_full_load | no frame aligned, 321 of 3280 samples wrong | 1 of 3920 wrong, latency 4524.0 ns |
| a_link_error | no mute, no alignment | muted after 17.6 samples, 447 of 5957 wrong after the restart |
| a_retune | no frame aligned, 720 wrong | 1 of 6960 wrong, latency 4518.3 to 4518.4 ns |
| b_full_load | no frame aligned, 320 wrong | pass, latency 4551.4 ns |
| b_relock | 393 wrong, resume not judged | 327 wrong after the restart, resume passes on a live output |
| a_back_to_back | | pass, latency 4552.1 ns over 31 frames |
| a_bank_load | | 561 samples and 3 replies wrong |
| a_core_reset | | 2611 wrong, first core reads 22.2 ns after each `core_rst` release |
| a_powerup, a_ref_loss | | 1 sample wrong each |
| a_relock_blocks | | 2426 wrong, 8 resumes fail |

```
check latency window           PASS  31 frames measured, 4552.1 to 4552.1 ns, limits 4400.0 to 4700.0 ns
check mute                     PASS  link clock stopped at 128670.5 ns, muted after 7.6 samples
info core reset 2593.2 ns long, first core access 22.2 ns after it ends
check latency across runs  PASS  4551.4 to 4551.4 ns over 3 runs (... link_phase_ns = 6.92 link_ppm = 0 )
```

A first version of the script compared the latency of all cases of a run and failed on 4518.3 to 4552.1 ns. The cases differ in link phase and lane skew, which move the registration by one sample, so the comparison is now made between runs of the same link timing. Seeds 1, 2 and 3, which move the supervision and PHY oscillators and so every reset release, give the same latency to 0.1 ns in `a_full_load` and `b_full_load`.

The single wrong sample in four cases is the sample just before the first exact one, which the unit sends and the case expects to be zero. The mute window was first 30 samples long, from 30 to 60 samples after the bad block. In `a_link_error` the model reopens the gate 1.98 us after the bad block, inside that window, so the window was cut to 10 samples.

`a_m128` (1109 frames, 3.0 ms) runs in 38 s and has the same single early sample.

## Link timing sweeps

`b_full_load` was rerun with `+link_phase_ns` and `+link_ppm`. The pin-to-pin latency follows the arrival phase inside one output sample, as intended, but the early sample comes back at some phases, so the gate timing depends on where the frame boundary lands in the sample period.

| Link phase (ns) | 0.0 | 2.0 | 4.1 | 6.2 | 8.3 | 12.5 | 16.6 | 25.0 | 31.0 |
|---|---|---|---|---|---|---|---|---|---|
| Latency (ns) | 4525.0 | 4523.0 | 4520.9 | 4552.1 | 4550.0 | 4545.8 | 4541.7 | 4533.3 | 4527.3 |
| Early sample | yes | yes | yes | no | no | no | no | no | yes |

With a drifting link (−50, 20 and 50 ppm) the latency of the four measured frames moves by 0.4 ns at most. At 50 ppm the boundary arrives about 7.5 ns earlier by the time the beams start, the latency is 4524.5 ns and the early sample appears, as in the sweep at 0 to 4 ns.

## Four-state and gate-level runs

The first Icarus run of `a_full_load` showed X on all sixteen DAC data lanes from 138.6 us on. With the latest RTL both `b_full_load` and `a_full_load` show no unknown control output after 13 us, and their other results equal those of Verilator (b_full_load passes, a_full_load has the one early sample). Both took 4 min together.

The gate-level smoke test was run once, in Icarus, on the idle bring-up case with a netlist of variant A from `synth_ecp5`. The netlist holds 145 MULT18X18D, which `cells_sim.v` does not model, so `sim/ecp5/MULT18X18D.v` was added for the unregistered mode yosys uses. The build took 28 min and 42 us of simulated time took 7 min 45 s. The frame-clock lane was right, but every register read returned X in its data and FCS, and `phy_mdio` was X in the netlist. A Verilator build of the same netlist was stopped after 25 min in one C++ file, so `--gate` uses Icarus.

Not run yet: the gate-level test on a case with traffic, variant B at gate level, and seeds other than 1.
