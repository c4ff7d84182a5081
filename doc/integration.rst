Integration guide
=================

On the radio unit board the beamformer is one LFE5U-85F between the baseband
unit and the DACs. The baseband unit sends the beam streams, the weights, the
retunes and the commits over an eight-lane LVDS link. The FPGA sends one I lane
and one Q lane per antenna to the DACs, and a host reaches the registers, the
filter banks, the calibration capture and the MDIO and SPI buses through a
gigabit Ethernet PHY. Both images, A with six beams and B with four, use the
same pins and registers, and ``CORE_BUILD`` tells them apart. Every register
named here is specified in the Beamformer interface, section Registers. Figures marked assumed are those
that the Timing budget and the Beamformer specification take for parts that
are not named yet. They must be checked against the data sheets of the parts
that the board uses.

What the board provides
-----------------------

Banks and supplies
~~~~~~~~~~~~~~~~~~

Every LVDS pair sits in a 2.5 V bank on the left or right edge, and every
single-ended pin sits in the top banks. The pins and their I/O standards are
listed in the Beamformer interface, section Ports, and the reasons for them in
the Pin and bank plan.

.. list-table:: Bank supplies (Pin and bank plan, section Banks)
   :header-rows: 1

   * - Bank
     - Supply
     - Signals
   * - 6
     - 2.5 V
     - link clock and eight link lanes, LVDS inputs with 100 ohm termination
       on chip
   * - 3
     - 2.5 V
     - DAC lanes 0 to 11 (antennas 0 to 5), LVDS outputs
   * - 2
     - 2.5 V
     - DAC lanes 12 to 15 (antennas 6 and 7) and the frame clock, LVDS outputs
   * - 7
     - 2.5 V
     - none
   * - 1
     - 3.3 V, assumed
     - ``dac_ref_clk`` and RGMII
   * - 0
     - 3.3 V, assumed
     - ``sup_clk``, MDIO, ``phy_reset_n``, SPI, ``dac_reset_n`` and
       ``dac_tx_enable``
   * - 4 and 8
     - not used by the design
     - none

The DAC pairs are not terminated in the FPGA, so the DAC must terminate them.
The documents give no figures for the core, auxiliary and configuration
supplies, and they do not name a configuration mode.

Reference clocks
~~~~~~~~~~~~~~~~

The core, DAC and link clocks all follow the 30 MHz DAC reference. The core PLL
runs on ``dac_ref_clk`` and gives ``core_clk`` and the DAC edge clock, and the
link's forwarded clock must be locked in frequency to the same reference,
with its phase left free (Beamformer specification, section Clocks). The
documents do not say how the baseband unit gets that lock, so the board and
the baseband unit must agree on it, for example by sharing the reference of
the DAC clock chip. The management port runs from its own free-running
oscillator, so the host can reach the unit while the DAC reference is still
missing.

.. list-table:: Clock inputs
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - What the design assumes
   * - ``dac_ref_clk``
     - A24, URC_GPLL1T_IN, LVCMOS33
     - 30 MHz
     - The same source as the DAC sampling clock and the link clock. Its
       frequency tolerance and input jitter are not given in the documents.
       The DAC budget charges 100 ps of core PLL jitter against the DAC
       sampling clock (Timing budget, section DAC output), which is assumed.
   * - ``sup_clk``
     - A2, ULC_GPLL1T_IN, LVCMOS33
     - 25 MHz
     - Free-running from power-up, at most 100 ppm off (Beamformer
       specification, section Resets). It times every reset and feeds the
       management PLL. Nothing in the design watches it, and its jitter is not
       given.
   * - ``link_clk_p``
     - H3 and J3, PCLKT6_1, LVDS
     - 240 MHz DDR
     - Forwarded with the lanes and centred in the bit (Beamformer interface,
       section Ports). Its jitter figures are in `Assumed board figures`_.
   * - ``rgmii_rxc``
     - D13, PCLKT1_0, LVCMOS33
     - 125 MHz
     - Within 100 ppm (Beamformer specification, section Resets). The PHY may
       stop it while ``phy_reset_n`` is low.

The supervisor sees a stopped ``dac_ref_clk`` or a stopped link clock from
``sup_clk`` and reports it in ``STATUS[3]`` and ``STATUS[4]``. The documents do
not give the time it takes to notice, and a reference that runs at the wrong
frequency is seen only through the lock of the core PLL (``STATUS[1]``).

Link from the baseband unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link carries eight lanes at 480 Mb/s with a forwarded 240 MHz DDR clock
into bank 6. Its format is given in the Beamformer specification, section Link
format. The receiver trains every lane on live traffic, so the sender must send
whole blocks from the moment it starts: sync slots, a header with the block
index and frame bits, the frame message in message 0 of block 0, idle messages
and zero payload where it has nothing else, and a CRC in every block. Lanes may
arrive up to 28 bit times apart (Beamformer specification, section Lock).

A few rules of the format matter to the people who write the sender.

* Each beam follows the sender count rule and the frame message carries its
  frame phase (Beamformer specification, section Sender count rule and frame
  phase).
* A commit must name the frame after the one that carries it or the frame
  after that, and commits should be at least two frames apart (Beamformer
  specification, section The queue).
* A retune that changes L, M or the enable restarts the beam at the commit's
  frame with phase 0, and the sender must restart its count rule there
  (Beamformer specification, section Switch semantics).
* A ratio whose filter delay D is above 102 output samples makes the shadow
  settings invalid, and the commit is refused (Beamformer specification,
  section Latency).
* The messages of a block that fails its CRC are dropped with its payload, and
  nothing tells the sender (Beamformer specification, section Messages).

DAC and clock chip
~~~~~~~~~~~~~~~~~~

No bit clock is sent to the DAC. The DAC samples the lanes with its own clock
from the clock chip and finds its sampling point at bring-up against the
frame-clock lane, which is serialized like the data (assumed in the Timing
budget, section DAC output). Because the DAC centres its own sampling point,
the static phase between the FPGA's PLL and the DAC clock does not enter the
budget.

.. list-table:: What the DAC receives
   :header-rows: 1

   * - Item
     - Value
   * - Lane rate
     - 480 Mb/s per lane, four bits per ``dac_clk`` cycle on a 240 MHz edge
       clock
   * - Lanes
     - ``dac_data_p[2a]`` carries I and ``dac_data_p[2a+1]`` carries Q of
       antenna a
   * - Sample
     - 16-bit two's complement, most significant bit first, one sample per
       33.33 ns (30 MS/s)
   * - Frame clock
     - ``dac_fclk_p`` is 1 for the first 8 bits of every sample and 0 for the
       last 8
   * - Shut gate
     - zero samples, with the frame clock running
   * - DAC domain in reset
     - all 17 lanes held low, the frame clock included
   * - ``dac_reset_n``
     - low during the power-on reset, a DAC reset and while ``dac_ref_clk`` is
       missing
   * - ``dac_tx_enable``
     - raised once the unit is ready to send (see `Weights and commit`_), and
       held low by a pull-down while the FPGA configures

As an example, antenna 2 with ``I = 16'h8001`` sends ``1000 0000 0000 0001``
on ``dac_data_p[4]`` while ``dac_fclk_p`` sends ``1111 1111 0000 0000``
(Beamformer interface, section DAC lanes). ``dac_reset_n`` and
``dac_tx_enable`` each come from one ``sup_clk`` flip-flop and are asynchronous
to the DAC, which is assumed to synchronize them.

The DAC and the clock chip share ``spi_sclk``, ``spi_mosi`` and ``spi_miso``
and have their own chip selects (``dac_spi_cs_n`` and ``clk_spi_cs_n``). The
bus runs in SPI mode 0 at 6.25 MHz, and a transfer carries 1 to 32 bits, most
significant bit first (Beamformer specification, section SPI). ``spi_miso`` has
a pull-up in the FPGA, so a target that does not drive it reads as ones. A
management reset raises the chip select in the middle of a word, and the
targets are assumed to discard a word that is cut short. The documents name
neither part, so they give no register settings for them and no sampling
rate for the DAC clock.

Ethernet PHY
~~~~~~~~~~~~

The PHY must run in RGMII-ID mode, adding the clock delay in both directions.
The unit drives ``rgmii_txc`` edge-aligned with the data and samples the
receive data on ``rgmii_rxc`` with no delay of its own. The port works at
1000BASE-T only (Beamformer interface, section Management protocol).

The PHY must reach that mode and a 1000BASE-T link from its straps alone. The
host reaches MDIO only through this same port, and every management reset
(a ``CONTROL[3]`` write or a loss of the management PLL) resets the PHY as
well, which undoes any MDIO write.

.. list-table:: PHY connections
   :header-rows: 1

   * - Item
     - What the design does
   * - MDIO
     - Clause 22, MDC at 1.25 MHz. ``phy_mdio`` has a weak pull-up in the FPGA
       as a fallback for the board pull-up.
   * - PHY address
     - Any of 0 to 31, given in every ``MDIO_COMMAND``. The documents name no
       address, so the straps of the board set it.
   * - ``phy_reset_n``
     - Low for PHY_RESET_CYCLES ``sup_clk`` cycles (2^18, 10.49 ms) at
       power-on, after ``CONTROL[3]`` and after a loss of the management PLL.
       MDIO then waits PHY_WAIT_CYCLES (2^12, 164 us) more.
   * - Unit addresses
     - MAC ``02:4B:44:42:46:01``, IPv4 192.168.10.2, UDP port 5005, fixed in
       this release

Both reset lengths are parameters of ``dbf_top`` and are assumed from common
gigabit PHYs (Beamformer specification, section PHY reset), so they are set at
build time for the PHY that the board carries. Every unit of this release has
the same MAC and IP address, so a host needs a separate network segment for
each unit it talks to. The RGMII receive capture uses an input delay of 49 taps
that rests on an assumed tap delay and clock network delay, and it must be
checked on the board, for example by sweeping it in a test build until frames
are lost on each side (Timing budget, section RGMII).

Assumed board figures
~~~~~~~~~~~~~~~~~~~~~

The interface budgets rest on the following figures. All of them are assumed
and must be replaced by the figures of the parts and the layout.

.. list-table:: Assumed figures of the board and its parts
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Sender data jitter against its forwarded clock
     - 300 ps
     - Timing budget, section Link input
   * - Duty-cycle distortion of the forwarded link clock
     - 100 ps
     - same
   * - Inter-symbol interference and crosstalk on the link lanes
     - 100 ps
     - same
   * - Drift of clock-to-data skew on the link after training
     - ±150 ps
     - same
   * - Board skew between any DAC lane and the frame-clock lane
     - ±50 ps
     - Timing budget, section DAC output
   * - Inter-symbol interference on the DAC lanes
     - 100 ps
     - same
   * - DAC setup and hold
     - 150 ps each
     - same
   * - PHY receive data valid about each ``rgmii_rxc`` edge
     - 1.0 ns before and after
     - Timing budget, section RGMII
   * - Skew between data and clock that the PHY accepts on transmit
     - ±500 ps
     - same
   * - Board skew between the RGMII clock and data, each direction
     - ±50 ps
     - same
   * - MDIO and SPI board trace, each way
     - 0 to 1.0 ns
     - Timing budget, section MDIO and SPI pins
   * - SPI target: SCLK at most 10 MHz, high and low at least 40 ns, MOSI
       setup and hold at least 10 ns, MISO valid at most 25 ns after the SCLK
       falling edge
     - as listed
     - Timing budget, section SPI
   * - PHY reset pulse and wait before the first MDIO access
     - 10 ms and 100 us
     - Beamformer specification, section PHY reset

With these figures the link eye keeps 306 ps on its worse side, the DAC eye
±585 ps, the RGMII receive window 122 ps and 110 ps, and the RGMII transmit
skew 373 ps on each side.

Bring-up
--------

The host talks to the unit with the host utility ``dbf_host``. From the top of
the repository, with ``host`` on the Python path, it runs as a command
(``read``, ``write`` and ``capture``) or as a Python client. The host must
reach 192.168.10.2 on its own network segment through a gigabit port. The unit
answers to the source address and port of each request.

::

   export PYTHONPATH=host
   python3 -m dbf_host read ID
   python3 -m dbf_host write TDD_PERIOD 40 5 25 1

::

   from dbf_host.client import Client, UdpTransport
   unit = Client(UdpTransport())
   unit.read_register("STATUS")

The command takes a register name, an indexed name such as ``GAIN[3]`` or a
number, and several values after a ``write`` go out as one burst to
consecutive addresses. The client waits for each reply before it sends the next
request, as the port expects. It sends a request again when the reply is lost,
and when a word answers busy it repeats the burst from that word, a limited
number of times, before it raises ``AccessError``.

The steps below follow the order in which we bring a unit up. The table lists
the registers of each step, and the notes after it give the commands.

.. list-table:: Bring-up steps
   :header-rows: 1

   * - Step
     - Registers
     - Written or expected
   * - Power-up and configuration
     - ``ID``, ``SHELL_BUILD``, ``CONTROL``
     - ``ID`` reads ``0x44420100`` (release 1.0) and ``SHELL_BUILD``
       ``0x00000106``. Write
       ``CONTROL`` 0 to hold transmission off.
   * - PLL and reference status
     - ``STATUS``, ``SPI_CONTROL``, ``SPI_DATA``, ``SPI_STATUS``,
       ``CORE_BUILD``
     - ``STATUS[2]`` management PLL locked, ``[3]`` reference present,
       ``[1]`` core PLL locked. ``CORE_BUILD`` reads ``0x00120641`` (A) or
       ``0x00150442`` (B).
   * - PHY reset and MDIO set-up
     - ``STATUS[8]``, ``MDIO_COMMAND``, ``MDIO_STATUS``
     - ``MDIO_STATUS[16]`` clear ends a transaction, ``[17]`` set means that
       no PHY answered.
   * - Link lock
     - ``STATUS``, ``BAD_BLOCKS`` to ``FIFO_OVERFLOWS``, ``MARKER``
     - ``STATUS[4]`` clock present, ``[0]`` locked, ``[6]`` core aligned.
       Counters stay at 0 after clearing.
   * - Filter banks
     - ``COEF[b][s][n]``, ``BANK_COMPLETE[b]``
     - M times K words from n = 0, then the bank's flag bit.
   * - Weights and commit
     - ``BEAM_STATE[b]``, ``BEAM_RATIO[b]``, ``BEAM_WORD[b]``,
       ``BEAM_PENDING[b]``, ``WEIGHT_I``, ``WEIGHT_Q``, ``REFUSED_COMMITS``,
       ``GAIN[a]``, ``ANTENNA[a]``, ``CONTROL``
     - The committed set reads back. ``CONTROL`` ``0x100`` lets
       ``dac_tx_enable`` rise, and ``STATUS`` then reads ``0x000000FF``.
   * - Retune
     - those of the filter banks and the commit
     - The new bank in the inactive half, then the new set reads back.
   * - TDD schedule
     - ``TDD_PERIOD``, ``TDD_ON``, ``TDD_OFF``, ``TDD_ENABLE``,
       ``TDD_FRAME``, ``TDD_COMMIT``, ``TDD_STATE``
     - ``TDD_STATE[0]`` and ``[3]`` set after the anchor, ``[2]`` clear.
   * - Capture and readout
     - ``CAPTURE_START``, ``CAPTURE_CONTROL``, ``CAPTURE_STATUS``,
       ``CAPTURE_FIRST``, ``CAPTURE_DATA[a][n]``
     - ``CAPTURE_STATUS[2]`` complete, ``CAPTURE_FIRST`` equal to the frame
       and offset asked for.

Power-up and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~

After configuration the supervisor holds every domain in reset for 255
``sup_clk`` cycles (10.2 us) and then releases each one once its clock runs.
``phy_reset_n`` is low from configuration to 10.49 ms after that, so the first
reply comes only once the PHY is out of reset and has its link. ``CONTROL``
comes up as ``0x100``, which requests transmission. ``dac_tx_enable`` cannot
rise before a commit has enabled a beam, because all beams start disabled and a
gate opens only on a live sample, but we clear the request anyway until the DAC
is set up.

::

   python3 -m dbf_host read ID 2
   python3 -m dbf_host write CONTROL 0

PLL and reference status
~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS`` is a shell register and always answers. Core registers answer busy
until the DAC reference is present, the core PLL has locked and the core has
left its reset. With the reference missing, ``core_clk`` may not run at all,
and a core access is then answered busy by the management side at once
(Beamformer specification, section Resets), so a host can poll ``CORE_BUILD``
from the start. If the clock chip must be programmed before it gives
``dac_ref_clk``, it is done now, because the SPI controller runs on the
management clock. The DAC is set up once ``STATUS[3]`` is set, since
``dac_reset_n`` stays low while the reference is missing.

A transfer is started by ``SPI_CONTROL`` (target in bit 0, 0 for the DAC and 1
for the clock chip, length in bits 13 to 8) and a write of ``SPI_DATA``, and it
has ended when ``SPI_STATUS[0]`` is clear, ``(2n + 2) * 80 ns`` later for n
bits. As an example, register ``0x0123`` of a DAC with a 16-bit instruction
and 8 data bits is set to ``0x5A`` with a two-word burst (Beamformer
specification, section SPI).

::

   python3 -m dbf_host read STATUS
   python3 -m dbf_host write SPI_CONTROL 0x1800 0x01235A00
   python3 -m dbf_host read SPI_STATUS
   python3 -m dbf_host read CORE_BUILD

::

   unit.spi_transfer(0, 24, 0x01235A)

``spi_transfer`` waits for the end of the transfer and returns ``SPI_DATA``,
which holds the bits received, right-aligned.

PHY reset and MDIO set-up
~~~~~~~~~~~~~~~~~~~~~~~~~

The PHY passes no frames while it is held in reset, so the host gets its
first reply only after the pulse. An MDIO command written while ``STATUS[8]``
is still set is held and runs when the wait ends, so the host need not watch
for it. MDIO is then used to read the PHY's state, for example to see that it has
linked at 1000 Mb/s with both delays on. The register numbers are those of the
PHY that the board carries. A transaction takes 52.0 us. As an example,
``0x04210000`` in ``MDIO_COMMAND`` reads register 1 of the PHY at address 1,
and the result is in ``MDIO_STATUS[15:0]`` once bit 16 has cleared (Beamformer
specification, section MDIO).

::

   python3 -m dbf_host write MDIO_COMMAND 0x04210000
   python3 -m dbf_host read MDIO_STATUS

::

   unit.mdio_read(1, 1)

``mdio_read`` raises ``AccessError`` when ``MDIO_STATUS[17]`` shows that no PHY
answered, and ``unit.mdio_write(phy, register, value)`` writes one register.

Link lock
~~~~~~~~~

The receiver declares lock on the ninth good block in a row, and within 60 us
of the end of a link reset (59.7 us at most, Beamformer specification, section
Lock). The core frame timer then
aligns on the next block marker (``STATUS[6]``) and learns the full frame
number from the next frame message. We clear the link counters with one burst
and read them again after a while. On a sound link they stay at zero.

::

   python3 -m dbf_host read STATUS
   python3 -m dbf_host write BAD_BLOCKS 0 0 0 0 0
   python3 -m dbf_host read BAD_BLOCKS 5
   python3 -m dbf_host read MARKER

``MARKER`` shows which marker chain the link phase has chosen. A board whose
link phase sits at the step between the chains shows quarters 3 and 2 in turn,
and there two power-ups can come up one output sample apart in latency
(Beamformer specification, section Known limitations). A board that shows this
should move the phase of the link clock against ``dac_ref_clk``.

Filter banks
~~~~~~~~~~~~

Each beam has two coefficient banks, and the host loads them. A bank holds M
phases of K taps (K is 18 in A and 21 in B, ``CORE_BUILD[23:16]``), coefficient
``n = pK + k`` at ``COEF[b][s][n]``, address ``0x10000 + 0x2000b + 0x1000s +
n``, 18-bit signed. The bank designer of the model writes a bank in load order
and prints its delay D and its image figures. It exits with 1 when the bank
misses the limits of the variant.

::

   python3 model/tools/design_bank.py 13/128 --variant A --out bank.hex

::

   coefficients = [int(line, 16) for line in open("bank.hex")]
   unit.load_bank(0, 0, coefficients)

``load_bank`` clears the bank's complete flag, writes the coefficients and sets
the flag last, keeping the flag of the other bank. The active bank of an
enabled beam answers busy to every write, so a new bank always goes into the
other one.

Weights and commit
~~~~~~~~~~~~~~~~~~

The weights, the ratios, the bank selects, the NCO words and the commits come
from the baseband unit in link messages (Beamformer specification, section
Messages). The host cannot write them. It can read the active set back. After
power-on every beam is disabled, and the first commit that the baseband unit
sends is accepted only when all of these hold:

* the core knows the frame number, which takes one frame message after
  alignment,
* every enabled beam selects a bank whose complete flag is set,
* every enabled beam has ``1 <= L < M`` and D of at most 102,
* the commit names the next frame or the one after and is not late.

The host must therefore finish its bank loads before the baseband unit sends
its first set. The check does not look at the weights. They are zero at
power-on, but a management reset keeps them, so after ``CONTROL[3]`` the
baseband unit must send all eight weights of every beam that it enables before
its commit (Beamformer specification, section Management reset and the
banks). After the committed frame we read the set back, set the antenna gains
and enables, and let transmission start. ``GAIN[a]`` is 18-bit
signed with 1.0 at ``0x4000``, and gains and enables act from the next output
sample without a commit. ``BEAM_RATIO`` holds L in bits 14 to 8 and M in bits
7 to 0, so a beam at 13/128 reads ``0x00000D80``. The weights of antenna a and
beam b sit at ``0x01100 + 16a + 2b`` (I) and the address after it (Q), so 12
words from ``0x01100`` hold the six beams of antenna 0 in A. In B the addresses
of beams 4 and 5 answer bad address, so the read covers 8 words. Gains reset to
1.0 and antennas to enabled, and the example halves the gain of antenna 3.

::

   python3 -m dbf_host read REFUSED_COMMITS
   python3 -m dbf_host read BEAM_RATIO[0]
   python3 -m dbf_host read BEAM_STATE[0]
   python3 -m dbf_host read 0x01100 12
   python3 -m dbf_host write GAIN[3] 0x2000
   python3 -m dbf_host write CONTROL 0x100
   python3 -m dbf_host read STATUS

``dac_tx_enable`` rises once ``CONTROL[8]`` is set, the DAC interface runs,
neither the core nor the DAC domain is in reset, and the core reports its frame
timer aligned with a gate open (Beamformer specification, section Resets).

Retune
~~~~~~

A retune is a retune message with the beam's enable, L, M, bank select and NCO
word, followed by a commit. The NCO word f gives an offset of ``f / 2^32 * 30
MHz``, taken as signed. A retune that changes only the NCO word or the bank
keeps the filter history and the carrier phase. One that changes L, M or the
enable restarts the beam at the commit's frame. As an example, to move beam 0
from 13/128 in bank 0 to 16/125 (3.84 MS/s), the host loads the 16/125 bank
into bank 1 of beam 0 and sets its flag. The baseband unit then sends a retune
of beam 0 with L = 16, M = 125 and bank 1, and a commit. After the switch
``BEAM_RATIO[0]`` reads ``0x0000107D`` and ``BEAM_STATE[0]`` reads 3. Bank 0
answers busy until the interpolator of beam 0 starts the committed frame on
bank 1, at slot ``114 - D`` of that frame (slot 44, since D is 70 at 16/125),
and can then take the next bank.

TDD schedule
~~~~~~~~~~~~

The schedule is written into shadow registers and committed for a link frame,
which the host names from ``TDD_FRAME``. Naming a frame 100 frames (267 us)
ahead leaves room for the management round trip (Beamformer specification,
section Commit and anchor). As an example, a 5 ms period with a 3.5 ms
downlink part is ``PERIOD`` 150000, ``ON`` 0 and ``OFF`` 105000. If
``TDD_FRAME`` reads ``0x000000F0``, the commit names ``0x0154``.

::

   python3 -m dbf_host write TDD_PERIOD 150000 0 105000 1
   python3 -m dbf_host read TDD_FRAME
   python3 -m dbf_host write TDD_COMMIT 0x0154
   python3 -m dbf_host read TDD_STATE

A refused commit answers status 3 on the ``TDD_COMMIT`` write, and the shadow
registers answer busy while a commit is pending.

Capture and readout
~~~~~~~~~~~~~~~~~~~

A capture holds 3,072 samples of all eight antennas as they go to the DAC,
starting at sample s of link frame F. The host reads the current frame number
from ``CAPTURE_STATUS[31:16]`` (valid while bit 5 is set) and arms a capture a
few frames ahead. The ``capture`` command writes ``CAPTURE_START`` and
``CAPTURE_CONTROL``, polls until the capture is complete, and reads
``CAPTURE_FIRST`` and the 24,576 data words. It writes one CSV line per sample
with I and Q of each antenna.

::

   python3 -m dbf_host read CAPTURE_STATUS
   python3 -m dbf_host capture 1200 0 capture.csv

::

   samples, first = unit.capture(1200, 0)

Captured sample n leaves the DAC pins at ``T_F + Lambda_pp + (s + n) *
33.333 ns``, where ``T_F`` is the boundary of frame F at the link pins and
``Lambda_pp`` the pin-to-pin latency, which lies between 4400 and 4700 ns
(Beamformer specification, section Sample timing).

Faults
------

The table gives what the host sees on each fault and what it should do. Most
faults need no host action, because the unit keeps its configuration and
resumes by itself.

.. list-table:: Faults as seen from the host
   :header-rows: 1

   * - Fault
     - What the host sees
     - What the host does
   * - Link loss
     - The gates shut at once and the outputs are zero within 30 output
       samples (1 us), so ``STATUS[7]`` clears. ``STATUS[0]`` clears once two
       blocks in a row are bad, and ``[4]`` clears too if the clock stopped.
       ``BAD_BLOCKS`` and ``LOCK_LOSSES`` count. ``dac_tx_enable`` stays high
       and the DAC receives zeros.
     - Nothing, unless the link stays down. Full output returns within two
       frames (5.33 us) of relock with the same latency. The receiver retrains
       by itself after 64 blocks without a good one, and ``CONTROL``
       ``0x101`` forces a retrain while keeping transmission requested.
   * - Link back with another frame timing
     - ``PHASE_MISMATCHES`` counts, the outputs stay zero from the mute until
       the beams restart after the realignment, and an enabled TDD schedule is
       lost (``TDD_STATE[2]``), so every sample is blanked.
     - Commit the TDD schedule again.
   * - CRC error
     - ``CRC_ERRORS`` and ``BAD_BLOCKS`` count. The outputs mute and the filters
       refill, and lock holds if the next block is good. The messages of that
       block are lost.
     - Read back the beam settings and weights after each commit that the
       baseband unit meant to send, and have it send the set again if they
       did not change. Errors that keep coming point at the link eye.
   * - Reference loss
     - ``STATUS[3]`` and ``[1]`` clear. Core registers answer busy until the
       PLL locks again. ``dac_tx_enable`` and ``dac_reset_n`` are low, and an
       armed capture is aborted. An enabled TDD schedule is lost.
     - Wait for ``STATUS[3]`` and ``[1]``. Weights, beam settings, gains and
       banks are kept. Set up the DAC again if its reset clears its registers
       (the documents do not say), commit the TDD schedule again and arm the
       capture again.
   * - Refused bank commit
     - ``REFUSED_COMMITS`` counts and the active set stays as it was. The
       shadow set is kept.
     - Find the cause in ``BANK_COMPLETE[b]``, ``BEAM_PENDING[b]`` (bit 2 is
       invalid settings) and the frame the commit named, then have the
       baseband unit send a new commit.
   * - Refused TDD commit
     - Status 3 on the ``TDD_COMMIT`` write.
     - Check ``TDD_STATE[5]`` (frame timing known) and ``[1]`` (a commit
       pending), and name a frame well ahead of ``TDD_FRAME``.
   * - Busy answer
     - Status 1 with the index of the first word not done. ``BUSY_ANSWERS``
       counts busy coefficient writes.
     - Repeat the burst from that word, as ``dbf_host`` does. A write to the
       active bank of an enabled beam stays busy, so load the other bank.
   * - Core reset (``CONTROL[1]``)
     - Core registers answer busy for the 2.56 us of the soft reset, the DAC
       lanes and ``dac_tx_enable`` are low, and an armed capture is aborted.
       An armed bank commit is dropped or completed whole.
     - Write ``0x102`` rather than 2 to keep transmission requested. Wait for
       ``STATUS[6]`` and ``[7]``, read the beam settings to see which set is
       active, and arm the capture again.
   * - Management PLL loss
     - No reply for the loss, the PHY reset pulse (10.49 ms) and the PHY's
       link-up. The shell registers and counters return to reset values, and
       the IPv4 identification of the replies restarts from 0. ``CONTROL``
       reads ``0x100`` again, which requests transmission. The core is not
       reset and its beams run on, so if the host had cleared bit 8,
       ``dac_tx_enable`` rises again during the management reset (with the
       core aligned and a gate open). The DAC then transmits at least until
       the port answers again and the host clears the bit.
     - Write ``CONTROL`` 0 as soon as the port answers if transmission must
       stay off. The core configuration and a complete capture are kept.
   * - Management reset (``CONTROL[3]``)
     - The reply comes, then as for a management PLL loss. ``CONTROL`` reads
       ``0x100`` whatever bit 8 of the write was. The core configuration
       returns to reset values, all beams are disabled and all complete flags
       are clear, so transmission can only start with the first commit that
       enables a beam. The weights and the filter coefficients are kept, and
       ``WEIGHT_I`` and ``WEIGHT_Q`` read old values.
     - Write ``CONTROL`` 0 if transmission must stay off. Set the flag of
       every bank that was complete before the reset, and load any bank whose
       load was cut off again before setting its flag. Set up the TDD
       schedule, and have the baseband unit send a full set and a commit. A
       weight that it leaves out goes on air with its old value. The baseband
       unit treats every beam as disabled after the reset: it sends no
       samples for it and starts its count rule at the commit that enables
       it.
   * - PHY reset
     - ``phy_reset_n`` is low at power-on and on every management reset, and
       no frames pass while it is low.
     - Wait for the port to answer again. Any MDIO setting must be written
       again.

A ``CONTROL[3]`` write is answered before its reset starts. The link, core and
DAC resets of ``CONTROL[0]`` to ``[2]`` start within a few ``sup_clk`` cycles
without waiting for the reply, so later core words of the same burst can answer
busy. A core word that is waiting for its acknowledge when the core enters
reset is answered busy although it may already have taken effect, so it must be
repeated. Note that a lost reply does not mean that the write was lost. A
``TDD_COMMIT`` sent again after a lost reply answers refused when the first one
was taken, so the host reads ``TDD_STATE[1]`` before it tries again.

What the documents leave open
-----------------------------

The documents do not give:

* the frequency tolerance and jitter of ``dac_ref_clk``, the jitter of
  ``sup_clk``, and how the link clock gets its frequency lock to the reference,
* the time the supervisor takes to notice a stopped reference or link clock,
* the register settings of the DAC and the clock chip and the DAC clock rate,
* whether the DAC keeps its registers through ``dac_reset_n``,
* the PHY, its MDIO address and the time its link takes to come up,
* the core, auxiliary and configuration supplies.

The command words in the examples were compared with the ones that ``dbf_host``
builds, by calling it with a stand-in that returns each request unchanged.
Nothing in this guide has been run against the RTL or on a board.
