Pin and bank plan
=================

The beamformer sits on one LFE5U-85F in the CABGA554 package. The board powers the
left and right banks (2, 3, 6 and 7) at 2.5 V, so every LVDS pair is placed there, and
the single-ended management and control pins go to the top banks 0 and 1, which we
assume at 3.3 V. Banks 4 and 8 carry no user pins. The pins are fixed in
``flow/constraints/dbf.lpf``, and ``make pins`` checks that file against the ports of
``dbf_top`` and the package pin table of the Trellis database.

Banks
-----

==========  ==========  ===================================================  ===============
Bank        Supply      Signals                                              Pairs used
==========  ==========  ===================================================  ===============
6 (left)    2.5 V       link clock and eight link data lanes, LVDS inputs    9 of 12 A/B
3 (right)   2.5 V       DAC lanes 0 to 11, LVDS outputs                      12 of 12 A/B
2 (right)   2.5 V       DAC lanes 12 to 15 and the frame clock               5 of 8 A/B
1 (top)     3.3 V       DAC reference, RGMII                                 single-ended
0 (top)     3.3 V       supervision clock, MDIO, SPI, DAC reset and enable   single-ended
==========  ==========  ===================================================  ===============

Every LVDS port sits on the A pin of a PIO pair, which is the true pin, and the B pin
next to it is the complement. Only the A/B pairs of the left and right banks have true
LVDS output drivers on ECP5, and we use A/B pairs for the inputs too, so the link lanes
and the DAC lanes look alike to the edge clocks and to the board. The RTL declares
only the ``_p`` name and nextpnr drives the complement. The link inputs are terminated
on chip (``DIFFRESISTOR=100``), and the DAC outputs rely on termination at the DAC.

Bank 6 has 12 A/B pairs and the link needs 9. We take the pair with the PCLKT6_1 input
for the forwarded clock and the eight pairs below it for the data, which keeps the
lanes close to the clock pin and leaves the three pairs next to the LLC PLL input free. Banks 2 and 3 together have 20 A/B pairs and the DAC needs 17.
Bank 3 takes lanes 0 to 11 (antennas 0 to 5). Bank 2 takes lanes 12 to 15 (antennas 6
and 7) and the frame clock, which goes on the pair next to the bank 3 boundary, so it is
near the middle of the lanes that share the bridged edge clock. The three top pairs of
bank 2, including the URC_GPLL0 input, stay free.

Clock inputs
------------

=============  =====  ====  ========  ===============  =========
Port           Pin    Bank  Standard  Pin function     Frequency
=============  =====  ====  ========  ===============  =========
link_clk_p     H3     6     LVDS      PCLKT6_1         240 MHz
dac_ref_clk    A24    1     LVCMOS33  URC_GPLL1T_IN    30 MHz
sup_clk        A2     0     LVCMOS33  ULC_GPLL1T_IN    25 MHz
rgmii_rxc      D13    1     LVCMOS33  PCLKT1_0         125 MHz
=============  =====  ====  ========  ===============  =========

The forwarded link clock reaches the bank 6 edge clock from its PCLK pin. The DAC
reference and the supervision clock go straight into the dedicated inputs of the
upper-right and upper-left PLLs, which make the core, DAC and management clocks. The
complement pins of both PLL inputs (A25 and A3) are left unused. The PHY receive clock
enters the primary clock network from a PCLK pin of bank 1, next to the receive data.

The LPF also constrains the internal clocks by their net names in the flattened
netlist: ``shell.link_eclk`` and ``shell.dac_eclk`` at 240 MHz, ``shell.link_clk`` and
``shell.dac_clk`` at 120 MHz, ``core_clk`` at 90 MHz, ``shell.mgmt_clk`` at 125 MHz and
``shell.phase30`` at 30 MHz. nextpnr derives the same figures from the PLL and divider
settings, so the explicit values act as a cross-check. A renamed clock net makes nextpnr
drop its constraint with a warning, and the flow treats that warning as an error.

Link receiver
-------------

==============  ====  ==========  ====  ========  ===============
Port            Pin   Complement  Bank  Standard  Termination
==============  ====  ==========  ====  ========  ===============
link_clk_p      H3    J3          6     LVDS      100 Ω
link_data_p[0]  K2    J1          6     LVDS      100 Ω
link_data_p[1]  L2    M1          6     LVDS      100 Ω
link_data_p[2]  N1    N2          6     LVDS      100 Ω
link_data_p[3]  P4    P5          6     LVDS      100 Ω
link_data_p[4]  R4    T5          6     LVDS      100 Ω
link_data_p[5]  V4    U5          6     LVDS      100 Ω
link_data_p[6]  W4    V6          6     LVDS      100 Ω
link_data_p[7]  T3    U3          6     LVDS      100 Ω
==============  ====  ==========  ====  ========  ===============

Free A/B pairs in bank 6: P2/P1, V1/U2 and V3/W1.

DAC lanes
---------

Lane 2a carries the I part of antenna a and lane 2a + 1 the Q part.

===============  ====  ==========  ====  ========  =========
Port             Pin   Complement  Bank  Standard  Antenna
===============  ====  ==========  ====  ========  =========
dac_data_p[0]    H24   J24         3     LVDS      0, I
dac_data_p[1]    K25   J26         3     LVDS      0, Q
dac_data_p[2]    L25   M26         3     LVDS      1, I
dac_data_p[3]    N26   N25         3     LVDS      1, Q
dac_data_p[4]    P23   P22         3     LVDS      2, I
dac_data_p[5]    R23   T22         3     LVDS      2, Q
dac_data_p[6]    V23   U22         3     LVDS      3, I
dac_data_p[7]    W23   V21         3     LVDS      3, Q
dac_data_p[8]    T24   U24         3     LVDS      4, I
dac_data_p[9]    P25   P26         3     LVDS      4, Q
dac_data_p[10]   V26   U25         3     LVDS      5, I
dac_data_p[11]   V24   W26         3     LVDS      5, Q
dac_data_p[12]   K22   J23         2     LVDS      6, I
dac_data_p[13]   J21   K21         2     LVDS      6, Q
dac_data_p[14]   F22   F23         2     LVDS      7, I
dac_data_p[15]   F25   F26         2     LVDS      7, Q
dac_fclk_p       K23   L23         2     LVDS      frame clock
===============  ====  ==========  ====  ========  =========

Free A/B pairs in bank 2: C25/C26 (URC_GPLL0 input), D23/D24 and D25/E26.

Management and control
----------------------

The RGMII pins are grouped in bank 1 beside the receive clock, receive side first. The
transmit outputs use the fast slew rate and 8 mA drive because they carry 125 MHz DDR
data. MDIO has the weak pull-up enabled as a fallback to the board pull-up, and
``dac_tx_enable`` has a pull-down so the DAC stays quiet while the device configures.
``phy_mdio`` is the one bidirectional pin. It and the other MDIO and SPI pins are
driven and sampled by registers in their I/O cells, clocked by ``mgmt_clk``.

==============  ======  ====  ====  ==================
Port            Dir     Pin   Bank  Settings
==============  ======  ====  ====  ==================
rgmii_rxc       in      D13   1     LVCMOS33
rgmii_rx_ctl    in      C13   1     LVCMOS33
rgmii_rxd[0]    in      C14   1     LVCMOS33
rgmii_rxd[1]    in      B13   1     LVCMOS33
rgmii_rxd[2]    in      B14   1     LVCMOS33
rgmii_rxd[3]    in      A14   1     LVCMOS33
rgmii_txc       out     D16   1     LVCMOS33, fast, 8 mA
rgmii_tx_ctl    out     E16   1     LVCMOS33, fast, 8 mA
rgmii_txd[0]    out     B16   1     LVCMOS33, fast, 8 mA
rgmii_txd[1]    out     C16   1     LVCMOS33, fast, 8 mA
rgmii_txd[2]    out     A16   1     LVCMOS33, fast, 8 mA
rgmii_txd[3]    out     A17   1     LVCMOS33, fast, 8 mA
phy_mdc         out     A10   0     LVCMOS33
phy_mdio        inout   A11   0     LVCMOS33, pull-up
phy_reset_n     out     C10   0     LVCMOS33
spi_sclk        out     B4    0     LVCMOS33
spi_mosi        out     A4    0     LVCMOS33
spi_miso        in      D5    0     LVCMOS33, pull-up
dac_spi_cs_n    out     C5    0     LVCMOS33
clk_spi_cs_n    out     E6    0     LVCMOS33
dac_reset_n     out     D6    0     LVCMOS33
dac_tx_enable   out     C6    0     LVCMOS33, pull-down
==============  ======  ====  ====  ==================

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
* the four clock inputs are on the pin functions in the clock table and have a
  ``FREQUENCY`` constraint.

``make flow-test`` runs the checker on broken copies of the LPF (an LVDS output on a B
pin, an unterminated link input, a 3.3 V pin in bank 6 and others) and fails unless
every copy is rejected.
