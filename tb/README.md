# Top-level testbench

`dbf_tb.sv` drives `dbf_top` from its pins only, the way the board does. It plays one case directory from `tests/cases/`, checks what leaves the DAC lanes and the RGMII port, and ends with a summary line for the case and a line `N passed, M failed` over its checks. Any failed check, missing case file or parse error gives a non-zero exit status.

The ECP5 primitives come from our own models in `sim/ecp5/`. The PLL model measures every reference period and places its output edges inside it, so a drifting or stopped reference reaches the design clocks. The feedback output rises on the reference edge, and the other outputs keep their CPHASE and FPHASE offsets from it. Lock is reported after 16 stable periods.

## Running

```
tb/run_tb.sh tests/cases/a_full_load tests/cases/b_relock
tb/run_tb.sh --icarus tests/cases/a_full_load
tb/run_tb.sh --gate tests/cases/a_smoke
tb/run_tb.sh --coverage tests/cases/a_full_load
tb/run_tb.sh --phy-reset 262144,4096 build/tb/release/long/a_phy_reset_long
tb/run_tb.sh models
```

The script reads the variant from each `case.txt` and builds one Verilator binary per variant under `build/tb/` (or `TB_BUILD`). With `--jobs N` it runs up to N cases side by side once the binaries are built, which the four-state run uses. `--icarus` builds the four-state run and `--coverage` a Verilator build with line coverage, which writes one `.dat` file per run. `--gate` simulates, in Icarus, a netlist written by yosys after `synth_ecp5` with the flow's synthesis options (or the one named by `TB_NETLIST`). The yosys cell library declares DP16KD as an empty black box, so the script removes that declaration from a copy of `cells_sim.v` and our model in `sim/ecp5/` takes its place. Generic cells that yosys can leave on a pin, such as `$_TBUF_`, come from its `simcells.v`. A netlist run is slow (about 30 minutes to build and 8 minutes per 40 us of simulated time for variant A), so it is meant for `a_smoke` at a release. The last line of the script counts cases. Plusargs after `--` go to every run.

The PHY reset pulse of `dbf_top` lasts 10.49 ms by default, far longer than a short case, so the script builds the testbench with `PHY_RESET_CYCLES = 64` and `PHY_WAIT_CYCLES = 512` (2.56 us and 20.5 us), which `dbf_tb` passes on to `dbf_top` as parameters. `--phy-reset CYCLES,WAIT` gives other lengths and builds under a folder of its own, and the release target `tb-phy-reset` uses it with the defaults. The short pulse ends the power-on reset of the PHY (12.8 us after configuration) before the first request of a case, so a PHY model that stops `rgmii_rxc` in reset holds up no request, while the long wait still runs when the case host sends its first request after a `CONTROL[3]` reset. The power-on wait ends 33.2 us after configuration, before any case's first MDIO command.

| Plusarg | Meaning |
|---|---|
| `+case=DIR` | case directory (set by the script) |
| `+seed=N` | PHY and supervision oscillator offsets and phases (`--seed 1,2,3` runs each case once per seed), unless `case.txt` fixes the offsets |
| `+frames=N` | run only the first N frames of `link.hex` |
| `+link_phase_ns=X`, `+link_ppm=X` | override the link timing of `case.txt` |
| `+timeout_us=X` | stop early, which fails the case |
| `+unknown_from_ns=X` | start of the four-state check for every pin, in place of the end of each pin group's own power-on reset |
| `+rate` | report the output sample rate per antenna and check it |
| `+vcd=FILE` | waveform dump (Icarus, or a Verilator build with `--trace`) |

## Case files

Each case directory holds `case.txt`, `link.hex`, `mgmt_tx.hex`, `mgmt_rx.hex`, `events.txt` and `expect.hex`, all written by `model/tools/gen_cases.py`. Besides the link timing, `case.txt` can fix the clocks around the management port:

| Key | Meaning |
|---|---|
| `phy_ppm` | offset of `rgmii_rxc` from 125 MHz in ppm, in place of the one the seed gives |
| `sup_ppm` | offset of `sup_clk` from 25 MHz in ppm, likewise |
| `phy_clock_stops_in_reset` | 1 holds `rgmii_rxc` low while `phy_reset_n` is low, as a PHY in reset does |
| `start_frame` | frame in which the beams start, so that their first sample is not judged as a gate reopening |
| `output_timing_kept` | 1 adds the output timing check, for a case whose link phase drifts while the link stays locked |
| `capture_first` | run frame and offset of the first sample of the case's calibration capture |
| `tdd_commit` | frame, `PERIOD`, `ON`, `OFF` and `ENABLE` of a TDD commit that the case expects to be accepted, one line each |
| `mdio_frames`, `spi_transfers` | number of MDIO frames and SPI transfers that the board models must see |
| `phy_resets` | number of PHY reset pulses, the power-on one included, that the PHY model must see |
| `host_waits_for_resets` | 0 lets the case host send its requests while the testbench still probes the registers after a reset event (see Timing of a case) |
| `reply_wait_us` | time the case host waits for each reply before it counts the reply missing and sends the next request (100 by default) |
| `reset_slot` | a slot, counted from slot 0 of the frame that a `core_reset_at` names, in which one aimed core reset must begin, one line each. Each aimed reset takes the lowest listed slot not hit yet among those its `sup_clk` edges can reach |

Each line of `events.txt` is a time in ns and an event.

| Event | What the testbench does |
|---|---|
| `link_stop`, `link_start` | stops and restarts the link clock and lanes |
| `link_error <slot> <mask>` | inverts the bits of the mask in one slot (hexadecimal mask) |
| `drift <ppm>` | runs the link clock at that offset from the event on, so its phase wanders against the reference |
| `core_ref_stop`, `core_ref_start` | stops and restarts the DAC reference |
| `reset link`, `reset core`, `reset dac`, `reset mgmt` | writes `CONTROL` bit 0 to 3 with transmit enabled |
| `reset rgmii` | a management reset with a 1400-byte ID read sent right behind the `CONTROL` write, so the reset of the RGMII receive side falls inside that frame. The same frame is sent once before the reset and must be answered |
| `reset sup` | the power-on reset of the supervision domain, whatever the time. The testbench sends a request as the receive side leaves its power-on reset |
| `core_write_after_reset <addr> <data>` | a register write aimed at the end of a core reset (hexadecimal) |
| `core_reset_at <frame> <first> <last>` | a core reset like `reset core` that must begin in core cycles `first` to `last` of the frame timer, counted from slot 0 of `frame` (three cycles per slot). The testbench picks a `sup_clk` edge in those cycles and times the `CONTROL` write so that the supervisor takes it three edges before, from the delay of a `CONTROL` write that resets nothing, sent just before. The event time is when the aiming starts |
| `link_reset_at_mark` | a link reset like `reset link` whose `link_divider_rst` rises in a `link_clk` cycle in which the deframer's block marker is high, so the link clock stops with the marker held. The testbench predicts the marker cycles from the last marker it saw, picks the first `sup_clk` edge inside one of them (0.5 ns from either end) within 60 us, and sends the `CONTROL` write as for `core_reset_at`. Because the edge must fall in one 8.3 ns cycle per block, the wait depends on the `sup_clk` phase, which a case moves with `sup_ppm` |

A line of `mgmt_rx.hex` may hold `x` for a nibble that the reply can carry with any value, such as the live frame number in `CAPTURE_STATUS` or a capture word whose sample is not exact. The testbench then checks the reply's FCS for validity and compares the other nibbles.

Each line of `expect.hex` is a flag and the eight antenna samples of one signal time. E is exact, Z is zero or lanes held low, R is within a quarter of full scale and X is free. F is free in the sample comparison, but its value is what the chain gives without the disturbance, and the resume and first-sample checks hold the output to it. A G line carries two sets of eight samples, and each antenna must equal its sample in one of the two. The model writes G lines where a host write of `GAIN` or `ANTENNA` can take effect, so a sample may carry the old or the new setting, but never I of one and Q of the other.

## Board models

The PHY and the two SPI targets sit on the pins as on the board, with pull-ups on `phy_mdio` and `spi_miso`. The PHY answers Clause 22 frames at address 1 from a register file that `phy_reset_n` resets (register 2 reads `0x0022`, register 4 `0x01E1`). It drives the turnaround and data bits 300 ns after the MDC rise and the wrong level before that, so a controller that samples early reads wrong data. It checks MDC high and low times of 160 ns, a period of 400 ns, 10 ns of setup and hold, the preamble, start and operation fields, and that no one else drives MDIO while it answers. It also times every low pulse of `phy_reset_n`, the power-on one from time 0, and the first MDC rise after it. With the default lengths of `dbf_top` it wants what the PHY needs (assumed, at least 10 ms of reset and 100 us before the first MDC rise), and with shorter ones the lengths the testbench was built with, less 100 ppm. MDC must not rise while the PHY is in reset.

Each SPI target takes a 16-bit instruction (bit 15 set for a read, the register in bits 11 to 0) and one data byte in mode 0, and returns the register in the data byte of a read. Register r starts as `(37 r + 11) mod 256`. A target shows the wrong level on MISO for 20 ns after each SCLK fall. It checks SCLK low at the chip select edges, 25 ns high and low times, 5 ns of MOSI setup and hold, 10 ns of select setup, 80 ns between the last rise and the deselect and between transfers, and that the other chip select is high.

## Timing of a case

Frame 0 starts at the link pins at 15000 ns plus `link_phase_ns`, which leaves the 10.2 us power-on reset and the PLL lock behind it. Every time in `events.txt` and `mgmt_tx.hex` counts from that boundary. The link locks about 48 us after frame 0.

The case host sends the requests of `mgmt_tx.hex` one at a time and waits for each reply. The testbench's own requests (soft resets, the reads after them, aimed writes) go out at their event times from a second process, on UDP source port one above the case's, so their replies never mix with the case's. A case request due at or after a reset event waits until that reset has been served, as a real host would, unless the case sets `host_waits_for_resets = 0`. The probes after a reset last at least 8 us. A reset write cut short by the management reset it causes is counted, not compared. Slot k of `link.hex` occupies link bits 4k to 4k + 3, so a frequency offset (`link_ppm`, `drift`) moves later slots in time, and a stopped link loses the slots that fall in the gap. Before frame 0 the lanes are held low with the clock running, and after the last slot the clock stops.

The last two frames of a case are a tail. Output samples of signal time 80 (frames − 2) and later are not compared, because the link stops during their latency.

## Checks

| Check | Rule |
|---|---|
| samples | every DAC sample against `expect.hex` by flag (E exact, Z zero or lanes held low, R within a quarter of full scale, X free) |
| latency window | each frame whose content aligns, from its boundary at the link pins to the first bit of its sample 0 at the DAC pins, inside `latency_window_ns`. A frame without content, or one that does not align, is read at the latency of the aligned frames of its own run segment. When its sample 0 falls where a reset holds the lanes low, its later samples are found from that computed time. Segments are split at every link error, link stop or start, reference stop or start and reset event |
| latency equal | all measured frames within one output sample of each other |
| latency across runs | runs with the same link timing (for example one case with `--seed 1,2,3`, each seed a power-up with other oscillator phases) within one output sample of each other |
| output timing | with `output_timing_kept`, every measured frame leaves the DAC pins exactly one frame (80 samples) after the one before it in its run segment, so a drift of the link phase neither drops nor repeats a sample |
| mute | zero output from 30 samples after the first bit of a bad block (or the last link clock edge) for another 10 samples, because at low rates the gate may reopen soon after |
| mute hold | after a link error, zero output from 6 samples after `link_bad` reaches the core (the registered mute, the gate and the 4 periods of the DAC path, with one to spare) to 40 samples after the first bit of the bad block, so no sample in the pipeline at the mute leaves |
| resume | exact output (E or F) from two frames after relock for one frame, taken from the end of the ninth good block, or from the rise of the shell lock after a link restart or link reset. Where the case leaves that frame open (X), every sample must be nonzero instead |
| mute after a link reset | zero output from 30 samples after `link_rst_request` rises, for 10 samples |
| link relock | lock within 60 us of the fall of the receiver's reset (`link_rx_rst`) after a link reset |
| DAC reset | while `dac_reset_n` is low, no DAC sample starts later than two sample periods after its fall, and `dac_tx_enable` falls within 100 ns and stays low |
| first sample after reset | after a DAC reset, the lanes start within 1 us of the rise of `dac_reset_n`, on the sample grid of before the reset within 0.05 ns, and the first 8 samples (the DAC ring buffer) equal their E or F values |
| transmit enable return | after a DAC reset, `dac_tx_enable` returns within 1 us of the first sample |
| frame across reset | the frame sent across a `reset rgmii` gets no reply |
| beam FIFO level | no beam FIFO holds more than 88 words, counted in `core_clk` while its beam is enabled and neither side of the FIFO is in reset |
| gate reopening | no antenna steps from 8 zero samples to more than 8192, except on the first sample of the beams (`start_frame`) and on a sample that opens a TDD window or carries the anchor of a `tdd_commit`, which are counted apart |
| frame-clock lane | `FF00` in every sample, except those cut by a reset or a reference stop |
| known outputs | no X or Z on the control, RGMII, SPI, MDIO or DAC pins after reset. The pins on `sup_clk` are checked from the rise of `phy_reset_n` at the end of the power-on reset, the RGMII transmit pins from the fall of `mgmt_rst`, and the DAC lanes from their first frame-clock rise |
| capture against pins | with `capture_first` set, every `CAPTURE_DATA` word read back equals the sample of its antenna that left the DAC pins with the signal time the capture gives it, X samples included |
| MDIO frames, SPI transfers | the board models saw no timing or format error, and as many frames and transfers as the case names |
| PHY reset | every pulse of `phy_reset_n` and the quiet time on MDC after it at least as long as the PHY model wants, no MDC rise during a pulse, and as many pulses as `phy_resets` names |
| management replies | replies compared byte for byte with `mgmt_rx.hex`. Once the testbench has sent its own requests, the IPv4 identification, header checksum and FCS are checked for validity instead |
| soft resets, first access | a `reset` event writes `CONTROL`, then reads `ID` and `CORE_BUILD` back to back until the core answers, BUSY being allowed during a core reset. The first read after a core reset is aimed at the cycles right after `core_rst` falls. After a management reset, and at power-on for `reset sup`, the first request must begin on the first `rgmii_rxc` edge after the receive reset (`rx_rst` of the elastic buffer) falls, within 10 ns, and be answered |
| aimed core reset | every `core_reset_at` reset begins inside its cycles, read from the frame timer in the cycle in which `core_rst` rises |
| aimed link reset | every `link_reset_at_mark` reset was aimed and found the deframer's marker high when `link_divider_rst` rose |
| reset slots | every `reset_slot` is hit by an aimed core reset |
| write after reset | a `core_write_after_reset <addr> <data>` event (hexadecimal) writes the register so that it reaches the core within four core cycles after `core_rst` falls, with status OK. Given while the reference is stopped, it follows the reference loss, otherwise the core reset under way or next |
| transmit enable | low within 2 us of a reference stop, and back only after `out_aligned` and `out_gate_open` are both high at `dbf_core` after its reset |
| sample rate (`+rate`) | one sample per 33.333 ns on every lane from reset to the end of the run, the rate per antenna within 1 ppm of 30 MS/s, and every expected sample read from the pins |

The mute hold, the resume check after a link restart, the aimed accesses, the link reset checks, the beam FIFO level and the transmit-enable return read `link_bad`, `link_locked`, `core_rst`, `reg_req`, `link_rst_request`, `link_rx_rst`, `rx_rst`, the beam FIFO pointers, `active_enable`, `out_aligned` and `out_gate_open` inside `dbf_top`. The aimed core resets also read the frame timer's slot, frame and sample phase in the core and the `CONTROL` decode of the management registers, and the aimed link resets read `link_clk`, `link_divider_rst` and the deframer's `mark`. A netlist keeps none of these names, so the gate-level smoke test uses `a_smoke`, which has no restarts.

The release aims the reference-loss write from the clocks the testbench drives. The PLL model locks on the 17th reference rise after the reference returns, the supervisor needs 2 + 16 + 1 edges of `sup_clk` after that, and the core reset synchronizer three core cycles. A change to any of these moves the prediction, which the run reports next to the result.

## Release targets

`flow/release.mk` holds the testbench's release targets. Each fails when its tools, cases or results are missing.

| Target | Runs | Passes when |
|---|---|---|
| `tb-long` | `a_m128`, `a_long` and `b_long` at full load for 1080 frames, and `a_capture_full`, which reads back all 24,576 capture words (the last three written to `build/` by the case generator), in Verilator with `+rate` | all four cases pass, the sample rate check included, and `a_capture_full` compares 24,576 words with the pins |
| `coverage` | every case in `tests/cases` with `--coverage`, then `tb/coverage_report.py` | line coverage of the RTL in `flow/files.f` is at least 90 % |
| `tb-phy-reset` | `a_phy_reset_long` (written to `build/` by the case generator) with the PHY reset lengths of `dbf_top`, 2^18 and 2^12 `sup_clk` cycles, in Verilator. The case runs 21.5 ms | the case passes with two pulses of at least 10 ms and the MDIO commands held through them |
| `gate-smoke` | `a_smoke` on the netlist in Icarus | the case passes |
| `four-state` | every case but `a_m128` in Icarus, three at a time (`FOUR_STATE_JOBS`) | every case runs to its end with no unknown control output after reset |
| `mark-sweep` | `a_mark_sweep` at link phases over one core period around the marker registration step in 100 ps steps, three seeds at each, in Verilator with the random model of `dbf_sample_flop`, six runs at a time (`MARK_SWEEP_JOBS`) | every run passes, the pin latency steps once by one output sample, and the phases at which the seeds disagree span no more than the resolution window (0.27 ns) inside the band that the Beamformer specification gives (section Start-up phase) |

## Marker sampling model

`tb/dbf_sample_flop_random.sv` stands in for `dbf_sample_flop` in the sweep build (`tb/mark_sweep.py`). It behaves as a flip-flop except when `d` changes inside the setup-and-hold window of a fabric flip-flop of speed grade 7 (setup 0 ps as nextpnr reports it for `TRELLIS_FF`, hold 269 ps from the timing database that nextpnr reads). Such a change is taken or not depending on where the flop's own aperture lies in the window, and `q` settles 1 ns after the edge (assumed, well inside the half core period that a falling-edge sample has). The aperture is drawn once per run from `+seed` and the instance name, so one phase resolves the same way on every marker of a run and at random between runs. `+sample_flop_each_edge` draws it again on every edge. `tb/sample_flop_tb.sv` checks the model, and the sweep runs that check first in the same simulator. At the end of a run every sampling flop reports where `d` changed against its edge, which the sweep's phase table lists.

`tb/mark_sweep.py` builds the testbench with the model in place of `rtl/common/dbf_sample_flop.sv` (Verilator by default, `--simulator icarus`), runs every phase and seed, and writes the phase table (`--table`). `--rtl-tree` and `--replace` build another RTL tree, for example the one of an earlier commit taken with `git archive`.


## Synchronizer model

`tb/dbf_sync_bits_random.sv` stands in for `dbf_sync_bits` in the link FIFO testbench (`tb/unit/fifo`). Each bit reaches the first flip-flop through its own route delay, drawn once per run from `+seed` and the instance name between 0 and the skew (`+sync_skew_ns`, default 2.43 ns, the largest routed delay of a `link_clk` and `core_clk` crossing in the Timing budget, section Clock domain crossings). A bit whose arrival falls inside the setup-and-hold window of the marker sampling model is taken or not at random, drawn again on every edge. A bus that changes several bits at once can therefore be sampled with some bits old and some new, as a routed gray pointer can. The model counts such mixed samples and flags them (`out_mixed`) as they leave the second stage, so the testbench can tell which restarts met one. `tb/sync_bits_tb.sv` checks the model, and `tb/unit/fifo/run.sh` runs that check first in both simulators.

The FIFO testbench writes blocks of 3 to 8 words (1 or 2 for the message FIFO shape) in the payload slots of 40-slot blocks and commits or discards them in slot 1 of the next block, as the deframer does. The link clock drifts by 60 to 260 ppm against `core_clk`, so one run meets every phase. Core resets and flushes are timed against the commits, half of them ending in the cycles in which a commit reaches the read side, and link resets, two stalls of the reader that fill the FIFO and random pop gaps come on top. `FIFO_RTL` runs the same checks on another `dbf_async_fifo.sv`.

| Check | Rule |
|---|---|
| words | every word handed out was written and committed, comes after the last one handed out, and follows it directly unless a restart came between |
| restart | the first word after a restart starts a block, every word committed four core cycles or more before the last request cycle is dropped, and every word committed a cycle or more after it is kept |
| full flag | known, and never high while the FIFO holds fewer than its depth by the read pointer of 12 `link_clk` cycles before |
| restart hold | the restart inside the FIFO lasts at most two cycles past the request |
| latency | a word that finds the staged register empty enters it by the fourth core edge after its commit has reached the synchronizer (skew and hold time included) and by the second edge after the restart ends, and no committed word waits more than six core cycles unstaged |
| end | every word committed after the last restart is handed out |
| coverage | at least 1000 words handed out and 50 restarts, at least one restart that ended with a mixed commit sample, at least one mixed read pointer sample on the write side, and a FIFO that filled |
