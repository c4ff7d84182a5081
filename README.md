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
of requests), the Design review, the Pin and bank plan, the Clock and reset plan and the
Timing budget (external interfaces and clock crossings).

## Layout

| Folder | Content |
|---|---|
| `rtl/` | the RTL: `dbf_top.sv`, the shell (`rtl/shell/`, link receiver, DAC interface, calibration capture, management port with MDIO and SPI, clocks, supervisor), the core (`rtl/core/`, interpolators, NCOs, weighting, antenna stages, TDD blanking, bank protocol) and shared blocks (`rtl/common/`) |
| `sim/ecp5/` | behavioural models of the ECP5 primitives for simulation |
| `model/` | the bit-exact Python model (`model/dbf/`), the filter-bank designer, the report and case generators (`model/tools/`) and the Murphi models of the bank protocol (`model/murphi/`) |
| `host/` | the host utility for the management port (`python3 -m dbf_host` from `host/`): register access, bursts with busy retries, bank loading, MDIO and SPI access and the capture readout |
| `tb/` | the top-level testbench and the unit testbenches (`tb/unit/`) |
| `tests/` | the model's unit tests (`tests/model/`), the host utility's tests (`tests/host/`), the generated top-level cases (`tests/cases/`), the planted-fault table and its runner (`tests/mutants/`) |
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
| `pins` | every port has a pin and an I/O standard, against the Trellis package database, and the generated pin tables of the Pin and bank plan match the LPF |
| `flow-test` | the pin checker, the pin table generator, the placement picture, the flow settings, the seed table and the release record on deliberately broken inputs, and `make release` with stand-in steps for its order, its slots and its verdicts |
| `doc-check` | every document parses without a message, and the port and register tables of the interface match `dbf_top`, the answers of the RTL and the model |
| `model-test` | the unit tests of the model and of the host utility (`pytest tests/model tests/host`) |
| `unit` | the unit testbenches in Verilator and Icarus |
| `tb-short` | the top-level testbench on the short cases, held against `tests/cases/known_failures.txt` |
| `synth-A`, `synth-B` | synthesis of both variants (shell once, core per variant) |
| `pack-A`, `pack-B` | nextpnr packing of both images for the device |
| `mutants` | each planted fault of `tests/mutants/table.csv` must be caught by its check |

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make pin-table` | writes the pin tables of the Pin and bank plan (`doc/generated/pins.rst`) from the LPF again, after a pin change |
| `make floorplan-figure` | draws the floorplan picture of the specification (`doc/figures/floorplan.png`) from the shell regions, the committed shell placement and the core floorplan |
| `make shell-placement` | places the shell once from image A inside its regions and writes `flow/floorplan/shell_placement.json`, which is committed and must be made again whenever the shell netlist changes |
| `make pnr VARIANT=A SEED=1` | place and route of one image with the shell placement locked, the core multipliers bound to their units' sites (`flow/floorplan/`, `CORE_FLOORPLAN=areas` also holds the core fabric to its areas) and the start-up and RGMII routed delays read |
| `make pnr-seeds` | both images on the four release seeds side by side, one thread each, and one table per image; an image passes when the committed seed (`PNR_SEED` in `flow/settings.mk`) and one other meet every clock with no hold violation. A run still going after `PNR_TIME_LIMIT` (110 minutes) is stopped and counts as failed |
| `make floorplan-check VARIANT=A`, `make route-check VARIANT=A` | no core cell in a shell region or pocket, and the start-up paths and the RGMII receive window inside their bounds, on a routed image |
| `make shell-match`, `make shell-match-seeds` | the shell cells of both routed images at the same sites, on one seed or on every release seed |
| `make bit VARIANT=A` | the bitstream |
| `make model` | the Murphi models of the bank protocol (needs the Debian package `rumur`) |
| `make release` | every full-size run of a release, side by side on `RELEASE_JOBS` cores (default 15): both images on the four release seeds and a second run of the committed seed, the bitstreams, the seed tables, the shell placement match, the routed checks, the full-length runs, coverage, the netlist smoke test of each variant, the four-state run in 12 parts and the marker sweep. It writes `build/release/summary.md` and ends with `N passed, M failed`. The run at f205014 took 112.5 min on 15 cores, because one run of image A went on to the 110-minute limit (record "Release run of f205014"). Write the console output outside the checkout, because the record fails on a tree that is not clean |
| `make tb-phy-reset` | `a_phy_reset_long`, the PHY reset pulse and wait at their full lengths (10.49 ms and 164 us), about 15 minutes |
| `make mark-sweep` | the link phase swept over one core period in 100 ps steps with three power-ups each and a random-resolution model of the marker samplers, and the drift case, about 7 minutes with four jobs |
| `make ooc UNIT=<module> FREQ=<MHz>` | out-of-context timing of one unit |

A release is made once from a fresh clone with an empty `build/`. Synthesis of both images
runs first, with the two netlist smoke tests and three of the four-state parts beside it.
When synthesis ends, the ten place-and-route runs take ten of the 15 slots and the other
simulations queue for the remaining five, so no run waits for a simulation. Every step uses
one core (`PNR_THREADS=1`, `TB_JOBS=1`, `MARK_SWEEP_JOBS=1`). The routed checks run on the
committed seed and on every other seed whose run passed, and `bit-match` fails when the second
run of the committed seed gives a different bitstream. A step that fails does not stop the
others, and a step whose input step failed is failed without running. Each step leaves its
log, its start and end time and its verdict in `build/release`. The summary holds every step's
verdict, wall time and figures, both seed tables, the size and SHA-256 of both bitstreams and
of the second runs, the commit, whether the tree was clean and the tool versions. A missing
bitstream, seed table, commit or tool, an unparsed table line or a tree that was not clean
fails the record, which counts as one more failed item in the tally.

The tools are the ones installed on the build machine: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus Verilog 13, Python 3.11 with numpy,
scipy, matplotlib, pytest and docutils.

## Status

Every figure names the commit or the run record that made it. Run records are under
`runs/` (`runs/model/`, `runs/ooc/`, `runs/pnr/`, `runs/release/`, `runs/tb/`). The `ID`
register reads 0x44420100, the number of release 1.0.

The RTL, flow and shell placement of main are those of f205014; later commits change
documents and records only. f205014 holds the mends of the last faults found at the ports
(record "Marker chain after a core reset, the queue's head times, a payload that forges the
frame boundary"): the marker hold of the marker synchronizer runs through a core reset, so the
chain is chosen again on the markers of the reset; the bank queue takes a weight write or a
retune at its head in one core cycle and holds only a commit until the beams' new offsets
reach its checks; and the link receiver's frame search takes a place only where all eight
lanes report the frame boundary within the deskew window with header nibbles that fit, and
goes on once without the places taken when the first block after training is bad. It also
holds a shell placement of seed 1 made for that link receiver, with the link region widened
from column 27 to column 31 (record "Release run of f205014"). The release run of f205014 from a fresh clone with an empty
`build/` took 112.5 minutes and passed 41 of 42 steps. Both images meet every clock with hold
on the committed seed and at least one other (A on seeds 1 to 3, B on all four); the run of A on
seed 4 was stopped at the time limit of 110 minutes while still routing. The shell sits on
the same 20,357 sites in both images, and all 78 short cases pass in Icarus with no unknown
output. `make ci` passed 12 of 12 steps on a clean clone of 5623d7f, whose RTL and flow are
those of f205014, in 6 min 54 s with an empty HOME.

Two earlier shell placements are kept in `flow/floorplan/previous/`, and no target uses
them. `shell_placement_ce00fbb.json` runs with the RTL and shell regions of ce00fbb (and of
the commits up to 8110593) when copied over `flow/floorplan/shell_placement.json`, and
`shell_placement_47a5cf0.json` with those of 47a5cf0 (and of the commits up to 040d78a,
whose shell netlist is the same).

### Met

| Target | Result | Source |
|---|---|---|
| Image and alias rejection, A at 70 dB, every ratio of the test list | worst single tone 74.4 dB, summed images 73.7 dB, ripple at most 0.076 dB | `runs/model/image_rejection.txt`, commit f9bef29 |
| Image and alias rejection, B at 80 dB, every ratio of the test list | worst single tone 84.2 dB, summed images 84.6 dB, ripple at most 0.056 dB | same |
| NCO spurious-free range above 90 dBc, retune without a phase step | at least 107.7 dBc over 12 frequency words, no phase step at the switch | `runs/model/nco.txt`, commit 639d471 |
| Beam pattern on an eight-element line array | pointing error below 0.005 degrees, sidelobes within 0.01 dB of the design | `runs/model/beam_pattern.txt`, commit 5cb6105 |
| Bit-exact chain against the model, short runs | all 78 short cases pass and none is listed in `tests/cases/known_failures.txt`: full load of both variants, retune, a retune in every message slot for 36 frames, commits two frames apart with a full set between them and one for the next frame behind a retune and five weight writes, retunes to an equal or longer delay with sample 0 of every new stream at m = 0, link error and a bit error on each lane in every field, relock at each block position and with a CRC error after the first good blocks, a frame shift of the sender, a realign with the frames renumbered while the link is locked, header bits that fail the CRC, eight link resets in a row, also with a payload that imitates the sync slots, with one that forges the frame boundary on every lane and with one that forges it with a fitting header, stopped link clocks at 12 and 3.84 MS/s and in seven slots of a block, link resets aimed at the marker cycle, the marker chain chosen again in a core reset after the link phase has moved, a reset of each clock domain in traffic with a first-cycle access, core resets at full load, during a bank switch at every slot, with a late frame message and with a CRC error in the restart frame, register, MDIO, SPI and `CONTROL` access during a reference outage, beams whose blocks carry no sample, gain writes, second bad blocks, commits behind retunes, NCO phase after two core resets, drifting link, PHY and supervision clocks, the marker sweep and drift, bank load race, back-to-back commits, power-up, the PHY reset, calibration capture, TDD blanking, MDIO and SPI, smoke of both variants | `make tb-short` on the RTL of f205014; record "Marker chain after a core reset, the queue's head times, a payload that forges the frame boundary" |
| 30 MS/s per antenna | 30 MS/s within 0.00 ppm on all eight antennas of `a_m128`, `a_long`, `b_long` and `a_capture_full`, no irregular period; `a_capture_full` reads back all 24,576 capture words | release run of f205014, step `tb-long` |
| Mute within 30 output samples, resume within two frames of relock | mute after at most 17.7 samples (CRC error) and 5.8 (link reset); every bad block muted and flushed also while the link relocks; full output two frames after relock also at 3.84 MS/s (`b_stop_low`); payload from the first good block and `PHASE_MISMATCHES` at 0 after stops in slots 0, 8, 9, 10, 21, 30 and 39 of a block and after link resets whose divider stop falls in the marker cycle | `a_relock_blocks`, `a_link_error`, `a_reset_link`, `a_relock_crc`, `b_relock_crc`, `b_relock`, `b_stop_low`, `a_stop_mark`, `b_stop_mark`, `a_reset_mark` in `make tb-short` on the RTL of f205014 |
| Lock within 60 us of the end of a link reset | eight resets at full load lock 54.7 to 55.4 us after their end, eight under payloads that imitate the sync slots 54.7 to 55.5 us and eight under payloads that forge the frame boundary 54.6 to 55.4 us, in both images; with a forged boundary whose header nibbles fit, the search takes it, finds the first block bad and goes on, and the eight resets lock 58.7 to 59.4 us after their end; the worst case derived in the Beamformer specification is 59.7 us | `a_link_resets`, `a_sync_payload`, `b_sync_payload`, `a_frame_payload`, `b_frame_payload`, `a_frame_header`, `b_frame_header` in `make tb-short` on the RTL of f205014 |
| Link-to-DAC latency under 5 us, the same on every power-up | 4478 to 4532 ns pin to pin over the short cases, depending on the link phase; the marker sweep (336 power-ups over one core period in 100 ps steps) registers the frame on the same cycle on all three power-ups of every phase except 7.369 and 7.469 ns, inside the specified band of 7.29 to 7.56 ns | latency checks of `make tb-short` on the RTL of f205014; release run of f205014, step `mark-sweep` |
| PHY reset held for the PHY | `phy_reset_n` low for 10,487,829 ns at power-on and on `CONTROL[3]` (10 ms needed, assumed), first MDC 164 us after the pulse (100 us needed, assumed) | release run of f205014, step `tb-phy-reset` |
| Calibration capture, TDD blanking, MDIO and SPI | built, specified, modelled, unit-tested and checked at the top level word for word and sample for sample | records "Unit testbenches of the capture, TDD blanking and the MDIO and SPI controllers" and "Top-level cases of the capture, TDD blanking, MDIO and SPI" |
| Smoke test on the synthesized netlist, both variants | `a_smoke` and `b_smoke` pass all 10 checks each on the Yosys netlists in Icarus | release run of f205014, steps `gate-smoke-A` and `gate-smoke-B` |
| Line coverage of the RTL at least 90 % | 96.9 % of 4,345 lines over every short case | release run of f205014, step `coverage` |
| Four-state run with no unknown control output after reset | all 78 short cases in Icarus with no unknown value on the control, RGMII, SPI, MDIO or DAC pins after the power-on reset of each group, and every one passes its own checks | release run of f205014, steps `four-state-1` to `-12` |
| Every clock met with the shell locked, hold included (`core_clk` 90, `link_clk` 120, `dac_clk` 120, `mgmt_clk` 125, `rgmii_rxc` 125, `sup_clk` 25 MHz) | image A on seeds 1, 2 and 3 and image B on all four seeds; committed seed 1: A `core_clk` +0.68 ns, `link_clk` +1.26 ns, `mgmt_clk` +0.42 ns, B +0.35, +1.14 and +0.24 ns; the smallest slack of any run is `core_clk` +0.05 ns (A seed 3); no hold violation, no allow-fail or allow-unconstrained option; 13 to 89 minutes a run, and the A run on seed 4 stopped at the 110-minute limit while routing | release run of f205014, steps `pnr-A-1` to `pnr-B-4`, `seed-table-A`, `seed-table-B` |
| The shell at the same sites in both images | 20,357 shell cells on seeds 1 to 3 (seed 4 not compared, its A run was stopped); floorplan check on every run that finished | release run of f205014, steps `shell-match-seeds`, `floorplan-check-A`, `floorplan-check-B` |
| Every clock crossing listed, synchronized and bounded in the routed delays | every row of the crossing table read from the seven finished release runs, the largest 7.35 ns (`sup_clk` to asynchronous pins, no bound), 4.79 ns (`core_clk` to `link_clk`, bound 8.33 ns) and 5.50 ns (`core_clk` to `mgmt_clk`, bound 8 ns); start-up paths, RGMII receive window and hand-over and marker routes inside their windows on every finished run | release run of f205014, steps `route-check-A` and `route-check-B`; Timing budget, section Clock domain crossings |
| Bitstreams pack, and a second run gives the same one | image A 1,394,501 bytes, image B 1,214,990 bytes, seed 1, the same from the second run | release run of f205014, steps `bit-A`, `bit-B`, `bit-match-A`, `bit-match-B` |
| A pin and an I/O standard for every port | 50 ports, banks and LVDS pairs consistent with the package database, `phy_mdio` bidirectional; the pin tables of the Pin and bank plan generated from the LPF | `make pins` in `make ci` on 5623d7f |
| Ports, registers and meetings specified | every port of `dbf_top` and every register address of both images in the Beamformer interface, checked against the RTL's answers to 995 (A) and 984 (B) probed addresses and against the model | `make doc-check` in `make ci` on 5623d7f |
| Bank protocol model-checked | both models pass, and the copies with the queue one entry short, the race guard removed or a commit checked before its retune's settings fail (5 of 5 as expected) | `make model` at 30337ff, whose bank protocol and Murphi models are those of f205014 |
| Planted faults caught | 7 of 7 run (the NCO mixer, the interpolator, the deframer, the capture, the TDD unit, the LPF and the device settings), each check first seen to pass on the unchanged tree; one more proved equivalent and kept listed | `make mutants` in `make ci` on 5623d7f, `tests/mutants/table.csv` |
| Units a third faster than their clock, out of context | link receiver 167.0 MHz (`link_clk`, 160) and 141.9 MHz (`core_clk`, 120) at 1df1781, bank controller 154.0 MHz and beam controller 156.1 MHz (120) at 3f5dbef, read-ahead buffer 130.5 MHz and interpolator 147.1 MHz (120) at 5cc5d91, shell bus 196.5 MHz (166) at aafc3d6; frame timer 133.1 MHz, management logic 183.7 MHz at 166, both at 47a5cf0; weighting 165 MHz, NCO and mixer 167.5 MHz, antenna stage 196.5 MHz, TDD 157 to 181 MHz, capture 146 MHz (`core_clk`) and 179 MHz (`mgmt_clk`), MDIO 177 MHz and SPI 202 MHz at 167, from earlier commits | `runs/ooc/`, records "Link receiver out of context after the cross-lane frame search", "Out-of-context timing of the bank controller and the beam controller after the queue head change", "A new stream that starts behind the old stream's unused words" and "Units out of context after the port fault mends were merged"; the shell bus run is in record "Release run of ce00fbb" |
| Both variants synthesize and pack | A 42,950 LUT4 (a carry cell counted as two), 39,399 FF, 114 EBR, 140 multipliers; B 34,202 LUT4, 31,905 FF, 108 EBR, 104 multipliers | release run of f205014, steps `synth-A` and `synth-B`; `make pack` in `make ci` on 5623d7f |

### Known issues

Each item is open, with its reason. The specification's own list of design limitations is in
the Beamformer specification, section Known limitations.

1. Faults found by reading the RTL against the documents, not fixed and not covered by a
   case (Beamformer specification, sections Resets and Management reset and the banks):
   the weight memories keep their contents through `CONTROL[3]`, and a commit that enables
   a beam whose weights the baseband unit did not send again puts the old weights on air;
   every management reset returns `CONTROL` to 0x100, so after a management PLL loss that
   the host did not cause `dac_tx_enable` can rise again although the host had switched
   transmission off; a frame whose start delimiter reaches the RGMII receive buffer on the
   last `rgmii_rxc` edge of the management reset or the one after it is accepted, against
   the rule that no port accepts a transfer while the logic behind it is in reset.
2. The host utility resends a request whose reply was lost, so a write with a side effect
   (`SPI_DATA`, `CAPTURE_CONTROL`, a reset in `CONTROL`) can happen twice; its MDIO read
   reports a missing PHY as a refused access; its command line has no names for the weight,
   coefficient and capture data registers. Every unit of this design answers on the same
   MAC and IP address, so each needs its own network segment (Integration guide).
3. Margins that rest on one cycle or an assumption: a beam with D of 102 must keep its
   frame message by cycle 35 after slot 0 and gets it by cycle 34 (Design review, row 22);
   the marker step lies at 7.29 to 7.56 ns of link phase on the wire model, and its
   position on a board depends on the routed delays of that board's image; the MTBF of
   every synchronizer, the DELAYG tap delay, the PLL VCO range and the reference clock
   tolerances rest on assumed figures (Timing budget); `CAPTURE_CONTROL` answers busy one
   `core_clk` cycle longer after a core reset; the link FIFO's two-sample rule holds a
   restart at most two cycles only because commits to one FIFO are a block apart, which
   the deframer gives and nothing in the FIFO checks; the worst-case lock time of 59.7 us
   leaves 0.3 us below the 60 us limit, the cases whose forged boundary has a fitting
   header lock 58.7 to 59.4 us after a reset, the frame search's dwell keeps two cycles to
   spare by count, no case drives the retry of a frame search or a near search after a
   failed deskew, and the forged-boundary cases meet the search's window only at reset
   times chosen for seed 1 with a probe, which a change of the testbench or the management
   timing can move; a pause of the link clock shorter than 28 ns is not seen by the marker
   hold and delays a marker by less than the one sample that the frame timer accepts;
   `core_clk` of image A closes with +0.05 to +0.68 ns over the release seeds, and its worst
   path on seeds 2 and 3 runs from the message FIFO through the bank queue's commit window
   check into the queue RAM; image A routes slowly since the link region was widened and the
   queue changed, 30 to 89 minutes on seeds 1 to 3, and its run on seed 4 did not finish
   within the 110-minute limit.
4. The marker sweep and the long PHY reset run in variant A only; the four-state and
   netlist runs use the first random seed of each case only, and the short cases run on
   seed 1 only.
5. Not built: the complex trim multiplier of the later release.
6. Weaknesses left as they are: `STATUS` bit 0 reads 0 during a reference outage while the
   link stays locked, because it comes from a `core_clk` copy that the core reset clears,
   and no document says so; a payload that forges the frame boundary with a fitting header
   twice before the real one in a frame search, or on one lane within 7 slots before that
   lane's boundary, can still delay lock past 60 us (Beamformer specification, section
   Lock), and no case holds either; a retune between ratios outside the variant's rates
   that lengthens D by 80 or more starts the new stream a frame early (Beamformer
   specification, Known limitations); the link region of the shell was widened by four
   columns for the new frame search, which takes that fabric from the areas of beams 0
   and 3; the shell placer's legaliser did not finish on the first version of the search
   for a reason that was not found (record "Link receiver out of context after the
   cross-lane frame search").

The customer's resource table holds estimates. The design uses fewer LUTs (42,950 LUT4 in A
and 34,202 in B after synthesis at f205014) and more multipliers in A (140 of 156) than that
table, for the reasons given in the Beamformer specification, section Resources.
