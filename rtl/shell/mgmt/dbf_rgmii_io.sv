// RGMII DDR cells
module dbf_rgmii_io (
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
  IDDRX1F rx_ctl_cell (.D(rgmii_rx_ctl), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rx_ctl[0]), .Q1(rx_ctl[1]));

  for (genvar i = 0; i < 4; i++) begin : g_rx
    IDDRX1F rx_cell (.D(rgmii_rxd[i]), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rx_data[i]), .Q1(rx_data[i + 4]));
  end

  // Transmit
  ODDRX1F tx_ctl_cell (.SCLK(mgmt_clk), .RST(1'b0), .D0(tx_ctl[0]), .D1(tx_ctl[1]), .Q(rgmii_tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : g_tx
    ODDRX1F tx_cell (.SCLK(mgmt_clk), .RST(1'b0), .D0(tx_data[i]), .D1(tx_data[i + 4]), .Q(rgmii_txd[i]));
  end

  // The forwarded clock is edge aligned with the data, so the PHY must add its own transmit delay.
  ODDRX1F tx_clock_cell (.SCLK(mgmt_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

endmodule
