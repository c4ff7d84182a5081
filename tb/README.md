# Top-level testbench

`dbf_tb.sv` drives `dbf_top` from its pins only, the way the board does. It plays one case directory from `tests/cases/`, checks what leaves the DAC lanes and the RGMII port, and ends with a summary line for the case and a line `N passed, M failed` over its checks. Any failed check, missing case file or parse error gives a non-zero exit status.

The ECP5 primitives come from our own models in `sim/ecp5/`. The PLL model measures every reference period and places its output edges inside it, so a drifting or stopped reference reaches the design clocks. The feedback output rises on the reference edge, and the other outputs keep their CPHASE and FPHASE offsets from it. Lock is reported after 16 stable periods.

## Running

```
tb/run_tb.sh tests/cases/a_full_load tests/cases/b_relock
tb/run_tb.sh --icarus tests/cases/a_full_load
tb/run_tb.sh --gate tests/cases/a_smoke
tb/run_tb.sh --coverage tests/cases/a_full_load
tb/run_tb.sh models
```

The script reads the variant from each `case.txt` and builds one Verilator binary per variant under `build/tb/` (or `TB_BUILD`). `--icarus` builds the four-state run and `--coverage` a Verilator build with line coverage, which writes one `.dat` file per run. `--gate` simulates, in Icarus, a netlist written by yosys after `synth_ecp5` with the flow's synthesis options (or the one named by `TB_NETLIST`). The yosys cell library declares DP16KD as an empty black box, so the script removes that declaration from a copy of `cells_sim.v` and our model in `sim/ecp5/` takes its place. Generic cells that yosys can leave on a pin, such as `$_TBUF_`, come from its `simcells.v`. A netlist run is slow (about 30 minutes to build and 8 minutes per 40 us of simulated time for variant A), so it is meant for `a_smoke` at a release. The last line of the script counts cases. Plusargs after `--` go to every run.

| Plusarg | Meaning |
|---|---|
| `+case=DIR` | case directory (set by the script) |
| `+seed=N` | PHY and supervision oscillator offsets and phases (`--seed 1,2,3` runs each case once per seed) |
| `+frames=N` | run only the first N frames of `link.hex` |
| `+link_phase_ns=X`, `+link_ppm=X` | override the link timing of `case.txt` |
| `+timeout_us=X` | stop early, which fails the case |
| `+unknown_from_ns=X` | start of the four-state check (13000 by default) |
| `+rate` | report the output sample rate per antenna and check it |
| `+vcd=FILE` | waveform dump (Icarus, or a Verilator build with `--trace`) |

## Timing of a case

Frame 0 starts at the link pins at 15000 ns plus `link_phase_ns`, which leaves the 10.2 us power-on reset and the PLL lock behind it. Every time in `events.txt` and `mgmt_tx.hex` counts from that boundary. The link locks about 48 us after frame 0.

The case host sends the requests of `mgmt_tx.hex` one at a time and waits for each reply. The testbench's own requests (soft resets, the reads after them, aimed writes) go out at their event times from a second process, on UDP source port one above the case's, so their replies never mix with the case's. A case request due at or after a reset event waits until that reset has been served, as a real host would. A reset write cut short by the management reset it causes is counted, not compared. Slot k of `link.hex` occupies link bits 4k to 4k + 3, so a frequency offset (`link_ppm`, `drift`) moves later slots in time, and a stopped link loses the slots that fall in the gap. Before frame 0 the lanes are held low with the clock running, and after the last slot the clock stops.

The last two frames of a case are a tail. Output samples of signal time 80 (frames − 2) and later are not compared, because the link stops during their latency.

## Checks

| Check | Rule |
|---|---|
| samples | every DAC sample against `expect.hex` by flag (E exact, Z zero or lanes held low, R within a quarter of full scale, X free) |
| latency window | each frame whose content aligns, from its boundary at the link pins to the first bit of its sample 0 at the DAC pins, inside `latency_window_ns`. A frame without content, or one that does not align, is read at the latency of the aligned frames of its own run segment. Segments are split at every link error, link stop or start, reference stop or start and reset event |
| latency equal | all measured frames within one output sample of each other |
| latency across runs | runs with the same link timing (for example one case with `--seed 1,2,3`, each seed a power-up with other oscillator phases) within one output sample of each other |
| mute | zero output from 30 samples after the first bit of a bad block (or the last link clock edge) for another 10 samples, because at low rates the gate may reopen soon after |
| resume | exact output from two frames after relock for one frame, taken from the end of the ninth good block, or from the rise of the shell lock after a link restart. Where the case leaves that frame open (X), every sample must be nonzero instead |
| gate reopening | no antenna steps from 8 zero samples to more than 8192 |
| frame-clock lane | `FF00` in every sample, except those cut by a reset or a reference stop |
| known outputs | no X or Z on the control, RGMII, SPI, MDIO or DAC pins after reset |
| management replies | replies compared byte for byte with `mgmt_rx.hex`. Once the testbench has sent its own requests, the IPv4 identification, header checksum and FCS are checked for validity instead |
| soft resets, first access | a `reset` event writes `CONTROL`, then reads `ID` and `CORE_BUILD` back to back until the core answers, BUSY being allowed during a core reset. The first read after a core reset is aimed at the cycles right after `core_rst` falls |
| write after reset | a `core_write_after_reset <addr> <data>` event (hexadecimal) writes the register so that it reaches the core within four core cycles after `core_rst` falls, with status OK. Given while the reference is stopped, it follows the reference loss, otherwise the core reset under way or next |
| transmit enable | low within 2 us of a reference stop, and back only after `out_aligned` and `out_gate_open` are both high at `dbf_core` after its reset |
| sample rate (`+rate`) | one sample per 33.333 ns on every lane from reset to the end of the run, the rate per antenna within 1 ppm of 30 MS/s, and every expected sample read from the pins |

The resume check after a link restart, the aimed accesses and the transmit-enable return read `link_locked`, `core_rst`, `reg_req`, `mgmt_rst`, `out_aligned` and `out_gate_open` inside `dbf_top`. A netlist keeps none of these names, so the gate-level smoke test uses `a_smoke`, which has no restarts.

The release aims the reference-loss write from the clocks the testbench drives. The PLL model locks on the 17th reference rise after the reference returns, the supervisor needs 2 + 16 + 1 edges of `sup_clk` after that, and the core reset synchronizer three core cycles. A change to any of these moves the prediction, which the run reports next to the result.

## Release targets

`flow/release.mk` holds the testbench's release targets. Each fails when its tools, cases or results are missing.

| Target | Runs | Passes when |
|---|---|---|
| `tb-long` | `a_m128`, and `a_long` and `b_long` at full load for 1080 frames (written to `build/` by the case generator), in Verilator with `+rate` | all three cases pass, the sample rate check included |
| `coverage` | every case in `tests/cases` with `--coverage`, then `tb/coverage_report.py` | line coverage of the RTL in `flow/files.f` is at least 90 % |
| `gate-smoke` | `a_smoke` on the netlist in Icarus | the case passes |
| `four-state` | every case but `a_m128` in Icarus | every case runs to its end with no unknown control output after reset |
