// RGMII DDR cells
module dbf_rgmii_io #(
  parameter int RX_DELAY_TAPS = 49
) (
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,

  output logic [1:0] rx_ctl,
  output logic [7:0] rx_data,

  input  logic       mgmt_clk,
  input  logic [1:0] tx_ctl,
  input  logic [7:0] tx_data
);

  // Receive, rising edge first
  // The data pins are delayed by 49 taps (about 1.2 ns) because rgmii_rxc reaches the input
  // registers through the primary clock network and arrives late by its insertion delay, which
  // would otherwise eat the hold side of the PHY's centred window.
  logic       rx_ctl_delayed;
  logic [3:0] rx_data_delayed;

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) rx_ctl_delay (
    .A(rgmii_rx_ctl), .Z(rx_ctl_delayed)
  );
  IDDRX1F rx_ctl_cell (.D(rx_ctl_delayed), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rx_ctl[0]), .Q1(rx_ctl[1]));

  for (genvar i = 0; i < 4; i++) begin : g_rx
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) rx_delay (
      .A(rgmii_rxd[i]), .Z(rx_data_delayed[i])
    );
    IDDRX1F rx_cell (.D(rx_data_delayed[i]), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rx_data[i]), .Q1(rx_data[i + 4]));
  end

  // Transmit
  ODDRX1F tx_ctl_cell (.SCLK(mgmt_clk), .RST(1'b0), .D0(tx_ctl[0]), .D1(tx_ctl[1]), .Q(rgmii_tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : g_tx
    ODDRX1F tx_cell (.SCLK(mgmt_clk), .RST(1'b0), .D0(tx_data[i]), .D1(tx_data[i + 4]), .Q(rgmii_txd[i]));
  end

  // The forwarded clock is edge aligned with the data, so the PHY must add its own transmit delay.
  ODDRX1F tx_clock_cell (.SCLK(mgmt_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

endmodule
