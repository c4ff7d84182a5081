Pin and bank plan
=================

The beamformer sits on one LFE5U-85F in the CABGA554 package. The board powers the
left and right banks (2, 3, 6 and 7) at 2.5 V, so every LVDS pair is placed there, and
the single-ended management and control pins go to the top banks 0 and 1. The pins
are fixed in ``flow/constraints/dbf.lpf``, and ``make pins`` checks that file against
the ports of ``dbf_top`` and the package pin table of the Trellis database.

The tables under `Pin tables`_ are generated from the LPF and the package data, so
they show what the build uses. The sections before them give the reasons.

Banks
-----

Bank 6 takes the link clock and the eight link data lanes as LVDS inputs. Bank 3 takes
DAC lanes 0 to 11 (antennas 0 to 5), and bank 2 takes lanes 12 to 15 (antennas 6 and
7) and the frame clock, all as LVDS outputs. These three banks run at 2.5 V. Bank 1
holds the DAC reference and the RGMII pins, and bank 0 the supervision clock, MDIO,
SPI, the DAC reset and the transmit enable, both at 3.3 V (assumed). Bank 7 is at
2.5 V with no pins in use, and banks 4 and 8 are not used.

Every LVDS port sits on the A pin of a PIO pair, which is the true pin, and the B pin
next to it is the complement. Only the A/B pairs of the left and right banks have true
LVDS output drivers on ECP5, and we use A/B pairs for the inputs too, so the link lanes
and the DAC lanes look alike to the edge clocks and to the board. The RTL declares
only the ``_p`` name and nextpnr drives the complement. The link inputs are terminated
on chip (``DIFFRESISTOR=100``), and the DAC outputs rely on termination at the DAC.

Bank 6 has 12 A/B pairs and the link needs 9. We take the pair with the PCLKT6_1 input
for the forwarded clock and the eight pairs below it for the data, which keeps the
lanes close to the clock pin and leaves the three pairs next to the LLC PLL input free.
Banks 2 and 3 together have 20 A/B pairs and the DAC needs 17. The frame clock goes on
the bank 2 pair next to the bank 3 boundary, so it is near the middle of the lanes that
share the bridged edge clock. The three top pairs of bank 2, including the URC_GPLL0
input, stay free.

Clock inputs
------------

The forwarded link clock reaches the bank 6 edge clock from its PCLK pin. The DAC
reference and the supervision clock go straight into the dedicated inputs of the
upper-right and upper-left PLLs, which make the core, DAC and management clocks. The
complement pins of both PLL inputs are left unused. The PHY receive clock comes in on a PCLK pin of
bank 1, next to the receive data. The pad drives the five receive input registers over
fabric routing, so that every delay of the capture clock is routed and timed, and a DCCA
takes it onto the primary clock network for the rest of the receive domain (Timing budget,
section RGMII). The clocks
that these inputs make are described in the Clock and reset plan.

The LPF also constrains the internal clocks by their net names in the flattened
netlist (see `Internal clocks`_). nextpnr derives the same figures from the PLL and
divider settings, so the explicit values act as a cross-check. A renamed clock net
makes nextpnr drop its constraint with a warning, and the flow treats that warning as
an error.

DAC lanes
---------

Lane 2a carries the I part of antenna a and lane 2a + 1 the Q part. For example,
``dac_data_p[9]`` carries the Q part of antenna 4.

Management and control
----------------------

The RGMII pins are grouped in bank 1 beside the receive clock, receive side first. The
transmit outputs use the fast slew rate and 8 mA drive because they carry 125 MHz DDR
data. MDIO has the weak pull-up enabled as a fallback to the board pull-up,
``spi_miso`` has one so that a target that does not drive it reads as ones, and
``dac_tx_enable`` has a pull-down so the DAC stays quiet while the device configures.
``phy_mdio`` is the one bidirectional pin. It and the other MDIO and SPI pins are
driven and sampled by registers in their I/O cells, clocked by ``mgmt_clk``.

Pin tables
----------

.. include:: generated/pins.rst

Checks
------

``make pins`` elaborates ``dbf_top``, reads its ports and the package pin table, and
fails unless all of the following hold:

* every port bit has a pin and an ``IO_TYPE``, and the LPF names no other port,
* every pin exists in CABGA554 and is used once,
* every LVDS port is on an A pin in bank 2, 3 or 6 with its B pin free, inputs carry
  ``DIFFRESISTOR=100`` and outputs carry none,
* every bank holds one supply voltage, 2.5 V standards appear only in banks 2, 3 and 6,
  and 3.3 V standards only in banks 0 and 1,
* the four clock inputs are on their clock pins (PCLKT6_1 for the link clock, the
  GPLL1 inputs for the DAC reference and the supervision clock, PCLKT1_0 or PCLKT1_1
  for the PHY receive clock) and have a ``FREQUENCY`` constraint,
* the committed pin tables equal the tables that ``flow/tools/pin_table.py`` writes
  from the LPF now. After a change of the LPF, ``make pin-table`` writes them again.

``make flow-test`` runs the checker on broken copies of the LPF (an LVDS output on a B
pin, an unterminated link input, a 3.3 V pin in bank 6 and others) and fails unless
every copy is rejected. It also moves the RGMII receive clock to its other PCLK pin in
a copy of the LPF and fails unless the committed tables are then reported stale.
