# kearsarge-dbf

The digital front end of a downlink radio unit: an eight-antenna multiband beamformer in
SystemVerilog for one Lattice LFE5U-85F, speed grade 7, CABGA554. The baseband unit sends
one complex stream per beam over eight LVDS lanes at 480 Mb/s. Each beam is brought to the
30 MS/s antenna rate by a rational polyphase interpolator, mixed to its carrier offset by an
NCO and spread over eight antennas by complex weights. The per-antenna sums pass a gain, a
clip, a TDD blanking gate and the link mute, and leave for the DAC over sixteen LVDS lanes.
A calibration capture records 3,072 samples of every antenna as sent to the DAC, and the
RGMII management port carries the register bus, the capture readout and MDIO and SPI access
to the PHY, the DAC and the clock chip. One source builds two images through the `VARIANT`
parameter of `dbf_top`:

| Variant | Beams | Carrier rates | Images and aliases | Taps per phase |
|---|---|---|---|---|
| A (`VARIANT=0`) | 6 | 3 to 10 MS/s | 70 dB below the carrier | 18 |
| B (`VARIANT=1`) | 4 | 3.84 to 24 MS/s | 80 dB below the carrier | 21 |

The design is described in `doc/` (reStructuredText): the Beamformer specification, the
Beamformer interface (ports, management protocol, registers and the outcome of every meeting
of requests), the Design review, the Pin and bank plan and the Timing budget (external
interfaces and clock crossings).

## Layout

| Folder | Content |
|---|---|
| `rtl/` | the RTL: `dbf_top.sv`, the shell (`rtl/shell/`, link receiver, DAC interface, calibration capture, management port with MDIO and SPI, clocks, supervisor), the core (`rtl/core/`, interpolators, NCOs, weighting, antenna stages, TDD blanking, bank protocol) and shared blocks (`rtl/common/`) |
| `sim/ecp5/` | behavioural models of the ECP5 primitives for simulation |
| `model/` | the bit-exact Python model (`model/dbf/`), the filter-bank designer, the report and case generators (`model/tools/`) and the Murphi models of the bank protocol (`model/murphi/`) |
| `tb/` | the top-level testbench and the unit testbenches (`tb/unit/`) |
| `tests/` | the model's unit tests (`tests/model/`), the generated top-level cases (`tests/cases/`), the planted-fault table and its runner (`tests/mutants/`) |
| `flow/` | Yosys and nextpnr scripts, the LPF, the flow settings, the floorplan (`flow/floorplan/`: shell regions, the committed shell placement, core regions) and the report and check tools |
| `runs/` | records of the runs that decided something, with report excerpts and placement pictures |

## Building and testing

The test command is

```
make ci
```

which CI runs through `.ci/run` (that script installs the Python packages the project
imports and checks that the FPGA tools are present). `make ci` runs these steps side by
side and ends with one line `N passed, M failed` over the steps:

| Step | What it checks |
|---|---|
| `lint` | Verilator `-Wall`, Icarus and Yosys `read_slang` on `dbf_top` for both variants |
| `pins` | every port has a pin and an I/O standard, against the Trellis package database |
| `flow-test` | the pin checker and the flow settings on deliberately broken inputs |
| `doc-check` | every document parses without a message |
| `model-test` | the unit tests of the model (`pytest tests/model`) |
| `unit` | the unit testbenches in Verilator and Icarus |
| `tb-short` | the top-level testbench on the short cases, held against `tests/cases/known_failures.txt` |
| `synth-A`, `synth-B` | synthesis of both variants (shell once, core per variant) |
| `pack-A`, `pack-B` | nextpnr packing of both images for the device |
| `mutants` | each planted fault of `tests/mutants/table.csv` must be caught by its check |

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make shell-placement` | places the shell once from image A inside its regions and writes `flow/floorplan/shell_placement.json`, which is committed and must be made again whenever the shell netlist changes |
| `make pnr VARIANT=A SEED=1` | place and route of one image with the shell placement locked, the core floorplan applied (`flow/floorplan/`) and the start-up and RGMII routed delays read |
| `make floorplan-check VARIANT=A`, `make route-check VARIANT=A` | no core cell in a shell region or pocket, and the start-up paths and the RGMII receive window inside their bounds, on a routed image |
| `make shell-match` | the shell cells of both routed images at the same sites |
| `make bit VARIANT=A` | the bitstream |
| `make model` | the Murphi models of the bank protocol (needs the Debian package `rumur`) |
| `make release` | place and route of both images on four seeds, bitstreams, full-length runs, coverage, the netlist smoke test of both variants, the four-state run, the shell placement match and the routed checks |
| `make ooc UNIT=<module> FREQ=<MHz>` | out-of-context timing of one unit |

The tools are the ones installed on the build machine: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus Verilog 13, Python 3.11 with numpy,
scipy, matplotlib, pytest and docutils.

## Status

Every figure names the commit or the run record that made it. Run records are under
`runs/` (`runs/model/`, `runs/ooc/`, `runs/pnr/`, `runs/tb/`).

### Met

| Target | Result | Source |
|---|---|---|
| Image and alias rejection, A at 70 dB, every ratio of the test list | worst single tone 74.4 dB, summed images 73.7 dB, ripple at most 0.076 dB | `runs/model/image_rejection.txt`, commit f9bef29 |
| Image and alias rejection, B at 80 dB, every ratio of the test list | worst single tone 84.2 dB, summed images 84.6 dB, ripple at most 0.056 dB | same |
| NCO spurious-free range above 90 dBc, retune without a phase step | at least 107.7 dBc over 12 frequency words, no phase step at the switch | `runs/model/nco.txt`, commit 639d471 |
| Beam pattern on an eight-element line array | pointing error below 0.005 degrees, sidelobes within 0.01 dB of the design | `runs/model/beam_pattern.txt`, commit 5cb6105 |
| Bit-exact chain against the model, short runs | all 12 short cases pass (full load of both variants, retune, link error, relock at each block position, stopped link clock, core reset, reference loss, bank load race, back-to-back commits, power-up, smoke) | `make ci` at commit 8db5e2f (12 of 12 steps in 6 min 45 s) |
| 30 MS/s per antenna | 30.000000 MS/s on all eight antennas of `a_long`, `b_long` and `a_m128`, no irregular period | `make tb-long`, the record "Testbench fixes and the first release runs", commit 479b904 |
| Mute within 30 output samples, resume within two frames of relock | mute after 17.6 samples (CRC error) and 7.6 samples (stopped clock); all resume checks pass | `a_relock_blocks`, `a_link_error`, `b_relock` at 406f73b |
| Link-to-DAC latency under 5 us, the same on every power-up | 4486 to 4552 ns pin to pin depending on the link phase, equal within one output sample across power-ups and both variants | testbench latency checks, 406f73b and the record "Testbench fixes and the first release runs" |
| Smoke test on the synthesized netlist | `a_smoke` passes all 10 checks on the yosys netlist of variant A in Icarus, no unknown output | `tb/run_tb.sh --gate tests/cases/a_smoke` (the recipe of `make gate-smoke`), record "Testbench fixes and the first release runs", commit 78bb3e6 |
| Line coverage of the RTL at least 90 % | 95.6 % (93.5 % without the generated NCO table) | `make coverage`, the record "Testbench fixes and the first release runs", commit c610659 |
| A pin and an I/O standard for every port | 50 ports, banks and LVDS pairs consistent with the package database | `make pins` |
| Bank protocol model-checked | both models pass, and the copies with the queue one entry short or the race guard removed fail | `make model` |
| Planted faults caught | 5 of 5 run (two RTL units, the deframer, the LPF, the device settings), one more proved equivalent and kept listed | `make mutants`, `tests/mutants/table.csv` |
| Units a third faster than their clock, out of context | interpolator 147 to 150 MHz (A) and 145 to 146 MHz (B), weighting 154 MHz, antenna stage 160 MHz, NCO and mixer 127 to 128 MHz, all at 120 MHz targets; link receiver 165 MHz at 160 | `runs/ooc/` |
| Both variants synthesize and pack | A 38,095 LUT4, 42,205 FF, 66 EBR, 140 multipliers; B 29,997 LUT4, 32,973 FF, 60 EBR, 104 multipliers | `make pack` at 8db5e2f |

### Known issues

Each item is open, with its reason. The specification's own list of design limitations is in
the Beamformer specification, section Known limitations.

1. Timing closure is not complete. The core floorplan (Beamformer specification, section Core
   floorplan) is in the flow. Without the shell lock, image B meets every clock, hold included,
   on seeds 1, 2 and 3 at commit 6348456 (`core_clk` 95.8, 97.3 and 95.3 MHz); on seed 4 the
   floorplan check stopped the run, with one broadcast LUT 11 tiles outside its area. Image A routed in about half an hour at 88497fe (71.3 MHz on `core_clk`, before the
   register path fixes), but at 6348456 both its runs stalled in the placer's annealing
   refinement, whose cause is not found. With the merged shell lock,
   whose regions keep every core cell to the core region, the static placer's legalisation had
   not finished after 12 to 15 minutes, so `make pnr` gives no routed image at 6348456. See the
   record "Core floorplan and the first runs of both images with it".
2. The identical shell placement of both images is not shown. With the shell locked from image
   A, image B failed to route one arc at commit 1f95266, because shell flip-flops with a constant
   data input pair with constant LUTs that move between netlists. The floorplan regions and EBR
   pockets of the architecture are not implemented; the shell placement comes from an
   unconstrained placement of image A.
3. Release runs are incomplete: four seeds per variant, image A closing timing, the four-state
   Icarus run (8 of 12 cases passed, four not run) and the shell placement match. The
   gate-level smoke test passed on `a_smoke` at commit 78bb3e6, before the last core timing
   change (record "Testbench fixes and the first release runs").
4. The sampling of the 30 MHz phase reference and the release of the DAC edge clock are not
   timed by nextpnr. The phase30 margin is 2.8 ns by the PLL edge plan, not the 5.5 ns estimated
   in the second review, and the DAC release lands 0.13 to 0.38 ns past its edge before clock
   insertion delays (Timing budget document). A late release would move the pin latency by
   4.17 ns.
5. RGMII receive hold is not shown: it depends on the difference between the receive clock's
   insertion delay and the data route, which has not been measured (Timing budget document).
6. No case checks the full-output time after a stopped link clock at a low beam rate; `b_relock`
   runs its slowest beam at 12 MS/s.
7. Units not built: the calibration capture, TDD blanking, the MDIO and SPI controllers
   (`phy_mdio` is an input until then), and the complex trim multiplier of the later release.
8. The design review's floorplan check for core cells in the shell pockets is planned, not
   built.

The customer's resource table holds estimates. The design uses fewer LUTs (about 38,000 in A
and 30,000 in B) and more multipliers in A (140 of 156) than that table, for the reasons given
in the Beamformer specification, section Floorplan and resources.
