# Top-level testbench

`dbf_tb.sv` drives `dbf_top` from its pins only, the way the board does. It plays one case directory from `tests/cases/`, checks what leaves the DAC lanes and the RGMII port, and ends with a summary line for the case and a line `N passed, M failed` over its checks. Any failed check, missing case file or parse error gives a non-zero exit status.

The ECP5 primitives come from our own models in `sim/ecp5/`. The PLL model measures every reference period and places its output edges inside it, so a drifting or stopped reference reaches the design clocks. The feedback output rises on the reference edge, and the other outputs keep their CPHASE and FPHASE offsets from it. Lock is reported after 16 stable periods.

## Running

```
tb/run_tb.sh tests/cases/a_full_load tests/cases/b_relock
tb/run_tb.sh --icarus tests/cases/a_full_load
tb/run_tb.sh --gate tests/cases/<short case>
tb/run_tb.sh models
```

The script reads the variant from each `case.txt` and builds one Verilator binary per variant under `build/tb/`. `--icarus` builds the four-state run. `--gate` simulates, in Icarus, a netlist written by yosys after `synth_ecp5` (or the one named by `TB_NETLIST`) with yosys's own `cells_sim.v`. It is slow (about 30 minutes to build and 8 minutes per 40 us of simulated time for variant A), so it is meant for a short case at a release. The last line of the script counts cases. Plusargs after `--` go to every run.

| Plusarg | Meaning |
|---|---|
| `+case=DIR` | case directory (set by the script) |
| `+seed=N` | PHY and supervision oscillator offsets and phases (`--seed 1,2,3` runs each case once per seed) |
| `+frames=N` | run only the first N frames of `link.hex` |
| `+link_phase_ns=X`, `+link_ppm=X` | override the link timing of `case.txt` |
| `+timeout_us=X` | stop early, which fails the case |
| `+unknown_from_ns=X` | start of the four-state check (13000 by default) |
| `+vcd=FILE` | waveform dump (Icarus, or a Verilator build with `--trace`) |

## Timing of a case

Frame 0 starts at the link pins at 15000 ns plus `link_phase_ns`, which leaves the 10.2 us power-on reset and the PLL lock behind it. Every time in `events.txt` and `mgmt_tx.hex` counts from that boundary. Slot k of `link.hex` occupies link bits 4k to 4k + 3, so a frequency offset (`link_ppm`, `drift`) moves later slots in time, and a stopped link loses the slots that fall in the gap. Before frame 0 the lanes are held low with the clock running, and after the last slot the clock stops.

The last two frames of a case are a tail. Output samples of signal time 80 (frames − 2) and later are not compared, because the link stops during their latency.

## Checks

| Check | Rule |
|---|---|
| samples | every DAC sample against `expect.hex` by flag (E exact, Z zero or lanes held low, R within a quarter of full scale, X free) |
| latency window | each frame whose content aligns, from its boundary at the link pins to the first bit of its sample 0 at the DAC pins, inside `latency_window_ns` |
| latency equal | all measured frames within one output sample of each other |
| latency across runs | runs with the same link timing (for example one case with `--seed 1,2,3`, each seed a power-up with other oscillator phases) within one output sample of each other |
| mute | zero output from 30 samples after the first bit of a bad block (or the last link clock edge) for another 10 samples, because at low rates the gate may reopen soon after |
| resume | exact output from two frames after relock for one frame, taken from the end of the ninth good block, or from the rise of the shell lock after a link restart. Where the case leaves that frame open (X), every sample must be nonzero instead |
| gate reopening | no antenna steps from 8 zero samples to more than 8192 |
| frame-clock lane | `FF00` in every sample, except those cut by a reset or a reference stop |
| known outputs | no X or Z on the control, RGMII, SPI, MDIO or DAC pins after reset |
| management replies | replies compared byte for byte with `mgmt_rx.hex`. Once the testbench has sent its own requests, the IPv4 identification, header checksum and FCS are checked for validity instead |
| soft resets, first access | a `reset` event writes `CONTROL`, then reads `ID` and `CORE_BUILD` back to back until the core answers. The first read after a core reset is aimed at the cycles right after `core_rst` falls |
| transmit enable | low within 2 us of a reference stop |

The resume check after a link restart and the aimed first access read `link_locked`, `core_rst`, `reg_req` and `mgmt_rst` inside `dbf_top`. A netlist keeps none of these names, so the gate-level smoke test needs a case without link restarts, where the resume check would fail for want of a relock time.
