Design review
=============

The plan was reviewed against the requirements before design work, and each
finding below was shown with a concrete failing case. Rows 1 to 9 come from
the review of the architecture and rows 10 to 14 from the second review of
the plan. Rows 15 to 19 come from the review of the calibration capture, TDD
blanking, the PHY and converter control and the domain resets. Rows 20 to 30
are faults that the run records and the known limitations still showed on
the RTL of commit 8f07026, each with the case, run or figure named in its
row, and their fixes went in up to commit 903d1e5. Rows 33 to 35 are faults
seen at the ports of both images on the RTL of ce00fbb, each shown by the
cases in its row, which fail on that RTL.

The covering tests are the top-level cases in ``tests/cases``, run through
the top-level testbench, the model tests in ``tests/model``, the two bank
protocol models of ``make model`` and the unit testbenches of ``make unit``.
``make tb-short`` runs every case but ``a_m128`` in Verilator with seed 1, and
``a_m128`` runs at full length in the release step ``tb-long``. The list of
known failures is empty, so ``make tb-short`` fails on any failing case. For
rows 1 to 30, a row that says a case or unit testbench passes means the run on
the RTL of 903d1e5, which passed all 40 cases of that time, the 469 model tests
and every unit testbench (record "Short cases, unit testbenches and the
interface check on the RTL of 903d1e5"), unless the row names another commit.
For rows 33 to 35 it means the run named in the row. The bank protocol models
were not run again.

The full-length runs at 30 MS/s, the line coverage, the netlist smoke test and
the four-state run were made again at 0ced083, on the RTL of 903d1e5 (record
"Long simulations on the RTL of 903d1e5"). Rows 31 and 32 change the shell
after that, and their figures come from the release runs. The place-and-route figures of rows 9, 14, 16 and 29 come from the runs
at 903d1e5 in the record "Fixes before release 1.0 and their closure runs".

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A needs six complex 18-bit weights per output sample per antenna, 72
       bits per core cycle. One EBR reads 36 bits, so three beams were weighted
       with stale data. B fails the same way at 48 bits.
     - high
     - Two EBRs per antenna, each with half of the beams for both sets and the
       set as the top address bit. Both are read every cycle.
     - ``a_full_load`` with six distinct weights per antenna, which passes with
       all 3920 samples exact, and the check of all eight antenna units
       against the model in ``tb/unit/core/run.sh``, which passes for six and
       four beams
   * - 2
     - With a floor count rule, sample 123 of a beam at 25/124 is sent
       0.661 us after its nominal time against 0.333 us allowed, and the filter
       delay is K/2 input samples, not (K - 1)/2. The worst case reached
       4.84 us against a 4.5 us constant, so the FIFO ran dry every 24 blocks.
     - high
     - Ceiling count rule, so every sample travels in the block that holds its
       time. Integer delay D from the odd-length prototype and Lambda = 132
       output samples with an arrival allowance of 12.
     - ``a_m128`` (13/128), which passes with all 88560 samples exact at
       30 MS/s, and the 1/10 beams of ``a_link_error`` and
       ``a_relock_blocks``, which pass. Every case checks the pin-to-pin
       latency, which lies between 4486.1 and 4518.8 ns. ``b_stop_low`` runs
       a beam of B at its lowest rate, 3.84 MS/s, and passes. No case reads
       the underflow counter, so an underflow is seen only through the
       samples it spoils.
   * - 3
     - A ±0.375 Fin design basis misses LTE and NR 20 MHz at 23.04 MS/s
       (±0.391 and ±0.398 Fin). Their band-edge images fell in the transition
       band and B reached only 56.9 and 49.3 dB. LTE 5 MHz at 5.76 MS/s
       reached 49.8 dB in A.
     - high
     - Design basis ±0.40 Fin with at most 0.1 dB ripple, one stage of 18 (A)
       or 21 (B) taps per phase, three-multiplier complex products to stay
       within 156 multipliers, and 3.84 MS/s as B's lowest rate.
     - ``python3 model/tools/image_report.py`` with the band-edge tones of LTE
       and NR carriers (``runs/model/image_rejection.txt``, all pass), and
       ``tests/model/test_banks.py``, which passes
   * - 4
     - Four good syncs in blocks 6, 7, 0 and 1 declare lock after the only
       frame marker. Waiting for the next one adds 2.33 us, and output resumed
       6.83 us after relock against 5.33 us.
     - high
     - Every block sync with its header block index gives the frame phase, and
       the core frame timer runs through the outage.
     - ``a_relock_blocks``, which relocks with the first good block on each
       of the eight block indices and passes since commits 06547cb and
       52a552e. Every outage mutes after 17.6 samples and all eight resume
       checks pass.
   * - 5
     - The asynchronous core reset release starts the sample counter on any of
       three core edges, and the link CLKDIVF starts on either edge. With the
       link phase near a period edge the latency differed by one output sample
       between power-ups.
     - high
     - The sampled 30 MHz PLL output starts the sample counter and times the
       DAC CLKDIVF release. The link CLKDIVF is slipped to a fixed bit offset.
     - ``a_powerup`` with the frame boundary 2 ns from a reference and core
       clock edge, which passes at 4489.7 ns. It varies the link phase only,
       because the testbench cannot set the counter and divider states.
       ``tb/unit/dac/run.sh`` starts the DAC domain at four points of the
       sample grid and finds the same pin latency each time.
   * - 6
     - A commit takes effect about 1.7 frames after its boundary. Weight
       writes for the next set in that window hit a set that is live or about
       to be. An in-band commit during a management bank load puts a partial
       bank on air.
     - high
     - Ordered queue for in-band writes, complete flag per bank set last by
       the host and cleared when a write is accepted, refusal of commits that
       name an incomplete bank, and busy answers for writes to a bank in use
       from the cycle a commit for it reaches the head.
     - both bank protocol models (both pass, and the queue one entry short
       and the pipeline without its busy window fail as they should),
       ``tb/unit/core/tb_bank_race.sv``, which replays the pipeline model's
       counterexample on the RTL and passes, ``tests/model/test_commits.py``,
       and ``a_back_to_back`` and ``a_bank_load``, which pass. The RTL fix for
       the reload is commit 1b48382.
   * - 7
     - A 10 us glitch of the DAC reference holds the core in reset, the
       configuration returns to reset values, and the beams come back with
       wrong weights and zero offsets.
     - medium
     - Configuration is reset only at power-on and by the management reset.
       Transmit enable returns only after the frame timer has realigned and a
       gate has reopened.
     - ``a_ref_loss``, which passes. Transmit enable falls 190 ns after the
       reference stops, the configuration is kept, and the enable returns
       5102.8 ns after the reference, once the core is aligned with a gate
       open. Its ``GAIN`` write, given during the outage, reaches the core
       one core cycle after ``core_rst`` falls and answers OK (record "Domain
       resets, drifting clocks and a stopped link at the lowest rate").
       ``a_core_reset`` and ``a_bank_load`` check the first access after a
       soft reset and pass.
   * - 8
     - With flushed histories the first output of the new block is at half
       amplitude, and opening the gate there is a hard step that spreads
       energy out of band.
     - medium
     - The gate reopens when the first new sample enters the filters, so the
       output ramps up band-limited.
     - the gate reopening check of ``a_link_error``, ``b_relock`` and
       ``a_relock_blocks`` (no sample above a quarter of full scale), which
       passes at all 104 reopenings. ``a_capture`` (a CRC error inside a
       capture) and ``a_tdd`` (a loss of lock under a TDD schedule) pass it at
       8 reopenings each. In these cases the first sample of the beams and
       the opening of a TDD window are steps by design and are counted
       apart.
   * - 9
     - The shell needs 70 EBRs (48 capture, 6 link, 8 DAC, 8 management) and
       row 82 holds 52, so 18 landed in rows given to the core and the shell
       placement differed between images.
     - medium
     - Fixed shell pockets of 8 EBRs at the right end of row 22, 8 at the
       right end of row 70 and 6 at the left end of row 70, kept out of both
       core regions.
     - ``make shell-match`` at 903d1e5 on seeds 1 to 3, which finds all
       15,698 shell cells on the same sites in both images, and ``make
       floorplan-check`` on every run that met timing there, which finds
       every core cell outside the shell regions, the EBR pockets included.
   * - 10
     - After relock an A carrier needs more than two frames for full output,
       because the filters restart from zero history at a complete block after
       lock (note 1).
     - high
     - After a lock loss with the link clock running, payload is taken from
       the first good block with the gate shut until that data reaches it,
       and lock is declared on the ninth good block. A resume hold keeps each
       beam from reading the first good block a frame off. Full output
       follows within 4.47 us of lock.
     - Fixed. For a lock loss with the clock running (commits 06547cb and
       52a552e) it is shown by ``a_link_error`` and ``a_relock_blocks``, whose
       nine resume checks pass with exact output from two frames after
       relock. After a retrain payload is also taken from the first good
       block while the frame timer is aligned (commit 406f73b). ``b_relock``
       stops the clock and passes, with its slowest beam at 12 MS/s.
       ``b_stop_low`` stops the clock for two frames with a beam at 3.84 MS/s
       and passes with exact output from two frames after lock. No case
       retrains the link with an A beam at 3 MS/s, so that case is open.
   * - 11
     - A retune for the frame after a pending commit overwrites the shadow
       set that is still waiting to switch (note 2).
     - high
     - One ordered queue for weight writes, retunes and commits, held while a
       commit is armed. A commit may name only the next frame or the one after,
       and one that reaches the head too late for the first stage to switch
       is refused. 64 entries hold the worst case of 57.
     - Fixed, shown by both bank protocol models,
       ``tests/model/test_commits.py`` and ``a_back_to_back``, which all pass.
       ``a_back_to_back`` reads ``REFUSED_COMMITS`` as 2 and
       ``QUEUE_OVERFLOWS`` as 0.
   * - 12
     - The image budget counted one image, but at M = 125 all 124 images fold
       into the output band and their powers add (note 3).
     - high
     - The criterion covers the summed power of all folded images for a carrier
       filling ±0.40 Fin as well as the worst tone. The banks use a stopband
       that falls with frequency.
     - Fixed, shown by ``python3 model/tools/image_report.py``, in which all
       ratios pass (``runs/model/image_rejection.txt``)
   * - 13
     - After a core reset the receiver knows neither a beam's start frame nor
       its fractional position, so it cannot rebuild the sample grid. After
       relock the same holds if the grid is flushed with the histories.
     - medium
     - The frame message in block 0 of every frame carries each beam's frame
       phase. The per-beam grid keeps running through link loss, and after a
       core reset the beam restarts at its next frame from the message. The
       realign is held until the next later block-0 marker, so that words of
       older frames leave the beam FIFOs before any stream restarts.
     - Fixed (commit 52a552e), shown by ``a_core_reset``, whose two resets
       end in different blocks, and by ``a_ref_loss``. Both pass, and the
       beams return on their exact fractional grid.
   * - 14
     - The 30 MHz output and ``core_clk`` come from one VCO with aligned
       rising edges, so sampling the 30 MHz rising edge on ``core_clk`` is a
       coin toss and the grid starts on either of two cycles (note 4).
     - high
     - PLL feedback from the 30 MHz output and counter start on the sampled
       high-to-low change. As built, ``core_clk`` is set two VCO cycles later,
       which leaves 2.78 ns before and 8.33 ns after the change.
     - ``a_powerup`` and ``tb/unit/dac/run.sh``, which pass. In the routed
       design ``make route-check`` holds the ``phase30`` route less the
       ``core_clk`` insertion at −0.84 to +0.33 ns against a window of −2.31
       to +8.13 ns in every run that met timing at 903d1e5. That figure
       rests on an assumed 0.5 to 1.5 ns for the clock network, which nextpnr
       does not model, so the cover is partial until it is measured.
   * - 15
     - A management reset from ``CONTROL[3]`` holds ``phy_reset_n`` low for
       64 ``sup_clk`` cycles (2.56 us) and the power-on reset for 255 cycles
       (10.2 us), as a bench of ``dbf_supervisor`` alone measures. Common
       gigabit PHYs need a reset pulse of about 10 ms and a further start-up
       time before they answer on MDIO (assumed, because the PHY is not
       named). The management domain leaves reset together with
       ``phy_reset_n``, so the first MDIO command after the reset reaches a
       PHY that is still starting, and a PHY that ignores the short pulse
       keeps the part of an MDIO frame that the reset cut.
     - medium
     - Hold ``phy_reset_n`` low for the PHY's reset time at power-on and for
       ``CONTROL[3]`` (10 ms, or 250,000 ``sup_clk`` cycles, until the PHY
       is named) and answer ``MDIO_COMMAND`` busy for its start-up time after
       the release. Both figures belong in the Timing budget, marked assumed.
       Fixed, see row 25.
     - see row 25
   * - 16
     - The clock-crossing list of the Timing budget has no row for the
       capture. The arm toggle crosses into ``core_clk``, and the write side
       reads ``command_arm`` and the start fields without synchronization in
       the cycle in which it sees the toggle. The 47-bit status word comes
       back through two flip-flops per bit and is taken when two samples in
       a row agree, which hides a mix of old and new bits only while the
       routed skew between its bits stays below one ``mgmt_clk`` period
       (8 ns). The write-side reset level and the 48 EBRs with one port on
       each clock are missing as well. No bound is stated for these paths and
       no routed delay has been read for them.
     - medium
     - Add rows for the command toggle with its fields (``command_arm`` at
       most two ``core_clk`` periods, 22.2 ns, later than the toggle), the
       status word (bit skew below 8 ns), the reset level and
       the EBRs (no timing bound, because the read rule of the capture keeps
       reads and writes apart), and read the routed delays in the release
       runs. Fixed in the Timing budget, section Clock domain crossings, with
       the routed pair maxima.
     - The Timing budget, section Clock domain crossings, which gives
       4.74 ns for the status word at 903d1e5 and 3.56 ns for the command at
       82fe673, the latter not yet read on the current shell placement.
       ``tb/unit/capture`` passes in Icarus and Verilator but simulates no
       routing skew.
   * - 17
     - A capture is armed for frame ``0x0413`` while the frames run near
       ``0x0400``. The link is lost and returns with another frame timing, 13
       samples into frame ``0x2834``. The first marker after lock realigns the
       timer at once, so ``out_aligned`` never falls and the capture skips no
       frame start. The timer keeps its upper frame bits until the next frame
       message, and the frame start that follows carries ``0x0413`` and is
       eligible. The capture records frame ``0x2833`` and ``CAPTURE_FIRST``
       reads ``0x0413``. With the frame messages of ``0x2835`` and ``0x2836``
       lost to CRC errors, which does not drop lock, three eligible frame
       starts carry wrong numbers (``0x0413`` to ``0x0415``).
     - low
     - Let ``dbf_core`` pulse ``out_frame_start`` only while its frame timer
       is numbered. The capture is its only user, so no port changes.
       Fixed in the capture instead, see row 23.
     - see row 23
   * - 18
     - A DAC reset alone (``CONTROL[2]``) leaves ``out_aligned`` high, but the
       capture write side clears its count of frame starts with its reset
       and skips the next two, as after an alignment. The specification and
       the interface name only the rise of ``out_aligned`` for the skip. A
       bench of ``dbf_capture`` ends the reset 5 samples before the start of
       frame F, and the arm for F is answered OK 3 samples before that start.
       The start then finds the capture armed with the count at 0, so F is
       missed and the capture stays armed until F comes round again
       174.76 ms later.
     - low
     - Clear the count on a fall of ``out_aligned`` only, which a core reset
       also gives, or state the skip after every reset of the write side.
       Fixed, see row 24.
     - see row 24
   * - 19
     - The note below the shell registers in the Beamformer interface,
       section Registers, says that ``0x00030`` to ``0x0003F`` answer bad
       address in this release. The MDIO and SPI register table that follows
       and both controllers serve these addresses, so a test written from the
       note fails on the first ``MDIO_COMMAND`` write.
     - low
     - The note now names only the addresses that answer bad address.
       Fixed.
     - ``a_phy_control``, which writes PHY register 4 and reads it back
       through ``0x00030`` and ``0x00031``, and passes
   * - 20
     - After a DAC reset (``CONTROL[2]``) the first sample period on the
       lanes carries zero, where ``a_reset_dac`` wants the sample that the
       core handed over 4 periods before it. The core hands that sample over
       in the last period of the crossing's start sequence, while the ring
       buffer still takes no writes, and the DAC side sends the reset value
       of its sample register in its place. Later samples are exact at the
       unchanged latency.
     - low
     - The crossing takes the sample of the last period of its start
       sequence into the slot that the DAC side reads first, and the DAC side
       loads that slot into its sample register while it is still in reset.
       Samples of the earlier periods of the sequence are not taken, so none
       is dropped after it was taken, and none from before the reset can
       leave. Fixed (commit 9f513f7).
     - ``a_reset_dac``, which passes and has left the known failures, and
       ``tb/unit/dac/run.sh``, whose DAC bench checks every word from the
       first one after each of four starts
   * - 21
     - A core reset (``CONTROL[1]``) begins after the first interpolator
       frame start of a switch, at slot ``114 - D`` of frame Fc, and before
       the switch is complete at slot 125. The reset cleared the armed commit,
       but the beams that had started Fc kept the committed settings, the NCO
       words had switched if the reset came after slot 119 and the weights if
       it came after slot 121. The antennas then left on a mix of two sets
       until the next commit. ``a_reset_switch`` and ``b_reset_switch`` sweep
       the reset over every slot from ``114 - D`` to 125.
     - high
     - The bank controller decides in the first cycle of the reset. Once a
       beam that is on in the old or the new set has started Fc, every beam
       takes its shadow settings and NCO word, the weight set switches and
       the new active weights are copied into the shadow bank while the reset
       is held. Before that the commit is dropped and every part stays on the
       old set. Fixed.
     - ``a_reset_switch``, ``b_reset_switch`` and ``tb_reset_switch`` in
       ``tb/unit/core`` (a reset in every cycle from slot 23 to 127 beside
       an idle beam whose frame start comes first), which all pass with no
       mismatch.
   * - 22
     - After a core reset a beam with D of 102 starts frame R in slot 12,
       and the frame message of R reaches the core 31 to 34 core cycles after
       slot 0, depending on the link phase. The restart decision needed it by
       cycle 33, so between link phases of about 0.5 and 5 ns the beam missed
       R and, its message as late in every frame, never restarted while its
       FIFO filled. A message that came in time a frame later would have
       started it on the words of the skipped frame, one frame early.
       ``b_restart_late_message`` places the message in the second cycle of
       slot 11.
     - medium
     - The restart is decided in the frame start cycle itself from the kept
       frame messages, which allows a message up to cycle 35 for D = 102.
       Taking a message from the bank controller in the frame start cycle
       as well would allow cycle 36, but puts a compare across the core in
       front of the interpolator's start, so it is not done. Messages from before the realign hold are forgotten, and a
       beam that still misses its frame empties its FIFO up to slot 8 of the
       next one. Every beam FIFO is now emptied up to slot 8 of R, because
       the eight words of block 7 of R - 1 that arrive after the block-0
       marker held back the beams at 4/5 by three blocks. Fixed.
     - ``b_restart_late_message``, which passes with no mismatch, the frame
       two before the second restart frame read from its
       computed anchor because the reset holds the lanes at its sample 0. A
       case like ``b_reset_core`` with beams at 4/39 and 3/29 passed at
       eleven link phases from 0 to 33 ns but is not kept.
   * - 23
     - ``a_capture_relock`` arms a capture at full load for a frame number
       that the sender skips. From frame j on the sender numbers its frames
       13 lower, and the sync slots of blocks 0 and 1 of j are broken, so lock
       drops and returns with the new numbering. The first marker after lock
       realigns the timer before the frame start of j, whose number mixes the
       old upper and the new lower bits and equals the armed number. The
       capture started there, 32 frames early, and ``CAPTURE_FIRST`` read the
       armed number while every word read back differed from the pins.
     - low
     - The capture checks the core's frame numbers against the frame
       messages that the core takes. A frame start whose number is one below
       the frame message taken since the previous start confirms the
       numbering, and it stays confirmed until the link lock rises again or
       ``out_aligned`` falls. A frame start that is not confirmed cannot
       trigger, does not count as one of the two skipped after alignment and
       leaves the frame number in ``CAPTURE_STATUS`` as it was, and bit 5
       stays clear until a start is confirmed. A start between a relock and
       the next block marker is never used, because the timer may realign on
       that marker. This also covers the frame messages of row 17 that are
       lost to CRC errors. The core is unchanged.
     - ``a_capture_relock``, which passes, and ``tb/unit/capture``, whose
       relock gives three frame starts with wrong
       upper bits while their frame messages are lost, one start that looks
       right before the realign and a weight message whose frame field
       would pass for a frame message. The old RTL fails it.
   * - 24
     - ``a_capture_dac_reset`` ends a DAC reset (``CONTROL[2]``) at full load
       within 0.2 us of the boundary of frame F and arms a capture for F
       after it. The write side cleared its count of frame starts with its
       own reset, skipped the next two starts and missed F, which comes
       round again 174.76 ms later.
     - low
     - The count of skipped frame starts is cleared only while
       ``out_aligned`` is low, which every core reset gives, so a reset of
       the write side alone keeps it and the first frame start after a DAC
       reset is eligible.
     - ``tb/unit/capture``, where a DAC reset ends 8 samples before F and an
       arm answered after it captures F, which passes and fails on the old
       RTL, and ``a_capture_dac_reset``, which passes.
   * - 25
     - In ``a_phy_reset`` the host resets the management domain through
       ``CONTROL[3]`` and at once writes an MDIO read. ``phy_reset_n`` is low
       for 64 ``sup_clk`` cycles (2.56 us) after ``CONTROL[3]`` and 255
       cycles (10.2 us) at power-on, shorter than the 512 cycles that the
       case asks for, ``STATUS[8]`` reads 0 and the read starts at once. A
       loss of the management PLL does not reset the PHY at all, so a PHY
       whose MDIO frame was cut keeps it (row 15). Common gigabit RGMII PHYs
       ask for a reset pulse of at least 10 ms.
     - medium
     - The supervisor holds ``phy_reset_n`` low until PHY_RESET_CYCLES
       ``sup_clk`` cycles after the end of the power-on reset, of a
       ``CONTROL[3]`` soft reset and of a management PLL loss, and then
       counts PHY_WAIT_CYCLES more. The defaults are 2^18 cycles (10.49 ms)
       and 2^12 cycles (164 us), both assumed (Beamformer specification,
       section PHY reset), and both are parameters of ``dbf_top``.
       ``STATUS[8]`` shows the pulse and the wait, and an ``MDIO_COMMAND``
       write in that time is answered OK and held busy until the wait ends.
       The management reset keeps its own length, so the register path
       answers during the pulse. Fixed (commit 349c74f).
     - ``a_phy_reset``, which passes, ``tb/unit/dac/run.sh``, whose
       supervisor bench measures the pulse and the wait at the default
       lengths at power-on, after ``CONTROL[3]``, after a PLL loss and after
       a second ``CONTROL[3]`` late in a pulse, and
       ``tb/unit/mdio_spi/run.sh``, which holds a command through the wait
   * - 26
     - Each NCO ran from phase 0 at the end of a core reset, so two resets
       that end on different core cycles gave the carrier a different phase
       against the link frames. ``a_nco_phase_reset`` and
       ``b_nco_phase_reset`` end two resets 27 slots apart on the frame
       timeline.
     - medium
     - Every accumulator holds 0 from the reset or realign until the sample
       with signal time 0 of the restart frame R enters the mixer at slot 119
       of R, the same point for every beam, and runs on from there. Fixed.
     - ``tb_core`` in ``tb/unit/core``, which resets the core after a retune,
       and ``a_nco_phase_reset`` and ``b_nco_phase_reset``, which pass with
       no mismatch. The first outputs of a restart carry
       signal times before 0 of R and are mixed at phase 0, in the RTL and
       the model alike.
   * - 27
     - ``make mark-sweep`` (``a_mark_sweep``, three power-ups at each link
       phase, the samplers resolving at random inside their setup-and-hold
       window) and ``a_mark_drift``. On the earlier RTL the aligning marker
       was always registered in the rising-edge chain, which at one link
       phase in every core period samples the toggle at its own edge on every
       marker, and a sampler there that resolves the same way on every marker
       was kept. With its samplers put into ``dbf_sample_flop`` cells, the
       sweep finds the power-ups disagreeing at 10.169 and 10.269 ns, where
       the toggle meets that edge, and fails on the step position, and
       ``a_mark_drift`` fails because ``MARKER`` did not exist (run record
       "Marker registration swept over a core period").
     - medium
     - The chain is chosen on every marker before lock from a copy of the
       toggle three ``link_clk`` cycles later, which tells the quarter of the
       core period the toggle lies in, and the chain in use keeps its
       sampling edge at least 2.78 ns from the toggle. The registration steps
       only where the copy meets its rising-edge sampler (link phase 7.29 ns
       with the lane skews of ``a_smoke``), and ``MARKER`` reports the chain,
       the quarter and a move since lock. Fixed.
     - ``make mark-sweep``, 336 runs from 1.87 to 12.97 ns in 0.1 ns steps,
       which pass with one latency step (4484.4 to 4517.6 ns) and two phases
       at which the power-ups disagree, 7.369 and 7.469 ns, inside the
       specified 7.29 to 7.56 ns. ``a_mark_drift`` passes on every seed with
       each marker sample resolved afresh, keeps the output timing across the
       step and reads the chain, quarter and move from ``MARKER``. The link
       phase sweep of ``a_smoke`` over 33.33 ns shows no other step.
   * - 28
     - The falling-edge chain of the marker gave its first flip-flop half a
       core period to resolve before a rising-edge flip-flop took it, 3.10 ns
       after clock to output and route. With the assumed resolution figures
       of the Timing budget (τ 0.1 ns, T0 1 ns) and the toggle at a fixed
       phase in its window, its MTBF is about a day (3.3 years at a random
       phase), against 1,000 years.
     - medium
     - A second flip-flop on the falling edge gives every sample of the
       marker a whole core period (8.65 ns, 9.8e20 years). The stage moves
       the falling-edge chain one cycle later for a toggle in the second half
       of a core period, which the chain choice of row 27 uses, and the pin
       latency of ``a_smoke`` stays inside 4484.4 to 4517.5 ns. Every other
       crossing is above 1,000 years, the lowest at 1.0e8 years. Fixed.
     - The MTBF column of the Timing budget, section Clock domain
       crossings, which rests on assumed resolution figures. No test can show
       a metastable failure, so the cover is by analysis only.
   * - 29
     - ``core_rst`` reached the status synchronizer of the capture through
       the write-side reset gate (``core_rst`` or the DAC reset). The route
       took 8.53 ns in image A and 8.52 ns in image B at commit 82fe673,
       above the 8 ns by which the Timing budget judges the capture status
       word.
     - low
     - The capture registers its write-side reset in a flip-flop of its own,
       set at once by the reset and cleared on the next ``core_clk`` edge.
       The status and busy synchronizers take it from there with no logic
       between. The asynchronous set keeps the reset visible while
       ``core_clk`` is stopped. The write side leaves its reset one
       ``core_clk`` cycle later, and ``CAPTURE_CONTROL`` answers busy for
       that cycle longer.
     - ``tb/unit/capture``, whose core reset with ``core_clk`` stopped shows
       the reset in ``CAPTURE_STATUS`` and answers an arm busy, and the routed
       ``core_clk`` to ``mgmt_clk`` maximum of 4.74 ns in every run that met
       timing at 903d1e5 (Timing budget, section Clock domain crossings).
   * - 30
     - Line coverage of ``dbf_crc32.sv`` is 26.7 % over every case
       (``make coverage`` at 9fb5663). A coverage build of ``a_link_error``
       shows why. Of the 30 lines counted, 22 lie in the three constant
       functions that build the XOR masks, which run at elaboration only and
       are never counted as run. The byte width and the unregistered mode
       that the functions also serve have no user in the design. Every line
       that the link runs is hit.
     - low
     - The module keeps the one configuration of the deframer, a 32-bit word
       with the data term registered. With a word as wide as the CRC the
       state and data masks are the same matrix, so one function builds it,
       and the functions are left out of line coverage. Fixed (commit
       ffbf260).
     - ``a_link_crc`` (a bit error on each lane in the header, a message, the
       payload and the CRC slot), ``a_link_error``, the CRC tests of
       ``tests/model`` and ``tb/unit/link/run.sh``. A coverage build of
       ``a_link_error`` and ``a_link_crc`` hits all 8 counted lines of the
       file.
   * - 31
     - The RGMII receive window kept 0.110 ns on the hold side and 0.122 ns on
       the setup side, on an assumed 0.5 to 1.5 ns of primary clock network
       delay that nextpnr does not model and the Trellis database does not
       give (``make route-check`` at 903d1e5).
     - medium
     - The pad of ``rgmii_rxc`` clocks the five IDDRX1F cells over fabric
       routing, whose delays come from the database at its minimum and
       maximum, and a DCCA clocks the rest of the receive domain. The input
       registers hand over to a falling-edge stage, which leaves half a period
       for the unknown network delay. The data pins keep 35 taps. Fixed
       (commits 5e533af and 373dd03).
     - ``make route-check`` on every passing run, which reads the clock and
       data routes of each pin and the hand-over routes and fails on a slow
       clock route, a long hand-over or a missing one in ``make flow-test``;
       ``a_reset_rgmii`` and every case with management traffic in
       ``make tb-short``.
   * - 32
     - ``a_reset_rgmii`` and ``a_reset_sup`` got no management reply in the
       four-state run at 0ced083. At power-on ``mgmt_rst`` is high from time
       zero, so the asynchronous set of the receive buffer's reset chain never
       ran in Icarus, and with ``rgmii_rxc`` stopped during the PHY reset the
       chain stayed unknown. The four-state verdict judged unknown outputs
       only and passed both cases.
     - low (simulation only, the set is a level on the device)
     - The reset chains of the receive buffer and of the register bridge start
       set, as the synchronizer behind ``mgmt_rst`` does, and the four-state
       run now also fails a case whose own checks fail. Fixed (commits
       31b2b7c and 8aa146c).
     - ``make four-state`` in the release; both cases pass in Icarus and
       Verilator at 31b2b7c (record "Receive buffer dead after power-on in Icarus").
   * - 33
     - With the link locked, the link phase wandered from quarter 2 to
       quarter 3 and a core reset (``CONTROL`` 0x102) followed. The marker
       hold was loaded by the core reset, so no marker chose the chain in
       the reset, the frame timer aligned on the falling-edge chain chosen
       at power-up, and ``MARKER`` read 0xf instead of 0x6 (``a_reset_chain``,
       ``b_reset_chain`` on ce00fbb).
     - medium
     - The pause watch and the marker hold no longer depend on the core
       reset, so the markers that come during it choose the chain and
       quarter for the next alignment. Fixed (commit 5f88880).
     - ``a_reset_chain`` and ``b_reset_chain`` in ``make tb-short``.
   * - 34
     - A retune held the queue head for 19 ``core_clk`` cycles and a weight
       write for 2. A retune in every message slot lost 23 of them to a
       full queue in 36 frames, a commit two frames after a switch with a
       full set queued was refused as late in A with a beam at D = 89, and
       a commit for the next frame behind a retune and five weight writes
       was refused as late (``a_queue_retunes``, ``b_queue_retunes``,
       ``a_commit_full_set``, ``b_commit_full_set``, ``a_commit_next`` on
       ce00fbb).
     - high
     - The oldest entry waits in a register in front of the queue memory,
       so a weight write or a retune leaves the head in one cycle, and only
       a commit waits until the beams' new offsets reach its checks, 12
       cycles after a retune. The beam divider takes two quotient bits a
       cycle. The model counts the head in core cycles. Fixed (commits
       3f5dbef and 4ac25dd).
     - The five cases in ``make tb-short``, ``tb_bank_queue`` in ``make
       unit`` and the queue tests of ``make model-test``.
   * - 35
     - A payload whose samples take another constant in block 0 of each
       frame showed the frame boundary's sync sequence at one slot and bit
       offset on every lane. When the frame search met it first, lanes took
       it, the deskew failed and the near searches looked only next to it,
       so lock came 106 to 199 us after a link reset, or not before the next
       one (``a_frame_payload``, ``b_frame_payload`` on ce00fbb).
     - high
     - The frame search takes a place only when all eight lanes report it
       within the deskew window and the nibbles behind it fit a header of
       its kind. When the first block after training is bad, the places
       taken are marked and the search goes on once. The deskew opens its
       window only after a quiet interval. The worst lock time is 59.7 us
       (Beamformer specification, section Lock). Fixed (commits 5f88880 to
       1df1781), with the link region widened by four columns.
     - ``a_frame_payload``, ``b_frame_payload``, ``a_frame_header`` and
       ``b_frame_header`` in ``make tb-short``, and the receiver's streams
       ``forged_frame`` and ``forged_header`` in ``make unit``.

Notes
-----

1. Under the first plan a 3 MS/s carrier waited one block for a complete block
   after lock, then the latency, then half the filter: 0.33 + 4.4 + 3.0 =
   7.73 us against two frames (5.33 us). At 10 MS/s it was
   0.33 + 4.4 + 0.9 = 5.63 us, so all A rates failed. With the fix, full
   output follows lock by at most Lambda + K/(2 Fin) + 2 output samples minus
   9 blocks. That is 4.47 us for A at 3 MS/s, 2.37 us for A at 10 MS/s,
   4.20 us for B at 3.84 MS/s and 1.90 us for B at 24 MS/s. The derivation is
   in the Beamformer specification, section Resume and relock. Before commit
   406f73b a retrain made the deframer wait for lock, and the bound was then
   7.13 us for A at 3 MS/s and 6.87 us for B at 3.84 MS/s. Payload after a
   retrain now also starts at the first good block while the frame timer is
   aligned, so the bound above holds there too.

2. The longest wait runs from a commit in block 0 of frame Fa naming Fa + 2 to
   the end of its switch, 282 output samples later. In that time 28 blocks
   bring 56 messages, so the queue holds at most 57 entries with the commit.
   The hold also means that a second commit for the frame right after a
   pending one often cannot be met with two sets, because the first switch is
   complete only 125 output samples (1.6 frames) after its boundary. With a
   slow beam (D of 68 or more) such a commit is always refused as late, so the
   sender should space commits two frames apart.

3. At M = 125 and a flat stopband at the single-tone figure of the first
   design (87.7 dB), 124 images would sum to 87.7 - 10 log10(124) = 66.8 dB
   below the carrier, which fails B's 80 dB. With the falling stopband each
   ratio of the test list passes both parts of the criterion. The lowest
   summed figures are 73.7 dB in A and 84.6 dB in B, and the worst single
   tones are 74.4 dB in A (at 1/3) and 84.2 dB in B (at 2/3). The table is in
   the Beamformer specification, section Image rejection.

4. With ``core_clk`` in phase with the 30 MHz output, the falling edge of the
   30 MHz output lies at 16.7 ns, midway between the ``core_clk`` edges at
   11.1 and 22.2 ns, which gives the review's estimate of about 5.5 ns either
   side. The RTL sets ``core_clk`` two VCO cycles (2.78 ns) later, and then no
   edge of the 30 MHz output lies closer than 2.78 ns to a ``core_clk`` edge.
   The falling edge then comes 2.78 ns after one ``core_clk`` edge and
   8.33 ns before the edge that samples it. The edge plan is in the
   Beamformer specification, section Start-up phase.
