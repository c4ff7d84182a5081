Beamformer interface
====================

One image of the beamformer is the top level ``dbf_top``. It takes the beam
streams on the eight link lanes, sends the antenna samples on the sixteen DAC
lanes, and is controlled by a host over UDP on its RGMII port. Both variants
have the same ports and the same register map, except that the beam-indexed
registers of image B stop at beam 3. The link format and the behaviour behind
these ports are given in the Beamformer specification.

Ports
-----

The pins, banks and I/O standards of these ports are given in the Pin and bank
plan. An LVDS port is declared single-ended under its ``_p`` name and the tools
drive or terminate the complement pin. A clock of "DDR" means that the port
carries one bit on each edge of that clock.

.. list-table:: Top-level ports
   :header-rows: 1
   :widths: 18 8 7 22 45

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``link_clk_p``
     - in
     - 1
     - itself, 240 MHz
     - Forwarded clock of the input link, frequency-locked to
       ``dac_ref_clk`` with unknown phase
   * - ``link_data_p``
     - in
     - 8
     - ``link_clk_p``, DDR
     - Link lanes 0 to 7 at 480 Mb/s each
   * - ``dac_data_p``
     - out
     - 16
     - ``dac_eclk`` (240 MHz), DDR
     - DAC lanes. Lane 2a carries I and lane 2a + 1 carries Q of antenna a.
   * - ``dac_fclk_p``
     - out
     - 1
     - ``dac_eclk`` (240 MHz), DDR
     - DAC frame clock, high for the first 8 bits of every sample
   * - ``dac_ref_clk``
     - in
     - 1
     - itself, 30 MHz
     - Reference from the DAC clock chip. The core PLL makes ``core_clk``
       and ``dac_clk`` from it.
   * - ``sup_clk``
     - in
     - 1
     - itself, 25 MHz
     - Free-running supervision clock. The management PLL makes
       ``mgmt_clk`` from it.
   * - ``rgmii_rxc``
     - in
     - 1
     - itself, 125 MHz
     - RGMII receive clock from the PHY
   * - ``rgmii_rx_ctl``
     - in
     - 1
     - ``rgmii_rxc``, DDR
     - RGMII receive control
   * - ``rgmii_rxd``
     - in
     - 4
     - ``rgmii_rxc``, DDR
     - RGMII receive data
   * - ``rgmii_txc``
     - out
     - 1
     - ``mgmt_clk``, forwarded
     - RGMII transmit clock, edge-aligned with the data
   * - ``rgmii_tx_ctl``
     - out
     - 1
     - ``mgmt_clk``, DDR
     - RGMII transmit control
   * - ``rgmii_txd``
     - out
     - 4
     - ``mgmt_clk``, DDR
     - RGMII transmit data
   * - ``phy_mdc``
     - out
     - 1
     - ``mgmt_clk``, I/O register
     - MDIO clock, 1.25 MHz during a transaction and low between them
   * - ``phy_reset_n``
     - out
     - 1
     - ``sup_clk``
     - PHY reset, low active
   * - ``spi_sclk``
     - out
     - 1
     - ``mgmt_clk``, I/O register
     - SPI clock, 6.25 MHz during a transfer and low between them
   * - ``spi_mosi``
     - out
     - 1
     - ``mgmt_clk``, I/O register
     - SPI data to the DAC and the clock chip
   * - ``dac_spi_cs_n``
     - out
     - 1
     - ``mgmt_clk``, I/O register
     - SPI chip select of the DAC, low active
   * - ``clk_spi_cs_n``
     - out
     - 1
     - ``mgmt_clk``, I/O register
     - SPI chip select of the clock chip, low active
   * - ``phy_mdio``
     - inout
     - 1
     - ``mgmt_clk``, I/O registers
     - MDIO data. It is driven low or high by the unit, or released to the
       pull-up.
   * - ``spi_miso``
     - in
     - 1
     - ``mgmt_clk``, I/O register
     - SPI data from the selected chip
   * - ``dac_reset_n``
     - out
     - 1
     - ``sup_clk``
     - DAC reset, low active
   * - ``dac_tx_enable``
     - out
     - 1
     - ``sup_clk``
     - DAC transmit enable, high active

``dac_eclk`` and ``mgmt_clk`` are internal. Their timing at the pins is given
in the Timing budget.

.. list-table:: Top-level parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``VARIANT``
     - 0
     - 0 builds image A (six beams) and 1 builds image B (four beams)
   * - ``PHY_RESET_CYCLES``
     - 262144
     - Length of the PHY reset pulse in ``sup_clk`` cycles (10.49 ms)
   * - ``PHY_WAIT_CYCLES``
     - 4096
     - Wait after the PHY reset pulse in ``sup_clk`` cycles (164 us)

The PHY reset lengths exist so that a testbench can shorten them. The images
are built with the defaults.

The link lanes carry the format of the Beamformer specification, section Link
format, at 480 Mb/s with the forwarded clock centred in the bit. The receiver
trains on live traffic and accepts lane-to-lane skew up to the tolerance given
in the Beamformer specification, section Lock.

The MDIO and SPI pins carry the transactions described in the Beamformer
specification, section PHY and converter control. Between transactions and
during a management reset ``spi_sclk`` and ``spi_mosi`` are low, both chip
selects are high, ``phy_mdc`` is low and ``phy_mdio`` is released to its
pull-up. ``phy_reset_n`` is low for the
PHY reset pulse that follows the power-on reset, a ``CONTROL[3]`` write and a
loss of the management PLL (Beamformer specification, section PHY reset).
``dac_reset_n`` is low during the power-on reset, a DAC
reset and while the DAC reference is missing.
The conditions for ``dac_tx_enable`` are given in the Beamformer
specification, section Resets. No control output may be unknown after reset.

DAC lanes
---------

Each antenna uses two lanes, ``dac_data_p[2a]`` for I and ``dac_data_p[2a+1]``
for Q. A lane sends one 16-bit sample per output period (33.33 ns), most
significant bit first, at 480 Mb/s. Each ``dac_clk`` cycle sends four bits, and
ODDRX2F input ``D0`` goes out first. The frame-clock lane ``dac_fclk_p`` is 1
for the first 8 bits of every sample and 0 for the last 8, so it marks the
sample boundaries with the same skew as the data. All 17 lanes are driven from
one edge clock.

A sample that the core hands over in output period n leaves the pins with its
first bit 4 periods plus 5.6 ns (138.9 ns) after the start of period n,
whichever ``sample_phase`` the core uses within the period. The period starts
with the ``core_clk`` cycle of ``sample_phase`` 0. The figure is the same on
every start of the DAC domain. It comes from ``tb/unit/dac/run.sh``, which
hands each sample over in the ``sample_phase`` 1 cycle and reports 127.781 ns
from the start of that cycle on four starts, in Icarus and in Verilator. The
simulation models of the PLL and ODDRX2F contain no I/O buffer delay.

While a gate is shut the lanes carry zero samples and the frame clock keeps
running. While the DAC domain is in reset the lanes, the frame clock included,
are held low. As an example, antenna 2 with ``I = 16'h8001`` sends
``1000 0000 0000 0001`` on ``dac_data_p[4]`` while ``dac_fclk_p`` sends
``1111 1111 0000 0000``.

Management protocol
-------------------

The management port carries Ethernet II frames over RGMII, at 1000BASE-T only
(125 MHz DDR). The unit drives ``rgmii_txc`` edge-aligned with the transmit
data and samples the receive data on ``rgmii_rxc`` with no delay of its own.
The PHY must therefore add the clock delay in both directions (RGMII-ID mode).

.. list-table:: Unit addresses
   :header-rows: 1

   * - Item
     - Value
   * - MAC address
     - ``02:4B:44:42:46:01``
   * - IPv4 address
     - 192.168.10.2
   * - UDP port
     - 5005, for requests and replies

The addresses are fixed in this release. An ARP request for 192.168.10.2 is
answered when it is sent to broadcast or to the unit MAC address. One ARP
reply can wait at a time and it goes out ahead of any register reply, so an ARP
request that arrives while a reply is still waiting is dropped.

Requests
~~~~~~~~

The UDP payload is big-endian.

.. list-table:: Request payload
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - Operation, 1 for read and 2 for write
   * - 1
     - Sequence number, returned unchanged
   * - 2, 3
     - Word count n, 1 to 256
   * - 4 to 7
     - Start word address, incremented after each word
   * - 8 to 8 + 4n - 1
     - Write data, for writes only

.. list-table:: Reply payload
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - Operation with bit 7 set (``0x81`` or ``0x82``)
   * - 1
     - Sequence number
   * - 2, 3
     - Word count n
   * - 4 to 7
     - Start word address
   * - 8 to 11
     - Status word. Bits ``[1:0]`` hold the status and bits ``[31:16]`` the
       index of the first word that failed (0 when the status is 0).
   * - 12 to 12 + 4n - 1
     - Read data, for reads only. Words from the failing one on read as 0.

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - All words were done.
   * - 1
     - Busy
     - The target could not take the word. The core is in reset, the
       coefficient bank is active or pending a switch, a TDD commit is
       pending, the calibration capture cannot take the command or has its
       data still to come, or the MDIO or SPI controller is running a
       transaction.
   * - 2
     - Bad address
     - No register at that address, an unbuilt unit, or a write to a
       read-only shell register. Addresses above ``0xFFFFF`` answer this too.
   * - 3
     - Refused
     - A write to a read-only core register, a read of a coefficient, a
       TDD commit that is not accepted, a read of capture data when no
       capture is complete, a capture offset above 79, or an SPI transfer
       length outside 1 to 32.

A reply goes to the source MAC address, IP address and UDP port of its request,
from port 5005. Its IPv4 header has a TTL of 64 and the DF flag set, and the
identification field counts register replies from 0 after a management reset.
The UDP checksum is sent as zero and ignored on receive. A write reply carries
the 12-byte header only and a read reply adds the n words. Frames are padded to
60 bytes before the FCS.

As an example, a read of ``ID`` with sequence number 7 sends the payload
``01 07 00 01 00 00 00 00`` and gets back
``81 07 00 01 00 00 00 00 00 00 00 00 44 42 01 00``. A write of 0 to
``GAIN[3]`` with sequence number 8 that meets a core in reset gets back
``82 08 00 01 00 00 10 0B 00 00 00 01``, status 1 at word 0.

The words of a burst are done in order. The first word that does not answer OK
ends the burst. Words before it have been done, and the words after it have not.
The failing word itself has not been done, with one exception. A core word
that is waiting for its acknowledge when the core enters reset is answered busy
although it may already have taken effect, so the host must repeat it. A write
reply is sent once the last word has been accepted.

The receiver keeps requests in two slots and the unit serves them in order of
arrival. A slot is freed only after its reply has left the port. A request
whose frame begins while both slots are full is dropped, so a host should wait
for each reply before it sends the next request.

The following frames are dropped without a reply:

* a bad FCS, or a receive error signalled by the PHY,
* a frame of 1600 bytes or more, counted from the destination address to the
  FCS,
* a destination MAC address other than the unit address (broadcast is taken
  for ARP only),
* IPv4 with header options (IHL other than 5), a fragment (MF set or a nonzero
  offset), a bad header checksum, another destination address or a protocol
  other than UDP,
* a destination port other than 5005, a UDP length below 16, an IPv4 total
  length that does not cover the UDP length, or a frame shorter than its IPv4
  total length,
* an operation other than 1 or 2, a count of 0 or above 256, or a write whose
  UDP payload holds fewer than 4n data bytes,
* a request that finds both slots full.

Registers
---------

Registers are 32 bits wide on 20-bit word addresses. Addresses below
``0x01000`` and from ``0x20000`` to ``0x2FFFF`` are served by the shell in
``mgmt_clk``. All other addresses from ``0x01000`` up go to the core through a
request and acknowledge crossing into ``core_clk``.
Counters are 32 bits wide, count events since they were last written and wrap
at the top. Any write clears them, and an event in the same cycle as the
clearing write may be lost. Fields not listed read as 0 and are ignored on
write.

The shell and the core answer a wrong access differently. A write to a
read-only shell register (``ID``, ``SHELL_BUILD``, ``STATUS`` or ``MARKER``)
answers bad address, while a write to a read-only core register answers
refused. The core also refuses a read of ``COEF``.

.. list-table:: Shell registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x00000``
     - ``ID``
     - RO
     - ``0x44420100``
     - ``[31:16]`` ASCII ``DB``, ``[15:8]`` major and ``[7:0]`` minor
       release number (release 1.0)
   * - ``0x00001``
     - ``SHELL_BUILD``
     - RO
     - ``0x00000106``
     - ``[7:0]`` beams of the shell (6), ``[15:8]`` format version (1)
   * - ``0x00002``
     - ``CONTROL``
     - RW
     - ``0x00000100``
     - ``[0]`` link reset, ``[1]`` core reset, ``[2]`` DAC reset, ``[3]``
       management reset, each started by writing 1 and read as 0. ``[8]``
       transmit enable request, which every write sets or clears, so a core
       reset with transmit kept enabled is written as ``0x102``. Every
       management reset, from ``CONTROL[3]`` or from a loss of the management
       PLL, returns the register to ``0x100`` and so requests transmission
       again, whatever bit 8 of the last write was.
   * - ``0x00003``
     - ``STATUS``
     - RO
     - live
     - ``[0]`` link locked, ``[1]`` core PLL locked, ``[2]`` management PLL
       locked, ``[3]`` DAC reference present, ``[4]`` link clock present,
       ``[5]`` ``dac_tx_enable`` pin, ``[6]`` core aligned, ``[7]`` gate open,
       ``[8]`` PHY reset in progress (``phy_reset_n`` low or the wait after
       it)
   * - ``0x00008``
     - ``MARKER``
     - RO
     - live
     - ``[0]`` marker chain in use (1 falling edge), ``[2:1]`` quarter of the
       core period in which the last marker's toggle lay, coded so that
       neighbouring quarters differ in one bit (Beamformer specification,
       section Start-up phase), ``[3]`` a marker since the chain was last
       chosen (at lock or in a core reset) has measured the other chain
   * - ``0x00010``
     - ``BAD_BLOCKS``
     - RO, clear on write
     - 0
     - bad blocks
   * - ``0x00011``
     - ``CRC_ERRORS``
     - RO, clear on write
     - 0
     - blocks with a CRC error
   * - ``0x00012``
     - ``LOCK_LOSSES``
     - RO, clear on write
     - 0
     - losses of lock
   * - ``0x00013``
     - ``UNKNOWN_MESSAGES``
     - RO, clear on write
     - 0
     - messages of a reserved type
   * - ``0x00014``
     - ``FIFO_OVERFLOWS``
     - RO, clear on write
     - 0
     - beam or message FIFO overflows
   * - ``0x00020``
     - ``CAPTURE_CONTROL``
     - WO, reads as 0
     - none
     - ``[0]`` arm a capture for ``CAPTURE_START``, ``[1]`` cancel an armed
       capture. A write with both bits set arms, and a write with neither
       changes nothing.
   * - ``0x00021``
     - ``CAPTURE_START``
     - RW
     - 0 at power-on only
     - ``[15:0]`` link frame number F, ``[22:16]`` sample offset s in the
       frame, 0 to 79
   * - ``0x00022``
     - ``CAPTURE_STATUS``
     - RO
     - live
     - ``[0]`` armed, ``[1]`` running, ``[2]`` complete, ``[3]`` aborted,
       ``[4]`` write side in reset, ``[5]`` set from the second frame start
       after ``out_aligned`` rises, after which every frame start is
       eligible, ``[31:16]`` frame number of the last ``out_frame_start``
   * - ``0x00023``
     - ``CAPTURE_FIRST``
     - RO
     - 0 at power-on only
     - ``[15:0]`` frame number and ``[22:16]`` offset of the first sample of
       the last capture that triggered
   * - ``0x20000 + 0x1000 * a + n``
     - ``CAPTURE_DATA[a][n]``
     - RO
     - none
     - ``[31:16]`` I and ``[15:0]`` Q of sample n (0 to 3071) of antenna a
       (0 to 7), as sent to the DAC

``CONTROL`` reads back bit 8 only. The shell counters do not count events that
occur while the link domain is in reset. The addresses ``0x00024`` to
``0x0002F`` and ``0x00040`` to ``0x00FFF`` answer bad address, and so do
addresses of the MDIO and SPI ranges that name no register, antenna numbers 8 to
15 (``0x28000`` to ``0x2FFFF``) and sample numbers from 3072 up
(``0x20C00`` to ``0x20FFF`` for antenna 0). A write to ``CAPTURE_STATUS``,
``CAPTURE_FIRST`` or ``CAPTURE_DATA`` answers bad address like the other
read-only shell registers.

The capture states are exclusive. Armed is set from an accepted arm until the
trigger, and running from the trigger to the last sample, including the s
samples skipped before the first one. Complete is set when the last sample
has been written, and aborted when the write side entered reset while the
capture was armed or running. An accepted arm clears complete and aborted, and
a cancel leaves all four bits clear. The current frame number in
``[31:16]`` is valid while bit 5 is set. ``CAPTURE_STATUS`` follows a change
on the write side within eight ``mgmt_clk`` cycles. When a ``CAPTURE_CONTROL``
write has been answered, every later read of ``CAPTURE_STATUS`` and
``CAPTURE_DATA`` shows the effect of that write.

The MDIO controller serves ``0x00030`` to ``0x00037`` and the SPI controller
``0x00038`` to ``0x0003F``. Addresses in those ranges that the table does not
list answer bad address, and so does a write to ``MDIO_STATUS`` or
``SPI_STATUS``. A register write that starts a transaction is answered as soon
as the transaction has started, and the host reads the busy flag to see it
end. The frame and transfer formats are given in the Beamformer
specification, section PHY and converter control.

.. list-table:: MDIO and SPI registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x00030``
     - ``MDIO_COMMAND``
     - RW
     - 0
     - A write starts a Clause 22 transaction. ``[15:0]`` write data,
       ``[20:16]`` register, ``[25:21]`` PHY address, ``[26]`` 1 for a read
       and 0 for a write. A read returns the last command accepted.
   * - ``0x00031``
     - ``MDIO_STATUS``
     - RO
     - 0
     - ``[15:0]`` data of the last completed read, ``[16]`` busy, ``[17]``
       no PHY answered the last completed read (the second turnaround bit was
       1)
   * - ``0x00038``
     - ``SPI_CONTROL``
     - RW
     - ``0x00001800``
     - ``[0]`` target, 0 for the DAC (``dac_spi_cs_n``) and 1 for the clock
       chip (``clk_spi_cs_n``). ``[13:8]`` transfer length n in bits, 1 to
       32.
   * - ``0x00039``
     - ``SPI_DATA``
     - RW
     - 0
     - A write starts a transfer of n bits, sent from ``[31]`` down to
       ``[32 - n]``. A read returns the n bits received in the last
       completed transfer in ``[n-1:0]``, first bit highest, with the bits
       above them 0.
   * - ``0x0003A``
     - ``SPI_STATUS``
     - RO
     - 0
     - ``[0]`` busy

Busy is set from the answer of the write that starts a transaction until the
transaction has ended, 52.0 us for MDIO (more for a command held through a PHY
reset) and ``(2n + 2) * 80 ns`` for an SPI
transfer of n bits. The following table gives the outcome of every access
that meets a running transaction or a reset.

.. list-table:: Meeting requests at the MDIO and SPI controllers
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to ``MDIO_COMMAND`` while an MDIO transaction runs
     - Busy. The command is not taken, and the running transaction and the
       registers are unchanged. A burst stops at that word.
   * - Read of ``MDIO_STATUS`` while an MDIO transaction runs
     - OK, with ``[16]`` set, and ``[17]`` and ``[15:0]`` from the last
       completed read. The new read data and ``[17]`` appear in the same
       cycle as ``[16]`` clears, so a read that sees ``[16]`` clear always
       sees the new data.
   * - Read of ``MDIO_COMMAND`` while an MDIO transaction runs
     - OK, returns the running command.
   * - Write to ``SPI_DATA`` while an SPI transfer runs
     - Busy. Nothing is sent or changed.
   * - Write to ``SPI_CONTROL`` while an SPI transfer runs
     - Busy. Target and length keep their values, so they never change
       within a transfer.
   * - Read of ``SPI_DATA`` while an SPI transfer runs
     - Busy, because the received bits are not complete. The read data is
       0. A read after busy has cleared returns the bits of the transfer
       that has just ended.
   * - Read of ``SPI_CONTROL`` or ``SPI_STATUS`` while an SPI transfer runs
     - OK.
   * - Write to ``SPI_CONTROL`` with a length of 0 or above 32
     - Refused. ``SPI_CONTROL`` is unchanged.
   * - MDIO and SPI transactions at the same time
     - Both run. The controllers share no pin or register.
   * - Write to ``MDIO_COMMAND`` while ``STATUS[8]`` is set (PHY in reset or
       in the wait after it)
     - OK. The command is held with ``MDIO_STATUS[16]`` set and runs when the
       wait ends. Until its frame has ended, a second write answers busy and
       a read of ``MDIO_COMMAND`` returns the held command.
   * - Management reset during an MDIO transaction
     - The request in flight gets no reply. ``phy_mdc`` goes low and
       ``phy_mdio`` is released at once, and ``MDIO_COMMAND`` and
       ``MDIO_STATUS`` return to 0. The PHY is reset too, and the first
       write to ``MDIO_COMMAND`` after the reset is held until the PHY reset
       and its wait have ended. It then starts a new transaction with a full
       preamble.
   * - Management reset during an SPI transfer
     - The request in flight gets no reply. The chip select rises and
       ``spi_sclk`` and ``spi_mosi`` go low at once, within the word.
       ``SPI_CONTROL`` returns to ``0x00001800`` and ``SPI_DATA`` to 0. The
       first write to ``SPI_DATA`` after the reset is accepted.


.. list-table:: Core registers (b is the beam, a the antenna, s the bank)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x01001``
     - ``CORE_BUILD``
     - RO
     - A ``0x00120641``, B ``0x00150442``
     - ``[7:0]`` variant (``0x41`` or ``0x42``), ``[15:8]`` beams, ``[23:16]``
       taps per phase
   * - ``0x01008 + a``
     - ``GAIN[a]``
     - RW
     - ``0x00004000``
     - ``[17:0]`` gain, 18-bit signed, 1.0 = ``0x4000``, read back
       sign-extended
   * - ``0x01010 + a``
     - ``ANTENNA[a]``
     - RW
     - ``0x00000001``
     - ``[0]`` enable
   * - ``0x01020``
     - ``TDD_PERIOD``
     - RW
     - ``0x00000001``
     - ``[19:0]`` shadow period in output samples
   * - ``0x01021``
     - ``TDD_ON``
     - RW
     - 0
     - ``[19:0]`` shadow position of the first sent sample
   * - ``0x01022``
     - ``TDD_OFF``
     - RW
     - 0
     - ``[19:0]`` shadow position of the first blanked sample after the window
   * - ``0x01023``
     - ``TDD_ENABLE``
     - RW
     - 0
     - ``[0]`` shadow enable of blanking
   * - ``0x01024``
     - ``TDD_COMMIT``
     - RW
     - 0
     - ``[15:0]`` frame Fc. A write commits the shadow schedule for Fc, and a
       read returns Fc of the last accepted commit.
   * - ``0x01025``
     - ``TDD_STATE``
     - RO
     - ``0x00000040``
     - ``[0]`` active enable, ``[1]`` commit pending, ``[2]`` schedule lost
       (active enable without an anchor), ``[3]`` anchored, ``[4]`` a pending
       commit was dropped, ``[5]`` frame timing known, ``[6]`` the current
       sample is not blanked
   * - ``0x01026``
     - ``TDD_FRAME``
     - RO
     - live
     - ``[15:0]`` frame E and ``[22:16]`` signal time ``t`` of the sample
       handed over in the current sample period, valid while ``TDD_STATE[5]``
       is set
   * - ``0x01027``
     - ``TDD_POSITION``
     - RO
     - live
     - ``[19:0]`` position of that sample, valid while ``TDD_STATE[3]`` is set
   * - ``0x01028``
     - ``TDD_ACTIVE_PERIOD``
     - RO
     - ``0x00000001``
     - ``[19:0]`` active period
   * - ``0x01029``
     - ``TDD_ACTIVE_ON``
     - RO
     - 0
     - ``[19:0]`` active ``ON``
   * - ``0x0102A``
     - ``TDD_ACTIVE_OFF``
     - RO
     - 0
     - ``[19:0]`` active ``OFF``
   * - ``0x01040``
     - ``REFUSED_COMMITS``
     - RO, clear on write
     - 0
     - refused commits
   * - ``0x01041``
     - ``QUEUE_OVERFLOWS``
     - RO, clear on write
     - 0
     - messages dropped at a full queue
   * - ``0x01042``
     - ``FIFO_UNDERFLOWS``
     - RO, clear on write
     - 0
     - carries that found the beam FIFO empty. Around a bad block the count
       is free.
   * - ``0x01043``
     - ``COUNT_MISMATCHES``
     - RO, clear on write
     - 0
     - samples whose block did not match the beam grid
   * - ``0x01044``
     - ``PHASE_MISMATCHES``
     - RO, clear on write
     - 0
     - frame-phase mismatches: block markers off the aligned core frame timer
       by more than one output sample, locked or during a relock. The first
       such marker counts, and later ones are not compared until the timer
       has realigned.
   * - ``0x01045``
     - ``BUSY_ANSWERS``
     - RO, clear on write
     - 0
     - coefficient writes answered busy by the core
   * - ``0x01080 + b``
     - ``BANK_COMPLETE[b]``
     - RW
     - 0
     - ``[0]`` bank 0 complete, ``[1]`` bank 1 complete
   * - ``0x010C0 + 4b``
     - ``BEAM_RATIO[b]``
     - RO
     - ``0x00000104``
     - active ``[14:8]`` L and ``[7:0]`` M (128 reads as ``0x80``)
   * - ``0x010C1 + 4b``
     - ``BEAM_WORD[b]``
     - RO
     - 0
     - active NCO frequency word
   * - ``0x010C2 + 4b``
     - ``BEAM_STATE[b]``
     - RO
     - 0
     - ``[0]`` active filter bank, ``[1]`` enable
   * - ``0x010C3 + 4b``
     - ``BEAM_PENDING[b]``
     - RO
     - live
     - ``[0]`` switch pending, ``[1]`` waiting for a restart from a frame
       message, ``[2]`` shadow settings invalid
   * - ``0x01100 + 16a + 2b``
     - ``WEIGHT_I[a][b]``
     - RO
     - 0 at power-on only
     - active weight I, sign-extended. A management reset keeps the weights
       (Beamformer specification, section Management reset and the banks).
   * - ``0x01101 + 16a + 2b``
     - ``WEIGHT_Q[a][b]``
     - RO
     - 0 at power-on only
     - active weight Q, sign-extended
   * - ``0x10000 + 0x2000 * b + 0x1000 * s + n``
     - ``COEF[b][s][n]``
     - WO
     - none
     - ``[17:0]`` coefficient ``n = pK + k`` (phase p, tap k), 18-bit signed,
       for n from 0 to 4095. Only n below 128K is read by the filter. Words
       above it are accepted and never read.

In variant B the beam-indexed addresses of beams 4 and 5 answer bad address.
``0x0102B`` to ``0x0102F`` answer bad address. Gain and antenna
enable act from the next output sample. They are not switched at a frame
boundary, while the TDD schedule is (Beamformer specification, section TDD
blanking). ``TDD_STATE[4]`` is cleared by the next accepted commit.

Management requests at the ports
--------------------------------

The engine does one word at a time, in the order of the requests and of the
words in a burst, so two management accesses never meet. The cases below are
those in which a management access meets an event or a reset of the shell.

.. list-table:: Meeting requests on the shell registers
   :header-rows: 1

   * - Case
     - Outcome
   * - Counter event in the ``mgmt_clk`` cycle of a write that clears the
       counter
     - The event may be lost. Events in later cycles are counted.
   * - Counter events while the management domain is in reset
     - Not counted. The counters read 0 after the reset and count events
       from its end.
   * - Read of ``STATUS`` or ``MARKER`` while several bits change
     - Each bit is synchronized on its own, so one read can show some bits
       old and some new. A move of ``MARKER[2:1]`` to a neighbouring quarter
       changes one bit, so such a read shows the old or the new quarter.
   * - Request waiting in the second slot when a ``CONTROL[3]`` write starts
       the management reset
     - Dropped without a reply, like a request that arrives during the reset.
       A reply that has begun may be cut short on the pins before its
       start-of-frame delimiter.

Bank protocol at the ports
--------------------------

The in-band messages and the management port share the coefficient banks, the
complete flags and the weight and beam sets. The rules are those of the
Beamformer specification, section Bank protocol. The table gives the outcome
of each case in which two requests meet.

.. list-table:: Meeting requests
   :header-rows: 1

   * - Case
     - Outcome
   * - Coefficient write to the active bank of an enabled beam
     - Busy. Nothing is written and the complete flag is unchanged. A bank
       that a commit switches away from stays busy until the beam's
       interpolator frame start of the switch (slot ``114 - D`` of Fc, with
       the new D), after which the beam no longer reads it. The active bank
       of a disabled beam can be written.
   * - Coefficient write to a bank that a commit selects, from the cycle
       after the commit is loaded at the queue head
     - Busy, until the switch is complete or the commit is refused. The burst
       stops at that word.
   * - Coefficient write to a bank while a commit that selects it waits in the
       queue behind other entries, or at the head behind a retune
     - Accepted, and the bank's complete flag is cleared in the cycle of
       acceptance. The commit is refused when it is loaded at the head unless
       the host has set the flag again by then.
   * - Coefficient write and a commit for the same bank arriving together
     - The order is fixed by the ``core_clk`` cycle in which the core takes
       the write. A write taken up to the cycle in which the commit is loaded
       at the queue head is accepted and clears the flag, so the commit is
       refused. A write taken in any later cycle is busy, and the commit is
       armed if the flag was set. The write never lands in a bank that goes
       live.
   * - ``BANK_COMPLETE`` write and a commit reaching the head in the same
       cycle
     - Order free. The flag is sampled once, when the commit is armed.
       Clearing the flag of an armed commit's bank does not stop the switch.
   * - Commit naming a bank whose complete flag is clear
     - Refused and counted in ``REFUSED_COMMITS``. The shadow set is kept and
       the queue moves on.
   * - In-band weight write or retune while a commit is armed
     - Waits in the queue and is applied to the shadow set after the switch,
       which then starts as a copy of the new active set. It takes effect with
       the next accepted commit.
   * - Two weight writes to the same antenna and beam, or two retunes of the
       same beam, before a commit
     - The later one wins.
   * - Weight write or retune and a commit in the same block
     - Message 0 enters the queue before message 1, so a write in message 0
       belongs to the set that a commit in message 1 switches, and a write in
       message 1 waits for the next commit.
   * - Weight write or retune naming a beam the variant does not have
     - Ignored and not counted.
   * - Two commits in a row
     - The second is checked after the first switch is complete. Naming the
       same frame, it is refused as late. Naming the next frame, it is refused
       whenever a beam has D of 68 or more. Otherwise it is checked at slot 45
       of the frame it names, one cycle later for each entry queued between
       the two commits and no sooner than 12 cycles after a retune among them,
       and refused when that is at or after the late point (Beamformer
       specification, section The queue). Naming the frame after that, it is
       never late. A
       refused commit is counted in ``REFUSED_COMMITS``.
   * - Commit naming a frame other than the next one or the one after the
       frame that carried it, or arriving before the core knows the frame
       number, or with invalid shadow settings
     - Refused and counted.
   * - Message arriving at a full queue (64 entries)
     - Dropped and counted in ``QUEUE_OVERFLOWS``. This cannot happen while
       commits follow the rules above.
   * - Retune that changes L, M or enable
     - The beam restarts at Fc with phase 0. A retune that only changes the
       bank or the NCO word keeps the filter history and the NCO phase.
   * - Register read of ``WEIGHT_*`` or ``BEAM_*`` during a switch
     - Order free. The read returns the old or the new active value.
   * - Core reset while a commit is armed or messages are queued
     - The queue is emptied. An armed commit is completed if the first
       interpolator frame start of its switch has passed when the reset
       begins, so every beam and weight is on the committed set after the
       reset. Otherwise it is dropped without being counted, every part stays
       on the old set and the shadow set is kept (Beamformer specification,
       section Core reset during a switch).
   * - Management reset during a bank load
     - The request in flight gets no reply. The coefficients written before
       the reset stay in the bank, and its complete flag reads 0, so a commit
       that selects the bank for an enabled beam is refused and counted. The
       flag is not checked against the words written, so the host must write
       the bank again from the first request that got no reply before it sets
       the flag. A ``CONTROL[3]`` reset also clears the flags of the other
       banks and disables all beams, while a loss of the management PLL keeps
       them.
   * - First commit after ``CONTROL[3]`` when the baseband unit has not
       written every weight of a beam that the commit enables
     - Accepted if the other checks pass. Each weight not written since the
       reset goes on air with its value from before the reset (Beamformer
       specification, section Management reset and the banks).
   * - Management request while another is being handled
     - Kept and handled next if the second slot is free, otherwise dropped.

TDD blanking at the ports
-------------------------

The schedule registers, the commit and the frame copy belong to one unit, and
the rules are those of the Beamformer specification, section TDD blanking. In
the table, E and ``t`` are the contents of ``TDD_FRAME`` in the ``core_clk``
cycle in which the core takes the write, and ``d = (Fc - E) mod 65536``.

.. list-table:: Meeting requests on the TDD registers
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to ``TDD_PERIOD``, ``TDD_ON``, ``TDD_OFF`` or ``TDD_ENABLE``
       while a commit is pending
     - Busy, and nothing is written. The burst stops at that word. Writes are
       taken again from a cycle within the sample period before the anchor
       sample, and they belong to the next commit.
   * - Commit naming a frame that is not ahead (d = 0, d of 32,768 or more,
       or d = 1 while ``t`` is 79)
     - Refused. Nothing changes.
   * - Commit while another commit is pending
     - Refused. The pending commit is kept.
   * - Commit while the frame timing is not known (``TDD_STATE[5]`` clear),
       or with ``TDD_ENABLE`` set and ``TDD_PERIOD`` of 0, or ``TDD_ON`` or
       ``TDD_OFF`` not below ``TDD_PERIOD``
     - Refused. Nothing changes.
   * - Commit that changes the enable only
     - Accepted like any other. A schedule enabled at Fc starts at position 0
       on the anchor sample. Disabled at Fc, blanking stops with the anchor
       sample, which is sent if live.
   * - Commit of the schedule that is already active
     - Accepted. The position restarts at 0 on the anchor sample.
   * - Commit taken within a sample period of the timer changing its
       timing
     - Order free. The commit is refused, or it is accepted and then dropped
       with ``TDD_STATE[4]`` set.
   * - Read of ``TDD_STATE``, ``TDD_POSITION`` or ``TDD_ACTIVE_*`` around the
       anchor
     - Order free within the sample period before the anchor sample. The read
       returns the old or the new value.
   * - Bank commit and TDD commit naming the same frame
     - Independent. The weights and the blanking both switch on the anchor
       sample.
   * - Link outage, with a schedule active or a commit pending
     - The schedule runs on and a pending commit takes effect at its anchor
       sample. Samples are zero while muted. If the link returns with another
       frame timing, the schedule is lost and a pending commit is dropped
       once the timer is in step again.
   * - Core reset with a commit pending
     - Accesses answer busy during the reset. The commit stays pending and
       takes effect at its anchor sample on the unit's own count, also
       during the reset. If the realigned timer agrees with that count, the
       schedule runs from there. Otherwise the schedule is lost (when
       enabled) and a commit still pending is dropped.
   * - Core reset with a schedule active
     - With blanking enabled, samples are blanked until the realigned
       timer has been found in step with the unit's count. The position runs
       on without a step. A timer that disagrees makes the schedule lost.
   * - DAC reference lost
     - The schedule is lost once the timer is in step again, and with blanking
       enabled nothing is sent until the anchor sample of a new commit. A
       pending commit is dropped.
   * - Management reset, or power-on
     - The request in flight gets no reply. All TDD registers return to their
       reset values, a pending commit is discarded without a report, and
       blanking is off. Commits are taken again once ``TDD_STATE[5]`` is set.

Calibration capture at the ports
--------------------------------

The capture is described in the Beamformer specification, section Calibration
capture. The host arms it through ``CAPTURE_CONTROL``, and the write of that
register is answered only after the capture's write side has decided, so the
reply status is the outcome of the command. The table gives the outcome of
each case in which two requests meet on the capture.

.. list-table:: Meeting requests on the capture
   :header-rows: 1

   * - Case
     - Outcome
   * - Arm while a capture runs (from the trigger, including the s skipped
       samples, to the last sample)
     - Busy. The running capture carries on and completes. ``CAPTURE_START``
       keeps the value written.
   * - Arm while a capture is armed
     - Accepted. The new ``CAPTURE_START`` replaces the old fields, and the
       earlier arm never triggers.
   * - Arm while a readout is in progress
     - Accepted, in order with the reads, because the unit handles one word
       at a time. Reads answered before the arm's reply return the old
       capture. From the arm's reply on, ``CAPTURE_DATA`` answers busy until
       the new capture is complete and then returns the new data. A host that
       needs the old data must finish reading it before it arms.
   * - Readout of a capture that has not completed
     - Busy while a capture is armed or running, or while a command waits for
       its answer. Refused when no capture is complete, which is the case
       after power-on, after a cancel and after an abort. Nothing is read from
       the memory in either case.
   * - Core or DAC reset during a capture
     - An armed or running capture is aborted. ``CAPTURE_STATUS`` then reads
       aborted, ``CAPTURE_DATA`` answers refused and the host must arm again.
       ``CAPTURE_CONTROL`` answers busy until the reset ends. A capture that
       was complete before the reset stays complete and readable, also while
       the reset lasts.
   * - ``CAPTURE_CONTROL`` write that meets the start of a core or DAC reset
     - Answered OK or busy. No capture runs from it, and ``CAPTURE_STATUS``
       reads aborted if it had armed.
   * - Management reset during a readout
     - The request in flight gets no reply. The capture's data, status and
       ``CAPTURE_FIRST`` are unchanged, and the first request after the
       reset reads the same data. For ``CONTROL[3]`` the core is reset as
       well, which leaves a complete capture readable and aborts an armed or
       running one.
   * - Management reset while a ``CAPTURE_CONTROL`` write waits for its answer
     - No reply. The command may have taken effect, and ``CAPTURE_STATUS``
       shows whether it did. Until the write side has answered it,
       ``CAPTURE_CONTROL`` and ``CAPTURE_START`` writes answer busy.
   * - Cancel and the trigger in the same ``core_clk`` cycle
     - Order fixed by the write side, and free as seen from the host. A cancel
       taken in the trigger cycle or earlier wins, is answered OK, and no
       capture runs. A cancel taken one cycle after the trigger or later is
       answered busy, and the capture completes. A test must accept both and
       check that the reply and ``CAPTURE_STATUS`` agree.
   * - Arm and the trigger of the previous arm in the same ``core_clk`` cycle
     - The arm wins and is answered OK, and the new fields apply. An arm taken
       one cycle after the trigger is busy.
   * - Cancel with nothing armed
     - OK, no effect. A complete capture stays readable.
   * - ``CAPTURE_START`` write while a capture is armed or running
     - OK. The value is kept for the next arm, and the armed or running
       capture keeps the fields it took.
   * - ``CAPTURE_START`` write with an offset above 79
     - Refused, and the register keeps its value.
   * - Arm for a frame number that has passed
     - Accepted. The capture triggers when the frame number comes round
       again, 65,536 frames (174.76 ms) later.
   * - Arm before the core frame timer is aligned, or within the first two
       frame starts after it aligned
     - Accepted. The capture waits for the first eligible frame start that
       carries frame F (``CAPTURE_STATUS`` bit 5 set).
   * - Arm after a DAC reset alone
     - Busy until the reset has ended, then accepted. The first frame start
       after the reset is eligible, so an arm answered before the frame start
       of F captures from F.
   * - Arm while the link returns with another frame timing
     - Accepted. No frame start is given from the realign until a frame
       message has numbered the timer, and the capture triggers on the link's
       own frame F. ``CAPTURE_FIRST`` reads F.
   * - Read of ``CAPTURE_DATA`` for antenna 8 to 15 or sample 3072 to 4095,
       or any write to ``CAPTURE_DATA``
     - Bad address, checked before the capture state. A burst that runs past
       sample 3071 stops with bad address at the word of sample 3072.
   * - Read of ``CAPTURE_STATUS`` or ``CAPTURE_FIRST`` while the write side
       changes them
     - Order free. The read returns the old or the new value of the whole
       register, never a mix.
   * - Link outage during a capture
     - The capture carries on and records the zeros that the shut gates send.
       If the core frame timer loses alignment, an armed capture waits until
       a frame start is eligible again.

Resets at the ports
-------------------

The effect of each domain reset is given in the Beamformer specification,
section Resets. At the ports a verification test sees the following.

.. list-table:: Port behaviour around each reset
   :header-rows: 1

   * - Reset
     - During the reset
     - First access after it ends
   * - Link
     - Link data is ignored. Gates shut within 30 output samples. Registers
       answer normally and ``STATUS[0]`` is 0.
     - The first blocks are used for training. While the core frame timer is
       aligned, payload and messages are used from the first good block after
       training. While it is not aligned (after a core reset), they are used
       from the block that declares lock, the ninth good block in a row.
   * - Core
     - Core registers answer busy, also while a lost DAC reference stops
       ``core_clk`` (Beamformer specification, section Resets). The DAC domain
       is reset with the core, so the DAC lanes and ``dac_tx_enable`` are low.
       Shell registers answer normally.
     - The first core access in the first ``core_clk`` cycle after the reset
       is served, and it sees the kept configuration.
   * - DAC
     - DAC lanes are low and ``dac_tx_enable`` is low. Registers answer
       normally.
     - Lanes resume with the same latency. Every sample that the core hands
       over after the reset leaves in its own slot, the first one on the
       lanes included. The first sample is zero until a gate is open.
   * - Management
     - Frames are not received and no reply is sent, except a frame whose
       start-of-frame delimiter comes in the last two ``rgmii_rxc`` cycles of
       the receive reset (Beamformer specification, section Resets, RGMII
       receive row). Core registers are also busy, because ``cfg_rst`` is
       asserted with it. The MDIO and SPI pins
       are idle, and ``phy_reset_n`` is low.
     - The first request received after the reset is answered, and it sees
       reset values in the shell and core registers, except that
       ``WEIGHT_I`` and ``WEIGHT_Q`` read the kept weights. ``CONTROL`` reads
       ``0x100``. An MDIO or SPI command in it is accepted. ``phy_reset_n``
       stays low for the rest of the PHY reset pulse, ``STATUS[8]`` reads 1,
       and an MDIO command is held until the pulse and its wait have ended.
       On a board that first request can only come once the PHY has left its
       reset and its link is up again, because a PHY in reset passes no
       frames.
   * - Power-on
     - All domains are in reset. No control output is unknown.
     - As after a management reset, with all beams disabled until a commit,
       and every weight 0.

A write that sets ``CONTROL[3]`` is answered before the management reset
starts, so the host sees its reply. The reset pulse is held back until the
reply to the request that carried the write has left, and any later words of
the same burst are still done. A write that sets ``CONTROL[0]``, ``[1]`` or
``[2]`` starts its reset within a few ``sup_clk`` cycles, without waiting for
the reply, so later core words of the same burst can answer busy.
