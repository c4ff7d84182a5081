# Domain resets, drifting clocks and a stopped link at the lowest rate

Eight cases were added, each at full load unless named: `a_reset_link`, `a_reset_dac`, `b_reset_mgmt`, `a_reset_rgmii`, `a_reset_sup`, `a_drift`, `b_drift` and `b_stop_low`. `a_ref_loss` now carries the register write aimed at the first core cycle after the reference-loss reset. Every run below is seed 1 in Verilator at commit 7670135 unless named. `make tb-short` at that commit gives 19 passed, 0 failed, with `a_reset_dac` held as a known failure, in about 3.5 min.

## What the cases check

The outcomes come from the Beamformer specification, section Resets. The testbench finds the end of each reset from the synchronizer output of its domain and aims the first transfer at it: a request whose first nibble is sampled on the first `rgmii_rxc` edge after the receive reset (5.0 ns after it in every run), the first samples at the DAC pins after `dac_reset_n` rises, and lock after the link receiver's reset.

Where a case cannot know when the design resumes (training after a link reset or a stopped clock), the generator used to leave the samples free, and the resume check then only asked for a live output. Those samples now carry the flag F with the output of a model run without the fault. Once every tap of the filters holds new samples the chain must give exactly that output, so the resume check two frames after lock is exact again. The DAC reset uses the same flag, because the core runs on and only the pins stop.

## Findings

After a DAC reset the lanes return 392 ns after `dac_reset_n` rises, on the old sample grid, but the first three samples are wrong.

```
sample at 145791.7 ns after the DAC reset is 0000000000000000..., wanted F 0001f74c08cdfda5...
sample at 145825.0 ns after the DAC reset is fa3000820d83fab4..., wanted F faaffc78fb63f5ac...
check first sample after reset FAIL  lanes back 392.1 ns after dac_reset_n rose, -0.001 ns off the old grid, 3 of the first 8 samples wrong
```

The second and third samples are those of signal times 3702 and 3703, which left the pins 88 samples earlier, before the reset. `dbf_dac_tx` restarts its write slot at 0 and its read slot two behind it, at 6, so it reads slots 6 and 7 of the ring buffer before they are written again. The first sample is the cleared output register. The RTL was not changed here, so `a_reset_dac` is listed in `tests/cases/known_failures.txt`.

At power-on the same two slots are read before they were ever written, so in Icarus the first two samples on every DAC lane are unknown. The four-state check used to start at 13 us and missed them, because the lanes start at 11.39 us. It now checks each group of pins from the end of its own power-on reset, and `a_smoke` then fails in Icarus:

```
  11425.000 ns: unknown output, supervision 010011011, RGMII 100000, DAC xxxxxxxxxxxxxxxx1
check known outputs            FAIL  22 unknown values after reset (supervision pins from 10205.4 ns, RGMII from 10349.4 ns, DAC lanes from 11391.7 ns)
```

The first beam FIFO level check counted every beam. After a management reset all beams are disabled but the sender goes on, so each FIFO of `b_reset_mgmt` filled to 511 words and stayed full. The specification sets 88 words for a running beam only, so the check now counts enabled beams with neither side of the FIFO in reset. A beam that is enabled again by a commit then starts with a full FIFO of old words, which no case covers.

`b_stop_low` passes. With beam 0 at 3.84 MS/s the output equals the undisturbed output for a whole frame from two frames after relock, so the known issue of no low-rate full-output check is closed by a passing case.

The bank of B for M = 125 came out with a few coefficients one LSB apart between two generator runs that used different BLAS thread counts. The generator now runs on one thread, and all 20 short cases regenerate unchanged with it.

## Results

| Case | Result | Figures |
|---|---|---|
| a_reset_link | pass | muted after 5.8 samples, lock 54.4 us after the reset (limit 60 us), exact from two frames after lock |
| a_reset_dac | known failure | lanes back after 392 ns on the old grid, 3 of the first 8 samples wrong, transmit enable back 48 ns after the first sample |
| b_reset_mgmt | pass | first request 5.0 ns after the receive reset, answered, reset values read back, PHY −100 ppm, supervision +100 ppm |
| a_reset_rgmii | pass | 1400-byte ID read answered before the reset and not across it, PHY +100 ppm and stopped in reset |
| a_reset_sup | pass | first request 5.0 ns after the power-on receive reset (10362.6 ns), answered |
| a_drift | pass | latency 4478.2 to 4502.2 ns over 64 frames, beam FIFOs at most 30 words |
| b_drift | pass | latency 4474.0 to 4498.0 ns over 64 frames, beam FIFOs at most 82 words (83 in `b_full_load`) |
| b_stop_low | pass | muted after 7.6 samples, exact from two frames after relock, beam 0 FIFO at most 5 words |
| a_ref_loss | pass | the GAIN write reached the core 11.1 ns after `core_rst` fell, status OK |

The drift moves the link 12 ns ahead of the DAC reference, 12 ns behind it and back, at 300 ppm. That is more than one link word (8.33 ns) each way, and the 24 ns latency spread follows it.

## Checks seen to fail

Two copies of cases with one bit changed in the 100 F samples around two frames after relock fail the resume check (`a_reset_link` and `b_stop_low`). A copy of the testbench with tightened rules fails each new check: lock within 50 us instead of 60 us (`link relock`), zeros from 3 samples after the link reset (`mute`), samples counted from two periods before the fall of `dac_reset_n` (`DAC reset`), the enable back within 40 ns (`transmit enable return`), the first request sent 16 ns after the receive reset (`first access after reset` in `b_reset_mgmt`) and the long frame sent before the `CONTROL` write (`frame across reset`). `first sample after reset` and `known outputs` fail on the RTL as described above, and `beam FIFO level` failed on the full FIFOs of the disabled beams.

## Four-state run

`make four-state` now runs every short case in Icarus, three at a time, and prints each case's own result next to its verdict on unknown outputs.

| Run | Cases run | No unknown output | All checks pass |
|---|---|---|---|
| earlier release record, commit 1f95266 | 8 of 12 | 8 | 8 |
| tree of commit a3c135d, check from 13 us | 20 of 20, in 49 min | 20 | 19, `a_reset_dac` fails as in Verilator |
| commit 7670135, check from the end of each power-on reset | 20 of 20, in 44 min | 0 | 0 |

In the second run every case fails `known outputs` and nothing else, apart from the known failure of `a_reset_dac`. The first five notes of every case are the DAC lanes at 11425 to 11437 ns, the two samples described above, and each case counts 21 to 36 unknown values, which fits those two samples. The target therefore fails until `dbf_dac_tx` stops sending unwritten ring-buffer slots.

## Not run or not checked

Every case ran with seed 1 only, so the PHY and supervision clocks sat at the ends of their tolerance only in the five cases that fix them. None of the new cases can run on the netlist, because their checks read reset and FIFO signals inside `dbf_top`. That no part of a block from before a link reset reaches the core is seen only through the exact output from two frames after lock, not block by block. The supervision domain has no reset besides power-on, and the RGMII receive domain none of its own, so neither was reset alone in traffic. A management PLL loss, which resets the management and RGMII receive domains without `cfg_rst`, needs a stopped supervision clock and was not run.

## After the ring buffer fix

At commit e0bed25 `dbf_dac_tx` writes the two ring-buffer slots of the start sequence (the `RELEASE` and `START` sample periods) before the read side first reads them, so no sample from before a DAC reset and no unknown sample at power-on leaves the pins. `a_reset_dac` now fails on its first sample period only, which carries zero where the check wants the model's sample:

```
sample at 145791.7 ns after the DAC reset is 0000000000000000..., wanted F 0001f74c08cdfda5...
check first sample after reset FAIL  lanes back 392.1 ns after dac_reset_n rose, -0.001 ns off the old grid, 1 of the first 8 samples wrong
```

The core handed that sample over while the crossing was still holding its start sequence, and the serializer register starts from zero. The case stays in `tests/cases/known_failures.txt` with that reason.
