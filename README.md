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
| `doc-check` | every document parses without a message, and the port and register tables of the interface match `dbf_top`, the answers of the RTL and the model |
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
| `make pnr VARIANT=A SEED=1` | place and route of one image with the shell placement locked, the core multipliers bound to their units' sites (`flow/floorplan/`, `CORE_FLOORPLAN=areas` also holds the core fabric to its areas) and the start-up and RGMII routed delays read |
| `make pnr-seeds` | both images on the four release seeds side by side, one thread each, and one table per image; an image passes when the committed seed (`PNR_SEED` in `flow/settings.mk`) and one other meet every clock with no hold violation |
| `make floorplan-check VARIANT=A`, `make route-check VARIANT=A` | no core cell in a shell region or pocket, and the start-up paths and the RGMII receive window inside their bounds, on a routed image |
| `make shell-match`, `make shell-match-seeds` | the shell cells of both routed images at the same sites, on one seed or on every release seed |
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
| Bit-exact chain against the model, short runs | 28 of 29 short cases pass (full load of both variants, retune, link error, relock at each block position, stopped link clocks at 12 and 3.84 MS/s, a reset of each clock domain in traffic with a first-cycle access, core resets at full load in both variants, reference loss, drifting link, PHY and supervision clocks, bank load race, back-to-back commits, power-up, calibration capture, TDD blanking, MDIO and SPI, smoke of both variants); `a_reset_dac` is a listed failure | `make ci` at 1cd0edb, 12 of 12 steps in 768 s from a clean clone with an empty HOME, on a shared machine |
| 30 MS/s per antenna | 30.000000 MS/s on all eight antennas of `a_m128`, `a_long`, `b_long` and `a_capture_full`, no irregular period; `a_capture_full` reads back all 24,576 capture words | `make tb-long` at 9fb5663 (890 s), record "Release runs at 9fb5663" |
| Mute within 30 output samples, resume within two frames of relock | mute after 17.5 samples (CRC error) and 5.8 (link reset); full output two frames after relock also at 3.84 MS/s (`b_stop_low`) | `a_relock_blocks`, `a_link_error`, `a_reset_link`, `b_relock`, `b_stop_low` in `make tb-short` |
| Link-to-DAC latency under 5 us, the same on every power-up | 4474 to 4552 ns pin to pin depending on the link phase, equal within one output sample across power-ups, drifting clocks and both variants | testbench latency checks; record "Domain resets, drifting clocks and a stopped link at the lowest rate" |
| Calibration capture, TDD blanking, MDIO and SPI | built, specified, modelled, unit-tested and checked at the top level word for word and sample for sample | records "Unit testbenches of the capture, TDD blanking and the MDIO and SPI controllers" and "Top-level cases of the capture, TDD blanking, MDIO and SPI" |
| Smoke test on the synthesized netlist, both variants | `a_smoke` and `b_smoke` pass all 10 checks each on the yosys netlists of A and B in Icarus, no unknown output, 1,920 samples exact, latency 4487.7 and 4486.1 ns | `make gate-smoke` at 9fb5663 (90 min on a shared machine), record "Release runs at 9fb5663" |
| Line coverage of the RTL at least 90 % | 96.5 % of 3,857 lines over every case, 95.2 % without the generated NCO table; lowest `dbf_crc32.sv` at 26.7 % | `make coverage` at 9fb5663 (1,598 s), record "Release runs at 9fb5663" |
| Four-state run with no unknown control output after reset | all 29 short cases run to their end in Icarus with no unknown value on the control, RGMII, SPI, MDIO or DAC pins after the power-on reset of each group; `a_reset_dac` keeps its one listed failure there too | `make four-state` at 9fb5663 (98 min on a shared machine), record "Release runs at 9fb5663" |
| The shell at the same sites in both images | `make shell-match` passes on 15,348 shell cells of both routed images on all four seeds, and fails on a deliberately moved cell; `make floorplan-check` finds no core cell in a shell region or pocket in any routed image | record "Closure of both images with the shell locked", commit 9fb5663; the failing check is in the record "Shell regions and one shell placement" and in `make flow-test` |
| Start-up paths and RGMII receive window bounded in the routed delays | `make route-check` passes on every routed image: `phase30` -0.68 to 0.52 ns against -2.31 to 8.13 ns, STOP release 1.51 to 3.01 ns after a `dac_eclk` edge against 0.20 to 3.97 ns (0.95 ns spare), RGMII clock less data -0.425 to 0.575 ns against -0.547 to 0.685 ns (0.110 ns spare each side, 49-tap input delay); fails with a 0.5 ns margin | same record; the primary clock network delay is assumed (Timing budget document) |
| A pin and an I/O standard for every port | 50 ports, banks and LVDS pairs consistent with the package database, `phy_mdio` bidirectional | `make pins` |
| Bank protocol model-checked | both models pass, and the copies with the queue one entry short or the race guard removed fail | `make model` |
| Planted faults caught | 7 of 7 run (the NCO mixer, the interpolator, the deframer, the capture, the TDD unit, the LPF and the device settings), each check first seen to pass on the unchanged tree; one more proved equivalent and kept listed | `make mutants` in `make ci` at f9e9f79, `tests/mutants/table.csv` |
| Units a third faster than their clock, out of context | interpolator 143.7 (A) and 142.9 MHz (B), weighting 165 MHz, NCO and mixer 167.5 MHz, antenna stage 186 MHz, TDD 157 to 181 MHz, all at 120 MHz targets; capture 146 MHz (`core_clk`) and 179 MHz (`mgmt_clk`) on four seeds; MDIO 177 MHz and SPI 202 MHz at 167; link receiver 165 MHz at 160 | `runs/ooc/` |
| Every clock met with the shell locked, hold included (`core_clk` 90, `link_clk` 120, `dac_clk` 120, `mgmt_clk` 125, `rgmii_rxc` 125, `sup_clk` 25 MHz) | image B on the committed seed 1 and on seeds 2 and 3 (`core_clk` 90.8, `mgmt_clk` 126.4 to 127.2 MHz), seed 4 missing `core_clk`; image A on the committed seed 1 and on seed 2 (`core_clk` 90.8, `mgmt_clk` 127.1 and 127.4 MHz), seeds 3 and 4 not finished; all four seeds of each image in one table in the record; no allow-fail or allow-unconstrained option | `make pnr` at 82fe673, record "Closure of both images with the shell locked"; thin margins (Known issues 1) |
| Bitstreams pack | `make bit`: image A 1,286,018 bytes, image B 1,128,735 bytes, each from seed 1 | same record |
| Both variants synthesize and pack | A 36,808 LUT4, 35,568 FF, 114 EBR, 140 multipliers; B 29,184 LUT4, 28,598 FF, 108 EBR, 104 multipliers (synthesis, carry cells counted as two LUT4) | `make synth` at b8720fe, Beamformer specification section Resources |

### Known issues

Each item is open, with its reason. The specification's own list of design limitations is in
the Beamformer specification, section Known limitations.

1. Timing closure at 90 MHz with the shell locked is met, with little margin. At commit
   82fe673 (RTL of 9fb5663, router1 with timing-driven rip-up; record "Closure of both images
   with the shell locked") image B meets every clock, hold included, on the committed seed 1
   and on seeds 2 and 3, and misses `core_clk` on seed 4 (88.9 MHz); image A meets every
   clock on the committed seed 1 and on seed 2, and its seeds 3 and 4 were still in the
   router's rip-up after 65 minutes when this record was written. `core_clk` keeps 0.10 ns and
   `mgmt_clk` 0.09 to 0.15 ns of slack in the passing runs. Without the rip-up (9fb5663) the same placements
   missed by 1 ps to 0.22 ns. The limits are the frame-difference compare of the beam and bank
   controllers (11.11 to 11.80 ns at 9fb5663), the interpolator's block advance, the link FIFO
   head of the beam farthest from the link receiver, and two paths of the management port
   across its 85-column region. The attempts before, each with its record in `runs/pnr/`:
   free placement with fabric registers around the multipliers (8db5e2f: B once at 93.0 MHz, A
   not routed); an area floorplan per unit with the shell placed freely (6348456: B on three
   seeds, A stalled in the placer; with the lock the placer did not legalise); the lock without
   a core floorplan (fe95d51: A 77.0, B 84.6 MHz); the lock with the multipliers bound to their
   units' sites and registers on every long route between units (8a9e22e to 9fb5663, records
   "Shell lock with bound multipliers" and "Closure of both images with the shell locked"). A
   look-ahead in every beam loaded from the timer's next values made the frame compare longer
   and was reverted (0c27884). More margin would come from a look-ahead formed per branch of
   the timer's next value, a register on the management engine's answer multiplexer, and the
   link FIFO head registered for the far beams.
2. The shell placement match is shown at 9fb5663 on all four seeds and at 82fe673 on seeds
   1 and 2 (15,348 cells); seeds 3 and 4 of image A at 82fe673 had not finished routing.
3. The start-up and RGMII checks pass with 0.95 ns (STOP release) and 0.110 ns (RGMII, each
   side) to spare on an assumed primary clock network delay of 0.5 to 1.5 ns, which nextpnr
   does not model (Timing budget document). The crossing from `core_rst` through the capture's
   write-side reset LUT into its status synchronizer is routed in 8.53 ns in both images,
   above the 8 ns by which the Timing budget judges the capture status word; the real bound is
   the skew between bits that change together, which we have not read. Registering that reset
   in the capture would remove the long route and the LUT in front of the synchronizer.
4. `a_reset_dac` fails on one sample: the first sample period after a DAC reset carries zero
   where the check wants the sample the core handed over during the DAC start sequence
   (`tests/cases/known_failures.txt`, record "Domain resets, drifting clocks and a stopped link
   at the lowest rate"). The supervision domain has no reset of its own and the RGMII receive
   domain is reset only with the management domain, so neither is tested alone.
5. Findings of the review of the new units that are open (Design review, rows 15, 17 and 18):
   `phy_reset_n` is held low for 2.56 us after `CONTROL[3]` and 10.2 us at power-on, against
   about 10 ms that common gigabit PHYs need; after a relock with another frame timing the
   capture can report a wrong first frame; after a DAC reset alone an arm answered just
   before frame F misses it and waits for the frame number to come round again (174.76 ms).
6. A beam of D 101 or 102 whose frame message arrives just after its restart slot waits a frame
   after a core reset and would then start a frame early (record "Beams of variant B did not
   restart after a core reset"); no case covers it.
7. Not built: the complex trim multiplier of the later release.
8. Weaknesses left as they are: `dbf_crc32.sv` has 26.7 % line coverage; the four-state and
   netlist runs use seed 1 only; the model's queue-timing constants follow an earlier RTL
   and matter only for commits at the edge of the late rule, which no case exercises.

The customer's resource table holds estimates. The design uses fewer LUTs (36,808 LUT4 in A
and 29,184 in B after synthesis) and more multipliers in A (140 of 156) than that table, for
the reasons given in the Beamformer specification, section Resources.
