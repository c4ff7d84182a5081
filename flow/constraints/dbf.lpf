# kearsarge-dbf pins and clocks, LFE5U-85F CABGA554

# Link receiver, bank 6 at 2.5 V
LOCATE COMP "link_clk_p" SITE "H3";
IOBUF PORT "link_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_clk_p" 240 MHZ;
FREQUENCY NET "shell.link_eclk" 240 MHZ;
FREQUENCY NET "shell.link_clk" 120 MHZ;

LOCATE COMP "link_data_p[0]" SITE "K2";
LOCATE COMP "link_data_p[1]" SITE "L2";
LOCATE COMP "link_data_p[2]" SITE "N1";
LOCATE COMP "link_data_p[3]" SITE "P4";
LOCATE COMP "link_data_p[4]" SITE "R4";
LOCATE COMP "link_data_p[5]" SITE "V4";
LOCATE COMP "link_data_p[6]" SITE "W4";
LOCATE COMP "link_data_p[7]" SITE "T3";
IOBUF PORT "link_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# DAC reference and core PLL, bank 1 at 3.3 V
LOCATE COMP "dac_ref_clk" SITE "A24";
IOBUF PORT "dac_ref_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "dac_ref_clk" 30 MHZ;
FREQUENCY NET "core_clk" 90 MHZ;
FREQUENCY NET "shell.phase30" 30 MHZ;

# DAC lanes, banks 3 and 2 at 2.5 V
FREQUENCY NET "shell.dac_eclk" 240 MHZ;
FREQUENCY NET "shell.dac_clk" 120 MHZ;

LOCATE COMP "dac_data_p[0]" SITE "H24";
LOCATE COMP "dac_data_p[1]" SITE "K25";
LOCATE COMP "dac_data_p[2]" SITE "L25";
LOCATE COMP "dac_data_p[3]" SITE "N26";
LOCATE COMP "dac_data_p[4]" SITE "P23";
LOCATE COMP "dac_data_p[5]" SITE "R23";
LOCATE COMP "dac_data_p[6]" SITE "V23";
LOCATE COMP "dac_data_p[7]" SITE "W23";
LOCATE COMP "dac_data_p[8]" SITE "T24";
LOCATE COMP "dac_data_p[9]" SITE "P25";
LOCATE COMP "dac_data_p[10]" SITE "V26";
LOCATE COMP "dac_data_p[11]" SITE "V24";
LOCATE COMP "dac_data_p[12]" SITE "K22";
LOCATE COMP "dac_data_p[13]" SITE "J21";
LOCATE COMP "dac_data_p[14]" SITE "F22";
LOCATE COMP "dac_data_p[15]" SITE "F25";
LOCATE COMP "dac_fclk_p" SITE "K23";
IOBUF PORT "dac_data_p[0]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_p[1]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_p[2]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_p[3]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_p[4]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_p[5]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_p[6]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_p[7]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_p[8]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_p[9]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_p[10]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_p[11]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_p[12]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_p[13]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_p[14]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_p[15]" IO_TYPE=LVDS;
IOBUF PORT "dac_fclk_p" IO_TYPE=LVDS;

# Supervision clock and management PLL, bank 0 at 3.3 V
LOCATE COMP "sup_clk" SITE "A2";
IOBUF PORT "sup_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "sup_clk" 25 MHZ;
FREQUENCY NET "shell.mgmt_clk" 125 MHZ;

# RGMII, bank 1 at 3.3 V
LOCATE COMP "rgmii_rxc" SITE "D13";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS33;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;

LOCATE COMP "rgmii_rx_ctl" SITE "C13";
LOCATE COMP "rgmii_rxd[0]" SITE "C14";
LOCATE COMP "rgmii_rxd[1]" SITE "B13";
LOCATE COMP "rgmii_rxd[2]" SITE "B14";
LOCATE COMP "rgmii_rxd[3]" SITE "A14";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS33;

LOCATE COMP "rgmii_txc" SITE "D16";
LOCATE COMP "rgmii_tx_ctl" SITE "E16";
LOCATE COMP "rgmii_txd[0]" SITE "B16";
LOCATE COMP "rgmii_txd[1]" SITE "C16";
LOCATE COMP "rgmii_txd[2]" SITE "A16";
LOCATE COMP "rgmii_txd[3]" SITE "A17";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# PHY management, bank 0 at 3.3 V
LOCATE COMP "phy_mdc" SITE "A10";
LOCATE COMP "phy_mdio" SITE "A11";
LOCATE COMP "phy_reset_n" SITE "C10";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS33;
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS33;

# DAC and clock-chip control, bank 0 at 3.3 V
LOCATE COMP "spi_sclk" SITE "B4";
LOCATE COMP "spi_mosi" SITE "A4";
LOCATE COMP "spi_miso" SITE "D5";
LOCATE COMP "dac_spi_cs_n" SITE "C5";
LOCATE COMP "clk_spi_cs_n" SITE "E6";
LOCATE COMP "dac_reset_n" SITE "D6";
LOCATE COMP "dac_tx_enable" SITE "C6";
IOBUF PORT "spi_sclk" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "dac_spi_cs_n" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_spi_cs_n" IO_TYPE=LVCMOS33;
IOBUF PORT "dac_reset_n" IO_TYPE=LVCMOS33;
IOBUF PORT "dac_tx_enable" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
