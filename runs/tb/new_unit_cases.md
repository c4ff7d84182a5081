# Top-level cases of the capture, TDD blanking, MDIO and SPI

Five short cases and one release case now drive the calibration capture, TDD blanking and the MDIO and SPI controllers from the pins, as a host and the board would. They are written by `model/tools/gen_cases.py` and checked against the bit-exact model. The short runs below used commit c846f61, Verilator and seed 1.

| Case | What it does | Frames | Verilator run | Result |
|---|---|---|---|---|
| `a_capture` | six beams at 10 MS/s, capture armed for frame 56 at offset 20, a CRC error in block 2 of frame 57 inside the capture, samples 0 to 191 and 3040 to 3071 of every antenna read back | 232 | 25 s | pass, 14 checks |
| `b_capture` | four beams at 24 MS/s, capture armed for frame 59 at offset 57, samples 0 to 63 and 3040 to 3071 of every antenna read back | 172 | 20 s | pass, 12 checks |
| `a_tdd` | six beams, `PERIOD` 40, `ON` 5, `OFF` 25 committed for frame 47, then 16, 3, 11 for frame 56, and a loss of lock in frame 57 | 72 | 7 s | pass, 13 checks |
| `b_tdd` | four beams, a window that wraps (20, 12, 4) committed for frame 50, then blanking off for frame 59 | 72 | 7 s | pass, 11 checks |
| `a_phy_control` | one beam, an MDIO write and three reads (one of an address with no PHY), two SPI transfers to the DAC and one to the clock chip, with the busy and refused answers | 103 | 12 s | pass, 13 checks |
| `a_capture_full` (release) | the capture of `a_capture` read back in full, 96 reads of 256 words | 1728 | 3 min 3 s | pass, 15 checks |

`make tb-long` now runs `a_capture_full` after `a_m128`, `a_long` and `b_long`, and all four pass in 12 min 30 s, each at 30.000000 MS/s on all eight antennas. The readout runs from about 0.28 ms to 3.74 ms of the run, 3.5 ms for 24,576 words or about 140 ns per word with the frame overheads, which is more than the seven `mgmt_clk` cycles per read and the 32 ns per word on the wire. We did not look into where the rest goes. With the new cases, `make tb-short` passes 24 of 25 cases in 4 min 19 s. The one failure is `a_reset_dac`, already listed in `tests/cases/known_failures.txt`. `make model-test` passes 372 tests and `make doc-check` parses all six documents.

## How the cases are judged

The host side is the usual one. Every request in `mgmt_tx.hex` waits for the reply before it, and the reply is compared byte for byte with `mgmt_rx.hex`. The capture words come from `dbf.capture.expected` on the model's output, so a read is word-exact for every sample flagged E or Z. Two kinds of field cannot be known ahead: the live frame number in `CAPTURE_STATUS[31:16]`, `TDD_STATE[7:4]`, whose bit 6 follows the window from sample to sample, and capture words whose sample the model leaves free (the X and R samples at the edges of the mute). The generator writes those nibbles as `x`, and the testbench then checks the FCS for validity and compares the rest. Verilator has no unknown bits, so the free nibbles are kept in a mask next to the frame and not as x in the frame itself. Our first run had stored them as x and found 19 replies different in the capture and TDD cases.

A second check does not rely on the model. With `capture_first` in `case.txt`, every `CAPTURE_DATA` word read back is compared with the sample of its antenna that left the DAC pins with signal time `80 F + s + n`, the free ones included.

```
check capture against pins     PASS  1792 words from frame 56 offset 20, 0 differ, 0 not at the pins
check mute                     PASS  link error in slot 18340, muted after 17.5 samples, core saw link_bad 445.1 ns later
check capture against pins     PASS  24576 words from frame 56 offset 20, 0 differ, 0 not at the pins
```

The TDD cases are judged by the sample comparison alone, because `dbf.tdd.blank` zeroes every blanked sample of the model output and flags it Z. `a_tdd` has 177 switch points in its 70 compared frames, and `b_tdd` 72. The loss of lock in `a_tdd` falls under the second schedule, and the mute and resume checks pass with the blanking in place.

## Board models

`dbf_tb.sv` now holds a Clause 22 PHY at address 1 and two SPI targets, one per chip select, with pull-ups on `phy_mdio` and `spi_miso`. We could not reuse the unit testbench models, because `tb/run_tb.sh` compiles `dbf_tb.sv` alone and neither simulator finds an include relative to the including file. The PHY answers 300 ns after the MDC rise and the SPI targets 20 ns after the SCLK fall, each showing the wrong level before that, so a controller that samples early reads wrong data.

Our first `a_phy_control` expected a busy `SPI_STATUS` and a busy `SPI_DATA` read one after the other behind the write that starts a 24-bit transfer. The second came back OK. A request takes about 2 us round trip, and the transfer lasts 4.0 us, so only one read fits inside it. The case now reads `SPI_DATA` busy behind the DAC write and `SPI_STATUS` busy behind the clock chip write. In the same run our SPI target lost the read bit of the instruction as further bits shifted in, so both register reads came back 0. It now keeps the instruction after 16 bits.

## Gate reopening

`b_tdd` failed the gate reopening check once on the first sample of its beams (antenna 3 stepped to 8768 at signal time 3840), which the model also gives and which is not a reopening after a mute. A TDD window opens with a full-scale step by design. The generator therefore writes `start_frame` and the `tdd_commit` lines into `case.txt`, and the testbench counts steps on the first beam sample and on window openings and anchors apart. Older cases carry neither key and are judged as before.

## Checks seen to fail

Each new check was run once on a broken copy of a case in `/tmp`, with the testbench of commit 3921113 (c846f61 for the status copy). The copies were not committed.

| Copy | Change | Check that failed |
|---|---|---|
| `a_capture` | `capture_first = 56 21` | capture against pins, 1285 of 1792 words differ |
| `a_capture` | one nibble of a capture word in `mgmt_rx.hex` | management replies, 1 of 41 differs |
| `a_capture` | `CAPTURE_STATUS` complete read as `0x20` in a reply whose frame number is free | management replies, 1 of 41 differs |
| `a_phy_control` | `mdio_frames = 5`, `spi_transfers = 4` | MDIO frames and SPI transfers |
| `a_tdd` | second schedule with `ON` 4 | gate reopening, 14 steps at the real window openings |
| `b_tdd` | no `start_frame` | gate reopening, 1 step |

The timing checks of the board models were tried in a small Icarus bench that drives MDC at a 300 ns period, both chip selects low and MOSI changing on the SCLK rise. The PHY reported 79 errors and the SPI target 9.

## Four-state run

`make four-state` ran all 25 short cases in Icarus at commit 02ef539, three at a time, in 57 min. Every case fails the known outputs check and nothing else, except `a_reset_dac`, which also fails its first-sample check as in Verilator. Each log prints the first five unknown values, all on the DAC lanes from 11425 ns, where the lanes start with two ring-buffer slots that were never written (run record Domain resets, drifting clocks and a stopped link at the lowest rate). The new cases show the same count of 22 as `a_smoke`, so the board models and the capture and TDD traffic add none. Their other checks pass in Icarus as in Verilator, the capture against the pins and the MDIO and SPI checks included.

```
four-state a_capture: FAIL (the case: FAIL, 13 checks passed, 1 failed)
four-state: 25 of 25 cases with unknown outputs or no result
```

| Case | Unknown values | Other failed checks |
|---|---|---|
| `a_capture`, `a_tdd`, `a_phy_control`, `b_capture`, `b_tdd` | 22 each | none |
| `a_back_to_back`, `a_bank_load`, `a_core_reset`, `a_drift`, `a_full_load`, `a_link_error`, `a_powerup`, `a_ref_loss`, `a_relock_blocks`, `a_reset_link`, `a_reset_rgmii`, `a_retune`, `a_smoke`, `b_full_load`, `b_relock`, `b_stop_low` | 22 each | none |
| `b_drift`, `b_reset_mgmt` | 21 each | none |
| `a_reset_sup` | 36 | none |
| `a_reset_dac` | 22 | first sample after reset |

That run printed the gate reopening line without its count of beam starts and window openings, because Icarus drops a string chosen by the conditional operator. The verdict was not affected, and commit e5b7da0 builds the note with an if.

## Not covered

The design review table has no items for the new units, so the only cover cell changed is that of the gate reopening item. The CI cases read samples 1024 to 2047, the middle EBR pair of each antenna, only in `a_capture_full` at a release. No top-level case covers a TDD commit that is refused, a core reset or reference loss under a schedule, a capture cancel or an arm that meets a running capture, or a management reset during an MDIO or SPI transaction. The unit testbenches under `tb/unit` cover most of these (run record Unit testbenches of the capture, TDD blanking and the MDIO and SPI controllers). All runs used seed 1, and none of the new cases ran on the netlist.

The Registers section of the Beamformer interface still says that the MDIO and SPI addresses answer bad address in this release, which the MDIO and SPI table below it contradicts. We left it as it is.
