Beamformer specification
========================

The beamformer is the digital front end of a downlink radio unit. The baseband
unit sends one complex stream per beam over an eight-lane LVDS link, each
stream at its own carrier's sample rate. We bring each beam to the 30 MS/s
antenna rate with a rational polyphase interpolator, mix it to its carrier
offset with an NCO, and spread it over eight antennas with complex weights.
Each antenna sum then passes a gain, a clip and a gate and leaves for the DAC
on two LVDS lanes. The design fits one LFE5U-85F, speed grade 7, in the
CABGA554 package.

One SystemVerilog source builds two images. The top-level parameter
``VARIANT`` selects between them (0 for A, 1 for B).

.. list-table:: Variants
   :header-rows: 1

   * - Figure
     - Variant A
     - Variant B
   * - Beams
     - 6
     - 4
   * - Beam sample rate
     - 3.0 to 10 MS/s
     - 3.84 to 24 MS/s
   * - Image and alias rejection
     - 70 dB
     - 80 dB
   * - Taps per phase K
     - 18
     - 21
   * - Interpolator multipliers per beam
     - 12
     - 14

The lower rate of B is set by its longer filter, whose delay must fit the
latency constant (see `Latency`_).

The design is split into a shell and a core. The shell contains the link
receiver, the DAC interface, the management port, the calibration capture and
the supervision logic. It is always built for six beams and is placed at the
same sites in both images. The core contains the interpolators, NCOs,
weighting and antenna stages and is the only part that changes between the
variants. The ports, the management protocol and the registers are given in
the Beamformer interface document.

Link format
-----------

Lanes and slots
~~~~~~~~~~~~~~~

The link has eight data lanes at 480 Mb/s and a forwarded 240 MHz DDR clock.
The receiver gears the lanes down to ``link_clk`` at 120 MHz. Each
``link_clk`` cycle carries four bits on each lane, and the 32 bits together
form one slot ``W[31:0]``. Lane ``l`` carries ``W[4l+3:4l]``, most significant
bit first on the wire. A sample slot holds ``{I[15:0], Q[15:0]}`` in two's
complement, with I in the upper half. The link therefore moves 120 M slots per
second.

Blocks and frames
~~~~~~~~~~~~~~~~~

A block is 40 slots (333.33 ns). A frame is 8 blocks. Because 30 MS/s and
120 MHz share the DAC reference, these periods line up with the output grid as
follows.

.. list-table:: Link periods
   :header-rows: 1

   * - Period
     - Time
     - Output samples
     - ``core_clk`` cycles
     - ``link_clk`` cycles
   * - Slot
     - 8.333 ns
     - 1/4
     - 3/4
     - 1
   * - Block
     - 333.33 ns
     - 10
     - 30
     - 40
   * - Frame
     - 2.6667 us
     - 80
     - 240
     - 320

.. list-table:: Slots of a block
   :header-rows: 1

   * - Slot
     - Content
   * - 0, 1
     - Sync. Blocks 1 to 7 send ``32'hCCCCCCCC`` then ``32'hAAAAAAAA``, which is
       ``1100 1010`` on each lane. Block 0 sends ``32'h33333333`` then
       ``32'h55555555`` (``0011 0101`` on each lane).
   * - 2
     - Header. ``[31:29]`` block index, ``[28:24]`` frame number bits 4 to 0,
       ``[23:0]`` sample count of beam ``b`` in ``[4b+3:4b]`` (0 to 8).
   * - 3, 4
     - Message 0, slot 3 holding bits 63 to 32 and slot 4 bits 31 to 0.
   * - 5, 6
     - Message 1, same layout.
   * - 7 to 38
     - Payload. Beam 0 samples first, then beam 1 and so on. Unused slots are
       zero.
   * - 39
     - CRC over slots 2 to 38.

The CRC is CRC-32/MPEG-2 (polynomial ``0x04C11DB7``, initial value
``0xFFFFFFFF``, no reflection, no final inversion), fed with each slot most
significant bit first. Its check value for the ASCII bytes ``123456789`` is
``0x0376E6E7``.

The CRC catches every single bit error and every burst of up to 32 bits
within one block, so a bit error on any lane in the header, a message, the
payload or the CRC slot itself fails the block, and the block is bad (see
`Mute`_). A bit error in a sync slot fails the block by its sync pattern
instead.

The boundary of frame F is the first bit of slot 0 of block 0 of frame F at the
link pins. Latency and switch times are counted from it.

Messages
~~~~~~~~

Each block carries two 64-bit messages, so a frame has 16. Message 0 of block 0
is always the frame message, which leaves 15 per frame for the others. Bits
``[63:60]`` give the type. Fields not listed are sent as zero and ignored.

.. list-table:: Message types
   :header-rows: 1

   * - Type
     - Name
     - Fields
   * - 0
     - Idle
     - All zero.
   * - 1
     - Frame
     - ``[59:44]`` frame number (16 bits). ``[41:0]`` frame phase of beam
       ``b`` in ``[7b+6:7b]``.
   * - 2
     - Weight
     - ``[58:56]`` beam, ``[54:52]`` antenna, ``[33:17]`` weight I,
       ``[16:0]`` weight Q, both 17-bit signed.
   * - 3
     - Retune
     - ``[58:56]`` beam, ``[55]`` enable, ``[54:48]`` L (1 to 127),
       ``[47:40]`` M (2 to 128), ``[32]`` filter bank, ``[31:0]`` NCO
       frequency word. The sender codes M = 128 as ``0x80``, and the core
       also takes 0 for 128.
   * - 4
     - Commit
     - ``[47:32]`` frame number Fc at which the shadow set becomes active.
   * - 5 to 15
     - Reserved
     - Counted as unknown and otherwise ignored.

Weight and retune messages write the shadow set. A commit makes the shadow
set active at frame Fc (see `Bank protocol`_). Messages that name a beam the
variant does not have (6 and 7, and also 4 and 5 in B) are ignored by the
core. Messages of
a block whose CRC fails are dropped together with its payload.

Sender count rule and frame phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beam runs at Fin = 30 MS/s times L/M. We number its input samples from its
start frame F0, and sample ``i`` has the nominal time ``i*M/L`` output samples
after the start of F0. The sender puts each sample into the block whose
10-sample window contains its nominal time. The cumulative count at the end of
block ``n`` (counted from the start of F0) is therefore

.. math::

   C(n) = \left\lceil \frac{10\,(n+1)\,L}{M} \right\rceil
        = \lceil (n+1) \cdot F_{in} \cdot 333.33\,\mathrm{ns} \rceil

and no block holds more than ``ceil(10L/M)`` samples of one beam, which is 8
at 24 MS/s. As an example, a beam at 13/128 (3.046875 MS/s) sends 2 samples in
its first block (nominal times 0 and 9.85) and then mostly 1 per block, with
cumulative counts 2, 3, 4, 5 and so on. When M is above 10L a block can hold no
sample of the beam. A beam at 1/11 sends its samples at nominal times 0, 11,
22 and so on, one per block up to time 99, and block 10 (times 100 to 109) is
empty.

The receiver cannot see the fractional position of the beam grid from the
counts alone, so the frame message carries it. The frame phase of beam ``b``
in frame F is

.. math::

   ph_F = i_F\,M - 80\,(F - F_0)\,L, \qquad
   i_F = \left\lceil \frac{80\,(F - F_0)\,L}{M} \right\rceil

where ``i_F`` is the first sample sent in frame F and ``0 <= ph_F < M``. It is
the position of that sample after the frame start in upsampled units of
1/(L times 30 MHz). For the 13/128 beam, frame F0 + 1 starts with sample 9 and
``ph = 9*128 - 1040 = 112``, which is 8.6 output samples into the frame. A
retune that changes L or M restarts the beam with F0 set to the commit's frame,
where the phase is 0. A disabled beam sends phase 0. After a management reset
the baseband unit treats every beam as disabled: it sends no samples for it and
starts its count rule at the commit that enables it.

Link load
~~~~~~~~~

Variant B at full load runs four beams at 24 MS/s, which is L/M = 4/5. Each
beam then needs ``10 * 4/5 = 8`` samples in each block, with no rounding, and
the four beams fill 32 payload slots of 40. That is 96 M of the 120 M slots per
second, or 80% of the link. The remaining 8 slots per block hold the two sync
slots, the header, four message slots and the CRC, so the framing fits in the
20% that is left. Variant A at full load sends six beams at 10 MS/s with at most
``ceil(10/3) = 4`` samples per beam per block, which is 24 payload slots at
most and 20 on average.

Lock and recovery
-----------------

Lock
~~~~

The receiver trains each lane on live traffic. It sweeps the lane's DELAYF for
the eye, slips the link CLKDIVF (ALIGNWD) until the word boundary sits at a
fixed bit offset, and aligns the lanes with a small FIFO per lane. The deskew
window is 8 ``link_clk`` cycles, so lanes may arrive up to 7 cycles (28 bit
times) apart. The receiver testbench covers skews of 0 to 11 bit times. After
that the receiver checks each block. A block is good when all of the following
hold:

* the sync slots match the pattern for its block index,
* the header block index is the expected one (the previous plus one, modulo 8),
* no beam count exceeds 8 and the counts sum to at most 32,
* the CRC is right.

Lock is declared on the ninth consecutive good block. A block's payload and
messages are released to the core only after its CRC has passed, because the
beam FIFO write pointer is committed at the end of the block. The CRC is
pipelined, so the verdict on a block is given in slot 1 of the next block. A
receiver that loses lock on that verdict searches for sync on the same slot
pair, so relock is not delayed by a block.

Each lane's bit aligner looks for either 8-bit sync pattern (the lane's
nibbles of the two sync slots) at all four bit offsets, and keeps the matches
of the last two blocks, 40 words each. During the sweep it takes an offset as a
candidate where a pattern matched 40 words earlier as well, and the candidate
is found when a pattern comes back 40 words later once more. Payload that
matches a sync pattern once is therefore never chased. After a restart the
history is refilled for one block, so on clean traffic a lane is found about
120 cycles after its restart at the latest, inside the dwell of 160 cycles.

That rule is enough to score the eye, but a payload that repeats every block
meets it as well as the sync slots do. Two beams sending constant values, for
example I = Q = 0xEEEE in beam 0 at 3/5 and I = Q = 0x5555 in beam 1 at 1/5,
put the nibbles ``1110 1110 0101`` on every lane at the same place in every
block, and these hold ``1100 1010`` at bit offset 1. The search at the final
taps therefore looks for the frame boundary. The two patterns are complements
and block 0 sends its own pattern once in eight blocks, so at the boundary each
lane shows other, other, block-0 in blocks 6, 7 and 0, and other, block-0,
other in blocks 7, 0 and 1. A payload can show these sequences too. Beam 0 at
1/5 with I = Q = 0x6666 in blocks 1 to 7 and 0x1111 in block 0, and beam 1 at
3/10 with 0x5555 and 0xAAAA, put the nibbles 6 5 5, and 1 A A in block 0, on
every lane, which hold the two patterns at bit offset 1.

In the frame search every lane therefore reports each place that shows either
sequence, with its kind and the nibble that follows the pattern. At the real
boundary that nibble is the lane's part of the header, so lane 7 shows block
index 0 after other, other, block-0 and index 1 after other, block-0, other,
and lanes 0 to 5 show a beam count of at most 8. The deskew keeps the reports
of the last 8 cycles whose nibble fits, and takes a place on every lane once
all eight lanes hold a report of one kind, each lane's oldest. The sync slots'
own boundary always qualifies, and it passes in blocks 0 and 1 of every frame.
In the example above the nibble after the forged place is 5 on lane 7 (index
2), so that place is never taken.

The lanes start to report in the middle of whatever passes, so a set could
join the last lanes of one place to the first lanes of another. The search
therefore takes nothing until the reports of its first 8 cycles have left the
deskew's window. The frame search refills two blocks of history after its
restart, and then waits at most seven blocks after those cycles for block 0 or
block 1, whose last lane reports at most 7 cycles after its first. Every lane
has taken its place within 381 cycles of the restart.

A forged set whose nibbles fit as well is taken like the real boundary, and
the deframer then finds the first block after training bad (see below). The
trainer then marks each lane's place and lets the frame search go on at the
same taps without refilling its history. A set in which every lane reports its
marked place is not taken again, so the search takes the next set that
qualifies, and the real boundary qualifies at its next pass. The search goes
on like this once in a training, and only when no search or deskew was tried
again before, because it takes the time of both retries. A bad first block
after that starts the sweep over.

The searches after a word slip and after a failed deskew look only within two
bits of the boundary that the frame search found, because the slip moves it by
two bits and nothing else moves it at fixed taps. No other sync pattern can lie
there, since neither pattern matches itself or the other shifted by one to six
bits, so such a near search takes the boundary when it next passes, and its lane
reports within 41 cycles. The deskew opens its window at the first sync pulse
after 8 cycles without one, so a start in the middle of the lanes' pulses waits
for the next block. It then sees every lane's sync pulse, which confirms the
boundaries, and from then on it marks the slot that holds the second sync word.
The deframer takes a sync pair only in that slot, so a payload that holds a
whole pair (``32'hCCCCCCCC`` then ``32'hAAAAAAAA``, say) is never taken for
sync. A frame search that fails is tried once more at the same taps. A near
search or a deskew that fails is tried again, with at most two retries of
either kind. After that the sweep starts over from its first point, with its
scores cleared.

A payload could still delay lock past 60 us in two ways. It could show,
before the real boundary in the frame search, two sets of places that each pass
all of these checks on all eight lanes, the sync sequence of a frame boundary
followed by a fitting block index and beam counts. Or it could show the
sequence with a fitting nibble on one lane within 7 slots before that lane's
own boundary, in the last payload slots or the CRC slot of blocks 6, 7 and 0,
where that lane's oldest report is the forged one at every pass. Random payload
bits forge one sequence at a given lane and place with a probability of 2^-23
per block, so both are out of reach for any payload that does not forge the
framing on purpose.

Lock time after training starts, in ``link_clk`` cycles:

.. list-table:: Time from the end of a link reset to lock
   :header-rows: 1

   * - Step
     - Cycles
   * - Taps to zero (4), then 32 sweep points of a 161-cycle dwell and 3 cycles
       of scoring, the last 31 after 8 cycles of tap steps
     - 5,500
   * - Taps to zero and to the centre of each lane's run (4 + 256)
     - 260
   * - Frame search at the final taps, a 384-cycle dwell
     - 384
   * - Word slip and a near search of a 43-cycle dwell, when lane 0 is late
     - 59
   * - Deskew, up to a block for the first sync pulse and the 8-cycle window
     - 50
   * - Deframer search for a sync pair, up to a block and its pipeline
     - 43
   * - Nine good blocks and the verdict in slot 1 of the next
     - 362
   * - Without retries
     - 6,658
   * - Two retries, a second frame search and a failed deskew with another
       near search (384 + 50 + 43)
     - 477
   * - Or a bad first block and the search that goes on, with the slip and
       near search, deskew, deframer search, block and verdict before it and
       its 304-cycle dwell (59 + 50 + 43 + 45 + 304)
     - 501
   * - Total with the longer of the two, 7,159 cycles at 8.33 ns
     - 59.7 us

Two near searches with two failed deskews instead cost 186 cycles, less than
the retries in the table. Lock is therefore declared within 60 us of the end of
a link reset, and 55.5 us after it without retries. The
crossing of ``link_locked`` into ``core_clk`` adds three ``core_clk`` cycles.
``a_link_resets`` resets the link eight times at full load and measures 54.4 to
55.1 us.

The deframer starts taking payload and messages at one of two points:

* At power-up, and after a retrain while the core frame timer is not aligned
  (after a core reset), it takes them from the block that declares lock. A
  retrain follows a link reset, a stopped link clock (which resets the link
  domain) and 64 blocks in a row without a good one.
* After a lock loss, and after a retrain while the core frame timer is still
  aligned, it takes them again from the first good block. The filters then
  refill while lock is declared anew. The timer state reaches the link domain
  through a two-flop synchronizer of ``out_aligned`` and survives a link
  reset, because the timer runs on through the outage.

The core sees the link through two pulses in ``core_clk``. ``blk_mark`` is
given for every block whose sync slots are right, once one good block has been
seen, about three ``link_clk`` cycles after slot 1 plus the crossing. The
receiver testbench (``tb/unit/link/run.sh``) measures 127.9 to 140.7 ns from
the frame boundary at the pins to ``blk_mark`` over its four runs. ``link_bad`` is
given for every bad block from the first block whose payload may be taken, so
also for a bad block between the first good block of a relock and the lock, and
for every fall of lock as seen from ``core_clk``, which covers a lost lock, a
link reset and a stopped link clock. Where payload starts with lock, at
power-up and after a retrain while the timer is not aligned, the bad blocks
before lock give no ``link_bad``, because nothing has been taken yet.
The message FIFO carries message types 1 to 4 only, so idle messages never
reach the core and reserved types are counted in the shell.

Mute
~~~~

A bad block (wrong or missing sync, wrong header, CRC error) or a stopped link
clock shuts all antenna gates at once and flushes the beam FIFOs and filter
histories. Lock drops after two consecutive bad blocks. The core frame timer,
the per-beam grids and the NCOs keep running through the outage.

The outputs must be zero within 30 output samples (1 us), counted from the
first bit of the bad block at the link pins, or from the last link clock edge
when the clock stops. The budget is:

.. list-table:: Mute budget
   :header-rows: 1

   * - Part
     - Output samples
   * - Detection inside the block (a CRC error is only known at slot 39)
     - 10
   * - Receive pipeline to the verdict in slot 1 of the next block
     - 2
   * - Crossing of ``link_bad`` into ``core_clk``
     - 1
   * - Gate to the DAC pins
     - at most 17
   * - Limit
     - 30

A stopped clock is seen by a monitor in ``core_clk``, which raises
``link_bad`` within 6 ``core_clk`` cycles (2 output samples), well inside the
same budget. At commit 176bcf8 the top-level cases measure a mute after 17.6
output samples for a CRC error (``a_link_error``, ``a_relock_blocks``) and
after 7.6 for a stopped link clock (``b_relock``).

Resume and relock
~~~~~~~~~~~~~~~~~

After an outage with the link clock running, payload is taken again from the
first good block (G1 below). The gate stays shut until that data reaches it.
The interpolator flags its first output that contains a new sample, the flag
travels with the sample, and an antenna gate reopens on the first flagged
sample of any beam. Samples that the interpolators decided before the flush
still reach the gates in the 13 output samples after the mute, and a flagged
one among them may follow one that is not flagged. Each gate therefore
ignores the flag for the 16 samples after the mute. New data takes at least a
block to arrive after the flush, so this never delays the reopening. The filter
then ramps up through its taps, so the output does not step from zero to full
amplitude. No sample may exceed a quarter of full scale when the gate reopens.

Relock is the end of the ninth good block (G9), 9 blocks or 3.0 us after the
start of G1. The requirement is full, aligned output within two frames
(5.33 us) of relock. Full output means that all K samples in the delay line
came after the outage. The first sample of G1 lies less than one input period
after the start of G1, the K-th new sample lies K - 1 periods after it, and the
filter delay is just under K/2 input periods. Rounding to the output grid adds
at most two output samples. Counting from relock as the core sees it, the
first full output sample therefore leaves the DAC pins no later than

.. math::

   T_{full} \le \Lambda + \frac{K}{2 F_{in}} + 2\,T_{out} - 9\,T_{block}

where Lambda is the latency constant (4.40 us), T_out is 33.3 ns and T_block
is 333.3 ns.

.. list-table:: Time from relock to full output
   :header-rows: 1

   * - Case
     - K/(2 Fin)
     - T_full bound
   * - A at 3 MS/s
     - 3.000 us
     - 4.4 + 3.000 + 0.067 - 3.0 = 4.47 us
   * - A at 10 MS/s
     - 0.900 us
     - 4.4 + 0.900 + 0.067 - 3.0 = 2.37 us
   * - B at 3.84 MS/s
     - 2.734 us
     - 4.4 + 2.734 + 0.067 - 3.0 = 4.20 us
   * - B at 24 MS/s
     - 0.438 us
     - 4.4 + 0.438 + 0.067 - 3.0 = 1.90 us

All four are under 4.73 us and so within two frames. Measured from the link
pins to the DAC pins the receive path adds at most 0.3 us, which still leaves
the worst case (A at 3 MS/s, 4.77 us) inside two frames. Note that at low rates
the gate can reopen before lock is declared, because the first good block's
data reaches the gate about 1.6 us before G9 ends at 3 MS/s. The same bound
holds after a retrain, because payload is then also taken from the first good
block while the frame timer is aligned (see `Known limitations`_ for what no
case checks).

Resume hold. Every word in a beam FIFO carries a three-bit block index, and
after a bad block the interpolator finds its place again by matching that
index against its own grid. It waits for a word that is one to three blocks
ahead of the grid and drops one that is four to seven ahead as stale. A beam's
grid runs its start offset (``114 - D`` output samples, see `Latency`_) behind
the link, and the first word of a block reaches the core about 12 samples
after that block starts. When it arrives, the grid of a fast beam can be up to
nine blocks short of it, which the index cannot tell from one block short.
Without a hold the beam would resume a frame early or drop the block as stale.
Each beam controller therefore drives ``resume_hold`` after ``link_bad``. It
waits until the emptied FIFO receives its first word and then holds the
interpolator's search for ``max(114 - D - 37, 0)`` output samples, which
leaves the grid about 2.5 blocks short of that word. For example, a beam at
4/5 (D = 13) holds for 64 samples, and a beam at 1/10 (D = 89) is already
1.3 blocks short and does not hold at all. A beam that restarts while its hold
runs keeps the hold, because it restarts on the same grid. Only a commit that
starts a new stream ends it, since that stream looks for block 0 of its own
first frame. The hold relies on the shell emptying the beam FIFO on
``link_bad`` (see `Known limitations`_).

The beams do not restart after a relock. The frame timer and the beam grids
run on through the outage, so while the sender keeps its frame timing the
markers after relock agree with the timer and each beam takes its payload
again from the first block that the deframer passes on. The timer looks at the
markers only, so the same holds after a stopped link clock. A realign follows
only a frame-phase mismatch. The timer compares every marker with its own count,
also while the link relocks, and a marker comes with the block after the first
good one. When a marker is off the running timer by more than one output
sample, the mismatch is counted once in ``PHASE_MISMATCHES`` and the timer is
marked stale. From that marker on the timer holds ``realign``, so every beam is
silent, its FIFO is emptied and the gates stay shut, and no payload taken
during the relock leaves on the old grid. The timer realigns to the link on the
next marker that comes while the link is locked, which after a relock is the
first marker after lock, and the beams restart as after a core reset (see
below). For example, when the sender puts a block of zeros into its stream,
lock is lost on the zeros and on the block behind them, the first good block
G1 is passed on, the marker of G2 shows the mismatch, and the beams restart at
the frame that the block-0 marker after the ninth good block registers. The
bit-exact model follows the same rule.

Restart after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset loses the frame timer and all beam grids. When the reset ends,
the timer aligns on the first good block marker while the link is locked. The
header's block index and frame bits give the frame position at any block, so
alignment does not wait for block 0, and the full 16-bit frame number follows
from the next frame message.

The beam FIFOs may still hold words of older frames at that point, and their
block indices repeat every frame. The timer therefore holds ``realign`` from
the aligning marker to the next later block-0 marker. While it is held, every
word at the head of a beam FIFO is dropped and all beams and gates stay
silent. If the aligning marker is itself a block-0 marker, the hold lasts a
whole frame and the restart comes one frame later.

The block-0 marker that ends the hold registers the restart frame R. Each beam
restarts at its interpolator frame R, or at the first later one for which
a frame message has supplied ``ph``, using the start rule of `Interpolator`_.
Until then its interpolator output is zero. Weights, beam settings and banks
are kept (see `Resets`_), and every NCO starts from phase 0 at signal time 0
of R (see `NCO and mixer`_). The accumulator is held at 0 until then, so the
first D outputs of a beam, which carry the signal times before 0 of R, are
mixed at phase 0 as well. A realign after a frame-phase mismatch runs the
same way.

The rule holds for every D up to 102. A beam with D of 101 or 102 starts frame
R at slot 13 or 12 of R, and the frame message of R reaches the core in slot 10
or 11, depending on the link phase, which can be later than the core must
decide that start. The beam still starts frame R there, at the same latency as
the other beams, and does not wait a frame for a later message.

A beam that has not started when a bad block flushes its FIFO still starts R on
its grid, with zeros for the flushed samples and data from the first good
block.

A beam whose offset ``114 - D`` is 80 or more (D of 34 or less) starts frame R
in the next frame, at slot ``34 - D`` of R + 1. For example, a beam at 4/5
(D = 13) starts frame R at slot 21 of R + 1, after the message of R + 1 has
arrived. Each beam controller therefore keeps the frame messages of the last
two frames and takes ``ph`` from the one that names the frame it starts. The
FIFO of such a beam holds all eight blocks of R and the first block of R + 1
at its restart, which is more than the three-bit block index can tell apart.
The restart is still exact because the FIFO is emptied up to slot 8 of R,
so its head is block 0 of R. Block 7 of R - 1 is committed with the block-0
marker that ends the hold and reaches the FIFO one or two samples later, and
block 0 of R arrives at slot 10 or later. A beam never starts a frame that was registered
before R, because the payload of that frame was dropped in the hold. The beam
at 4/5 would otherwise start frame R - 1 at slot 21 of R and take block 0 of R
as its own. The controller compares the low five bits of each start's frame with
those of R, because the upper bits of the timer can still change when the
next frame message corrects them.

The flush drops one word per core cycle, 30 per block, while a beam at
24 MS/s receives 8. A realign after a relock can find that beam's FIFO nearly
full (up to 88 words) and a hold of one block, so the last blocks of R - 1 can
still be at the head at slot 8 of R. The purge that follows the flush (see
`Interpolator`_) drops them, and since the flush has removed block 0 of R - 1,
the first word with a lower block index than the last one dropped is block 0
of R. Such a fast beam starts R only in R + 1, so the purge has most of a
frame for it.

A beam cannot start a frame whose message the core has not taken, for example
when block 0 of R has a CRC error. The message of a frame reaches the core by
slot 11, so a beam that is still waiting and has no message for frame F at
slot 13 of F empties its FIFO from there up to slot 8 of F + 1, while the words
of F arrive and before those of F + 1 do. It then starts the next frame that
has a message with block 0 of that frame at its head. A beam whose offset is
94 or more (D of 20 or less) starts frame F - 1 only after slot 13 of F, and it
keeps its FIFO at slot 13 of F when it will start F - 1 there. For example,
with a CRC error in block 0 of R every beam starts R + 1, a beam at 1/3
(D = 26) at slot 8 of R + 2 and a beam at 4/5 (D = 13) at slot 21 of R + 2.

Datapath
--------

The core produces one output sample every three ``core_clk`` cycles, so each
multiplier is shared three ways. All complex products (mixer, weights and the
later trim) use the three-multiplier form below, because the pre-added terms
of a 17-bit operand still fit the 18-bit multiplier.

.. math::

   k_1 = c\,(a + b), \quad k_2 = a\,(d - c), \quad k_3 = b\,(c + d), \quad
   \mathrm{re} = k_1 - k_3, \quad \mathrm{im} = k_1 + k_2

for ``x = a + jb`` and ``w = c + jd``. Rounding and saturation are defined as

* ``rnd(x, s) = floor((x + 2^(s-1)) / 2^s)``, that is add half and shift right
  arithmetically,
* ``sat(x, w)`` clamps to ``[-2^(w-1), 2^(w-1) - 1]``, and ``sat16`` is
  ``sat(x, 16)``.

.. list-table:: Number formats per stage
   :header-rows: 1

   * - Stage
     - Input
     - Coefficient
     - Internal
     - Output
   * - Interpolator
     - 16-bit I and Q
     - 18-bit signed, Q2.16
     - sum of K products at full width
     - ``sat16(rnd(y, 16))``
   * - NCO
     - 32-bit phase
     - table of 1024 x 18 bits
     - corrected sine and cosine clamped to 0 to 65535
     - 17-bit signed cos and sin
   * - Mixer
     - 16-bit sample, 17-bit NCO value
     - none
     - three products
     - ``sat16(rnd(z, 16))`` per part
   * - Weighting
     - 16-bit mixed sample
     - 17-bit signed weight, 1.0 near 65535
     - sum over beams, at least 38 bits
     - S at full width
   * - Antenna stage
     - S
     - 18-bit signed gain, 1.0 = 16384
     - ``S1 = sat(rnd(S, 16), 18)``
     - ``sat16(rnd(S1 * gain, 14))``, then the gate

Interpolator
~~~~~~~~~~~~

Each beam has one interpolator stage from Fin to 30 MS/s. The ratio Fin/30 MS/s
is L/M with M at most 128, which covers all rates that are multiples of
1.92 MS/s (M = 125) and simple ratios such as 4/5. A mod-M phase accumulator
``p`` adds L once per output sample. When the sum reaches M, we subtract M and
shift one new input sample into the delay line (``x[0]`` is the newest). The
output is then

.. math::

   y = \sum_{k=0}^{K-1} c[p][k]\,x[k], \qquad out = \mathrm{sat16}(\mathrm{rnd}(y, 16))

An empty history reads as zeros. The accumulator value addresses the
coefficient set directly, so a bank holds exactly M phases and there is no
phase quantization. For example, at 13/128 the accumulator steps by 13 and
carries on average every 9.85 output samples, and ``p`` picks one of 128
coefficient sets. The carry has to pick the next input sample and the next
phase within one 90 MHz cycle, which is one of the hard timing paths.

The prototype filter ``h`` has length N = KM when KM is odd and N = KM - 1
otherwise (then ``h[KM-1] = 0``). It is symmetric, so it delays by (N - 1)/2
upsampled units. The bank holds ``c[p][k] = round(M * h[p + kM] * 2^16)``,
saturated to 18 bits. The bank designer rounds by adding one half and taking
the floor, so an exact tie rounds towards plus infinity (for example 2.5 gives
3 and -2.5 gives -2). We define

.. math::

   \phi_0 = \tfrac{N-1}{2} \;\mathrm{mod}\; L, \qquad
   D = \frac{(N-1)/2 - \phi_0}{L}

so that D is an integer number of output samples. Output ``m`` of a beam's
frame sits at upsampled position ``u = mL + phi0`` from the frame start and
carries signal time ``m - D``. At output ``m`` the newest sample ``x[0]`` is
the latest one whose position is at most ``u``, and ``p`` is ``u`` minus that
position, which keeps ``0 <= p < M``.

.. list-table:: Filter delay for the test ratios
   :header-rows: 1

   * - Variant
     - L/M
     - Fin (MS/s)
     - N
     - phi0
     - D
   * - A
     - 1/10
     - 3.0
     - 179
     - 0
     - 89
   * - A
     - 13/128
     - 3.046875
     - 2303
     - 7
     - 88
   * - A
     - 1/3
     - 10.0
     - 53
     - 0
     - 26
   * - B
     - 16/125
     - 3.84
     - 2625
     - 0
     - 82
   * - B
     - 96/125
     - 23.04
     - 2625
     - 64
     - 13
   * - B
     - 4/5
     - 24.0
     - 105
     - 0
     - 13

Start rule. A stream that starts at frame F with its first sample at phase
``ph`` clears the delay line and sets ``p = (phi0 - ph) mod M`` at ``m = 0``.
If ``ph <= phi0`` the first sample is shifted in at ``m = 0`` before the sum.
Otherwise it enters at the first carry, and the slot before it holds zero. From
``m = 1`` on the carry rule applies. A beam start by commit uses ``ph = 0``.

Outage rule. The accumulator keeps running through a link outage and a mute.
The delay line is cleared at the mute and zeros are shifted in at each carry
until the carry that needs the first sample of the first good block. From then
on FIFO data is shifted in again. The core knows which block that sample
belongs to from its running grid, since block ``n`` of a frame covers upsampled
positions ``[10nL, 10(n+1)L)``.

Frame start and silence. The core gives each interpolator a ``frame_start``
pulse at ``sample_phase`` 0, with the beam settings and a start flag, and
output ``m = 0`` of that frame appears five sample periods later. After a core
reset, or once the beam has been disabled, the interpolator stays silent (its
output is zero) until a frame start that carries the start flag with the beam
enabled. A stream therefore never runs on a grid it does not know. A disabled
beam reads as zero even if its bank was never loaded.

Flush. The ``flush`` input is a level. While it is held, the word at the
head of the beam FIFO is dropped in every core cycle and the history is
cleared, and after it is released the interpolator searches for the first
sample of a block that matches its grid. After ``link_bad`` the core drives it
for one cycle only, because the shell empties the FIFO itself and payload must
resume from the first good block. After a core reset or a realign the core
holds it from the start of ``realign`` up to slot 8 of the restart frame R,
and it also holds it for a frame that a waiting beam cannot start (see
`Restart after a core reset`_). Such a restart flush also drives ``purge``.
Words that are still at the head when it ends are dropped, one every other
cycle, up to the first word that opens a block with a lower index than the
last word dropped. That word belongs to a later frame and is kept.

Each sample in the beam FIFO carries a block-start flag and its block index,
and the interpolator tracks which block its next sample must come from. The
next sample lies in the same block or one or two blocks on, and a first sample
at a phase ``ph`` of 10L or more lies in block 1 of its frame. If the
FIFO is empty when a carry needs a sample, an underflow is counted. If the
sample at the head does not match the expected block, a count mismatch is
counted. In both cases the interpolator shifts zeros, drops stale samples, and
takes data again from the first sample of a later block that matches its grid,
as after an outage.

Read-ahead buffer. Each interpolator reads its beam FIFO through a buffer of
64 words in the core. The buffer takes every word in the cycle in which it
becomes the FIFO head and pops the FIFO while two more words fit, so a word
reaches the head of the buffer in the cycle in which it would reach the FIFO
head, and no latency changes. It marks each word that opens a frame, which is
the start word whose block index is lower than that of the word before it.
After a flush or reset any start word below block 7 counts, so the first word
of a restart frame that the flush and purge have found stays marked. At sample
phase 2 before the first decision of a new stream, whether started by a
commit or by a restart, the interpolator asks for a skip. In the next cycle
the buffer drops every word ahead of the first marked one. If none has arrived
yet, it empties itself and drops every arriving word until a marked one comes.
A marked word at the head stays, so a head that already opens the start frame
loses nothing.

The skip matters for a retune to an equal or longer delay. The old stream
leaves its words of frame Fc - 1 with nominal times above
``79 - (Dnew - Dold)`` in that frame ahead of block 0 of Fc, which is at most
``ceil((Dnew - Dold + 1) * L/M)`` words at the old ratio. For example, 1/4
(D = 35) to 1/6 (D = 53) in A leaves four words of blocks 6 and 7, and 1/2 to
1/4 in B leaves ten. Within the rates of the variants there are at most 56,
from 24 MS/s (D = 13) to 3.84 MS/s (D = 82) in B, so the first word of Fc is
among the first 57 words and lies in the buffer. A skip passes one frame
boundary, which covers every ``Dnew - Dold`` below 80. Within the rates of the
variants it is at most 69.

Variant A computes 2 x 18 = 36 products per output sample on 12 multipliers,
and B computes 42 on 14. Each cycle needs ``ceil(K/3)`` distinct coefficients
(6 or 7), which three or four EBRs in 512 x 36 mode deliver, two coefficients
to a word. The two filter banks of a beam sit in separate EBRs, so one can be
written while the other is read.

Image rejection
~~~~~~~~~~~~~~~

The banks are designed by the host for the occupied band of ±0.40 Fin with at
most 0.1 dB of passband ripple. That band covers LTE 20 MHz and NR 20 MHz at
23.04 MS/s (±0.391 and ±0.398 Fin) and LTE 5 MHz at 5.76 MS/s. Only the image
bands ``k * Fin ± 0.40 Fin`` (k = 1 to M - 1, in the upsampled domain) are
stopbands. After the decimation by L, all M - 1 images fold into the 30 MS/s
output band, which at M = 125 means 124 of them. Their powers add, so the
designer uses a stopband that falls with frequency. A bank passes when both
of these hold after 18-bit quantization, through the bit-exact interpolator:

* the worst single image or alias tone, for tones across ±0.40 Fin, is at
  least 70 dB (A) or 80 dB (B) below the tone,
* the summed power of all images and aliases folded into the output band, for a
  carrier filling ±0.40 Fin, is at least 70 dB (A) or 80 dB (B) below the
  carrier power.

The model checks each ratio of the test list with
``python3 model/tools/image_report.py``, which sends 17 tones across
±0.40 Fin through the bit-exact interpolator. Its results for the committed
bank designer are recorded in ``runs/model/image_rejection.txt`` and listed
below. The worst tone is the largest single image or alias relative to its
tone, at the tone position given in units of Fin. The summed figure is given
twice, once from the tones, power-averaged as for a flat carrier, and once
from the exact spectrum of the quantized bank. The ripple is the peak-to-peak
tone gain across the band.

All ratios pass. The tightest figure in A is the summed one, 73.7 dB or
3.7 dB inside the limit, and its worst tone is 74.4 dB at 1/3. In B the worst
tone is 84.2 dB at 2/3 and the lowest summed figure is 84.6 dB. The ripple is
at most 0.076 dB in A and 0.056 dB in B.

.. list-table:: Image and alias rejection through the bit-exact interpolator
   :header-rows: 1

   * - Variant
     - L/M
     - Fin (MS/s)
     - Worst tone (dB)
     - Tone at (Fin)
     - Summed over tones (dB)
     - Summed from the spectrum (dB)
     - Ripple (dB)
   * - A
     - 1/10
     - 3.0
     - 75.3
     - -0.400
     - 74.2
     - 74.6
     - 0.073
   * - A
     - 13/128
     - 3.046875
     - 75.5
     - +0.400
     - 73.7
     - 74.1
     - 0.072
   * - A
     - 16/125
     - 3.84
     - 75.5
     - -0.400
     - 73.7
     - 74.1
     - 0.072
   * - A
     - 24/125
     - 5.76
     - 75.5
     - -0.400
     - 73.7
     - 74.1
     - 0.072
   * - A
     - 32/125
     - 7.68
     - 75.5
     - -0.400
     - 73.7
     - 74.1
     - 0.072
   * - A
     - 1/3
     - 10.0
     - 74.4
     - -0.350
     - 74.9
     - 75.8
     - 0.076
   * - B
     - 16/125
     - 3.84
     - 87.0
     - -0.250
     - 84.6
     - 85.5
     - 0.054
   * - B
     - 32/125
     - 7.68
     - 87.0
     - -0.250
     - 84.6
     - 85.5
     - 0.054
   * - B
     - 64/125
     - 15.36
     - 87.0
     - -0.250
     - 84.6
     - 85.5
     - 0.054
   * - B
     - 2/3
     - 20.0
     - 84.2
     - -0.400
     - 85.9
     - 86.8
     - 0.055
   * - B
     - 96/125
     - 23.04
     - 87.0
     - -0.250
     - 84.6
     - 85.5
     - 0.054
   * - B
     - 4/5
     - 24.0
     - 84.6
     - +0.350
     - 84.8
     - 86.3
     - 0.056

The same report checks the band-edge tones of the LTE and NR carriers that
each variant carries, from LTE 3 MHz to LTE 5 MHz in A and to NR 20 MHz in B.
All of them pass. The lowest band-edge figures are 75.7 dB in A (LTE 5 MHz and
NR 5 MHz at 7.68 MS/s) and 87.4 dB in B (LTE 3 MHz at 3.84 MS/s).

.. image:: figures/image_rejection_a.png
   :alt: Variant A prototype responses with the image bands shaded

.. image:: figures/image_rejection_b.png
   :alt: Variant B prototype responses with the image bands shaded

NCO and mixer
~~~~~~~~~~~~~

Each beam has a 32-bit phase accumulator P at 30 MS/s with frequency word f.
Sample n uses ``P_n``, and ``P_(n+1) = P_n + f`` modulo 2^32. Taken as signed,
f gives an offset of ``f / 2^32 * 30 MHz``. The sine table holds a quarter wave
in one EBR (1024 x 18):

.. math::

   T[i] = \mathrm{round}\left(65535 \sin\left(\frac{\pi}{2}\cdot\frac{i + 0.5}{1024}\right)\right)

The phase is split into ``q = P[31:30]``, ``a = P[29:20]`` and ``d = P[19:8] -
2048`` (signed 12 bits). We form ``dpi = 3d + (d >>> 3) + (d >>> 6)``, which is
``d`` times 3.1406, with arithmetic shifts. With ``s0 = T[a]`` and ``c0 =
T[1023 - a]`` the first-order correction gives ``sq = s0 + rnd(c0 * dpi, 23)``
and ``cq = c0 - rnd(s0 * dpi, 23)``, both clamped to 0 to 65535. The quadrant
maps ``(cos, sin)`` to ``(cq, sq)``, ``(-sq, cq)``, ``(-cq, -sq)`` and ``(sq,
-cq)`` for ``q`` = 0 to 3. The spurious-free dynamic range must be above 90 dBc
for any frequency word. The model's NCO report (``python3
model/tools/nco_report.py``, recorded in ``runs/model/nco.txt``) measures
twelve words, among them fs/3, a word one step below fs/2 and one table step,
and finds 107.7 dB at worst (fs/3). The same report shows a retune at a frame
boundary in which the boundary sample keeps the old phase step and the next
one takes the new step.

The word that the NCO reads with sample n sets the phase of sample n + 1 and
never that of sample n. The accumulators are tied to the frame timeline. Every
accumulator is 0 for the sample with signal time 0 of the restart frame R (see
`Restart after a core reset`_), which is the same frame for every beam, and
runs on from there whether or not its beam is enabled. This holds at
power-up, after every core reset and after a realign, so the carrier phase
against the link frames does not depend on the core cycle in which a reset
ends. From the reset or realign up to that sample every accumulator is held
at 0. A beam that restarts at R puts out D samples ahead of signal time 0 of
R, because its output ``m`` of frame R carries signal time ``m - D`` (see
`Interpolator`_), and these samples are mixed at phase 0. As
an example, with a word f that has not changed since R, the sample with signal
time t of frame R + n uses ``P = (80 n + t) f`` modulo 2^32. A retune changes
only the frequency word and never resets the accumulator, so the carrier phase
stays continuous. The mixer forms ``x * (cos
+ j sin)`` with three products, and the Taylor correction needs two more, so
the five share two multipliers over the three cycles.

Weighting and antenna stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mixed beam samples are broadcast to eight antenna units through pipeline
registers. Antenna ``a`` forms ``S = sum_b w(a, b) * z_b`` over the beams at
full width. Variant A needs 18 products per sample on six multipliers and B
needs 12 on four. Each antenna reads two complex weights per cycle (72 bits)
from two EBRs in 512 x 36 mode, each holding half of the beams for both sets
with the set as the top address bit.

The antenna stage rounds and saturates S, applies the gain and clips to 16
bits as in the table above, using one multiplier. The multiplier forms the I
and Q products in consecutive cycles, and the gain is taken once per output
sample, so I and Q of a sample always carry the same gain. The gate then forces zero
while the link is muted or the antenna is disabled (``ANTENNA[a]`` bit 0). All
eight gates switch on the same output sample. TDD blanking acts on the same
gate through the antenna enable (see `TDD blanking`_). The later release adds a complex trim per antenna. Gain and
trim then form one complex coefficient, computed when either register is
written, and its three products still fit the antenna's multiplier.

Latency
-------

The link-to-DAC latency is one constant, Lambda = 132 output samples (4.40 us),
for both variants and all ratios. It runs from the output sample period in
which the core registers the boundary of frame F (the block marker with block
index 0) to the output sample period in which the sample carrying signal time
0 of frame F starts at the DAC pins. The receive path in front of the
registration adds a fixed number of ``link_clk`` cycles and less than one
output sample of arrival phase.

Measured pin to pin, from the boundary of frame F at the link pins to the first
bit of that sample at the DAC pins (the MSB of the I and Q lanes and the first
bit of the frame-clock high half), the latency must lie in
[4400 ns, 4700 ns]. With the link phase held, all measurements must fall in
the same output sample period, across power-ups, resets, relocks, retunes and
both variants.

Each beam's interpolator takes the input for output ``m`` of its frame F
(the carry decision) in core output slot

.. math::

   s = r_F + m - D + \Lambda - P

where ``r_F`` is the registration slot of frame F and P is the fixed pipeline,
in output samples, from that decision to the DAC pins. The sample with signal
time 0 (``m = D``) therefore starts through the pipeline at ``r_F + Lambda - P``
for each beam, whatever its ratio. The offset ``Lambda - P - D`` is all that
changes from bank to bank.

.. list-table:: Pipeline P
   :header-rows: 1

   * - Stage
     - Output samples
   * - Interpolator, frame start to output ``m = 0``
     - 5
   * - NCO and mixer
     - 4
   * - Broadcast, weighting and antenna stage, up to ``out_valid``
     - 5
   * - DAC crossing and serializer, in the shell
     - 4
   * - P
     - 18

The shell figure comes from the DAC testbench, which measures 4 periods plus
5.6 ns from the period in which the core hands a sample over to its first bit
at the pins (Beamformer interface, section DAC lanes). The core counts the
same 4 periods, so every beam's interpolator frame starts ``114 - D`` slots
after the registration of its frame. A beam at 1/10 (D = 89) starts 25 slots
after and a beam at 4/5 (D = 13) 101 slots after. The core unit smoke test
(``tb/unit/core/run.sh``) checks that every frame reaches the pins exactly 132
periods after its registration, and passes for both variants at commit
176bcf8.

Every switch point follows from the same count. The table gives them in
output samples from slot 0 of the commit's frame Fc.

.. list-table:: Switch points
   :header-rows: 1

   * - Event
     - Slot
   * - Interpolator frame start of a beam (bank switch or restart)
     - ``114 - D``
   * - Sample with signal time 0 enters the mixer, new NCO word
     - 119
   * - Weight set switch, two samples ahead of the weighting at 123
     - 121
   * - Switch complete, queue released
     - 125
   * - Signal time 0 leaves the core (``out_frame_start``)
     - 128, which is slot 48 of Fc + 1
   * - Signal time 0 at the DAC pins
     - 132

The offset must leave time for the needed sample to arrive. The sample needed
at output ``m`` has a position below ``m + 1``, so it travels in a block that
ends at most 10 output samples after the slot of ``m`` in frame time. The
registration can happen up to one output sample after the marker arrives, and
the block commit and FIFO crossing may add one more relative to the marker
path. So each beam needs

.. math::

   \Lambda - P - D \ge 12 \quad\Rightarrow\quad D \le 132 - 18 - 12 = 102

A retune whose D exceeds 102 leaves its beam's shadow settings invalid, and a
commit that would make them active is refused.

.. list-table:: Latency budget for the slowest beam (A at 1/10, D = 89)
   :header-rows: 1

   * - Part
     - Output samples
     - Time
   * - Arrival of the needed sample (block window, registration phase, commit)
     - 12
     - 0.40 us
   * - Filter delay D
     - 89
     - 2.97 us
   * - Pipeline P
     - 18
     - 0.60 us
   * - Spare
     - 13
     - 0.43 us
   * - Lambda
     - 132
     - 4.40 us

B's slowest beam (3.84 MS/s, D = 82) has 7 more samples of spare. Adding the
receive path of at most 0.3 us gives 4.70 us pin to pin, under the 5 us limit.
The twelve short top-level cases at commit 176bcf8 measure 4486.1 to
4518.8 ns pin to pin, so the receive path takes 86 to 119 ns there.

Beam FIFO depth. A sample waits in its beam FIFO from the end of its block to
its carry. That wait is at most ``Lambda - P - D + 2`` output samples, which is
the longest for the fastest beam (D = 13 at 24 MS/s), at 103 output samples.
At most 11 blocks end within that window, which is ``11 * 8 = 88`` samples of
one beam against 512 entries per FIFO. These words are shared between the
FIFO and the read-ahead buffer, which holds up to 64 of them.

Bank protocol
-------------

Active and shadow sets
~~~~~~~~~~~~~~~~~~~~~~

The core holds two sets of everything that is switched at a frame boundary.
The active set is on air and the shadow set is being prepared. A set contains
the weights ``w(a, b)`` and, per beam, the enable, L, M, filter bank select
and NCO frequency word. The filter coefficients live in two banks per beam,
bank 0 and bank 1, which are loaded over the management port. The bank select
of a beam names the one it uses.

Switch semantics
~~~~~~~~~~~~~~~~

When a commit takes effect at frame Fc, the stages switch at different points
of frame Fc:

* The NCO word and the weights change on the output sample that carries signal
  time 0 of frame Fc. That sample's NCO phase is the old phase plus the old
  word, and later samples add the new word, so there is no phase step.
* A new filter bank with the same L/M switches at interpolator output
  ``m = 0`` of frame Fc, and the history is kept.
* A change of L, M or enable restarts the beam. The history is cleared and a
  new stream starts at frame Fc with phase 0, so the sender must restart the
  beam's count rule there. The interpolator leaves the old stream at output 0
  of the new stream's frame Fc. When the new D is shorter, the beam is silent
  from output 0 of the old stream's frame Fc to output 0 of the new stream's.
  When it is equal or longer, the old stream ends before it has used all of
  frame Fc - 1, and its unused words are dropped at the start (see
  `Interpolator`_), so the new stream always takes its sample 0 at ``m = 0``.

The switch is complete when the last stage, the weighting, has taken the new
set. The weights change 121 output samples after the registration of Fc (see
the switch points in `Latency`_), and the core waits four more samples before
it calls the switch complete, so this happens at 125, within Lambda. At
completion the new active set is copied into the shadow set, so a later
partial write changes only what it names.

The queue
~~~~~~~~~

Weight writes, retunes and commits enter one queue in arrival order. Idle and
frame messages do not enter it. The head is handled as follows.

* A weight write or retune is applied to the shadow set.
* A commit is checked. If it passes it is armed, and the queue holds until the
  switch is complete. If it fails it is refused, counted in the refused-commit
  counter, and the queue moves on.

A weight write or a retune takes one core cycle at the head. The retune
reaches its beam in the next cycle, the beam works out ``phi0`` and D for the
new ratio in six cycles, and the new offsets and valid flags pass four
registers on their way to the commit checks. A commit behind a retune
therefore waits at the head and is loaded 11 cycles after the retune left it,
so it is checked 12 cycles, or four output samples, after the retune. Messages
arrive at most two per block of 30 cycles, so the queue always drains faster
than it fills once no commit is armed, whatever the messages are.

A commit is refused when any of these hold:

* Fc is neither the next frame nor the one after the frame that carried it,
  or the core does not yet know the 16-bit frame number (after a core reset,
  until the first frame message),
* an enabled beam of the shadow set selects a filter bank whose complete flag
  is clear,
* a beam's shadow settings are invalid, which means an enabled beam with
  L = 0, L not below M, or D above 102,
* it is late.

The late rule keeps every stage ahead of its switch point. The first stage to
switch is the interpolator with the largest D, whose frame starts at offset
``O = Lambda - P - D = 114 - D`` output samples after the registration of
Fc. A commit is late when the core frame timer has reached sample
``O_min - 1``, counted from the start of frame Fc, in the cycle in which the
commit is checked. ``O_min`` is the smallest O over the active and the shadow
settings of all beams of the variant. With D at most 102 this leaves at least
11 samples, so a commit carried in block 7 of frame Fc - 1, which reaches the
core at about the time the boundary of Fc is registered, is still in time.

A refused commit leaves the shadow set as it is, and the writes behind it keep
filling it for the next commit. The queue holds until the previous switch is
complete. The head takes its next entry in the second cycle of slot 125 of the
switch's frame, which is slot 45 of the following frame, and a commit found
there is checked in the next cycle. Each entry queued between the two commits
makes the check one cycle later, and a retune among them holds the commit
until 11 cycles after the retune. For two commits in a row this gives:

* a second commit naming the same frame is always late and refused,
* one naming the next frame is refused whenever any beam has D of 68 or more
  (an offset of 46 or less), and otherwise depends on what is queued between
  them,
* one naming the frame after that is always in time.

For the last case, take one full set (six retunes and 48 weight writes), all
queued when the head resumes and with a retune last, which is the slowest
order. It takes 54 cycles, and the commit is checked 12 cycles after the last
retune, 66 cycles or 22 samples after slot 45. That is slot 67 of the frame
before the one the commit names. Entries that arrive later are taken as they
arrive, and a commit carried in block 7 of the frame before, right behind a
retune, is checked in slot 5 of the frame it names at the latest. The late
point is slot 11 or later. The sender should therefore space commits at least
two frames apart.

Queue depth. The longest hold starts with a commit in message 1 of block 0 of
frame Fa that names Fa + 2. It reaches the core at the end of block 0, 10 output
samples after the boundary of Fa, and its switch completes no later than
``160 + 132 = 292`` samples after that boundary. The queue must absorb all
messages that arrive in those 282 samples, which is the messages of 28 blocks.
Counting all message slots, frame messages included, the queue holds at most
``1 + 2 * 28 = 57`` entries, and the 64-entry queue leaves 7 spare. Because 15
of the 16 messages per frame can enter, the true figure is 54. A message that
finds the queue full is dropped and counted as a queue overflow.

Core reset during a switch
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset empties the queue, but it never leaves a switch half done. The
beam settings, NCO words and weight set select are configuration and survive
the reset, so the core either completes an armed commit or drops it whole. The
outcome depends on where the reset begins, which is the first ``core_clk``
cycle with ``core_rst`` asserted, counted in the slots of frame Fc as in the
switch points of `Latency`_. The first stage takes the committed set at the
interpolator frame start of the beam with the largest D of the committed set,
in the first cycle of slot ``114 - D``. Only beams that are enabled in the
old or the committed set count here. A beam that is disabled in both has no
frame start of its own and takes its committed settings with the NCO words at
slot 119, so a commit that enables no beam has its first stage there.

.. list-table:: Core reset and an armed commit for frame Fc
   :header-rows: 1

   * - Reset begins
     - Outcome
   * - Before the first interpolator frame start of the switch
     - The commit is dropped and not counted as refused. Every part stays on
       the old set, and the shadow set is kept for the next commit.
   * - After that frame start, up to the completion at slot 125
     - The switch is completed. When the reset ends, every beam's filter
       bank, L, M, enable and NCO word and the weights of every antenna are
       on the committed set, exactly as after a normal switch, and the new
       active set has been copied into the shadow set.
   * - In the cycle of that frame start
     - Either of the two outcomes above, with every part on the same set.

The beams then restart on that set as in `Restart after a core reset`_. The
TDD schedule has its own commit, which a core reset does not drop (see `TDD
blanking`_), so a TDD commit that names the same frame Fc switches at its
anchor sample in every case above.

As an example, with every beam of variant A at 1/3 (D = 26) the first frame
start of the switch is in slot 88. A reset that begins in slot 87 leaves the
old banks, NCO words and weights, and one that begins in the second cycle of
slot 88 or anywhere later up to slot 125 leaves the committed ones.

Filter banks loaded over management
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank of each beam has a complete flag (``BANK_COMPLETE``). The host writes
all coefficients of a bank and sets its flag last. A coefficient write clears
the flag of its bank in the cycle it is accepted, before the coefficient is
stored. A write is answered busy, counted, and changes nothing while its bank
is the active bank of an enabled beam.

A commit and a coefficient write can meet at the queue head. The core loads
the commit from the head into its check and, from the next cycle until the
switch is complete or the commit is refused, answers busy to every write to a
bank that the commit's shadow set selects for an enabled beam. It judges the
commit one cycle after loading it, because the complete flags reach the check
through a register. Every write accepted up to the loading cycle has then
cleared its flag, and every later one is busy, so no write can land in a bank
that is about to go live. As an example, a write taken in the loading cycle is
accepted and the commit is refused, and a write taken one cycle later is busy
and the commit is armed. The flags are sampled once, so a later write to
``BANK_COMPLETE`` does not affect an armed commit. The outcome of each case in
which two requests meet is listed in the Beamformer interface document,
section Bank protocol at the ports.

We model-checked the protocol with two small models, run by
``model/murphi/run.sh``. The message model has the sender, the queue, the
host and the switch at two message slots per frame and a switch delay of two
frames. It finds no lost or reordered set and no switch to an incomplete or
changed bank, and with one queue entry less than the depth formula gives it
overflows, so the formula is tight. The pipeline model follows one beam with
two banks cycle by cycle through the commit check, the arm pulse, the pending
flag and a management write. It showed that a write accepted in the cycle a
commit passes its check, or while the arm pulse is on its way, lands in the
bank that is about to go live. That is why the busy window above starts when
the commit reaches the head and why the flag is cleared on acceptance. The
unit test ``tb/unit/core/tb_bank_race.sv`` replays that counterexample on the
RTL, cycle by cycle, with the write one cycle before and in the cycle of the
check. The pipeline model also follows a retune into the beam, which raises
its busy flag one cycle after the retune write. A commit taken from the head
in the cycle of the write would be checked against the settings from before
the retune, so a commit waits at the head while a retune write is out or a
beam is busy. The models switch all stages at one instant, so their late rule
is simpler than the one above, and they leave out the frame message and beam
restarts. The testbench covers those.

Management reset and the banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A management reset from ``CONTROL[3]`` asserts ``cfg_rst``, which returns the
registers of the bank protocol to their reset values. It does not clear the
block RAMs, so the weights and the filter coefficients of both banks are kept.

.. list-table:: Bank protocol state after ``CONTROL[3]``
   :header-rows: 1

   * - State
     - After the reset
   * - Beam settings, active and shadow
     - Disabled, L = 1, M = 4, filter bank 0, NCO word 0
   * - Weight set select
     - Bank 0 is read, and in-band weight writes go to bank 1
   * - Queue and armed commit
     - The queue is empty, and an armed commit is dropped without being
       counted
   * - Complete flags
     - 0 for both banks of every beam
   * - Gains and antenna enables
     - 1.0 and enabled
   * - Core counters
     - 0
   * - Weights ``w(a, b)`` in both banks
     - Kept
   * - Filter coefficients in both banks of every beam
     - Kept

The commit check does not look at the weights, and nothing records which of
them were written after the reset. The first accepted commit makes weight bank
1 active, and that bank still holds weights from before the reset, either the
set that was active or the shadow set with the in-band writes that had not yet
been committed. Every weight that the baseband unit has not written since the
reset goes on air with that commit, and for an enabled beam it reaches the DAC
pins. The baseband unit must therefore write all eight weights of every beam
that it enables before its first commit after a management reset. The weights
of a disabled beam do no harm, because its interpolator sends zeros. Until
that commit, ``WEIGHT_I`` and ``WEIGHT_Q`` read bank 0, which also holds
weights from before the reset. At power-on both banks are zero, because the
bitstream initializes the EBRs.

As an example, suppose that antenna 5 sent beam 2 with a weight of 0.5 before
the reset and that no weight write was waiting for a commit. After the reset
the host sets the complete flags again, and the baseband unit sends a retune
that enables beam 2, the weights of beam 2 for antennas 0 to 4 and a commit.
The commit is accepted, and antenna 5 sends beam 2 with the old weight of 0.5
instead of 0.

The complete flags are the only check on the filter banks. A bank that was
complete before the reset still holds its coefficients and can be committed
again once the host sets its flag. A load that the reset cut off leaves the
bank partly written. Its flag is clear after the reset, as it is after every
accepted coefficient write, so a commit that selects the bank for an enabled
beam is refused and counted. The core does not check the words behind a flag,
so the host must write the bank again, at least from the first request that
got no reply, before it sets the flag. A loss of the management PLL alone does
not assert ``cfg_rst``. The configuration and the flags are then kept, and
the flag of a bank whose load was cut off stays clear for the same reason.

TDD blanking
------------

Transmit window
~~~~~~~~~~~~~~~

In a TDD network the unit must stay silent while the uplink has the air, so
the antenna stage blanks the output on a fixed schedule. The schedule is the
same for all eight antennas. It has a period of ``PERIOD`` output samples and
a transmit window that runs from position ``ON`` up to, but not including,
position ``OFF``. These values and ``ENABLE`` are written in the registers
``TDD_PERIOD``, ``TDD_ON``, ``TDD_OFF`` and ``TDD_ENABLE`` (Beamformer
interface, section Registers). A sample whose position ``p`` lies in the
window is sent as usual and every other sample is blanked.

.. list-table:: Transmit window
   :header-rows: 1

   * - Schedule
     - A sample at position ``p`` is sent when
   * - ``ON < OFF``
     - ``ON <= p < OFF``
   * - ``OFF < ON``, the window wraps through position 0
     - ``p >= ON`` or ``p < OFF``
   * - ``ON = OFF``
     - never, so every sample is blanked

Positions are counted in output samples of 33.33 ns. ``PERIOD`` is 20 bits
wide and may be 1 to 1,048,575, which is just under 35 ms and covers a 10 ms
radio frame (300,000 samples) or two of them. ``ON`` and ``OFF`` must be below
``PERIOD``. Blanking is off while ``ENABLE`` is 0, and then every sample is
sent whatever the other three values are.

Blanking acts on the antenna enable of each antenna stage. A sample leaves
antenna ``a`` only when it is live, ``ANTENNA[a]`` bit 0 is set, the link is
not muted and TDD does not blank it. Otherwise the antenna hands over zero in
both I and Q, exactly as a shut gate does, and the DAC lanes carry zero
samples with the frame clock running. One decision per output sample drives
all eight enables, so the antennas switch on the same sample. Blanking does
not touch the mute hold, so after a mute the gate reopens on the first live
sample that falls inside a window. While a sample is blanked the gate reads as
shut (``STATUS[7]``), and the calibration capture, which takes its samples
after the gate, records zeros.

Commit and anchor
~~~~~~~~~~~~~~~~~

The schedule is double-buffered like the banks. The host writes ``PERIOD``,
``ON``, ``OFF`` and ``ENABLE`` into shadow registers and then commits them for
a link frame Fc. The shadow schedule becomes active on the anchor sample,
which is the output sample carrying signal time 0 of frame Fc. The core hands
this sample to the shell with ``out_frame_start`` set and ``out_frame_num``
equal to Fc, in slot 128 counted from the registration of Fc (slot 48 of
Fc + 1), and it starts at the DAC pins 132 samples after that registration
(see `Latency`_). The anchor sample has position 0, and each later output
sample adds one, wrapping from ``PERIOD - 1`` to 0, until the next anchor.
Samples before the anchor keep the old schedule and its position. The sample
with signal time ``t`` of frame F, n frames after Fc, therefore has the
position

.. math::

   p = (80\,n + t) \;\mathrm{mod}\; \mathrm{PERIOD}

where n counts the frames that have passed, so it does not wrap with the 16-bit
frame number. Note that the position is a count of output sample periods (one
every three ``core_clk`` cycles) and not a function of the frame number. It
runs on when the frame number wraps after 65,536 frames (174.76 ms), which is
not a whole number of periods for most schedules.

A commit is judged against the unit's own copy of the output frame timing. In
every sample period it holds the frame E and the signal time ``t`` of the
sample that the core hands over in that period, and the host can read both in
``TDD_FRAME``. With ``d = (Fc - E) mod 65536``, a commit is accepted when all
of the following hold:

* the frame timing is known (``TDD_STATE[5]``),
* no other commit is pending,
* d is 1 to 32,767, and d is not 1 while ``t`` is 79,
* ``ENABLE`` is 0, or ``PERIOD`` is at least 1 and ``ON`` and ``OFF`` are below
  it.

Any other commit answers refused and changes nothing. The rule on ``t`` is
there because the switch is prepared in the sample period before the anchor
sample, which is the period with ``t = 79`` of frame Fc - 1. A commit can name
a frame up to 32,767 frames (87.4 ms) ahead. A host that reads ``TDD_FRAME``
and names a frame 100 frames (267 us) later leaves room for the management
round trip.

While a commit is pending, the shadow registers answer busy to writes, so the
schedule that goes live is the one that was checked. The enable switches in
the same way. A commit with ``ENABLE`` set starts the new schedule at position
0 on the anchor sample, and one with ``ENABLE`` clear sends every sample from
the anchor sample on. A bank commit and a TDD commit that name the same frame
switch the weights and the blanking on the same output sample.

As an example, the host writes ``PERIOD = 40``, ``ON = 5``, ``OFF = 25`` and
``ENABLE = 1``, reads frame ``0x00F0`` in ``TDD_FRAME`` and commits
Fc = ``0x0100``. From signal time 0 of frame ``0x0100`` on, each link frame
holds two periods. Signal times 5 to 24 and 45 to 64 are sent and signal times
0 to 4, 25 to 44 and 65 to 79 are blanked, which gives two on and two off
switch points per frame. A schedule with a 5 ms period and a 3.5 ms downlink
part is ``PERIOD = 150000``, ``ON = 0`` and ``OFF = 105000``. To open the
window 1 us early for the power amplifier, ``ON`` becomes 149,970 and the
window wraps. If the radio frame should start at signal time 20 of Fc rather
than at 0, the host adds 20 to ``ON`` and ``OFF`` modulo ``PERIOD``.

Timing check
~~~~~~~~~~~~

The schedule is configuration. The shadow and active schedules, a pending
commit, the position and the frame copy are reset at power-on and by the
management reset only. The unit advances its frame copy once per output sample
period by itself. While the core frame timer is aligned and knows the frame
number, which we call in step, the copy is compared with the timer in every
sample period. If the two differ, the link timing under the schedule has
changed. The active schedule then loses its anchor, a pending commit is
dropped and reported in ``TDD_STATE[4]``, and the copy is loaded from the
timer. Commits are taken again from the second sample period after that.
While blanking is enabled and has no anchor, every sample is blanked and
``TDD_STATE[2]`` reports the schedule lost until the anchor sample of the next commit.

While the timer is not in step, the copy and the position run on by
themselves and a pending commit still takes effect at its anchor sample on
the copy's count. While blanking is enabled every sample is blanked then,
because the unit cannot confirm the schedule. The timer is out of step during
a core reset, during the restart that follows a realignment (see `Restart
after a core reset`_), and after a frame-phase mismatch until the realignment.
The gates are shut in all three cases, in the third because the timer holds
``realign`` from the mismatch on. Blanking for this reason starts at the latest with the second sample after the timer
leaves step, and it ends with the sample after the one in whose period the
check confirms the schedule.

Link loss
~~~~~~~~~

The core frame timer runs on through a link outage and stays in step, so the
schedule runs on as well. The mute shuts the gates during the outage, and when
the output resumes it is blanked on the same schedule as if the outage had not
happened. A commit that is pending during the outage takes effect at its
anchor sample. If the link comes back with another frame timing, the timer
realigns (see `Resume and relock`_), the check finds the difference once the
timer is in step again, and the schedule is lost.

Core reset
~~~~~~~~~~

``core_clk`` keeps running through a core reset (``CONTROL[1]``), and so do
the frame copy and the position. While blanking is enabled, samples are
blanked from the start of the reset until the check confirms the schedule,
and a pending commit stays pending. After the reset the timer realigns and takes the frame number from the next frame
message. Under the same link timing it then agrees with the copy, and the
schedule goes on without a step in its position, so every switch point keeps
its DAC-pin time. If the link timing has changed meanwhile, the schedule is
lost. A realignment that lands one sample away from the earlier one counts as
a change (see `Known limitations`_).

DAC-reference loss
~~~~~~~~~~~~~~~~~~

A lost DAC reference holds the core in reset until the PLL has locked again,
and meanwhile ``core_clk`` stops or runs off frequency. The frame copy is
then wrong, the check finds it once the timer is in step again, and the
schedule is lost. While blanking is enabled the unit transmits nothing until the
anchor sample of a new commit. The supervisor raises ``dac_tx_enable`` only
after the core has reported a gate open (see `Resets`_), so the pin also stays
low until then. A commit that was pending is dropped at the check, unless its
anchor sample came up on the stale count first, in which case its schedule is
lost like any other.

Power-up
~~~~~~~~

After power-on and after a management reset blanking is off, nothing is
pending and the frame copy waits for the timer. Because the position is
counted in output samples from a sample that is defined by the link frame, a
switch point has a fixed time at the DAC pins against the frame boundary. The
first bit of the sample with signal time ``t`` of frame F leaves the DAC pins
at

.. math::

   T = T_F + \Lambda_{pins} + t \cdot 33.33\,\mathrm{ns}

where ``T_F`` is the boundary of F at the link pins and ``Lambda_pins`` the
pin-to-pin latency of `Latency`_, which is the same on every power-up for a
given link phase. The change from a blanked to a sent sample, and back, is
part of the sample stream, so it has this time on every power-up, after every
core reset and relock and in both variants. We blank in the datapath rather
than gate the DAC lanes from a separate counter for exactly this reason.

The unit makes the decision for each sample in the sample period before it,
over the three ``core_clk`` cycles of that period. The first cycle looks for
the anchor and the end of the period, the second forms the next position and
switches the active schedule, and the third compares the position with the
window. The decision is loaded into one register per antenna pair at the end
of the period, together with the timer slot.

Calibration capture
-------------------

Design
~~~~~~

The capture records what the DAC receives, so that the host can work out the
phase and amplitude trim of each antenna. It sits in the shell and taps the
core outputs ``out_valid`` and ``out_data`` at the shell boundary, after the
gain, the clip and the gate. These are the words that the DAC interface
serializes, one ``{I[15:0], Q[15:0]}`` word per antenna and output period. All
eight antennas are written in the same ``core_clk`` cycle, and a capture holds
3,072 samples per antenna, which is 102.4 us or 38.4 frames at 30 MS/s.

The memory is 48 EBRs, six per antenna, each with its write port on
``core_clk`` and its read port on ``mgmt_clk``. We run them in the 1024 x 18
true dual-port mode rather than 512 x 36, which is pseudo dual-port and splits
its read word over the output pins of both ports. In 1024 x 18 mode the read
port and its output register are wholly on ``mgmt_clk``. Each antenna has
three pairs of EBRs, one EBR of a pair for I and one for Q, and sample n is
kept in pair ``n / 1024`` (integer division) at row ``n mod 1024``. The write
side takes one 256-bit word per output period, so every EBR sees at most one
write in three ``core_clk`` cycles. The read side uses the EBR output register
and a two-stage word select, and answers a ``CAPTURE_DATA`` read seven
``mgmt_clk`` cycles after the start of the access.

A host runs a capture as follows:

1. It reads ``CAPTURE_STATUS`` and takes the current frame number from bits
   ``[31:16]``.
2. It writes ``CAPTURE_START`` with a frame F some frames ahead and an offset
   s, and then writes 1 to ``CAPTURE_CONTROL``.
3. It polls ``CAPTURE_STATUS`` until bit 2 (complete) is set, which happens
   3,072 output periods after the first sample.
4. It reads ``CAPTURE_FIRST`` and the 24,576 words of ``CAPTURE_DATA``, for
   example in 96 requests of 256 words.

The registers and the outcome of every request that meets another are given
in the Beamformer interface document, section Calibration capture at the
ports.

Trigger
~~~~~~~

The core pulses ``out_frame_start`` with the ``out_valid`` sample that carries
signal time 0 of link frame ``out_frame_num``. That sample leaves the core in
slot 128 counted from the registration of the frame boundary (see
`Latency`_), and the core gives ``out_valid`` once in every output period
while it is out of reset. While a capture is armed, the write side compares
``out_frame_num`` with F at every eligible frame start. On a match it skips s
samples and then writes the next 3,072 samples, one per output period, so the
first sample written is the one that carries signal time s of frame F. The
offset runs from 0 to 79, and a larger value is refused when ``CAPTURE_START``
is written.

A frame start is eligible only while ``out_aligned`` is high, and the first
two frame starts after ``out_aligned`` rises are ignored. After a core reset
the frame timer aligns on a block marker that carries only the low five bits
of the frame number, and the upper bits are corrected from the next frame
message (see `Restart after a core reset`_). Skipping two frame starts keeps a
stale frame number from triggering a capture. ``CAPTURE_STATUS`` bit 5 shows
when the frame number is eligible. The count of skipped frame starts is
cleared when ``out_aligned`` falls, which every core reset gives, and not by a
reset of the write side alone. A DAC reset alone leaves ``out_aligned`` high,
so the first frame start after it is eligible, and an arm that is answered
before the frame start of F captures from F.

The core gives ``out_frame_start`` only while its frame timer is numbered,
that is from the first frame message after an alignment or a realign. This
matters when the link comes back from an outage with another frame timing.
The first marker after lock realigns the timer at once, so ``out_aligned``
never falls, and the timer keeps its old upper frame bits until the next frame
message. No frame start is given in that time, so no capture can trigger on a
number that mixes the old and the new timing. An armed capture then triggers
on the first frame start that carries the link's own frame F, and
``CAPTURE_FIRST`` reads F. Frame numbers wrap after 65,536 frames, so
a capture armed for a frame that has already passed triggers 174.76 ms later.

When the capture triggers, the write side records the frame number and
offset of its first sample, which the host reads from ``CAPTURE_FIRST``. By
the rule above they always equal F and s, and the register lets the host
check that the data it reads belongs to the capture it asked for.

Sample timing
~~~~~~~~~~~~~

Captured sample n (0 to 3,071) of every antenna carries signal time
``s + n`` counted from the boundary of frame F. It is sample
``(s + n) mod 80`` of frame ``F + floor((s + n) / 80)``. With ``r_F`` the
output period in which the core registers the boundary of F, the core hands
sample n to the DAC interface in period ``r_F + 128 + s + n``, and its first
bit leaves the DAC pins 4 periods plus 5.6 ns later, in period
``r_F + 132 + s + n``. The first bit is the MSB of the I and Q lanes and
coincides with the first bit of the high half of the frame clock.

Counted from the link pins, the first bit of sample n leaves the DAC pins at

.. math::

   t_n = T_F + \Lambda_{pp} + (s + n)\,T_{out}

where ``T_F`` is the boundary of frame F at the link pins, ``T_out`` is
33.333 ns and ``Lambda_pp`` is the pin-to-pin latency of `Latency`_. That
latency lies between 4400 ns and 4700 ns and is the same on every power-up
for a given link phase, so the host can calibrate it once and then relate every
captured sample to the pins by this formula. All eight antennas of sample n
leave in the same output period, because the 17 DAC lanes run from one edge
clock.

As an example, a capture armed with F = 1000 and s = 20 starts with signal
time 20 of frame 1000. Its sample 100 carries signal time 120, which is
sample 40 of frame 1001, and its first bit leaves the DAC pins
``120 * 33.333 ns = 4.000 us`` after that of signal time 0 of frame 1000, at
``T_1000 + Lambda_pp + 4.000 us``. The capture ends with sample 3,071, which
is sample 51 of frame 1038.

Samples taken while a gate is shut (a link outage, a disabled antenna) are
zero, as on the lanes. While the DAC domain is in reset the lanes are held low
and the capture does not run (see below), so every captured word is a word
that was sent.

Control and status crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture has a management side in ``mgmt_clk`` and a write side in
``core_clk``. Arm and cancel commands cross to the write side by a toggle,
and the write side answers each one by copying the toggle into its status,
together with an accept or busy bit. The start fields and the command bits
are held in ``mgmt_clk`` registers from the toggle until the answer comes
back, and ``CAPTURE_START`` answers busy during that time, so the write side
always samples stable fields. A ``CAPTURE_CONTROL`` write is answered only
after the write side has decided, so its reply status tells the host whether
the command took effect. The answer arrives about 13 ``mgmt_clk`` cycles
after the start of the access.

The write side decides every command in one ``core_clk`` cycle, and a command
wins over a trigger in the same cycle. An arm is accepted unless a capture is
running. It replaces any armed capture and clears the complete and aborted
flags. A cancel returns an armed capture to idle and has no
effect on an idle one. Both are answered busy while a capture runs, from the
trigger to its last sample, and the running capture carries on.

The status, the command answer, the first-sample fields and the current frame
number cross back as one bus through two-flop synchronizers. The management side takes a new
value only when two consecutive samples agree, which removes the one-cycle
mix of old and new bits that separate synchronizers can show, at the cost of
one more cycle of delay.

Because the answer to a command travels in the same status word as the
state it produced, the management side already shows that state when the
command is answered. Reads of ``CAPTURE_DATA`` are served only when the
status shows a complete capture and no command waits for its answer. An
answered arm has cleared the complete flag in the same word, so no read can
return data that a new capture is about to overwrite, and reads and writes of
the memory never overlap.

Capture resets
~~~~~~~~~~~~~~

The write side is held in reset while ``core_rst`` or the DAC domain reset is
asserted, because a capture must only record words that reach the DAC. Its
reset aborts an armed or running capture, which then reads as aborted, and
leaves the count of frame starts since the alignment (see `Trigger`_) as it
was. A
complete capture is kept and stays readable, and so is ``CAPTURE_FIRST``.
While the write side is in reset, ``CAPTURE_CONTROL`` answers busy
and a command that reaches it is answered busy without effect. The management
side sees the reset through a two-flop synchronizer, so it also answers a
command busy when the reset starts before the answer comes, even if the write
side has no clock.

The management side holds the start fields, the command toggle and the
command bits in registers that only power-on initializes,
because the write side may be sampling them when a management reset starts.
The status synchronizers are not reset either, so the management side knows
the capture state from the first cycle after the reset ends. The rest of the
management side, the request handling and the read pipeline, is reset. It
takes the management reset through a register of its own, because the capture
lies at the far edge of the die from the management port, so it enters and
leaves the reset one ``mgmt_clk`` cycle after the rest of the domain. A
management reset alone (a loss of the management PLL) does not disturb the
write side, so an armed capture still triggers and completes, and a complete
capture stays readable. A management reset from ``CONTROL[3]`` also asserts
``core_rst`` and so aborts an armed or running capture.

A link reset alone has no direct effect. The frame timer runs on through the
outage, so frame starts keep coming and the capture records the zeros that the
gates send. If the timer loses alignment, frame starts are ignored until it
has aligned again and two more have passed.

After power-on the capture is idle with no capture readable, and
``CAPTURE_FIRST`` and the current frame number read 0.

Clocks and resets
-----------------

Clocks
~~~~~~

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``link_eclk``
     - 240 MHz
     - forwarded link clock on the PCLK pair of bank 6, through ECLKSYNCB
   * - ``link_clk``
     - 120 MHz
     - CLKDIVF /2 of ``link_eclk``
   * - ``core_clk``
     - 90 MHz
     - EHXPLLL on the 30 MHz DAC reference, VCO 720 MHz, CLKOP /8
   * - ``dac_eclk``
     - 240 MHz
     - same PLL, CLKOS /3, ECLKSYNCB, bridged to banks 2 and 3
   * - ``dac_clk``
     - 120 MHz
     - CLKDIVF /2 of ``dac_eclk``
   * - ``phase30``
     - 30 MHz
     - same PLL, CLKOS2 /24, also the PLL feedback
   * - ``mgmt_clk``
     - 125 MHz
     - second EHXPLLL on ``sup_clk``
   * - ``rgmii_rx_clk``
     - 125 MHz
     - PHY receive clock, used only by the capture cells and an elastic buffer
   * - ``sup_clk``
     - 25 MHz
     - free-running oscillator, no PLL

One output sample period is 3 ``core_clk`` cycles or 4 ``dac_clk`` cycles
(33.33 ns). Because ``core_clk`` runs at three times the sample rate, the
boundary between the core and the DAC interface carries ``sample_phase`` along
with the samples, so the DAC side knows which core cycle starts each period.
The link clock is locked in frequency to the DAC reference but its phase is
unknown, so all link-to-core crossings are asynchronous and pass through
synchronizers. The data crossings between ``core_clk``, ``phase30`` and the DAC
clocks have none, because these clocks come from one PLL with fixed phases.
The DAC ring buffer, for example, is written and read at fixed slots of the
sample grid. nextpnr reports the crossings without timing them, and the
place-and-route records list their routed delays.

Start-up phase
~~~~~~~~~~~~~~

The latency must be the same after each power-up, so the output-sample grid and
both CLKDIVF phases must come up the same way each time.

1. The core PLL takes its feedback from the 30 MHz output, so ``phase30`` is
   aligned to the reference pin.
2. ``phase30`` is sampled on ``core_clk``, and the output-sample counter
   ``sample_phase`` (0, 1, 2) starts with phase 0 on the core cycle that
   follows the sampled high-to-low change.
3. The DAC CLKDIVF is held in reset with its edge clock stopped (ECLKSYNCB
   ``STOP``). At the end of a ``sample_phase`` 2 cycle the divider reset is
   released, and two core cycles later, on the ``core_clk`` edge that the PLL
   places on a ``dac_eclk`` edge, the edge clock is started, so the first
   ``dac_eclk`` edge starts ``dac_clk`` at the same point of the sample grid
   every time.
4. The link CLKDIVF is slipped until the word boundary has a fixed bit offset.
5. The block marker crosses into ``core_clk`` through the marker synchronizer
   described below, which chooses its chain by the measured phase.

The VCO runs at 720 MHz (1.389 ns per cycle). ``phase30`` (CLKOS2, divider 24)
and ``dac_eclk`` (CLKOS, divider 3) are in phase with the feedback, and
``core_clk`` (CLKOP, divider 8) is set two VCO cycles (2.78 ns) later through
``CLKOP_CPHASE``. Counted in VCO cycles from a rising edge of ``phase30``, the
edges at the PLL outputs are:

.. list-table:: Clock edges at the PLL outputs, in VCO cycles modulo 24
   :header-rows: 1

   * - Clock
     - Rising edges
     - Falling edges
   * - ``phase30``
     - 0
     - 12
   * - ``core_clk``
     - 2, 10, 18
     - 6, 14, 22
   * - ``dac_eclk``
     - 0, 3, 6 and so on
     -

The falling edge of ``phase30`` comes 2 cycles (2.78 ns) after the
``core_clk`` edge at 10 and 6 cycles (8.33 ns) before the edge at 18, which
samples it. The route from the ``phase30`` output to its sampling register,
less the ``core_clk`` insertion delay at that register, may therefore lie
between -2.78 ns and +8.33 ns, less hold and setup time. The rising edge of
``phase30`` is also 2.78 ns from the nearest ``core_clk`` edge, but it does not
start the counter. With this grid the DAC start registers change on the
``core_clk`` edge at 2, which is 2.78 ns after a ``dac_eclk`` edge and 1.39 ns
before the next. Their clock-to-out and route delay decide which ``dac_eclk``
edge sees the release, and it must be the same one on every start. nextpnr
times neither of these paths (see `Known limitations`_).

The marker synchronizer. The link side toggles a flop for each block marker
and registers the block index and frame bits with it. Four ``link_clk`` cycles
are three ``core_clk`` cycles and a marker comes every 40 ``link_clk`` cycles,
so the toggle always changes at the same phase against ``core_clk``. A copy of
the toggle three ``link_clk`` cycles (25 ns) later changes 2.78 ns, a quarter
of a core period, further on the core grid. The toggle and its copy are each
sampled on both edges of ``core_clk`` by a ``dbf_sample_flop`` cell, and every
cell is followed by a flip-flop on its own edge, so each sample has a whole
core period to resolve before any logic reads it.

The edge that first sees the copy tells us whether the toggle lies within a
quarter period of a rising edge or of a falling edge, and we register the
marker in the chain whose sampling edge is the farther one. The falling-edge
chain is used when the toggle lies within 2.78 ns of a rising edge, and the
rising-edge chain otherwise. The falling-edge chain has two stages on the
falling edge, so the two chains register a toggle in the first half of a core
period on the same cycle, and the falling-edge chain registers a toggle in the
second half one cycle later. Together this gives one rule. ``blk_mark`` is set
on the second rising edge after the first rising edge that comes at least
2.78 ns after the toggle.

.. list-table:: Marker chains by the position of the toggle
   :header-rows: 1

   * - Toggle before the next rising edge
     - Quarter (``MARKER[2:1]``)
     - Edge that first sees the copy
     - Chain
   * - 11.11 to 8.33 ns
     - 0
     - falling
     - falling-edge
   * - 8.33 to 5.56 ns
     - 1
     - rising
     - rising-edge
   * - 5.56 to 2.78 ns
     - 3
     - rising
     - rising-edge
   * - 2.78 to 0 ns
     - 2
     - falling
     - falling-edge

The chain is chosen on every marker while the link is not locked as seen in
``core_clk`` (also during a core reset), and it is kept while the link stays
locked. The frame timer aligns on the first marker after lock, so that marker
is registered in the chain measured on the markers before it, and its sampling
edge is at least 2.78 ns, less the skew between the routes of the toggle and
its copy, away from the toggle.

A marker that reaches the core late would look like a frame shift. The
deframer's marker register keeps its value while ``link_clk`` is stopped, and
the toggle would take it on the first edge after the clock returns, a whole
stop after its block. We therefore drop every marker, and the chain choice
and quarter measurement it would bring, from the moment the link clock pauses
or the link domain is reset until 31 ``core_clk`` cycles (344 ns) after both
have ended. That outlasts the path from the link pins to ``blk_mark``
(about 141 ns), so no block that was under way in the pause gives a marker.
A pause is seen when the top bit of the ``link_clk`` divider, which changes
every 1.5 core cycles, has not changed for four ``core_clk`` samples, so every
pause of 28 ns or more is seen. A shorter one delays a marker by less than
the one output sample either way that the frame timer accepts. The pause watch
and the hold do not depend on the core reset, so the markers that come during a
core reset choose the chain and quarter for the alignment after it, and a pause
that ends in a core reset still holds back the markers behind it. The markers
after relock are compared as before, so ``PHASE_MISMATCHES`` stays at 0 after
a stopped clock or a link reset while the sender keeps its frame timing.

The registration steps by one core cycle where the toggle lies exactly 2.78 ns
before a rising edge, which is where the copy reaches its rising-edge sampler
at the edge. That one flip-flop decides between the two chains there, and both
are far from their own edges, so two power-ups with the same link phase can
register a frame one core cycle apart only while the copy changes inside its
resolution window. Nowhere else does the outcome depend on how a sample
resolves. Where the copy reaches its falling-edge sampler at the edge, the two
chains register on the same cycle, and where the toggle itself is at an edge
of its own samplers, the chain of that edge is not in use. In the testbench
model of ``dbf_sample_flop``, which resolves at random inside the fabric
flip-flop's setup-and-hold window (setup 0 ps, hold at most 269 ps in the
timing database), the band is 0.27 ns of link phase, from the toggle lying
2.78 ns before a rising edge to it lying 2.51 ns before. In the device it is
the metastability window of one flip-flop plus the jitter between the two
clocks, which is much narrower.

Without routing delays the testbench brings the toggle to its samplers 1.04 ns
after the link phase, modulo 11.11 ns, when lane 0 lags by less than a bit
(``a_smoke``), and 5.21 ns after it when lane 0 lags by a bit or more
(``a_powerup``), because the word slip then moves ``link_clk`` by two bits. The
step then lies at a link phase of 7.29 ns, or 3.12 ns, modulo 11.11 ns. Against
the sample grid, every third step moves the pin latency by one output sample,
and the other two move the registration inside one output sample period. With
the lane skews of ``a_smoke`` the pin latency falls from 4491.7 ns at a link
phase of 0 to 4484.4 ns at 7.25 ns and is 4517.5 ns at 7.50 ns, with no other
step up to 33.33 ns, and with those of ``a_powerup`` it is 4488.6 ns at
3.10 ns and 4521.8 ns at 3.20 ns. In the device the copy reaches its sampler
later by its clock to output and route (at most 1.61 ns together, the
``link_clk`` to ``core_clk`` figure of the Timing budget), and the two clock
networks add their own insertion delays, so the step lies earlier in link
phase by 0.38 to 1.61 ns plus the difference of the insertions, which nextpnr
does not model.

A slow drift of the link phase while the link stays locked does not change the
chain. The registration then moves by one core cycle when the toggle crosses
the sampling edge of the chain in use, which is at least 2.78 ns away from
where it was at lock, and markers inside that flip-flop's resolution window can
alternate between the two cycles. The frame timer accepts a marker within one
output sample of its own count, so the output keeps its timing and
``PHASE_MISMATCHES`` does not count, while the latency at the pins follows the
moving frame boundary. In ``a_mark_drift`` the link drifts from 1.5 ns before
the step to 4 ns after it, across the rising edge of the chain in use, and
back, and every frame leaves the pins exactly one frame after the one before
it. The next alignment, after
a core reset or a relock of a stale timer, takes a new choice. We keep the
choice through the lock rather than follow the phase with hysteresis, because
only the aligning marker sets the latency, and a kept chain registers every
marker of a lock on the same rule even when the phase sits on a quarter
boundary.

``MARKER`` shows the chain in use, the quarter of the last marker and whether a
marker since the chain was last chosen (at lock or in a core reset) has
measured the other chain (Beamformer interface, section
Shell registers). A board whose link phase sits near the step shows quarters 3
and 2 in turn. The marker fields have been stable for at least two core cycles
when they are taken.

Resets
~~~~~~

Each clock domain has its own reset. The supervisor in ``sup_clk`` asserts it,
and a synchronizer in the domain releases it on the domain's own clock. No port
accepts a transfer while the logic behind it is in reset, and a transfer that a
port has accepted is delivered, also while the logic behind it leaves its
reset. Data arriving on a port in reset is dropped, with an exception given
in the RGMII receive row below, and the register bus answers core accesses
busy while ``core_rst`` or ``cfg_rst`` is asserted, without passing them to
the core. The soft resets of the ``CONTROL`` register are held for 64 ``sup_clk``
cycles (2.56 us). The supervision oscillator may be up to 100 ppm off, which
changes these times by less than a nanosecond.

The busy answer to a core access normally comes from the core side of the
register bridge, in ``core_clk``. A lost DAC reference can stop ``core_clk``,
so the management side answers as well. It keeps a flag, ``core_down``, that
``core_rst`` or ``cfg_rst`` sets at once, also while ``core_clk`` is stopped,
and that is released on the first ``core_clk`` edge after both have fallen. The
flag reaches ``mgmt_clk`` through two flip-flops. A core access that still has
no answer 32 ``mgmt_clk`` cycles after it started, while the flag is seen, is
answered busy there, within 36 ``mgmt_clk`` cycles (288 ns) of its start or
of the start of the core reset, whichever comes later. The bridge then
answers every later core access busy at once, without passing it on, until the
core side has answered the abandoned one. The core side does that within a few
``core_clk`` cycles of the clock's return, and because the supervisor keeps the
core in reset until the core PLL has been locked for 16 ``sup_clk`` cycles,
that answer is busy and the abandoned access never reaches the core. A slow
acknowledge from a core out of reset is never cut short, because the flag is
then clear. The shell registers, ``CONTROL`` and the MDIO and SPI controllers
run in ``mgmt_clk`` and are served throughout.

The table gives what a reset of one domain alone does while traffic runs, and
what the first transfer on the domain's own port sees after the reset ends.
The end of a reset is the first clock edge of the domain at which its
synchronizer output is low.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Cause
     - During the reset
     - First transfer after the reset
   * - Link (``link_clk``)
     - ``CONTROL[0]``, link clock lost
     - Training, alignment, lock and deframer restart, and the link CLKDIVF
       is held in reset with them. To the core this is a link outage, so the
       gates shut within 30 output samples of the start of the reset while
       the frame timer, grids, NCOs and settings run on. The beam and message
       FIFOs are flushed, and nothing received in the reset reaches the core.
       Registers answer normally, ``STATUS[0]`` reads 0, and the shell
       counters do not count.
     - Training starts on the first ``link_clk`` cycle after the reset. No
       block that began before the reset ended is passed on, in whole or in
       part. Lock is declared on the ninth good block after training, within
       60 us of the end of the reset (59.7 us at most, see `Lock`_). While the core frame timer is aligned,
       payload is taken from the first good block after training and full
       output follows within two frames of lock (`Resume and relock`_). The
       latency stays in the same output sample as before the reset.
   * - Core (``core_clk``)
     - ``CONTROL[1]``, DAC reference lost (held until the PLL relocks)
     - Histories, accumulators, NCO phases, frame timer and queue are
       cleared, and the gates shut. An armed commit is dropped or completed
       as in `Core reset during a switch`_. Weights, beam settings, gains,
       enables, complete flags, coefficient banks and core counters are kept.
       Core registers answer busy, also while ``core_clk`` is stopped. The
       DAC domain is reset with the core, so the DAC lanes and
       ``dac_tx_enable`` are low. An armed or running
       calibration capture is aborted, and a complete one is kept (see
       `Capture resets`_).
     - A register read or write that reaches the core in its first
       ``core_clk`` cycle after the reset is served with status OK, and a read
       sees the kept configuration. The core restarts as in `Restart after a
       core reset`_.
   * - DAC (``dac_clk``, with the crossing in ``core_clk``)
     - ``CONTROL[2]``, DAC reference lost
     - The core-to-DAC crossing and the serializers stop, the lanes and the
       frame-clock lane are held low, and ``dac_reset_n`` and
       ``dac_tx_enable`` are low. The core runs on undisturbed and registers
       answer normally. The calibration capture is affected as by a core
       reset.
     - The DAC CLKDIVF is released again at the fixed ``sample_phase``, so the
       lanes start with a whole sample on the same grid as before, within
       1 us of the rise of ``dac_reset_n``. Every sample that the core hands
       over after the reset leaves the pins in its own slot, at the unchanged
       latency, and this includes the samples handed over while the crossing
       still runs its start sequence. The first sample on the lanes is
       therefore the one handed over 4 periods before it, never a zero put in
       its place. A sample held from before the reset never leaves the pins.
       With the core aligned and a gate open, ``dac_tx_enable`` returns within
       1 us of the first sample, without waiting for a realignment.
   * - Management (``mgmt_clk``)
     - ``CONTROL[3]``, management PLL lost
     - The MAC, the request engine, the shell registers and the shell counters
       return to their reset values, and a request in flight is dropped
       without a reply. The supervisor holds ``phy_reset_n`` low for the PHY
       reset pulse of `PHY reset`_, after ``CONTROL[3]`` and after a loss of
       the management PLL alike. The management reset itself keeps its own
       length, so the registers answer during the pulse. For ``CONTROL[3]``
       the supervisor also asserts ``cfg_rst`` and ``core_rst``. The core
       then restarts with its beam settings, gains, enables, complete flags
       and core counters at reset values and all beams disabled, but the
       weights and the coefficient banks are kept (see `Management reset and
       the banks`_). The RGMII receive domain is reset with the management
       domain. A loss of the management PLL resets the management and RGMII
       receive domains and the PHY alone, and the calibration capture carries
       on and stays readable.
     - The first request whose frame reaches the RGMII pins after the reset
       is answered, and it sees reset values in the shell registers. After
       ``CONTROL[3]`` it also sees reset values in the core registers, except
       that ``WEIGHT_I`` and ``WEIGHT_Q`` read the kept weights.
   * - RGMII receive (``rgmii_rx_clk``)
     - The management reset only. The domain has no reset of its own.
     - The elastic buffer is emptied. Its reset is asserted at once with the
       management reset, also while ``rgmii_rxc`` is stopped. We number the
       rising edges of ``rgmii_rxc`` so that edge 0 is the last one before
       ``mgmt_rst`` falls. The reset is released on edge 2. The IDDRX1F
       cells and the two hand-over registers are not reset, and a byte
       reaches the write side three rising edges after its first nibble is
       sampled, so the first byte written after the release is the one
       sampled on edge 0. A frame whose start-of-frame delimiter is sampled
       on edge 0 or later is received, although its delimiter arrives before
       the release. A frame whose delimiter was sampled earlier is dropped as
       a whole, even where its tail arrives after the release, and gets no
       reply.
     - A frame whose first preamble nibble is sampled on the first edge of
       ``rgmii_rxc`` after the release, or later, is received and answered.
       This holds for a receive clock anywhere within 100 ppm of 125 MHz and
       for a PHY that stops ``rgmii_rxc`` while ``phy_reset_n`` is low.
   * - Supervision (``sup_clk``)
     - Power-on only. The domain has no soft reset and no clock monitor.
     - Its power-on reset lasts 255 ``sup_clk`` cycles (10.2 us) after
       configuration, and all other domains are held in reset through it.
       The PHY reset pulse of `PHY reset`_ follows it.
     - The supervisor then releases the other domains as at power-on (see
       below). The first request received after the management domain has
       left its power-on reset is answered, and core registers answer busy
       until ``core_rst`` falls.

``dac_tx_enable`` rises once ``CONTROL[8]`` is set, the DAC interface is
running, neither the core nor the DAC domain is in reset, and the core reports
its frame timer aligned with a gate open. After a core reset the core must
first be seen unaligned, so the enable waits for the realignment that follows.
It falls as soon as one of the first three conditions goes away. After a
``CONTROL`` write that clears bit 8 or sets bit 1 or 2, it is low within six
``sup_clk`` periods and two ``mgmt_clk`` cycles (256 ns) of the register access
that takes the write. The reply to that write cannot leave before the access and
lasts at least 576 ns on the wire, so the enable is low before the host has the
whole reply. A link outage alone does not drop it, and the DAC then receives
zeros.

At power-on all domains are held in reset. The supervisor releases each one
once its clock is running and stable. The management domain and ``cfg_rst``
follow the management PLL lock, the core and DAC domains follow the core PLL
lock with the reference present, and the link follows the link clock. The DAC
CLKDIVF then starts at its fixed ``sample_phase`` as described above.

PHY and converter control
-------------------------

The shell has two small serial controllers on ``mgmt_clk``, both reached
through the register bus. The MDIO controller reads and writes the registers
of the Ethernet PHY, and the SPI controller reads and writes the DAC and the
DAC clock chip. Each one runs one transaction at a time, started by a register
write, and the host polls a busy flag to see it end. Their registers and the
outcome of every access that meets a running transaction are given in the
Beamformer interface document, section Registers. The pin timing is derived in
the Timing budget document, sections MDIO and SPI.

Every pin of both controllers is driven by a register in its I/O cell. The
controllers (``dbf_mdio`` and ``dbf_spi``) register their pin signals, and
``dbf_control_pins`` registers them once more in the I/O cells, so the pins
follow the controller ports one ``mgmt_clk`` cycle later. ``phy_mdio`` is a
bidirectional cell with its output, output-enable and input registers all in
the I/O cell. ``spi_miso`` and ``phy_mdio`` reach the controllers through
their input registers. The I/O registers are reset asynchronously by the
management reset, so the pins go idle at once even while ``mgmt_clk`` is
stopped.

MDIO
~~~~

The controller speaks the Clause 22 frame of IEEE 802.3 (section 22.2.4.5).
MDC runs at 1.25 MHz (100 ``mgmt_clk`` cycles per bit), which is half the
2.5 MHz limit, with 400 ns high and 400 ns low. Each bit starts with MDC low
for 50 cycles and ends with MDC high for 50 cycles, so the PHY sees every bit
that we drive with 400 ns of setup and hold about the rising edge. Between
transactions MDC rests low and MDIO is released to its pull-up.

.. list-table:: MDIO frame, in order on the wire
   :header-rows: 1

   * - Bits
     - Field
     - Driven by
     - Value
   * - 32
     - preamble
     - controller
     - all ones
   * - 2
     - start
     - controller
     - 01
   * - 2
     - operation
     - controller
     - 10 for a read, 01 for a write
   * - 5
     - PHY address
     - controller
     - ``MDIO_COMMAND[25:21]``, most significant bit first
   * - 5
     - register address
     - controller
     - ``MDIO_COMMAND[20:16]``, most significant bit first
   * - 2
     - turnaround
     - controller for a write, PHY for a read
     - 10 for a write. For a read the controller releases MDIO for both bits
       and the PHY drives 0 in the second.
   * - 16
     - data
     - controller for a write, PHY for a read
     - ``MDIO_COMMAND[15:0]`` for a write, most significant bit first

A transaction is 64 bits followed by one idle bit with MDC low and MDIO
released, 65 bit times or 52.0 us in all. The first rising edge of MDC comes
400 ns after the start. In a read the controller releases MDIO at the start of
the first turnaround bit and keeps it released to the end. The PHY changes
MDIO up to 300 ns after a rising edge of MDC, and the controller samples it
one ``mgmt_clk`` cycle before it raises MDC for the next bit, 792 ns after the
previous rising edge. The sample of the second turnaround bit tells whether a
PHY answered. If no PHY drives the line it reads 1, ``MDIO_STATUS[17]`` is set
and the data reads as ``0xFFFF`` from the pull-up. Busy clears at the end of
the idle bit, in the same cycle as the read data and ``MDIO_STATUS[17]`` are
updated. A write leaves both unchanged.

For example, a read of register 1 of the PHY at address 1 is started by
writing ``0x04210000`` to ``MDIO_COMMAND``. The host then reads
``MDIO_STATUS`` until bit 16 is clear, which takes at least 52 us, and finds
the register in bits 15 to 0.

A management reset stops a transaction at once. The I/O registers return MDC
low and release MDIO, and the controller returns to idle with its registers at
reset values. The PHY keeps whatever part of the frame it has taken, which
does no harm, because every management reset also resets the PHY (see `PHY
reset`_).

PHY reset
~~~~~~~~~

The supervisor resets the PHY through ``phy_reset_n`` at power-on, after a
``CONTROL[3]`` write and after a loss of the management PLL. The pulse is
PHY_RESET_CYCLES ``sup_clk`` cycles long, 2^18 cycles or 10.49 ms by default.
Common gigabit RGMII PHYs ask for a reset pulse of at least 10 ms (the Realtek
RTL8211F and Microchip KSZ9031 data sheets, for example). The figure is
assumed, because the PHY of the board is not named. After the pulse the PHY
needs time before it answers on MDIO, so the MDIO controller waits another
PHY_WAIT_CYCLES ``sup_clk`` cycles, 2^12 cycles or 164 us by default, before
it starts a frame. That figure is assumed as well. It covers the 100 us that
the KSZ9031 data sheet asks for between the end of the reset and the first
MDIO access. Both lengths are parameters of ``dbf_top`` and of
``dbf_supervisor``, which counts them, with the same defaults.

.. list-table:: PHY reset pulse
   :header-rows: 1

   * - Cause
     - ``phy_reset_n`` falls
     - ``phy_reset_n`` rises
   * - Power-on
     - with configuration
     - PHY_RESET_CYCLES after the end of the supervisor's power-on reset
   * - ``CONTROL[3]``
     - at the start of the soft reset
     - PHY_RESET_CYCLES after the end of the 64-cycle soft reset
   * - Management PLL lost
     - when the supervisor sees the lock fall
     - PHY_RESET_CYCLES after the supervisor sees the lock return

Each edge comes within 4 ``sup_clk`` cycles of the time in the table, so the
pulse is never shorter than PHY_RESET_CYCLES. A new cause during the pulse
starts the count again. The management domain keeps the reset of `Resets`_,
64 cycles for ``CONTROL[3]`` and the time without lock for a PLL loss, and
the register path answers normally for the rest of the pulse.

``STATUS[8]`` is set from the fall of ``phy_reset_n`` to the end of the wait
that follows its rise. An ``MDIO_COMMAND`` write in that time is answered OK
and held, with ``MDIO_STATUS[16]`` (busy) set from the answer. The frame
starts when the wait ends. Its first rising edge of MDC comes no earlier than
PHY_WAIT_CYCLES ``sup_clk`` cycles after the rise of ``phy_reset_n`` and
within 2 us of the end of the wait. A held command is treated as a running
transaction, so a second ``MDIO_COMMAND`` write answers busy and a read of
``MDIO_COMMAND`` returns the held command. A management reset drops a held
command as it stops a running one. The unit itself answers again about 3 us
after a ``CONTROL[3]`` write, but on a board no frame reaches it while the PHY
is held in reset, and a gigabit PHY passes frames again only once its link
has come up after the pulse, which takes its auto-negotiation time (about
3 s for a link partner that negotiates, assumed). The host therefore sees its
first answer after ``CONTROL[3]`` only then, and by that time the pulse and
its wait are over. In the testbench the PHY model passes frames during its
reset, so a case can write a PHY command about 3 us after ``CONTROL[3]`` and
find it complete after about 10.7 ms, which exercises the held command.

SPI
~~~

The DAC and the clock chip share ``spi_sclk``, ``spi_mosi`` and ``spi_miso``,
and each has its own chip select (``dac_spi_cs_n`` and ``clk_spi_cs_n``).
``SPI_CONTROL[0]`` selects the target and ``SPI_CONTROL[13:8]`` the transfer
length n, from 1 to 32 bits. A write to ``SPI_DATA`` starts a transfer of n
bits, sent most significant bit first from ``SPI_DATA[31]`` down to
``SPI_DATA[32 - n]``. The bus uses SPI mode 0. SCLK rests low, we change MOSI
on the falling edge and the target samples it on the rising edge. SCLK runs
at 6.25 MHz (10 ``mgmt_clk`` cycles per half period, H = 80 ns), below the
10 MHz that the slower clock chips accept (assumed).

A transfer runs as follows, counted from the fall of the chip select:

* at 0 the chip select falls and MOSI carries the first bit,
* at (2k + 1)H SCLK rises for bit k (k = 0 to n - 1),
* at (2k + 2)H SCLK falls, and MOSI carries bit k + 1 if there is one,
* at (2n + 1)H the chip select rises and MOSI returns low,
* at (2n + 2)H busy clears and ``SPI_DATA`` holds the received bits.

A 24-bit transfer therefore keeps the unit busy for 4.0 us. The chip select is
set up 80 ns before the first rising edge, held 160 ns after the last one, and
stays high for at least 80 ns between transfers. The other chip select stays
high throughout, and SCLK and MOSI are low while neither is selected.

The target shifts its output on the falling edge, and drives the first bit
when its chip select falls. We sample MISO late in each bit, one ``mgmt_clk``
cycle before we drop SCLK at the end of the bit, which is 152 ns after the bit
started. The target thus has most of a SCLK period to drive MISO, and it
cannot change MISO before we have sampled it. The received
bits are right-aligned in ``SPI_DATA``, the first one in bit n - 1, and bits
31 to n read 0. A target that does not drive MISO reads as ones from the
pull-up.

For example, writing ``0x5A`` to register ``0x0123`` of a DAC with a 16-bit
instruction and 8 data bits takes ``0x00001800`` in ``SPI_CONTROL`` (DAC,
24 bits) and ``0x01235A00`` in ``SPI_DATA``. Both words can go in one
two-word write burst at ``0x00038``. A read of the same register in that
format would send ``0x81230000`` and find the register in
``SPI_DATA[7:0]``.

A management reset ends a transfer at once. The I/O registers raise both chip
selects and drop SCLK and MOSI, and the controller returns to idle with
``SPI_CONTROL`` at ``0x00001800`` and ``SPI_DATA`` at 0. The target sees its
chip select rise within its word, and we assume that it discards an
incomplete word, as SPI converters and clock chips usually do.

Controller ports
~~~~~~~~~~~~~~~~

Both controllers are devices on the shell device bus in ``mgmt_clk``. A start
is a one-cycle pulse with ``write``, ``address`` and ``wdata``. Each
controller registers the request and its address decode, acts one cycle after
the start, and answers with a one-cycle ``done`` two cycles after the start,
with ``rdata`` and ``status`` (the register bus codes of ``dbf_pkg``) held
until the next answer. The controllers decode the full 20-bit address. They share the
management reset with the request engine, so no access reaches them while they
are in reset, and the first start after the reset is served.

The shell device bus (``dbf_shell_bus``) between the request engine and the
capture, MDIO and SPI registers the request once on its way to the devices,
and each device's answer once before it selects the answer of the addressed
device. A device access therefore takes two ``mgmt_clk`` cycles more than the
device's own answer. The capture lies along the bottom of the die and the
management port along the top (see `Shell regions`_), and these registers
leave the route across the die between two registers with no logic on it.

.. list-table:: Ports of ``dbf_mdio`` and ``dbf_spi``
   :header-rows: 1

   * - Port
     - Unit
     - Direction
     - Meaning
   * - ``mgmt_clk``, ``mgmt_rst``
     - both
     - in
     - clock and synchronous reset
   * - ``start``, ``write``, ``address[19:0]``, ``wdata[31:0]``
     - both
     - in
     - device bus request
   * - ``done``, ``rdata[31:0]``, ``status[1:0]``
     - both
     - out
     - device bus answer
   * - ``mdc``
     - ``dbf_mdio``
     - out
     - MDC, one cycle ahead of ``phy_mdc``
   * - ``mdio_out``, ``mdio_release``
     - ``dbf_mdio``
     - out
     - MDIO value, and 1 where MDIO is released
   * - ``mdio_in``
     - ``dbf_mdio``
     - in
     - MDIO from its input register
   * - ``sclk``, ``mosi``
     - ``dbf_spi``
     - out
     - SCLK and MOSI, one cycle ahead of the pins
   * - ``cs_n[1:0]``
     - ``dbf_spi``
     - out
     - chip selects, ``[0]`` DAC and ``[1]`` clock chip
   * - ``miso``
     - ``dbf_spi``
     - in
     - MISO from its input register

``dbf_control_pins`` takes these pin signals with ``mgmt_clk`` and
``mgmt_rst`` and drives the top-level pins ``phy_mdc``, ``phy_mdio``,
``spi_sclk``, ``spi_mosi``, ``dac_spi_cs_n`` and ``clk_spi_cs_n``, and samples
``spi_miso``. It contains the ECP5 ``BB`` cell of ``phy_mdio``, whose
simulation model is in ``sim/ecp5``. A testbench of a controller alone sees
its pins one cycle early and must feed ``mdio_in`` and ``miso`` as an input
register would.

Floorplan and resources
-----------------------

The LFE5U-85F has three DSP rows (y = 10, 34 and 58, 52 multipliers each) and
four EBR rows (y = 22, 46, 70 and 82, 52 EBRs each), for 156 multipliers and
208 EBRs. Logic tiles fill columns 2 to 124 and rows 2 to 93 between them, with
eight LUTs and eight flip-flops each. The shell is synthesized once with the
core as a black box, so its cells have the same names in both images.

.. figure:: figures/floorplan.png
   :alt: Shell regions, EBR pockets and placed shell cells over the core areas
         and multiplier sites of images A and B

   Shell regions and core areas of image A (left) and image B (right).

The orange rectangles are the shell regions, and the small ones on EBR rows 22
and 70 are the shell's EBR pockets. Brown dots are the logic cells of the
committed shell placement, and green and grey squares its block RAMs and its
I/O and clock cells. Both panels show the same shell cells, because both images
bind the shell to this one placement. The blue areas belong to the weighting
units (w0 to w7) and the green ones to the beams (b0 to b5). The dashed boxes
are the broadcast source (bus) and the control area, described in `Core
floorplan`_. Red squares mark the multiplier sites of beams and weighting
units, and black ones those of the antenna stages. For example, the link
region is split at DSP row 58, so the first six multipliers of beam 0
(columns 17 to 27 of row 58) have core fabric above and below them.

The picture is generated. ``make floorplan-figure`` draws it with
``flow/tools/placement_plot.py`` from ``flow/floorplan/shell_regions.json``,
``flow/floorplan/core.py`` and ``flow/floorplan/shell_placement.json``, and it
was drawn from the shell placement that ``make shell-placement`` made on the
RTL of 6be3481 (16,115 shell cells, committed with the picture). It must be
drawn again whenever one of these three files changes.

Shell regions
~~~~~~~~~~~~~

Each shell unit has a region of logic tiles next to its banks and a pocket of
EBR sites. The regions are given in ``flow/floorplan/shell_regions.json`` as
rectangles of logic tiles (x and y inclusive) and lists of EBR sites, and a
shell cell belongs to a region by its hierarchy. Shell cells outside the named
hierarchies (top-level glue between shell and core) may sit in any shell
region. No rectangle covers a DSP row. Only the two short rectangles that join
the management pieces (columns 113 to 124, rows 8 to 9 and 11 to 12) lie on the
logic rows next to one, beside DSP sites of row 10 that no core unit uses, so
every DSP site of the core floorplan keeps core logic above and below it. The
LUT that joins the core and DAC resets carries the name of the capture's
``write_rst`` port but resets the DAC interface's start-up registers, so it is
named in the DAC region. Variant A needs 140
of the 156 multipliers, which leaves the core no DSP site to spare.

.. list-table:: Shell regions
   :header-rows: 1

   * - Region
     - Hierarchy
     - Logic tiles (x0, y0 to x1, y1)
     - Tiles
     - EBR sites
   * - Link receiver, by bank 6
     - ``link_rx``, ``link_lane``, ``link_reset``, ``link_rx_reset``
     - 2, 47 to 31, 55 and 2, 61 to 31, 81
     - 870
     - 6, left end of row 70 (x = 4 to 15)
   * - DAC interface, by banks 2 and 3
     - ``dac_tx``, ``dac_reset``
     - 118, 23 to 124, 31 and 118, 37 to 124, 55 and 118, 61 to 124, 81 and
       118, 83 to 124, 93
     - 413
     - 8, right end of row 70 (x = 105 to 120)
   * - Management port and supervision, by banks 0 and 1
     - ``mgmt``, ``shell_bus``, ``supervisor``, ``sample_grid``, ``clocks``,
       ``mgmt_reset``, ``core_reset``, ``cfg_reset``, ``mdio``, ``spi``,
       ``control_pins``
     - 40, 2 to 124, 7 and 104, 13 to 124, 21, joined by 113, 8 to 124, 9
       and 113, 11 to 124, 12
     - 747
     - 8, right end of row 22 (x = 105 to 120)
   * - Calibration capture, along EBR row 82
     - ``capture``
     - 2, 83 to 117, 87
     - 580
     - all 52 of row 82
   * - Core
     - ``core``
     - every other logic tile
     - 7,845
     - 134, rows 22, 46 and 70 outside the pockets, and all 156 DSP sites

The shell regions take 2,610 of the 10,455 logic tiles (25 %).

The core uses 58 of its 134 EBR sites in A and 52 in B.

Shell placement
~~~~~~~~~~~~~~~

The shell is placed once, from image A, with every shell cell kept to its
region and every core cell kept out of all of them (``make
shell-placement``). The sites of the shell cells are kept in
``flow/floorplan/shell_placement.json``, a generated file that is committed
with its generator, and both images bind the shell cells to those sites before
placement. The file must be made again whenever the shell netlist changes, and
the image runs stop with an error naming the first changed cell until it is.

Two things keep a locked shell cell independent of the core. First, the
packer puts a flip-flop into the slice of the LUT that drives it, and the
constant LUTs it shares across the design move with each core. Before packing,
every shell flip-flop with a constant data input therefore gets its own
constant LUT, and a flip-flop fed by a LUT from the other side of the boundary
gets a buffer LUT on its own side. A LUT that feeds several shell flip-flops
would be paired with whichever the packer meets first, which follows the order
of the whole netlist, so all of them but the first by name get a buffer LUT as
well (24 in this shell). Second, the core is kept out of the shell regions, so
no core cell shares a slice, or the inputs of a slice, with a shell cell. A
slice cluster must also lie in one region. A flip-flop fed by a carry or RAM
cell is kept in the region of that cell, and the packer's cells at the ends of
a carry chain in the region of their chain. A plain LUT that feeds a flip-flop
is kept in the region of the flip-flop, because a register is named after its
own unit while synthesis names the LUT in front of it after any of its inputs.

Three start-up flip-flops have anchors, small rectangles inside their region
next to the clock cell they drive: ``eclk_stop`` and ``divider_rst`` of the
DAC interface at columns 121 to 124, rows 43 to 49, beside the ECLKSYNCB, and
the ``phase30`` sampler of ``sample_grid`` at columns 117 to 124, rows 2 to 7,
beside the PLL. This keeps their routes short for the start-up path checks of
the Timing budget document.

The shell placement is made with the core multipliers bound to their sites as
in the image runs (see `Core floorplan`_), so that the shell cells at the
boundary sit where the core reaches them in both images.

Two checks hold this. ``make shell-match`` compares the shell cells of the
two routed images site by site and fails on any cell that differs, and ``make
floorplan-check`` fails on any core cell in a shell region or pocket and on
any shell cell outside its own region.

Resources
~~~~~~~~~

The table gives the cells of every unit after synthesis, counted by
``flow/tools/unit_resources.py`` from the joined netlists of ``make synth``
(commit f205014), next to the estimates of the requirements for variant A. A
carry cell counts as two LUT4. The distributed RAMs of 16 x 4 bits are not in
the LUT4 column. A has 465 of them (64 in the DAC ring buffer, 68 in the core's
bank queue and registers, 90 in the link receiver, 3 in the management port and
240 in the read-ahead buffers of the interpolators), and B has 385, with 160 in
its read-ahead buffers. nextpnr's packer reports more LUTs than the table,
because it adds route-through LUTs.

.. list-table:: Resources per unit, estimate of variant A against synthesis
   :header-rows: 1

   * - Unit
     - Estimate A, LUT / EBR / multipliers
     - A, LUT4 / FF / EBR / multipliers
     - B, LUT4 / FF / EBR / multipliers
   * - Link receiver, deskew, deframer
     - 3,000 / 6 / 0
     - 4,871 / 3,924 / 6 / 0
     - 4,871 / 3,924 / 6 / 0
   * - Fractional polyphase interpolators and read-ahead buffers
     - 16,800 / 30 / 30
     - 13,131 / 12,606 / 36 / 72
     - 9,434 / 9,516 / 32 / 56
   * - NCOs and mixers
     - 5,400 / 6 / 12
     - 4,048 / 2,682 / 6 / 12
     - 2,700 / 1,788 / 4 / 8
   * - Weighting and summation
     - 9,600 / 16 / 64
     - 8,276 / 9,397 / 16 / 48
     - 5,869 / 6,805 / 16 / 32
   * - Antenna gain, clip, TDD blanking
     - 6,400 / 0 / 8
     - 3,066 / 1,843 / 0 / 8
     - 2,512 / 1,843 / 0 / 8
   * - Frame timer, bank protocol, beam control, core registers
     - not listed
     - 5,205 / 3,830 / 0 / 0
     - 4,463 / 2,912 / 0 / 0
   * - Calibration capture
     - 2,000 / 48 / 0
     - 1,020 / 1,385 / 48 / 0
     - 1,020 / 1,385 / 48 / 0
   * - DAC output interface
     - 2,500 / 8 / 0
     - 214 / 342 / 0 / 0
     - 214 / 342 / 0 / 0
   * - Management port, register bus, MDIO and SPI
     - 4,000 / 8 / 0
     - 2,809 / 3,195 / 2 / 0
     - 2,809 / 3,195 / 2 / 0
   * - Clocks, resets, supervision and top level
     - not listed
     - 310 / 195 / 0 / 0
     - 310 / 195 / 0 / 0
   * - Total
     - 49,700 / 122 / 114
     - 42,950 / 39,399 / 114 / 140
     - 34,202 / 31,905 / 108 / 104

For variant B the requirements estimate about 44,000 LUTs, 116 multipliers and
a similar number of EBRs. The estimates were not used as targets, and no logic
was added or removed to meet them. Where the design differs, the arithmetic is
as follows.

Interpolator multipliers and EBRs. A beam of A forms 18 taps for I and for Q,
36 real products per output sample, in three core cycles, so it needs 12
multipliers, and six beams need 72. B forms 42 products on 14 multipliers per
beam, 56 for four beams. The tap counts are set by the image rejection of the
±0.40 Fin band (see `Image rejection`_). Five multipliers per beam, as in the
estimate, would give 7 taps per phase. Each cycle reads 6 coefficients of 18
bits in A (108 bits, three EBRs in 512 x 36) and 7 in B (four EBRs), and the
active and shadow banks sit in separate EBRs, so a beam takes 6 EBRs in A and 8
in B.

Weighting multipliers. The three-multiplier complex product needs 3 products
per beam, 18 per output sample for six beams, which is 6 multipliers per
antenna and 48 in all. B needs 12 products and 32 multipliers. The estimate of
64 corresponds to 8 per antenna.

Multiplier totals. A uses 140 of the 156 multipliers against an estimate of
114, and B uses 104 against 116.

DAC interface. The core and DAC clocks come from one PLL with fixed phases, so
the crossing is an eight-slot ring buffer in distributed RAM with no pointer
synchronization (see `Clocks`_), and the interface needs no EBR and few LUTs.

Management port. The receive slots and the reply buffer take two EBRs, and the
rest is the MAC, the UDP engine and the register bus in about 2,800 LUT4.

LUTs. Every unit but the link receiver uses fewer LUTs than its estimate,
because the products sit in the DSP blocks with their own registers and the
filter histories and sums are kept in flip-flops, of which the design uses
about as many as LUT4. The link receiver takes 4,871 LUT4 against 3,000,
because each lane's aligner keeps two blocks of sync matches for the frame
boundary search and reports every place it finds with the nibble behind it,
and the deskew checks these across the lanes (see `Lock`_). Image A comes to
42,950 LUT4 against the estimate of 49,700, and image B to 34,202 against
about 44,000.

Core floorplan
~~~~~~~~~~~~~~

Each beam and each weighting unit has its own area of the fabric around its
own DSP sites, so that its multipliers, adder trees and block RAMs stay
together. The eight weighting units sit side by side along DSP row 10, antenna
0 at the left, and the beam broadcast runs along that row. The beams fill rows
34 and 58. Beams 0 to 2 of A (0 and 1 of B) take row 58, which is nearest the
link receiver, and the others take row 34. A beam's interpolator, NCO, mixer
and beam control share its area, with their coefficient and sine tables in EBR
row 46 or 70. The antenna stage keeps its fabric in the area of its weighting
unit, and its one multiplier sits in row 34 just below.

We count the 52 multiplier sites of a DSP row from the left, 0 to 51. The sites
are given in this table, and every other rule of the floorplan follows from
them.

.. list-table:: Multiplier sites
   :header-rows: 1

   * - Unit
     - Row
     - Sites
   * - Weighting unit ``a``
     - 10
     - 6a to 6a + 5 in A, 6a to 6a + 3 in B
   * - Antenna stage ``a``
     - 34
     - 6a + 5
   * - Beams 0, 1, 2 of A
     - 58
     - 6 to 19, 20 to 33, 34 to 47
   * - Beams 3, 4, 5 of A
     - 34
     - the next 14 free sites from 0, 16 and 33
   * - Beams 0 and 1 of B
     - 58
     - 6 to 21, 30 to 45
   * - Beams 2 and 3 of B
     - 34
     - the next 16 free sites from 0 and 27

The fabric is cut into three bands, rows 8 to 33 for the weighting units and
rows 34 to 53 and 54 to 81 for the beams of rows 34 and 58. Within a band,
neighbouring areas meet halfway between their DSP sites. The core box is
columns 2 to 117 and rows 8 to 81, less the shell regions and pockets above,
which ``flow/floorplan/core.py`` reads from ``shell_regions.json``. The
broadcast source registers have a small area in the middle of the weighting
band (columns 56 to 74, rows 26 to 33), between the beams and the weighting
units. Each broadcast copy is placed in the areas of the two weighting units
that it feeds. The register block, the bank control and the frame timer reach
every unit, so they share an area at the middle of the die (columns 46 to 84,
rows 24 to 42) that overlaps the source area and the row 34 beams.

The drawings show one character for two columns and three rows, with row 0 at
the top. Digits mark the weighting areas, letters ``a`` to ``f`` the areas of
beams 0 to 5, ``s`` the broadcast source and ``r`` the rest of the control
area. ``=`` marks the multiplier sites of
beams and weighting units and ``#`` those of the antenna stages. ``M``, ``D``,
``L`` and ``C`` are the shell areas of the management port, the DAC interface,
the link receiver and the capture.

Variant A::

                       MMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMM
                       MMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMM
    0000000111111122222MMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMM
    0=0=0====1=1=1====2=3=3====4=4=44====5=5=5====6=7=7====777
    000000011111112222223333333444444445555555666666777MMMMMMMMMMM
    000000011111112222223333333444444445555555666666777MMMMMMMMMMM
    000000011111112222223333333444444445555555666666777MMMMMMMMMMM
    000000011111112222223333333444444445555555666666777MMMMMMMMMMM
    0000000111111122222233rrrrrssssssssssrrrrr6666667777777777DDDD
    0000000111111122222233rrrrrssssssssssrrrrr6666667777777777DDDD
    0000000111111122222233rrrrrssssssssssrrrrr6666667777777777DDDD
    d=d=d=#==d=d=d====e=e=r===#s=s=ss=#==r=r=r====f=f=f===#f=f
    ddddddddddddddddddeeeerrrrrrrrrrrrrrrrrrrrffffffffffffffffDDDD
    ddddddddddddddddddeeeerrrrrrrrrrrrrrrrrrrrffffffffffffffffDDDD
    ddddddddddddddddddeeeerrrrrrrrrrrrrrrrrrrrffffffffffffffffDDDD
    LLLLLLLLLLLLLdddddeeeeeeeeeeeeeeeeeeeeffffffffffffffffffffDDDD
    LLLLLLLLLLLLLdddddeeeeeeeeeeeeeeeeeeeeffffffffffffffffffffDDDD
    LLLLLLLLLLLLLdddddeeeeeeeeeeeeeeeeeeeeffffffffffffffffffffDDDD
    LLLLLLLLLLLLLaaaaaaaaaabbbbbbbbbbbbbbbbcccccccccccccccccccDDDD
    aaaaaaa==a=a=a====a=a=a====b=b=bb====b=c=c====c=c=c====ccc
    LLLLLLLLLLLLLaaaaaaaaaabbbbbbbbbbbbbbbbcccccccccccccccccccDDDD
    LLLLLLLLLLLLLaaaaaaaaaabbbbbbbbbbbbbbbbcccccccccccccccccccDDDD
    LLLLLLLLLLLLLaaaaaaaaaabbbbbbbbbbbbbbbbcccccccccccccccccccDDDD
    LLLLLLLLLLLLLaaaaaaaaaabbbbbbbbbbbbbbbbcccccccccccccccccccDDDD
    LLLLLLLLLLLLLaaaaaaaaaabbbbbbbbbbbbbbbbcccccccccccccccccccDDDD
    LLLLLLLLLLLLLaaaaaaaaaabbbbbbbbbbbbbbbbcccccccccccccccccccDDDD
    LLLLLLLLLLLLLaaaaaaaaaabbbbbbbbbbbbbbbbcccccccccccccccccccDDDD
    CCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCDDDD
    CCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCDDDD
    CCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCDDDD
                                                              DDDD
                                                              DDDD

Variant B::

                       MMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMM
                       MMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMM
    0000000111111122222MMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMMM
    0=0=000==1=111====223=3==334=4=4444==5=555====667=7==77777
    000000011111112222223333333444444445555555666666777MMMMMMMMMMM
    000000011111112222223333333444444445555555666666777MMMMMMMMMMM
    000000011111112222223333333444444445555555666666777MMMMMMMMMMM
    000000011111112222223333333444444445555555666666777MMMMMMMMMMM
    0000000111111122222233rrrrrssssssssssrrrrr6666667777777777DDDD
    0000000111111122222233rrrrrssssssssssrrrrr6666667777777777DDDD
    0000000111111122222233rrrrrssssssssssrrrrr6666667777777777DDDD
    c=c=c=#==c=c=c====c=c=rrrr#sss=ss=#==r=r=r====d=d=d==d#ddd
    ccccccccccccccccccccccrrrrrrrrrrrrrrrrrrrrddddddddddddddddDDDD
    ccccccccccccccccccccccrrrrrrrrrrrrrrrrrrrrddddddddddddddddDDDD
    ccccccccccccccccccccccrrrrrrrrrrrrrrrrrrrrddddddddddddddddDDDD
    LLLLLLLLLLLLLcccccccccccccddddddddddddddddddddddddddddddddDDDD
    LLLLLLLLLLLLLcccccccccccccddddddddddddddddddddddddddddddddDDDD
    LLLLLLLLLLLLLcccccccccccccddddddddddddddddddddddddddddddddDDDD
    LLLLLLLLLLLLLaaaaaaaaaaaaaaaaabbbbbbbbbbbbbbbbbbbbbbbbbbbbDDDD
    aaaaaaa==a=a=a====a=a=a==aaaaabbbbb==b=b=b====b=b=b==bbbbb
    LLLLLLLLLLLLLaaaaaaaaaaaaaaaaabbbbbbbbbbbbbbbbbbbbbbbbbbbbDDDD
    LLLLLLLLLLLLLaaaaaaaaaaaaaaaaabbbbbbbbbbbbbbbbbbbbbbbbbbbbDDDD
    LLLLLLLLLLLLLaaaaaaaaaaaaaaaaabbbbbbbbbbbbbbbbbbbbbbbbbbbbDDDD
    LLLLLLLLLLLLLaaaaaaaaaaaaaaaaabbbbbbbbbbbbbbbbbbbbbbbbbbbbDDDD
    LLLLLLLLLLLLLaaaaaaaaaaaaaaaaabbbbbbbbbbbbbbbbbbbbbbbbbbbbDDDD
    LLLLLLLLLLLLLaaaaaaaaaaaaaaaaabbbbbbbbbbbbbbbbbbbbbbbbbbbbDDDD
    LLLLLLLLLLLLLaaaaaaaaaaaaaaaaabbbbbbbbbbbbbbbbbbbbbbbbbbbbDDDD
    CCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCDDDD
    CCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCDDDD
    CCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCCDDDD
                                                              DDDD
                                                              DDDD

The drawings and the site counts below come from ``flow/floorplan/core.py``
(``draw`` and ``budget``), and the placed cells from the floorplan lines of
the runs at commit 6348456. One slice holds two LUT4s and two flip-flops.

.. list-table:: Area budget, variant A
   :header-rows: 1

   * - Area
     - Multipliers
     - EBRs used of sites
     - Slices
     - LUT4 and FF placed
     - Fill
   * - Each weighting unit with its antenna stage
     - 6 + 1
     - 2 of 6 (2 of 2 for antenna 7)
     - 1,248 to 1,440
     - 1,370 to 1,375 and 1,332 to 1,378
     - 48 to 55%
   * - Beam 0
     - 14
     - 7 of 9
     - 2,336
     - 2,975 and 2,649
     - 64%
   * - Beam 1
     - 14
     - 7 of 14
     - 3,168
     - 2,967 and 2,642
     - 47%
   * - Beam 2
     - 14
     - 7 of 10
     - 3,552
     - 2,967 and 2,642
     - 42%
   * - Beam 3
     - 14
     - 7 of 16
     - 2,024
     - 2,969 and 2,642
     - 73%
   * - Beam 4
     - 14
     - 7 of 17
     - 3,200
     - 2,973 and 2,642
     - 46%
   * - Beam 5
     - 14
     - 7 of 17
     - 3,120
     - 3,065 and 2,683
     - 49%
   * - Broadcast source
     - 0
     - 0
     - 608
     - 335 and 107
     - 28%
   * - Register block, bank control and frame timer
     - 0
     - 0
     - 2,808
     - 2,519 and 831
     - 45%
   * - Rest of the core
     - 0
     - 0 of 127
     - 28,032 (whole core)
     - 108 and 83
     - 

.. list-table:: Area budget, variant B
   :header-rows: 1

   * - Area
     - Multipliers
     - EBRs used of sites
     - Slices
     - LUT4 and FF placed
     - Fill
   * - Each weighting unit with its antenna stage
     - 4 + 1
     - 2 of 6 (2 of 2 for antenna 7)
     - 1,248 to 1,440
     - 1,047 to 1,052 and 1,008 to 1,050
     - 36 to 42%
   * - Beam 0
     - 16
     - 9 of 15
     - 3,680
     - 3,139 and 2,927
     - 43%
   * - Beam 1
     - 16
     - 9 of 18
     - 5,376
     - 3,137 and 2,920
     - 29%
   * - Beam 2
     - 16
     - 9 of 23
     - 3,224
     - 3,146 and 2,920
     - 49%
   * - Beam 3
     - 16
     - 9 of 27
     - 5,120
     - 3,198 and 2,961
     - 31%
   * - Broadcast source
     - 0
     - 0
     - 608
     - 224 and 73
     - 18%
   * - Register block, bank control and frame timer
     - 0
     - 0
     - 2,808
     - 2,412 and 809
     - 43%
   * - Rest of the core
     - 0
     - 0 of 127
     - 28,032 (whole core)
     - 105 and 69
     - 

The fill is the larger of the LUT4 and flip-flop counts over twice the slices.
The densest area is beam 3 of A at 73%, because the link receiver takes
the lower left of its band. A weighting unit of A gets 14 columns of the 24
slice rows of its band (1,344 slices) for about 1,380 LUT4s and 1,340
flip-flops, which leaves room to spread its adder tree along the unit.

The description is applied by ``flow/floorplan/place_core.py``, which
``make pnr`` runs before placement, after the shell lock, in one of two modes.
In the default mode, ``CORE_FLOORPLAN=dsp``, it binds every multiplier to a
site of its unit, in name order from the left (taps, then the mixer), and stops
the run if a unit has a different number of multipliers from the floorplan.
Every other core cell keeps the shell lock's core region, the die less the
shell regions and pockets, and the placer draws each unit's fabric towards its
bound multipliers and along its DSP row. The areas above then describe where
each unit is meant to go but hold no cell. In the mode ``CORE_FLOORPLAN=areas``
the script also gives every core cell its area:

- registers, multipliers and block RAMs by hierarchical name
  (``core.g_beam[b]``, ``core.g_antenna[a].u_weight``,
  ``core.g_antenna[a].u_antenna``, the broadcast source registers, and
  ``u_regs``, ``u_bank`` and ``u_timer`` for the control area),
- registers that synthesis named after a net of ``dbf_core`` (broadcast copies,
  sample phase and link-bad copies) by the area of their loads,
- LUTs by the area of the registers they feed, through other LUTs. Synthesis
  names a LUT after one of its nets, often an input from another unit, so the
  name would put it in the wrong area. A LUT that feeds several areas with no
  majority stays in the core box, or in the pair area when it feeds one pair of
  weighting units,
- carry chains and the parts of one LUT RAM by the area that most of the group
  has, because the packer makes them move as one,
- every other core cell to the core box.

In that mode LUTs, carry chains, LUT RAM and block RAMs are held to their
area, and the multipliers are bound as in the default mode. Flip-flops are released from the
shell lock's core region and follow their logic, because the static placer
stalled at 67 to 97% flip-flop overlap with them held. The floorplan lines
still count each flip-flop with its area (a flip-flop fed by a LUT counts with
that LUT).

``flow/floorplan/check_core.py`` runs before routing and reports how many held
cells lie outside their area and how far. In the default mode only the bound
multipliers carry an area, so the check confirms their sites. It stops the run if more than 1% of
them are outside or any one is more than eight tiles away, and its line is copied
into the excerpt of every run.

We place with the static placer of nextpnr 0.11.1. It honours the regions on a
small test design, but in the full images its legalisation leaves some held
cells outside their area (43 to 109 of 24,000 to 32,000 in the runs so far, up
to 11 tiles away), so the check can stop a run.
Multipliers are bound rather than held to a region, because a region that is
full by design kept its spreading from converging (it stopped at 15 to 23%
overlap). HeAP honours every region but finished in neither image. With
flip-flops held it could not legalise the ones that the shell or another unit
pulls out of their area, and without them its annealing refinement stopped
advancing after 5 to 15 iterations, inside its random site search. Together
with the region constraints of the shell lock, the static placer converges but
its strict legalisation had not finished after 12 minutes (A) and 15 minutes
(B), and without the lock image A stalled in the static placer's annealing
refinement, in the same random site search. With the regions of the areas
merely present, none of them holding a cell, the static placer did not spread
the locked image at all (overlap above 99 % for 1,100 iterations in both
images), while with the multipliers bound and no area region it spread,
legalised and placed image B with 345,000 units of wire against 487,000 with
the lock alone (record "Shell lock with bound multipliers"). This is why the
default mode binds the multipliers only.

Some signals reach across the core or the die, and each such route now starts
and ends at a register, with the logic on one side of it (records "Shell lock
with bound multipliers" and "Closure of both images with the shell locked"):

- the core registers the register bridge's request (strobe, write flag,
  address and data) at its edge before decoding it, so a register access takes
  one ``core_clk`` cycle more than before;
- every beam controller has its own copy of the frame timer's slot and frame.
  The copies are loaded from the same next value as the timer's own registers,
  so they equal them in every cycle. The copies and the timer's own registers
  carry ``keep``: merged, the frame compare of one beam shared the timer's
  adder across the die;
- the timer also gives every beam controller and the bank control a register
  pair holding slot and frame of the next sample, which the switch compares
  start from. The timer forms this look-ahead in each branch of its next-value
  choice, beside the marker decision rather than behind it;
- every interpolator reads its beam FIFO through the read-ahead buffer (see
  `Interpolator`_), which sits next to it in the core. The FIFO's block RAM
  reads a word in the cycle in which the synchronized commit pointer first
  covers it, one cycle before the FIFO can take it, so the word that becomes
  the head on the next advance (the staged word) sits in a fabric register.
  The shell brings out the staged word with its valid bit and
  ``link_in_reset``. The buffer takes the staged word by the FIFO's own
  advance rule and clears on the FIFO's reset and flush (``core_rst``,
  ``link_bad`` or ``link_in_reset``), so no latency changes. Its pop of the
  FIFO is a register;
- a beam status read answers from a register that selects the status word by
  the address in every cycle, one cycle after the request;
- the SPI and MDIO controllers register the request and its address decode
  (see `Controller ports`_), the shell device bus registers the request and
  every answer, and the capture takes the management reset through a register
  of its own;
- the management engine registers the answer of the device it addressed. It
  reads and decodes the next word of a burst while the access waits, so every
  access starts, and every reply leaves, in the same cycle as without the
  register.

Known limitations
-----------------

Each of the following is a property of the design as built, with its reason.

Back-to-back commits. The queue holds until a switch is complete, at slot 125
of its frame, so a second commit that names the frame straight after the
first is late whenever any beam has D of 68 or more (see `The queue`_). That
is every rate below 4 MS/s in A (3.84 MS/s gives D = 70) and below about
4.6 MS/s in B. Commits two frames apart always work.

Resume hold and the shell. The resume hold waits for the beam FIFO to run
empty after ``link_bad`` and counts from the first word that arrives after
that. It relies on the shell emptying the beam FIFOs on ``link_bad``, as
``dbf_link_rx`` does. A FIFO that kept older words would start the hold on the
wrong word.

Retunes outside the variant's rates. The commit check takes any ratio with L
below M and D up to 102, while the read-ahead buffer and its skip are sized for
the rates of the variant (see `Interpolator`_). A retune between ratios
outside those rates can lengthen D by 80 or more, and then leaves
old words of two frames ahead of the new stream, which may also be more than
the 64 words that the buffer holds. The skip then passes only the first frame
boundary, and the new stream starts on the words of frame Fc - 1. Within the
rates of either variant the delay grows by at most 69.

Full output after a retrain at low rates. After a stopped link clock, a link
reset or 64 blocks without a good one, the deframer takes payload from the
first good block only while the core frame timer is still aligned (``out_aligned``
reaches the link domain through a two-flop synchronizer). The timer keeps its
alignment through a link reset, so the filters refill during relock as after a
short outage. At power-up and after a core reset the timer is not aligned yet,
and payload starts with lock. No case checks the full-output time after a
stopped clock at a low rate: the ``b_relock`` case stops the link clock, but
its slowest beam runs at 12 MS/s and it judges the resume by a live output.

Marker synchronizer coverage. The registration of a marker steps by one core
cycle at one link phase in every core period (see `Start-up phase`_), so two
power-ups whose link phase lies inside the resolution window of the copy's
rising-edge sampler can register a frame one core cycle apart. At one of three
such phases this moves the pin latency by one output sample. The chain is kept
while the link stays locked, so a drift of the link phase is followed only at
the next alignment. Where the step lies on a board depends on the routed delay
of the copy and on the clock insertion delays, which nextpnr does not time.

Untimed release paths. The sampling of ``phase30`` and the release of the DAC
divider and edge clock rely on the fixed PLL phases derived in `Start-up
phase`_. nextpnr reports the paths between clock domains without timing them,
and the constraints contain no bound for these two, so their routed delays
must be read from the routed design. The same holds for the synchronized
crossings (FIFO pointers, marker toggle and status levels), whose routed
delays are listed in the place-and-route records.

Reduced eye sweep under Verilator. The DELAYF simulation model has been a
transport delay since commit b39dbc6 and keeps every edge in Verilator, but
the receiver testbench is still built there with a sweep of two points of one
tap. Only the Icarus run covers the full eye sweep.

TDD timing check. The check compares the frame number and slot only, so it
cannot see a reference outage that lasts a whole number of 65,536-frame wraps
(174.76 ms) to within one sample. The schedule would then go on with its
position off by the missed samples modulo ``PERIOD``. The check also takes a
realignment one sample away from the earlier one, as the marker synchronizer
can give after a core reset, for a change of timing. The schedule is then lost
and must be committed again, which we prefer to moving its switch points by a
sample against the frame.
