# Bit-exact model

The package `dbf` is the reference for the RTL. It follows the arithmetic of the
Beamformer specification down to the last bit, so the testbenches compare the
RTL with it sample by sample. It also designs the interpolator banks and
produces the image-rejection, NCO and beam-pattern reports. Put `model/` on
`sys.path` and import `dbf`. It needs numpy and scipy, and the reports need
matplotlib for their pictures.

## Package

| Module | Contents |
|---|---|
| `arith` | `rnd` and `sat` as used by every stage |
| `nco` | quarter-wave table, Taylor correction, quadrant map, mixer |
| `cmul` | three-multiplier complex product |
| `interp` | prototype length, `phi0`, delay D, bank quantization, frame grid, the interpolator (vectorised and stepwise) |
| `bankdesign` | prototype and bank design, image figures of a bank |
| `images` | single-tone measurement through the bit-exact interpolator |
| `link` | CRC-32/MPEG-2, messages, slot, block and frame builder, deframer |
| `mgmt` | Ethernet, IPv4 and UDP frames of the management protocol, host request sequence |
| `top` | the whole chain of one variant from link slots to antenna samples and DAC lanes |
| `scenario` | tone streams, steering weights and configuration messages for test scenarios |

## Tools

| Command | Output |
|---|---|
| `python3 model/tools/design_bank.py 13/128 --variant A --out bank.hex` | one bank in load order and its figures; exits 1 if it misses the limits |
| `python3 model/tools/unit_vectors.py` | unit-test vectors in `build/vectors/` |
| `python3 model/tools/image_report.py` | `runs/model/image_rejection.txt`, `doc/figures/image_rejection_*.png` |
| `python3 model/tools/nco_report.py` | `runs/model/nco.txt`, `doc/figures/nco.png` |
| `python3 model/tools/beam_report.py` | `runs/model/beam_pattern.txt`, `doc/figures/beam_pattern_*.png` |
| `python3 model/tools/gen_cases.py [case...]` | `tests/cases/<case>/` for the top-level testbench |

Every report ends with an overall verdict and exits 1 when any line fails. The
bank designer takes about ten seconds for M near 128 and caches nothing on
disk. BLAS threads can be limited with `OMP_NUM_THREADS=2`.

## Bank design

A bank depends only on M and K, not on L. The prototype is a weighted
least-squares design with the passband at ±0.40 Fin and a stopband around
every image (k · Fin ± 0.40 Fin), with the gaps between images left free. The
band weights are then refined in a few rounds so that the peak error in every
piece of band meets a target. The passband target is ±0.04 dB, and the target
of image k is the limit plus 6 dB, divided by k. The falling target keeps
the sum over all images close to the first one. At M = 125 there are 124
images, and a flat stopband at the same level would sum to 21 dB more. The
coefficients are then rounded to 18 bits, and every figure is taken from the
rounded bank.

A single tone at the band edge is the hardest case, because its first image
sits at 0.6 Fin, right at the start of the stopband. The grids therefore
contain ±0.40 Fin exactly. Results for the test list of each variant are in
`runs/model/image_rejection.txt`. The worst single image is 74.4 dB for A and
84.2 dB for B, and the summed images are at 73.7 dB and 84.6 dB. With the
same method, K = 17 misses the ripple limit for A.

## Test cases

Each case in `tests/cases/` is written by `gen_cases.py` with fixed seeds, so
running it again gives the same files. The host requests read the identity
registers, load the banks in bursts of at most 256 words, set the complete
flags, and write and read back the gains. The replies are the frames that the
unit sends. Their IPv4 identification counts the replies from zero, with DF
set and a TTL of 64. The management time is estimated at 150 ns per register
word plus the wire time of request and reply and 1 µs per request. The RTL
took 2.68 ms for the loads of `a_m128` against an estimate of 2.67 ms, so the
commit is carried in the first frame after the estimate plus 10 %
(`mgmt_deadline_frame`). Requests that a case holds until a later time, such as
the counter reads at its end, get three times their estimate instead.

The model takes no message before frame 26, to leave the receiver time to
train and lock after power-up. The NCO accumulators start at zero with a zero
word, so a beam's phase at sample n is the sum of the words of all samples
before n. After a core reset they are held at zero from the reset up to
signal time 0 of the restart frame and run on from there, so the first outputs
of a restarting beam, whose signal times come before that point, see phase 0.

The flags in `expect.hex` follow the mute and restart rules. After a bad block
the samples whose DAC time may fall on either side of the mute are X. From
the mute, 30 samples after the block start, to the gate reopening the
expected value is zero (Z). The gate reopens on the first output that holds
a sample of the next good block, in the beam where that happens first. The
five samples around that point must stay under a quarter of full scale (R),
and from there on every sample is exact, computed with zero history. After a
link stop, the block with which the payload resumes depends on the training
time, so the samples are X until the history of every beam is filled from a
point 200 blocks after the restart. When lock drops on bad blocks while the
link clock keeps running, the lanes stay trained, so payload resumes at the
first good block and the samples are exact from there as after a single bad
block. When a running beam changes L, M or enable, the samples between the two
streams' first outputs are X, because the old stream has no samples beyond its
last frame. A `GAIN` or `ANTENNA` write from the host reaches the core at a
time known only to a window, so the exact samples in that window are G, with
the value for the new setting and the value for the old one.

`link.hex` holds what the sender transmits. Link errors are listed in
`events.txt` and applied by the testbench, while a case may also make the
sender itself send a bad block (a wrong CRC word), which then appears only in
`link.hex`.

The model runs the message queue as the core does. A weight write holds the
head for one core cycle and a retune for four output samples, an accepted
commit holds it until its switch is complete 126 output samples after its
boundary, and a commit is refused for the reasons of the specification's
bank protocol, the late rule included. The generator stops when a case is
refused more or fewer commits than it intends.

A core reset, a loss of the DAC reference and a management reset are given to
the model as bounds on when the reset starts and ends, taken from the host and
supervisor timing with a margin. The samples that the start may cut are X.
After a core reset every beam restarts from zero history at one of the frames
whose frame message may be the first one after the reset ends. The model runs
the chain once for each of these frames and marks X wherever the runs differ,
so a restart on the wrong fractional position still fails the exact samples
that follow. A management reset returns the configuration to reset values, so
the beams stay off and the outputs are zero. Messages near a reset are refused
by the generator because the model cannot place them.

A sender may also number its frames anew from some frame on (`renumber` in the
scenario), which changes the frame bits of the headers and the frame messages
but not the sample timing. When the link comes back from a lock loss with
another numbering, the frame timer realigns on the first marker after lock and
the beams restart at the frame of the next block-0 marker. The model takes
that restart as a core reset whose end is known exactly (`realign`), so the
samples after it are exact.
An aimed core reset (`core_reset_at` in the testbench) also names the core
cycles of the frame timer in which it begins. Its bounds are then tight enough
for one restart frame, found from the realign hold of the specification, and
for the fate of a commit that is armed when it comes: completed when every
cycle lies after the first interpolator frame start of the switch, dropped when
every cycle lies before it. A reset that may fall on either side stops the
generator.

| Case | Variant | What it covers |
|---|---|---|
| `a_full_load` | A | six beams at 10 MS/s, six distinct weights per antenna |
| `a_m128` | A | six beams at 13/128, the largest M near the lowest rate, with long bank loads |
| `b_full_load` | B | four beams at 24 MS/s, all 32 payload slots of every block |
| `a_retune` | A | six ratios, then a retune of every NCO with a bank switch and new weights |
| `a_link_error` | A | a CRC error in traffic, mute, restart with lock kept |
| `b_relock` | B | the link stops for two frames, mute, retraining and recovery |
| `a_back_to_back` | A | sets committed one frame apart, a commit outside the window, two commits for one frame |
| `a_core_reset` | A | a core reset in traffic, restart at 7/25, 2/7 and 1/3, first access after the reset |
| `a_relock_blocks` | A | eight losses of lock with the first good block on each block index |
| `a_ref_loss` | A | the DAC reference stops for 10 us, configuration kept, BUSY during the reset |
| `a_bank_load` | A | a commit during a bank reload, a write to a pending bank, a management reset mid-load |
| `a_powerup` | A | the traffic of `a_full_load` with the link phase 2 ns after a clock edge |
| `a_link_crc` | A | a bit error on each lane, in the header, a message, the payload and the CRC slot |
| `a_capture_relock` | A | a capture armed for a number that a realigned timer gives before the renumbered link numbers it |
| `a_capture_dac_reset` | A | a capture armed for the second frame start after a DAC reset |
| `a_phy_reset` | A | MDIO commands held through a shortened PHY reset pulse after `CONTROL[3]` |
| `a_mark_sweep` | A | the beam of `a_smoke` at the link phase of the marker registration step, for `make mark-sweep` |
| `a_mark_drift` | A | the link phase drifting across the marker registration step and back, with `MARKER` read at each end |
| `a_reset_switch`, `b_reset_switch` | A, B | core resets aimed at every slot of a bank switch, from the first interpolator frame start to slot 125, and two just before it, one commit each |
| `a_nco_phase_reset`, `b_nco_phase_reset` | A, B | two core resets that end 27 slots apart on the frame timeline, every NCO word nonzero |
| `b_restart_late_message` | B | beams with D of 102 and 101 restarting while the frame message reaches the core just after the start decision of the first |

The case `a_m128` is long (about 1100 frames, 2.9 ms) because six banks of
2304 coefficients must be loaded before the beams can start.

## Unit-test vectors

`unit_vectors.py` writes files for the unit testbenches. Their formats are
listed at the top of the script. They are build products and are not
committed.
