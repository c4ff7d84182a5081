Clock and reset plan
====================

The beamformer has four clock inputs and two PLLs. The 30 MHz DAC reference drives
the core PLL, which makes ``core_clk``, the DAC edge clock and ``phase30`` with fixed
phases between them, so the core and the DAC interface share one sample grid. The
25 MHz supervision clock drives the management PLL and the supervisor. The forwarded
link clock and the PHY receive clock only feed their own capture logic, and every
crossing from them is asynchronous. All of this sits in ``dbf_clocks`` and
``dbf_supervisor`` inside the shell, so both images have the same clocks at the same
sites.

Every domain has its own reset. The supervisor decides in ``sup_clk`` when a domain
must be reset, and a synchronizer in the domain asserts the reset at once and
releases it on the domain's own clock. What a reset of one domain alone does to the
traffic and to the first access after it is given in the Beamformer specification,
section Resets. This document lists the clocks and resets themselves.

Clocks
------

Every clock below has a ``FREQUENCY`` constraint in ``flow/constraints/dbf.lpf``,
on its port or on its net (Pin and bank plan, sections Clock pins and Internal
clocks).

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Clocks
   * - ``link_eclk``
     - 240 MHz
     - ``link_clk_p`` on the PCLKT6_1 pin, through ECLKSYNCB (``STOP`` tied low)
     - the IDDRX2F cells of the eight link lanes and the link CLKDIVF
   * - ``link_clk``
     - 120 MHz
     - CLKDIVF /2 of ``link_eclk``, reset by ``link_divider_rst`` and slipped by
       ``link_word_slip`` (ALIGNWD)
     - lane capture, DELAYF control, training, deskew, deframer, write side of
       the six beam FIFOs and the message FIFO, marker toggle, link event
       counters and the link clock monitor's divider
   * - ``dac_ref_clk``
     - 30 MHz
     - pin on URC_GPLL1T_IN
     - the core PLL, and a 2-bit divider that the supervisor watches
   * - ``core_clk``
     - 90 MHz
     - core PLL, CLKOP
     - the whole core, the sample grid, read side of the beam and message FIFOs,
       marker synchronizer, DAC start sequence and ring buffer write, capture
       write side, core side of the register bridge
   * - ``phase30``
     - 30 MHz
     - core PLL, CLKOS2, also the PLL feedback
     - no register. It is sampled as data on ``core_clk`` to start the sample
       grid.
   * - ``dac_eclk``
     - 240 MHz
     - core PLL, CLKOS, through ECLKBRIDGECS to the ECLKSYNCB of banks 2 and 3,
       stopped by ``eclk_stop``
     - the ODDRX2F cells of the 17 DAC lanes and the DAC CLKDIVF
   * - ``dac_clk``
     - 120 MHz
     - CLKDIVF /2 of ``dac_eclk``, reset by ``divider_rst``
     - ring buffer read, gearbox and the ODDRX2F cells
   * - ``sup_clk``
     - 25 MHz
     - free-running oscillator on ULC_GPLL1T_IN, no PLL
     - the supervisor (power-on reset, clock monitors, soft resets, PLL resets,
       ``phy_reset_n``, ``dac_reset_n``, ``dac_tx_enable``) and the management
       PLL
   * - ``mgmt_clk``
     - 125 MHz
     - management PLL, CLKOP
     - RGMII transmit cells and ``rgmii_txc``, MAC, UDP engine, shell registers
       and counters, management side of the register bridge and of the capture,
       MDIO and SPI controllers and their I/O registers
   * - ``rgmii_rxc``
     - 125 MHz
     - PHY receive clock on a PCLK pin of bank 1, over fabric routing to the
       five IDDRX1F cells and through a DCCA onto the primary network
       (``rgmii_rx_clk``)
     - the RGMII receive capture cells directly, and through the DCCA the
       hand-over registers and the write side of the receive elastic buffer

Three ``core_clk`` cycles and four ``dac_clk`` cycles make one output sample
period (33.33 ns). The link clock is locked in frequency to the DAC reference, but
its phase is unknown, so we treat it as asynchronous. The crossings between the
clocks, their synchronizers and their routed bounds are listed in the Timing
budget, section Clock domain crossings.

PLL settings
~~~~~~~~~~~~

Both PLLs are EHXPLLL cells with ``CLKI_DIV`` of 1. A CPHASE setting of the divider
less one gives zero phase, so each extra unit delays that output by one VCO cycle.

.. list-table:: PLL settings
   :header-rows: 1

   * - Setting
     - Core PLL (``shell.clocks.core_pll``)
     - Management PLL (``shell.clocks.mgmt_pll``)
   * - Site
     - EHXPLL_UR, next to its reference pin
     - EHXPLL_UL, next to its reference pin
   * - Reference
     - ``dac_ref_clk``, 30 MHz
     - ``sup_clk``, 25 MHz
   * - Feedback
     - CLKOS2 (``phase30``), ``CLKFB_DIV`` 1
     - CLKOP (``mgmt_clk``), ``CLKFB_DIV`` 5
   * - VCO
     - 720 MHz (1.389 ns)
     - 625 MHz
   * - CLKOP
     - ``core_clk``, divider 8, ``CLKOP_CPHASE`` 9, two VCO cycles (2.78 ns)
       late
     - ``mgmt_clk``, divider 5, ``CLKOP_CPHASE`` 4
   * - CLKOS
     - ``dac_eclk``, divider 3, ``CLKOS_CPHASE`` 2
     - unused
   * - CLKOS2
     - ``phase30``, divider 24, ``CLKOS2_CPHASE`` 23
     - unused
   * - Reset
     - ``core_pll_rst``
     - ``mgmt_pll_rst``
   * - Lock
     - ``core_pll_locked``, to the supervisor and ``STATUS``
     - ``mgmt_pll_locked``, to the supervisor and ``STATUS``

The core PLL takes its feedback from ``phase30`` so that ``phase30`` is aligned to
the reference pin. ``core_clk`` is moved two VCO cycles away from both edges of
``phase30``, which it samples. The edges of all three outputs and the start-up
sequence that ties ``dac_clk`` to the sample grid are given in the Beamformer
specification, section Start-up phase.

Resets
------

A domain reset asserts as soon as the supervisor requests it, also while the
domain's clock is stopped, and is released by the domain's synchronizer. In the
table, the stage count is the number of the domain's rising edges from the end of
the request to the release. The soft resets from ``CONTROL[3:0]`` last 64
``sup_clk`` cycles (2.56 us), and a reset caused by a lost clock lasts until the
clock is back.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Causes
     - Synchronizer
     - Clears
     - Keeps
   * - ``por``
     - ``sup_clk``
     - configuration
     - none. A counter that starts from its configuration value holds it for 255
       cycles (10.2 us).
     - every other reset is requested through it
     - 
   * - ``link_divider_rst``
     - link CLKDIVF
     - power-on, ``CONTROL[0]``
     - none, a ``sup_clk`` register on the divider's ``RST`` pin
     - the divider, so ``link_clk`` stops
     - 
   * - ``link_rst``
     - ``link_clk``
     - power-on, ``CONTROL[0]``, link clock lost
     - ``dbf_reset_sync``, 3 stages (``shell.link_reset``)
     - link event counting, and ``link_rx_rst`` through the next synchronizer
     - the link event counters, which only stop counting
   * - ``link_rx_rst``
     - ``link_clk``
     - ``link_rst``
     - ``dbf_reset_sync``, 2 stages, placed by the receiver
       (``shell.link_rx_reset``)
     - IDDRX2F cells, training (the DELAYF settings are trained again),
       alignment, lock, deframer, FIFO write pointers. The link is seen as lost in
       ``core_clk`` (``link_bad``).
     - core frame timer, grids, NCOs and settings, which run on
   * - ``core_rst``
     - ``core_clk``
     - power-on, ``CONTROL[1]``, ``CONTROL[3]``, DAC reference lost, core PLL
       unlocked
     - ``dbf_reset_sync``, 3 stages (``shell.core_reset``)
     - histories, accumulators, NCO phases, frame timer, queue and gates, FIFO
       read sides, marker synchronizer, DAC start sequence, capture write side
       (an armed or running capture is aborted)
     - the configuration registers (beam settings, gains, enables, complete
       flags, TDD schedule, bank selection and core counters), block RAM
       contents (weights, coefficient banks, sine tables) and a complete capture
   * - ``cfg_rst``
     - ``core_clk``
     - power-on, ``CONTROL[3]``
     - ``dbf_reset_sync``, 3 stages (``shell.cfg_reset``)
     - the core configuration registers (beam settings, gains, enables,
       complete flags, TDD schedule, bank selection and core counters), so all
       beams are disabled
     - block RAM contents, the weights included
   * - ``dac_rst_core``
     - ``core_clk``
     - power-on, ``CONTROL[1]``, ``CONTROL[2]``, DAC reference lost, core PLL
       unlocked
     - ``dbf_reset_sync``, 3 stages (``shell.dac_reset``)
     - DAC start sequence and ring buffer write slot, ``divider_rst`` and
       ``eclk_stop`` set, capture write side
     - the core, which runs on
   * - ``divider_rst``
     - DAC CLKDIVF
     - ``core_rst`` or ``dac_rst_core``
     - none, a ``core_clk`` register of ``dac_tx`` on the divider's ``RST``
       pin, released at ``sample_phase`` 2
     - the divider, so ``dac_clk`` stops
     - 
   * - ``eclk_stop``
     - DAC ECLKSYNCB
     - ``core_rst`` or ``dac_rst_core``
     - a ``core_clk`` register of ``dac_tx`` on ``STOP``, released at the end
       of ``sample_phase`` 1, two core cycles after ``divider_rst``
     - ``dac_eclk``, which is held stopped
     - 
   * - ``dac_rst``
     - ``dac_clk``
     - ``divider_rst``
     - ``dbf_reset_sync``, 4 stages (``shell.dac_tx.dac_reset``)
     - ring buffer read slot, gearbox, all 17 lanes held low
     - ring buffer contents
   * - ``mgmt_rst``
     - ``mgmt_clk``
     - power-on, ``CONTROL[3]``, management PLL unlocked
     - ``dbf_reset_sync``, 3 stages (``shell.mgmt_reset``)
     - MAC, request engine, shell registers and counters, MDIO and SPI
       controllers and their I/O registers
     - the capture's command registers and status synchronizers
   * - ``capture_mgmt_rst``
     - ``mgmt_clk``
     - ``mgmt_rst``
     - one ``mgmt_clk`` register, so the capture enters and leaves the reset one
       cycle after the rest of the domain
     - request handling and read pipeline of the capture
     - capture data, command registers, status synchronizers
   * - ``bridge_rst``
     - ``core_clk``
     - ``mgmt_rst``
     - 2-stage chain in ``dbf_mgmt_bridge``, set together with ``mgmt_rst``
     - core side of the register bridge, so neither toggle looks flipped to the
       other side
     - 
   * - ``rx_rst``
     - ``rgmii_rxc``
     - ``mgmt_rst``
     - 2-stage chain in ``dbf_mgmt_rx_fifo``, set from configuration and
       together with ``mgmt_rst``
     - receive elastic buffer, a frame in progress is dropped
     - 
   * - ``core_pll_rst``
     - core PLL
     - power-on, DAC reference lost
     - none. After a loss it is a pulse of 64 ``sup_clk`` cycles, so the PLL
       starts a clean acquisition when the reference returns.
     - PLL lock
     - 
   * - ``mgmt_pll_rst``
     - management PLL
     - power-on only
     - none
     - PLL lock
     - 

The capture's write side also takes ``core_rst`` or ``dac_rst_core`` through one
flip-flop with an asynchronous set (``write_reset``), released on the next
``core_clk`` edge. Its management side is described in the Beamformer
specification, section Capture resets.

The register bridge takes ``core_rst`` or ``cfg_rst`` the same way into
``core_down``, and two flip-flops bring that flag into ``mgmt_clk``. Its
management side therefore sees a core reset while ``core_clk`` is stopped and
answers core accesses busy itself (Beamformer specification, section Resets).

The read side of a link FIFO is reset by ``core_rst`` (through a register of
its own for each beam FIFO) and flushed by ``link_bad`` and ``link_in_reset``.
In every cycle of a reset or flush it loads the synchronized commit pointer,
but only when the last two samples of that pointer are equal, because a block
commit can be sampled with a mix of old and new bits. When the request ends
without such a cycle, the reset or flush is held until one comes, at most two
``core_clk`` cycles. The write side's full flag likewise takes the read pointer
only from two equal samples in a row. The rule and its latency are given in the
Timing budget, section Clock domain crossings.

Causes
~~~~~~

The supervisor turns every cause into the requests below. After a loss of the
reference or of the core PLL lock, ``core_rst`` and ``dac_rst_core`` are released
once the PLL has been locked with the reference present for 16 ``sup_clk``
cycles, and then through their synchronizers.

.. list-table:: Resets asserted by each cause
   :header-rows: 1

   * - Cause
     - Resets and pins asserted
   * - Power-on
     - every reset above, ``dac_reset_n`` and ``phy_reset_n``
   * - ``CONTROL[0]``, link reset
     - ``link_divider_rst``, ``link_rst``, ``link_rx_rst``
   * - ``CONTROL[1]``, core reset
     - ``core_rst``, ``dac_rst_core``
   * - ``CONTROL[2]``, DAC reset
     - ``dac_rst_core``, ``dac_reset_n``
   * - ``CONTROL[3]``, management reset
     - ``mgmt_rst``, ``cfg_rst``, ``core_rst``, ``phy_reset_n``
   * - Link clock lost, no edge of the monitor's divider for 8 ``sup_clk``
       cycles
     - ``link_rst``, ``link_rx_rst``
   * - DAC reference lost, same rule
     - ``core_pll_rst`` (64 cycles), ``core_rst``, ``dac_rst_core``,
       ``dac_reset_n``
   * - Core PLL unlocked with the reference present
     - ``core_rst``, ``dac_rst_core``
   * - Management PLL unlocked
     - ``mgmt_rst``, and ``phy_reset_n`` once the PLL has locked after power-on

``dac_tx_enable`` falls as soon as the supervisor requests ``core_rst`` or
``dac_rst_core``, and after a core reset it returns only once the core has
realigned. The PHY reset pulse and its wait are given in the
Beamformer specification, section PHY reset.

Logic without a reset
~~~~~~~~~~~~~~~~~~~~~

Some registers take their value from configuration only, on purpose.

.. list-table:: Registers set only by configuration
   :header-rows: 1

   * - Logic
     - Clock
     - Why it has no reset
   * - Supervisor state, including the power-on counter and the clock monitors
     - ``sup_clk``
     - It makes the resets. Its first 255 cycles are the power-on reset.
   * - Sample grid (``sample_grid``)
     - ``core_clk``
     - It counts the sample phase from ``phase30`` at all times, and the DAC
       start sequence needs it during a core reset.
   * - Dividers of the reference and link clock monitors
     - ``dac_ref_clk``, ``link_clk``
     - Only their toggling is watched.
   * - Link event counters and their gray copies
     - ``link_clk``
     - Events are ignored during ``link_rst``. The management side counts the
       difference.
   * - Block marker toggle, its fields and its late copy (``dbf_mark_sync``)
     - ``link_clk``
     - A link reset that cleared the toggle would flip it as seen from
       ``core_clk`` and give the frame timer a false marker, which it compares
       also while the link relocks.
   * - Capture command registers (start frame, offset, command toggle)
     - ``mgmt_clk``
     - The write side may be sampling them when a management reset starts.
   * - Block RAM contents (weights, coefficient banks, sine tables, capture
       samples, management buffers)
     - ``core_clk``, ``mgmt_clk``
     - A reset does not clear a RAM. The weights and the capture start at zero
       from the bitstream and the sine tables with their values.
