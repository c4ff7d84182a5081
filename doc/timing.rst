Timing budget
=============

Three of the external interfaces run fast enough that the data eye, and not the
clock period, sets their budget. The link input and the DAC output carry
480 Mb/s per lane (one unit interval, UI, is 2.083 ns), and the RGMII port
carries 250 Mb/s per pin on a 125 MHz clock. nextpnr times none of these pin
paths. It times the fabric registers behind them, and for paths between clock
domains it reports the longest routed delay of each clock pair without checking
it against anything. The budgets below are therefore worked out by hand, and
the crossings are checked against the routed delays of the runs named with
each figure.

Each figure in the budget tables carries its basis:

* design, a figure that follows from the RTL, the constraints or the clock plan,
* database, a device figure from the Project Trellis timing database for speed
  grade 7, the same data that nextpnr uses,
* routed, a delay that nextpnr gives for a routed image, read by
  ``flow/tools/route_delays.py`` or from its report, with the commit of its
  run,
* assumed, a figure of the board, the sender, the PHY, the DAC or the device
  that we do not have from a data sheet. Each one is to be replaced by the
  real figure once that data sheet is at hand.

Contributions that move an edge both ways are given peak to peak, so they use
their full value of the window.

Link input
----------

The eight data lanes and the forwarded 240 MHz DDR clock arrive on bank 6. The
clock drives the bank edge clock through ECLKSYNCB, and each lane passes a
DELAYF into an IDDRX2F that samples on both edges of ``link_eclk``. The
receiver trains every lane on live traffic. It steps all DELAYF taps together
through 32 sweep points of 4 taps, scores each point by whether the lane finds
its sync slots, and sets the lane to the middle of its longest good run. The
static clock-to-data skew of each lane, including the clock insertion delay
inside the FPGA, is therefore trained out. What remains is the eye left for the
jitter of each edge and for the drift that follows training, because the delays
stay where they are until the next retrain.

.. list-table:: Link lane eye after training
   :header-rows: 1

   * - Contribution
     - Window used
     - Basis
   * - IDDRX2F setup (365 ps) and hold (55 ps) to ``link_eclk``
     - 420 ps
     - database
   * - Sender data jitter against its forwarded clock
     - 300 ps
     - assumed
   * - Duty-cycle distortion of the forwarded clock, which moves every second
       sampling edge
     - 100 ps
     - assumed
   * - Inter-symbol interference and crosstalk on the board
     - 100 ps
     - assumed
   * - Edge clock jitter inside the FPGA
     - 50 ps
     - assumed
   * - Drift of the clock-to-data skew after training over temperature and
       voltage (sender, board, DELAYF and edge clock), ±150 ps
     - 300 ps
     - assumed
   * - Sum
     - 1270 ps
     -
   * - Available window, one UI
     - 2083 ps
     - design
   * - Left, ±406 ps about the trained centre
     - 813 ps
     -
   * - Centring error of the training, toward one side
     - 100 ps
     - design
   * - Margin on the worse side
     - 306 ps
     -

The DELAYF tap is taken as 25 ps (assumed), so the sweep points lie 100 ps
apart and span 3.1 ns. The training sees each eye edge only to the nearest
point, and an even run is centred half a point late, so the chosen delay lies
between 50 ps below and 100 ps above the centre of the eye it measured. The eye it
measures is the one seen during a dwell of 160 ``link_clk`` cycles, which
contains little of the long-term jitter. That is why the jitter terms above are
charged in full after training.

The sweep spans 1.49 UI, so an eye of up to 1.02 ns always lies wholly inside
it. A wider eye can be cut at an end of the sweep, and its run is then centred
off the true centre. The longest run is still at least (W + 1.02 ns) / 2 long
for an eye of width W, so the sampling point keeps more than 0.5 ns of the
measured eye on each side and the case never limits the budget.

Whole-bit and whole-word skew between lanes is not part of the eye. The bit
aligner of each lane finds the word boundary at any of four bit offsets, the
link CLKDIVF is slipped until lane 0 has its boundary at a fixed offset, and
the deskew FIFOs take out the rest.

.. list-table:: Link lane deskew
   :header-rows: 1

   * - Figure
     - Value
     - Basis
   * - Deskew window
     - 8 ``link_clk`` cycles
     - design
   * - Largest skew between any two lanes, after the bit aligners
     - 7 ``link_clk`` cycles, 28 bit times (58.3 ns)
     - design
   * - Skew of the sender and the board between lanes
     - below 28 bit times
     - assumed
   * - Skews run in the receiver testbench (``tb/unit/link/run.sh``)
     - 0 to 11 bit times
     - design
   * - Skews run in the top-level cases
     - 0.10 to 2.49 bit times
     - design

A bit time is about 30 cm of board trace, so the 28 bit times are set by the
sender rather than by the board.

DAC output
----------

The sixteen data lanes and the frame-clock lane leave banks 2 and 3 through
ODDRX2F cells on one edge clock, which ECLKBRIDGECS carries across both banks.
The frame-clock lane is serialized by the same logic and the same cell type as
the data, so the DAC receives it with the skew of a data lane. We assume that
the DAC places its own sampling point in the centre of the eye, by a delay
setting found at bring-up against the frame-clock lane. The budget is then the
skew and jitter between lanes against one UI, and the static phase between our
PLL and the DAC clock does not enter it.

.. list-table:: DAC lane eye at the DAC pins
   :header-rows: 1

   * - Contribution
     - Window used
     - Basis
   * - Output skew between lanes on the bridged edge clock, across banks 2
       and 3
     - 200 ps
     - assumed
   * - ODDRX2F clock to output (1131 to 1141 ps) and LVDS output buffer (1011
       to 1013 ps), spread over the corners
     - 12 ps
     - database
   * - Duty-cycle distortion of the edge clock, which shortens every second bit
     - 100 ps
     - assumed
   * - Core PLL output jitter against the DAC sampling clock
     - 100 ps
     - assumed
   * - Board skew between any lane and the frame-clock lane, ±50 ps
     - 100 ps
     - assumed
   * - Inter-symbol interference on the board
     - 100 ps
     - assumed
   * - DAC setup (150 ps) and hold (150 ps)
     - 300 ps
     - assumed
   * - Sum
     - 912 ps
     -
   * - Available window, one UI
     - 2083 ps
     - design
   * - Margin, ±585 ps about a centred sampling point
     - 1171 ps
     -

Inside the FPGA the path from ``dac_clk`` to the ODDRX2F data inputs is timed by
nextpnr (setup 103 ps in the database) and passes with more than 3.9 ns of
slack in both images. The start of ``dac_clk`` against the sample grid is an
untimed path, described under `Start-up paths`_.

RGMII
-----

The PHY runs in RGMII-ID mode and adds the clock delay in both directions. On
receive it centres ``rgmii_rxc`` in the data. The pad net of ``rgmii_rxc``
(D13) reaches the clock pins of the five IDDRX1F cells over general routing,
and it also feeds a DCCA whose output, ``rgmii_rx_clk``, clocks the rest of
the receive domain. Each data pin reaches its IDDRX1F through a fixed input
delay (DELAYG). On transmit the FPGA drives ``rgmii_txc`` from an ODDRX1F on
``mgmt_clk``, with the same cell, I/O type, slew rate and drive as the data,
so clock and data leave edge aligned. The PHY figures are the usual ones for
RGMII-ID, taken as assumed because we do not have the PHY data sheet.

Receive. A DDR bit lasts half a period (4 ns), and the PHY keeps the data valid
for at least 1.0 ns before and after each clock edge at its pins. The input
buffer delay (956 to 1055 ps in the database) is common to clock and data. We
call the rest, the clock route less the data route and the input delay, Δ.
Both routes are general routing, so nextpnr gives each of them, and the
timing database gives every pip class a minimum and a maximum delay, from
which we take the spread of each route. The primary clock network is not in
this path. nextpnr would promote the pad net to it because the net has clock
loads, so the net carries the ``noglobal`` attribute, and
``flow/tools/route_delays.py`` stops the run if an IDDRX1F is clocked from
anything but the pad net.

.. list-table:: RGMII receive, at the IDDRX1F
   :header-rows: 1

   * - Contribution
     - Setup side
     - Hold side
     - Basis
   * - PHY data valid about ``rgmii_rxc``
     - 1000 ps
     - 1000 ps
     - assumed
   * - Board skew between ``rgmii_rxc`` and the data, ±50 ps
     - −50 ps
     - −50 ps
     - assumed
   * - Input buffer spread between pins, ±50 ps
     - −50 ps
     - −50 ps
     - database
   * - IDDRX1F setup and hold
     - −353 ps
     - −215 ps
     - database
   * - Clock route less data route and input delay (Δ)
     - +Δ
     - −Δ
     - routed, database and design, below
   * - Margin
     - 547 ps + Δ
     - 685 ps − Δ
     -

The receive side closes if Δ lies between −547 ps and +685 ps, and the window
is centred when Δ is +69 ps. The table gives Δ over the five pins of the
routed image B, seed 2, at commit 091932e (record "RGMII receive clock over
general routing"). In the seven runs of the release run of f205014 that
finished (seeds 1 to 3 of image A and 1 to 4 of image B), ``make route-check``
found Δ between −253 and +277 ps, which leaves at least 294 ps on the setup
side and 408 ps on the hold side.

.. list-table:: Δ of the RGMII receive pins
   :header-rows: 1

   * - Part
     - Delay
     - Basis
   * - ``rgmii_rxc`` pad to the IDDRX1F clock pin, general routing
     - 772 to 1058 ps
     - routed, spread from the database
   * - Data pad to the IDDRX1F, through the DELAYG and back into the cell
     - −150 ps
     - routed
   * - DELAYG, 35 taps of 25 ps
     - −875 ps
     - design, tap assumed
   * - Δ
     - −253 to +33 ps
     -

This leaves 294 ps on the setup side and 652 ps on the hold side
(``make route-check``). The clock route is the sum of the route's pips at
their minimum and maximum delays in the database, and nextpnr's own routed
delay is the maximum. The route runs from the pad into the general routing
next to it and along the top edge to the five cells. It is laid down again in
every run, so every image must pass ``make route-check``. The tap count was
chosen on a small top level with the same pins, where the route to
``rgmii_rx_ctl`` took a longer way (1077 to 1295 ps) and the margins were 389
and 415 ps. In image B that route is 772 to 935 ps, which moves the window
towards the setup side. We keep 35 taps because a count centred on one run
is no better for the next.

Before this change the cells were clocked through the primary clock network,
whose delay (assumed 0.5 to 1.5 ns) took up most of the window and left 122
ps and 110 ps. The input buffer spread is the database's spread between
corners, counted as if two pins could sit at different corners, which makes
that row pessimistic.

Hand-over to ``rgmii_rx_clk``. The IDDRX1F outputs change on the locally
routed clock, while ``rgmii_rx_clk`` comes later by the DCCA and the primary
network. The outputs are therefore taken on the falling edge of
``rgmii_rx_clk`` and then on its rising edge. The falling edge lies half a
period (4 ns) from either rising edge, so the primary network delay needs
only a wide assumption here. The stage adds one ``rgmii_rx_clk`` cycle
before the elastic buffer and leaves its bytes and their order unchanged.
With the figures below, any network delay from 0 to 5.0 ns would still
close.

.. list-table:: Hand-over from the IDDRX1F to the falling edge of ``rgmii_rx_clk``
   :header-rows: 1

   * - Part
     - Delay
     - Basis
   * - ``rgmii_rxc`` pad to the IDDRX1F clock pin
     - 772 to 1058 ps
     - routed, spread from the database
   * - IDDRX1F clock to output
     - 318 ps
     - database
   * - IDDRX1F output to the falling-edge flip-flop
     - 624 to 1000 ps
     - routed, spread from the database
   * - ``rgmii_rxc`` pad to the DCCA
     - 250 ps
     - routed
   * - DCCA to the tile branch, primary network
     - 500 to 1500 ps
     - assumed
   * - Branch to the flip-flop
     - 136 ps
     - routed
   * - Flip-flop setup and hold
     - 0 and 269 ps
     - database
   * - Margin, setup and hold side, against 4 ns
     - 2546 and 3559 ps
     -

In the release run of f205014 the outputs reached the falling-edge
flip-flops between −0.17 and +1.85 ns against the window of −3.73 to +4.00 ns
that ``make route-check`` applies, at least 2.15 ns to spare. From the
falling-edge flip-flops to the rising edge, ``rgmii_rx_clk`` is one clock and
nextpnr times the half period itself.

Trim on a board. The input delay is the ``RX_DELAY_TAPS`` parameter of
``dbf_rgmii_io``. A tap is assumed to be 25 ps, so image B keeps about 11
taps of margin on the setup side and 26 on the hold side. A board whose
window differs is trimmed by building test images with the tap count stepped
by 4 from 11 to 59 and sending each some ten thousand register reads, one
after the other. A frame that is sampled wrongly fails its FCS and is dropped
without a reply (Beamformer interface, section Requests), so every setting
inside the window answers every read and a setting at its edge loses some.
The tap count is then set halfway between the lowest and the highest setting
that lost nothing. For example, if 19 to 51 taps pass, we set 35. The tap
count is a cell parameter and not a site, so the shell placement stays valid,
but every new image needs ``make route-check`` again.

Cost. The change moves no pin and uses no PLL. ``rgmii_rxc`` stays on D13,
whose PCLK input still reaches the DCCA directly, and the two free PLLs stay
free. The receive domain keeps one DCCA and one primary network as before,
but the DCCA is now instantiated in the RTL instead of being inserted by
nextpnr. The shell gains 20 flip-flops next to the RGMII pins and the
explicit DCCA, so its placement was made again (``make shell-placement``) and
both images use it.

Transmit. The PHY accepts a skew of ±500 ps between data and clock at its pins
(assumed), after which its own delay places the clock in the data.

.. list-table:: RGMII transmit skew at the PHY pins
   :header-rows: 1

   * - Contribution
     - Skew, peak to peak
     - Basis
   * - ``mgmt_clk`` skew between the six ODDRX1F cells in bank 1
     - 50 ps
     - assumed
   * - ODDRX1F clock to output, spread over the corners (861 to 865 ps)
     - 4 ps
     - database
   * - Output buffer, pin to pin at one corner
     - 100 ps
     - assumed
   * - Board skew between ``rgmii_txc`` and the data, ±50 ps
     - 100 ps
     - assumed
   * - Sum, ±127 ps
     - 254 ps
     -
   * - Allowed, ±500 ps
     - 1000 ps
     - assumed
   * - Margin on each side
     - 373 ps
     -

The database gives 1903 to 2433 ps for the LVCMOS33 output buffer. That spread
is between corners, which all six pins share, so it does not enter the skew.

MDIO and SPI pins
-----------------

The MDIO and SPI pins are slow serial buses that we clock ourselves from
``mgmt_clk``, so their budget is a count of ``mgmt_clk`` cycles between our own
register edges less the delays of the path. Every pin has its register in the
I/O cell (``dbf_control_pins``), so no fabric route lies between a register
and its pad, and the pins leave together from one clock in bank 0. The PHY,
the DAC and the clock chip are not named yet, so their figures are the limits
of IEEE 802.3 for MDIO and typical figures for the SPI targets, each marked
assumed. The figures of the FPGA side are the same for both buses.

.. list-table:: FPGA and board figures of the MDIO and SPI pins
   :header-rows: 1

   * - Figure
     - Value
     - Basis
   * - Output register clock to output
     - 0.86 ns
     - assumed, the database figure of ODDRX1F
   * - LVCMOS33 output buffer
     - 1.90 to 2.43 ns
     - database
   * - LVCMOS33 input buffer
     - 0.96 to 1.06 ns
     - database
   * - Input register setup and hold
     - 0.35 ns and 0.22 ns
     - assumed, the database figures of IDDRX1F
   * - ``mgmt_clk`` skew between the I/O registers of bank 0
     - 0.05 ns
     - assumed
   * - Output skew pin to pin at one corner
     - 0.10 ns
     - assumed
   * - Board trace, each way
     - 0 to 1.0 ns
     - assumed

Two rules keep the budgets simple. First, a bit that we drive changes with the
falling clock edge and is sampled on the rising one, so the far end sees half
a clock period of setup and of hold, less the skew between two of our pins.
Second, we sample a bit that the far end drives one ``mgmt_clk`` cycle before
we launch the clock edge after which the far end may change it. The hold side
is then covered by our own output path, whatever the far end does.

MDIO
~~~~

The PHY figures are the limits of IEEE 802.3, which every Clause 22 PHY must
meet. MDIO must be set up and held 10 ns about the rising edge of MDC when we
drive it, and the PHY makes it valid 0 to 300 ns after the rising edge when it
drives it (section 22.3.4). MDC must have a period of at least 400 ns with high
and low times of at least 160 ns (section 22.2.2.13). We give 800 ns, 400 ns
and 400 ns.

.. list-table:: MDIO driven by the controller, at the PHY
   :header-rows: 1

   * - Contribution
     - Setup
     - Hold
     - Basis
   * - MDIO change to the MDC rising edge at our registers, 50 cycles
     - 400.00 ns
     - 400.00 ns
     - design
   * - Register clock skew
     - −0.05 ns
     - −0.05 ns
     - assumed
   * - Output skew between ``phy_mdc`` and ``phy_mdio``
     - −0.10 ns
     - −0.10 ns
     - assumed
   * - Board skew between MDC and MDIO
     - −1.00 ns
     - −1.00 ns
     - assumed
   * - PHY setup and hold
     - −10.00 ns
     - −10.00 ns
     - IEEE 802.3, PHY assumed to meet it
   * - Margin
     - 388.85 ns
     - 388.85 ns
     -

.. list-table:: MDIO driven by the PHY, at our input register
   :header-rows: 1

   * - Contribution
     - Value
     - Basis
   * - From the register edge that raises MDC to the sample edge before the
       next rising edge, 99 cycles
     - 792.00 ns
     - design
   * - ``phy_mdc`` register clock to output and output buffer, maximum
     - −3.29 ns
     - assumed and database
   * - Board, MDC out and MDIO back
     - −2.00 ns
     - assumed
   * - PHY, MDC rising edge to MDIO valid
     - −300.00 ns
     - IEEE 802.3, PHY assumed to meet it
   * - Input buffer, maximum
     - −1.06 ns
     - database
   * - Input register setup and clock skew
     - −0.40 ns
     - assumed
   * - Setup margin
     - 485.25 ns
     -

On the hold side, the PHY may change MDIO at once after it sees MDC rise. The
sample edge comes one cycle (8 ns) before the edge that raises MDC, and the
change must then pass our output path (at least 2.76 ns), the board and the
input buffer (at least 0.96 ns) before it reaches the register. Less the
hold time and the clock skew (0.27 ns), that leaves 11.45 ns with no board
delay and a PHY that answers in 0 ns.

The turnaround has two hazards of its own. We release MDIO at the start of
the first turnaround bit, 400 ns before the rising edge after which the PHY
may start to drive, so the output buffer has that long to turn off. After the
last data bit the PHY releases the line, and we drive it again no earlier than
the next transaction, at least 1.2 us after the last rising edge. That covers
a PHY that keeps driving for up to 300 ns after that edge (assumed, the same
as its output delay).

SPI
~~~

SCLK runs at 6.25 MHz, with a half period H of 80 ns. The DAC and the clock
chip are taken to accept the figures in the first table below, which are
typical of SPI converters and clock chips and all assumed.

.. list-table:: SPI target figures and what the controller gives
   :header-rows: 1

   * - Figure
     - Target needs (assumed)
     - Controller gives
     - Margin
   * - SCLK frequency
     - at most 10 MHz
     - 6.25 MHz
     -
   * - SCLK high and low time
     - at least 40 ns
     - 80 ns, less 1.1 ns of skew
     - 38.9 ns
   * - MOSI setup and hold about the SCLK rising edge
     - at least 10 ns
     - 80 ns, less 1.15 ns of skew
     - 68.85 ns
   * - Chip select fall to the first SCLK rising edge
     - at least 20 ns
     - 80 ns, less 1.15 ns of skew
     - 58.85 ns
   * - Last SCLK rising edge to chip select rise
     - at least 20 ns
     - 160 ns, less 1.15 ns of skew
     - 138.85 ns
   * - Chip select high between transfers
     - at least 50 ns
     - at least 80 ns
     - 30 ns
   * - MISO valid after the SCLK falling edge or the chip select fall
     - at most 25 ns
     - see the MISO table
     -
   * - MISO held after the SCLK falling edge
     - at least 0 ns
     - see the MISO table
     -
   * - MISO released after the chip select rise
     - at most 25 ns
     - at least 80 ns before the next chip select falls
     - 55 ns

The skew in the middle column is the register clock skew, the output skew
and the board skew between the two pins of each row (0.05, 0.10 and 1.00 ns).
For the SCLK high time only the output skew and the rise and fall difference
of one buffer enter, which we take as 1.1 ns.

.. list-table:: MISO at our input register
   :header-rows: 1

   * - Contribution
     - Value
     - Basis
   * - From the register edge that drops SCLK, or drops the chip select for
       the first bit, to the sample edge, 19 cycles
     - 152.00 ns
     - design
   * - ``spi_sclk`` register clock to output and output buffer, maximum
     - −3.29 ns
     - assumed and database
   * - Board, SCLK out and MISO back
     - −2.00 ns
     - assumed
   * - Target, SCLK falling edge to MISO valid
     - −25.00 ns
     - assumed
   * - Input buffer, maximum
     - −1.06 ns
     - database
   * - Input register setup and clock skew
     - −0.40 ns
     - assumed
   * - Setup margin
     - 120.25 ns
     -

The hold side is the same as for MDIO, 11.45 ns, because the sample edge again
lies one cycle before the edge after which the target may change MISO.

Control pins
------------

The remaining pins are levels, registered in their own domain and asynchronous
to whatever receives them. ``dbf_top`` has no status output. The host reads
the status over the management port.

.. list-table:: Control pins
   :header-rows: 1

   * - Pins
     - Driven from
     - Timing
   * - ``dac_tx_enable``, ``dac_reset_n``
     - a ``sup_clk`` flip-flop each
     - Asynchronous to the DAC, which must synchronize them itself (assumed).
       Both come straight from a flip-flop, so they cannot glitch. The routed
       delay to the pad is at most 5.38 ns, from the run of commit 6efb76a,
       and has not been read since.
   * - ``phy_reset_n``
     - a ``sup_clk`` flip-flop
     - Asynchronous reset of the PHY, held low for 2^18 ``sup_clk`` cycles
       (10.49 ms) and followed by a wait of 2^12 cycles (164 us) before the
       first MDIO frame. Both are assumed, from the reset pulse of at least
       10 ms that common gigabit RGMII PHYs ask for and the 100 us from reset
       to MDIO access of the KSZ9031 (Beamformer specification, section PHY
       reset).

The MDIO and SPI pins are timed in `MDIO and SPI pins`_.

Reference clocks
----------------

Three clocks come from the board, and every other clock of the design is made
from them. The DAC reference feeds the core PLL, the supervision oscillator
feeds the management PLL, and the forwarded link clock drives the bank 6 edge
clock with no PLL. The PHY receive clock is treated under `RGMII`_.

.. list-table:: Reference clocks
   :header-rows: 1

   * - Figure
     - ``dac_ref_clk``
     - ``sup_clk``
     - ``link_clk_p``
     - Basis
   * - Nominal frequency
     - 30 MHz
     - 25 MHz
     - 240 MHz, 8 times ``dac_ref_clk``
     - design
   * - Frequency tolerance
     - set by the DAC clock chip
     - ±100 ppm
     - none against ``dac_ref_clk``, only phase wander
     - assumed for ``dac_ref_clk``, design for the others
   * - Jitter
     - small against the 100 ps of core PLL jitter in the DAC budget
     - not critical, because the RGMII transmit clock and data leave on the
       same ``mgmt_clk`` edges
     - in the link eye budget, as sender data jitter and clock duty cycle
     - assumed
   * - Receiving cell
     - core PLL, input divider 1, feedback from CLKOS2 (divider 24), PFD
       30 MHz, VCO 720 MHz
     - management PLL, input divider 1, feedback divider 5 from CLKOP
       (divider 5), PFD 25 MHz, VCO 625 MHz
     - ECLKSYNCB and CLKDIVF (divide by 2)
     - design
   * - Input range for PLL lock, from a VCO range of 400 to 800 MHz
     - 16.7 to 33.3 MHz
     - 16 to 32 MHz
     - no PLL
     - VCO range assumed, input range from it
   * - Input range for timing, from the slowest routed clock
     - up to 30.14 MHz (``core_clk`` at 90.4 MHz)
     - up to 25.76 MHz (``mgmt_clk`` at 128.8 MHz)
     - follows ``dac_ref_clk``
     - routed, slowest of the release run of f205014
   * - Declared lost by the supervisor
     - below about 6.25 MHz, or stopped
     - never, ``sup_clk`` has no monitor
     - below about 25 MHz, or stopped
     - design

``ecppll`` of Project Trellis accepts PLL inputs from 8 to 400 MHz. The VCO
range behind the lock ranges is the usual one of the ECP5 family and is
assumed here. The timing limits scale the clock of the slowest routed domain
of each PLL with the reference, so ``dac_ref_clk`` is limited by ``core_clk``
with 0.9 % to spare and ``sup_clk`` by ``mgmt_clk`` with 1.8 %.

The supervisor samples a copy of the DAC reference divided by 4 and of
``link_clk`` divided by 8 on ``sup_clk`` and declares the clock lost when the
copy has not changed for 8 ``sup_clk`` cycles (320 ns). A copy stays unchanged
that long only when its half period exceeds 320 ns, which gives the limits in
the table. Inside the core a stopped link clock is found sooner, when
``link_clk`` divided by 4 has not changed for 6 ``core_clk`` cycles (67 ns),
and that mutes the outputs.

The link clock comes from the sender, which makes it from the same reference
as the DAC clock chip. A steady frequency offset between the two is not
allowed, because every ppm moves the block markers against the core frame
timer by one output sample (33.3 ns) in 33 ms, and the timer accepts a marker
only within one output sample of its own count (Beamformer specification,
section Start-up phase). Phase wander is allowed as long as every marker
stays inside that window. ``a_drift`` moves the link
phase 12 ns ahead of the DAC reference and 12 ns behind it at 300 ppm and
passes with the latency and the beam FIFO levels inside their limits. The
supervision oscillator may be up to 100 ppm off (Beamformer specification,
section Resets), and ``mgmt_clk`` and ``rgmii_txc`` inherit that offset. The
cases run it at ±100 ppm against a PHY clock at ∓100 ppm, and the management
unit testbench runs the receive clock 500 ppm slow and fast against
``mgmt_clk``.

Start-up paths
--------------

Two paths set the latency on every start and are timed by neither nextpnr nor
any constraint. Both cross between outputs of the core PLL, whose edges are
given in the Beamformer specification, section Start-up phase. We read their
routed delays from each routed image with a post-route script of nextpnr
(``flow/tools/route_delays.py``), which takes nextpnr's own delay of each
routed arc, and ``make route-check`` holds them against the windows below.
The same script reads the routes of the marker toggle and its copy into their
four samplers, which also set the latency (Beamformer specification, section
Start-up phase), and the check holds their difference to the bound of the clock
domain crossing table.

Clock insertion. nextpnr models a primary clock only up to the DCCA and again
in the local clock mux of the load's tile. It binds the spine and branch wires
in between without pips, so its routed delay for them is zero, and the timing
database has no figure for them either. We therefore add an assumed 0.5 to
1.5 ns for that part of every primary clock, and a path must fit its window at
both ends of that range. The edge clock from the PLL through ECLKBRIDGECS to
the ECLKSYNCB is routed on dedicated wires that nextpnr does model, but the two
cells are not, and we assume 0 to 0.5 ns for them.

The first path is the sampling of ``phase30`` on ``core_clk``. The route from
CLKOS2 to the sampling flip-flop, less the ``core_clk`` insertion at that
flip-flop, must lie between −2.31 ns and +8.13 ns. This is the window of the
specification with the fabric flip-flop figures of the database (setup 0 ps,
hold at most 269 ps) and an assumed ±200 ps for the static phase error and
jitter between CLKOS2 and CLKOP.

The second is the release of ``eclk_stop`` into the STOP input of the DAC
ECLKSYNCB, which starts ``dac_eclk``. The release must reach the ECLKSYNCB
inside the same ``dac_eclk`` period on every start, or ``dac_clk`` starts one
edge clock period (4.17 ns, two bit times) apart and the pin latency moves by
that much. The database has no setup or hold for STOP, and we assume 0.2 ns
each, which leaves a window from 0.2 ns to 3.97 ns after a ``dac_eclk`` edge.

``eclk_stop`` used to change on the ``core_clk`` edge at VCO cycle 2, which is
1.39 ns before a ``dac_eclk`` edge. Clock to out (0.46 ns) and a route of
0.9 to 1.3 ns then brought it to the ECLKSYNCB within 0.35 ns of that edge
before any insertion delay, and the unmodelled ``core_clk`` network could push
it to either side. STOP is now released on the ``core_clk`` edge at VCO cycle
18, which the PLL places on a ``dac_eclk`` edge. With a short route the
release then arrives early in the edge clock period, and the unmodelled
network delay moves it toward the middle of the period rather than across an
edge. The divider reset
is still released at the end of a ``sample_phase`` 2 cycle, now 22.2 ns ahead
of STOP and still while the edge clock is stopped. The edge clock starts one
``dac_clk`` period earlier against the sample grid than before, and a fourth
stage in the DAC reset synchronizer releases the serializers on the same
``dac_clk`` edge as before. The DAC unit test shows the same latency on every
start before and after the change (127.781 ns).

.. list-table:: Start-up paths in the routed images
   :header-rows: 1

   * - Path
     - Window
     - Routed, both images
   * - ``phase30`` route less ``core_clk`` insertion
     - −2.31 to +8.13 ns
     - −0.89 to +0.28 ns
   * - STOP release after a ``dac_eclk`` edge
     - 0.20 to 3.97 ns
     - 1.71 to 3.38 ns

Each figure is the range over the assumed clock insertion and over the seven
runs of the release run of f205014 that finished (seeds 1 to 3 of image A and
1 to 4 of image B), read by ``make route-check``. The
lock holds ``eclk_stop`` and ``divider_rst`` in an anchor of four columns by
seven rows beside the DAC ECLKSYNCB, and the ``phase30`` sampler beside the
PLL (Beamformer specification, section Shell placement), so the STOP release
keeps 0.59 ns to spare where it kept 17 ps when ``eclk_stop`` sat at the top of
the DAC region, 15 rows from the ECLKSYNCB. The release edge and the route have
to be chosen together. With the edge at VCO cycle 18 the route may be up to
1.92 ns, and with the old edge at cycle 2 it must be 1.04 to 3.31 ns, which
the earlier free placement of image B (0.90 ns, a release from 4.22 to 5.72 ns
across the edge at 4.17 ns) did not meet.

Clock domain crossings
----------------------

Each routed figure is the largest over the seven runs of the release run of
f205014 that finished (seeds 1 to 3 of image A and 1 to 4 of image B) (record
"Release run of f205014"), read with ``flow/tools/pnr_report.py`` from the
nextpnr log. nextpnr reports one figure
per pair of clocks, the longest routed delay from the launch clock to the data
pin, including clock to output but no clock insertion. A constraint that
excludes these paths would change nothing, because nextpnr does not time them
against either clock. A crossing therefore meets its bound when the pair
maximum is below it. With the shell locked, the crossings inside the shell
have the same routes in both images except where a route passes through the
core region.

.. list-table:: Clock domain crossings
   :header-rows: 1

   * - From
     - To
     - Signals
     - Synchronization
     - MTBF
     - Bound
     - Routed max, A / B, and its run
     - Met

   * - ``link_clk``
     - ``core_clk``
     - beam and message FIFO commit pointers
     - gray-coded async FIFO, two flip-flops, a restart loads the pointer
       only from two equal samples in a row (see below)
     - 5.6e19 years
     - bit skew below the shorter period, 8.33 ns
     - 2.23 / 2.23 ns, from f205014
     - yes

   * - ``link_clk``
     - ``core_clk``
     - FIFO entries
     - stored before the pointer that covers them is published
     - not sampled while it changes
     - write to read below one ``core_clk`` period (11.1 ns) less the pointer
       delay
     - 2.23 / 2.23 ns, from f205014
     - yes

   * - ``core_clk``
     - ``link_clk``
     - beam and message FIFO read pointers
     - gray-coded async FIFO, two flip-flops, the full flag takes the
       pointer only from two equal samples in a row (see below)
     - 1.0e8 years
     - 8.33 ns
     - 4.72 / 4.79 ns, from f205014
     - yes

   * - ``link_clk``
     - ``core_clk``, both edges
     - block marker toggle and its copy three ``link_clk`` cycles later
     - each sampled on both edges, with a whole period to resolve, and the
       chain chosen by the copy
     - 9.8e20 years
     - copy route less toggle route within ±1.5 ns at the samplers of each
       edge, so the chain in use keeps at least 1.28 ns of its quarter period,
       checked by ``make route-check``
     - copy less toggle 0 to +0.23 ns at the rising-edge samplers and
       −0.16 to +0.15 ns at the falling-edge ones, pair maximum
       2.23 / 2.23 ns, from f205014
     - yes

   * - ``link_clk``
     - ``core_clk``
     - block index and frame bits of the marker
     - registered with the toggle and taken with ``blk_mark``
     - not sampled while it changes
     - field delay less toggle delay below two ``core_clk`` periods (22.2 ns)
     - 2.23 / 2.23 ns, from f205014
     - yes

   * - ``link_clk``
     - ``core_clk``
     - ``link_bad``
     - toggle pulse synchronizer
     - 3.9e21 years
     - pulses at least 3 ``core_clk`` cycles apart
     - 2.23 / 2.23 ns, from f205014
     - yes

   * - ``link_clk``
     - ``core_clk``
     - lock, link reset and link clock divider bit
     - two-flip-flop synchronizer per bit
     - 2.0e20 years
     - none, each bit is used alone
     - 2.23 / 2.23 ns, from f205014
     - yes

   * - ``core_clk``
     - ``link_clk``
     - ``core_aligned``
     - two flip-flops
     - 3.4e9 years
     - none
     - 4.72 / 4.79 ns, from f205014
     - yes

   * - ``link_clk``
     - ``mgmt_clk``
     - five shell event counts
     - four-bit Gray counts, two flip-flops
     - 1.9e10 years
     - 8 ns
     - 1.88 / 1.88 ns, from f205014
     - yes

   * - ``link_clk``, ``dac_ref_clk``
     - ``sup_clk``
     - clock monitor divider bits
     - two flip-flops
     - above 1e100 years
     - none
     - 1.05 / 1.05, 1.06 / 1.06 ns, from f205014
     - yes

   * - core and management PLL lock
     - ``sup_clk``
     - ``core_pll_locked``, ``mgmt_pll_locked``
     - two flip-flops
     - above 1e100 years
     - none, each bit is used alone
     - not reported, because a PLL pin is no timing start point
     - yes

   * - ``sup_clk``
     - core and management PLL
     - ``core_pll_rst``, ``mgmt_pll_rst``
     - asynchronous reset of the PLL
     - no sampling flip-flop
     - none
     - not reported, because the PLL reset is not a clocked pin
     - yes

   * - ``mgmt_clk``
     - ``core_clk``
     - register request (toggle, write flag, address, data)
     - toggle handshake, fields held until the answer
     - 8.4e23 years
     - field delay less toggle delay below two ``core_clk`` periods (22.2 ns)
     - 3.37 / 3.37 ns, from f205014
     - yes

   * - ``core_clk``
     - ``mgmt_clk``
     - register answer (toggle, read data, status)
     - toggle handshake
     - 1.9e10 years
     - field delay less toggle delay below two ``mgmt_clk`` periods (16 ns)
     - 5.36 / 5.50 ns, from f205014
     - yes

   * - ``core_clk``, set at once by ``core_rst`` or ``cfg_rst``
     - ``mgmt_clk``
     - ``core_down`` of the register bridge
     - two flip-flops, fed by the flag's own flip-flop
     - above 1.9e10 years, as the register answer toggle, which changes more
       often
     - none, the level is used alone
     - 5.36 / 5.50 ns, from f205014
     - yes
   * - ``mgmt_clk``
     - ``core_clk``
     - capture command toggle, with the arm flag, start frame and offset
     - toggle handshake, fields held until the answer
     - 8.4e23 years
     - field delay less toggle delay below two ``core_clk`` periods (22.2 ns)
     - 3.37 / 3.37 ns, from f205014
     - yes

   * - ``core_clk``
     - ``mgmt_clk``
     - capture status word and its write-side reset
     - two flip-flops per bit, each fed by a register of the capture (the reset
       by its own flip-flop), a word is taken when two samples in a row agree
     - 2.9e9 years
     - bit skew below one ``mgmt_clk`` period (8 ns)
     - 5.36 / 5.50 ns, from f205014
     - yes

   * - ``core_clk``
     - ``mgmt_clk``
     - capture memory
     - dual-clock DP16KD, read only while the status shows the capture complete
     - not sampled while it changes
     - none, no fabric path
     - not reported
     - yes

   * - ``core_clk``, ``sup_clk``, PLL lock
     - ``mgmt_clk``
     - ``STATUS`` and ``MARKER`` bits
     - two flip-flops per bit
     - 8.1e9 years
     - none, the bits are independent
     - 5.36 / 5.50, 1.67 / 1.67 ns, from f205014
     - yes

   * - ``sup_clk``
     - ``mgmt_clk``
     - PHY reset and wait level to the MDIO controller
     - two flip-flops
     - above 8.1e9 years, as the ``STATUS`` bits, which change more often
     - none, a level held for at least 164 us
     - 1.67 / 1.67 ns, from f205014
     - yes

   * - ``mgmt_clk``
     - ``sup_clk``
     - soft reset pulses, transmit enable request
     - toggle pulse synchronizer, two flip-flops
     - above 1e100 years
     - pulses at least 3 ``sup_clk`` cycles (120 ns) apart
     - 1.88 / 1.88 ns, from f205014
     - yes

   * - ``core_clk``
     - ``sup_clk``
     - ``out_aligned``, ``out_gate_open``, ``dac_running``
     - two flip-flops
     - above 1e100 years
     - none
     - 5.36 / 5.36 ns, from f205014
     - yes

   * - ``rgmii_rx_clk``
     - ``mgmt_clk``
     - receive FIFO write pointer and LUT RAM entries
     - gray-coded async FIFO, two flip-flops
     - 2.3e9 years
     - 8 ns
     - 1.30 / 1.30 ns, from f205014
     - yes

   * - ``mgmt_clk``
     - ``rgmii_rx_clk``
     - receive FIFO read pointer, ``mgmt_rst``
     - gray-coded async FIFO, reset asserted at once and released by two
       flip-flops
     - 2.3e9 years
     - 8 ns
     - 2.59 / 2.59 ns, from f205014
     - yes

   * - ``rgmii_rxc``, at the IDDRX1F
     - ``rgmii_rx_clk``, falling edge
     - receive data and control from the five IDDRX1F
     - same source, taken half a period later
     - not sampled while it changes
     - half a period, see `RGMII`_
     - 3.06 / 3.06 ns, from f205014
     - yes

   * - ``mgmt_clk``
     - ``core_clk``
     - ``mgmt_rst`` to the core side of the register bridge
     - asserted at once, released by two flip-flops
     - 1.3e28 years
     - none
     - 3.37 / 3.37 ns, from f205014
     - yes

   * - ``sup_clk``
     - ``link_clk``, ``core_clk``, ``mgmt_clk``
     - domain resets
     - asserted at once, released by three flip-flops
     - above 1e30 years
     - none
     - 5.57 / 5.57, 6.85 / 6.85, 1.67 / 1.67 ns, from f205014
     - yes

   * - ``sup_clk``
     - link CLKDIVF
     - ``link_divider_rst``
     - asynchronous, the word boundary is trained after it
     - no sampling flip-flop
     - none
     - 7.35 / 7.35 ns, from f205014
     - yes

   * - ``link_clk``
     - link CLKDIVF
     - ``word_slip`` to ALIGNWD
     - same clock family
     - same clock family
     - one ``link_clk`` period
     - 4.22 / 4.22 ns, from f205014
     - yes

   * - ``core_clk``
     - ``dac_clk``
     - DAC ring buffer entries
     - PLL-related fixed phase
     - fixed phase, no synchronizer
     - below 33.3 ns, the least time from the last write of an entry to its
       read
     - 1.38 / 1.38 ns, from f205014
     - yes

   * - ``core_clk``
     - ``dac_clk``
     - ``divider_rst`` to the DAC reset synchronizer and CLKDIVF
     - released while ``dac_eclk`` is stopped
     - clock stopped at the release
     - none
     - 1.38 / 1.38, 2.02 / 2.02 ns, from f205014
     - yes

   * - ``core_clk``
     - ``dac_eclk``
     - ``eclk_stop`` to ECLKSYNCB
     - PLL-related fixed phase, released on a ``dac_eclk`` edge
     - fixed phase, no synchronizer
     - 0.2 to 3.97 ns after that edge, see `Start-up paths`_
     - see `Start-up paths`_
     - yes, see `Start-up paths`_

   * - ``phase30``
     - ``core_clk``
     - ``phase30``
     - PLL-related fixed phase, one flip-flop
     - fixed phase, no synchronizer
     - −2.31 ns to +8.13 ns, see `Start-up paths`_
     - see `Start-up paths`_
     - yes

Where several signals share a clock pair, the figure is the pair maximum and
bounds each of them. The largest figures are the reset releases from
``sup_clk`` into ``core_clk`` (4.76 ns), which have no bound, and ``core_clk``
to ``mgmt_clk`` (4.71 ns), which carries the capture status word, the register
answer and ``core_down``. The shortest bound of a pointer, handshake or status
word is 8 ns. The figure from ``sup_clk`` to an asynchronous pin is the route
to the ``dac_reset_n`` pad and not a crossing.

Gray code keeps a synchronized pointer exact only while the pointer moves by
one step between samples, and the link FIFO pointers move further at two
points. A commit publishes a whole block of three to eight words at once. For a
commit from 7 to 12 the commit pointer goes from 0000000100 to 0000001010 in
gray code, and a ``core_clk`` edge inside the bit skew can take 0000001000,
which decodes to 15. A restart of the read side (``core_rst``, ``link_bad`` or
``link_in_reset``) moves the read pointer by the whole level in the same way,
which ``link_clk`` can sample mixed. A mixed sample lasts one cycle. In normal
running it does no harm, because the read side fetches at most one word in that
cycle and that word lies below the new commit. Wherever a pointer is kept, it is
taken only from two successive synchronized samples that agree:

* a restart loads the commit pointer only in a cycle in which the last two
  samples are equal. If the request ends without such a cycle, the restart is
  held until one comes. A commit changes at most two successive samples and
  the commits to one FIFO are a 40-slot block apart, so the hold is at most two
  ``core_clk`` cycles;
* the full flag keeps the last read pointer that two successive samples agreed
  on. The read pointer only moves forward, so the kept value can make the flag
  rise early but never lets a full FIFO be written. A beam FIFO holds at most
  88 of its 512 words (Beamformer specification, section Latency), so the flag
  does not rise in operation.

Normal running keeps its latency. A committed word enters the staged register
on the fourth ``core_clk`` edge after the commit has reached the first
flip-flop, which is at most four core periods plus the bit skew and the hold
time (47.1 ns with a skew of 2.43 ns). After a restart the first word is staged
two cycles after the restart ends, so a held restart delays it by two cycles
(22.2 ns) at most. The full flag takes a read pointer one ``link_clk`` cycle
later than from a single sample. While the reader pops in every core cycle the
pointer changes three times in four ``link_clk`` cycles, so two successive
samples still agree at least once in four.

The FIFO testbench (``tb/unit/fifo/run.sh``) checks these rules on both FIFO
shapes. Its synchronizer model gives every bit a route delay of up to 2.43 ns
and resolves a bit that changes inside the flip-flop window at random, and the
link clock drifts against ``core_clk`` so that every phase is met. The
testbench sweeps core resets and flushes against the commits and checks that
no uncommitted, discarded or stale word is handed out, that a restart drops
every word committed four core cycles or more before its last request cycle and
keeps every word committed a cycle or more after it, that the full flag never
rises on a
FIFO that is not full, that a restart is held at most two cycles and that
every word is staged within the bounds above. It measures at most 46.7 ns from
commit to staged register.

Two kinds of crossing never appear in the nextpnr report. The block RAMs of the
beam FIFOs and of the capture are written and read by their own two clocks, so
there is no fabric path to report. A link FIFO reads a word from its block RAM
one ``core_clk`` cycle after the synchronized commit pointer covers it, and the
capture is read only once its status shows it complete. The ``phase30`` sample
and the PLL lock outputs start at a PLL pin, which nextpnr does not treat as a
timing start point.

Synchronizer MTBF
-----------------

Neither the ECP5 family data sheet nor the timing database gives resolution
figures for the fabric flip-flop, so the MTBF column rests on assumed ones. We
take a resolution time constant τ of 0.1 ns, half the slowest LUT4 delay of
speed grade 7 in the database (0.208 ns), because the regeneration loop of a
latch is two inverting stages and resolves faster than a four-input LUT
switches. The window T0 is taken as 1 ns, about four times the flip-flop's
setup-and-hold window in the database (0.27 ns). A sample has the time between
its own edge and the next flip-flop's edge to resolve, less the clock to output
(0.46 ns in the database) and an assumed 2 ns of route, because the routes
between synchronizer stages are not read from the runs. That leaves 8.65 ns in
``core_clk``, 5.87 ns in ``link_clk``, 5.54 ns in ``mgmt_clk`` and
``rgmii_rxc``, and 37.5 ns in ``sup_clk``.

Where the two clocks come from different sources, the data changes at a random
phase and

.. math::

   \mathrm{MTBF} = \frac{e^{t_r/\tau}}{T_0 \, f_\mathrm{clock} \, f_\mathrm{data}}

``link_clk`` and ``core_clk`` are locked to one reference, so data from one
reaches the other at the same few phases every time, and a change that falls
in the window can do so on every event. For these crossings we take that worst
case, with only the clock jitter, an assumed 10 ps, spreading the change, and
replace ``1/f_clock`` by 10 ps. The data rates are upper bounds. A commit
pointer changes once per block in each of seven FIFOs, by up to ten bits, and
the read pointers once per word (100 M words per second in all). The marker
toggle and its copy change once per block on four samplers. Gray counts and
handshakes change at most once per eight cycles of the slower clock, and the
RGMII receive pointers once per byte (125 MHz).

Every synchronizer is above 1,000 years with these figures, and the lowest is
the read pointers into ``link_clk`` (1.0e8 years). The one that was below is
the falling-edge chain of the marker as it was, whose first flip-flop had half
a core period to resolve before a rising-edge flip-flop took it (3.10 ns). At a
fixed phase in its window that gives 0.003 years, about a day, and 3.3 years
even at a random phase. The chain now has a second flip-flop on the falling
edge and resolves over a whole period like the others (8.65 ns, 9.8e20 years
at the worst phase). The added stage registers a toggle in the second half of
a core period one cycle later than before, and the marker synchronizer uses
that to make the two chains agree elsewhere (Beamformer specification, section
Start-up phase). The pin latency stays inside its window, and with the lane
skews of ``a_smoke`` a sweep of the link phase over an output sample period in
0.25 ns steps gives 4484.4 to 4517.5 ns with one step, at 7.29 ns.

What was not checked
--------------------

The figures marked design and database were derived from the RTL, the clock
plan and the timing database, and the routed figures come from the runs named
above. Nothing here was measured on a board. The following remain open:

* Every assumed figure in the tables, above all the DAC setup and hold, the
  sender jitter and the edge clock skew across banks 2 and 3, and the SPI
  figures of the DAC and the clock chip, whose parts are not named yet.
* The clock to output of the single-rate I/O registers of the MDIO and SPI
  pins, taken from the DDR cells. The margins of those pins are hundreds of
  times larger than any error this can cause.
* The delay of the primary clock network between a DCCA and the branch of a
  tile, which nextpnr does not model and which we assume to be 0.5 to 1.5 ns.
  The ``eclk_stop`` release, the ``phase30`` sample and the RGMII hand-over to
  ``rgmii_rx_clk`` depend on it. The RGMII receive window does not.
* The setup and hold of the ECLKSYNCB STOP input, the delay of the
  ECLKBRIDGECS and ECLKSYNCB cells, and the delay per DELAYG tap.
* The link eye after training on hardware. The receiver testbench sweeps the
  eye in simulation only, with ideal delays.
* The routed delay of the control pins (6efb76a), which has not been read
  from the later runs.
* The VCO range of the PLLs and the frequency tolerance and jitter of the
  three reference clocks, which are assumed.
* The resolution figures behind the MTBF column (τ, T0, the route between
  synchronizer stages and the clock jitter).
