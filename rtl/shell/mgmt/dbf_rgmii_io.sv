// RGMII DDR cells
module dbf_rgmii_io #(
  parameter int RX_DELAY_TAPS = 35
) (
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,

  output logic       rx_clk,
  output logic [1:0] rx_ctl,
  output logic [7:0] rx_data,

  input  logic       mgmt_clk,
  input  logic [1:0] tx_ctl,
  input  logic [7:0] tx_data
);

  // Receive capture
  // rgmii_rxc reaches the five IDDRX1F cells over fabric routing, so that every part of
  // the clock path has a routed delay. noglobal stops nextpnr from promoting the pad net.
  // The 35 taps (about 0.9 ns) on the data pins match that clock route.
  (* noglobal *) logic rx_clock_local;
  logic       rx_ctl_delayed;
  logic [3:0] rx_data_delayed;
  logic [1:0] rx_ctl_captured;
  logic [7:0] rx_data_captured;

  assign rx_clock_local = rgmii_rxc;

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) rx_ctl_delay (
    .A(rgmii_rx_ctl), .Z(rx_ctl_delayed)
  );
  IDDRX1F rx_ctl_cell (
    .D(rx_ctl_delayed), .SCLK(rx_clock_local), .RST(1'b0), .Q0(rx_ctl_captured[0]), .Q1(rx_ctl_captured[1])
  );

  for (genvar i = 0; i < 4; i++) begin : g_rx
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) rx_delay (
      .A(rgmii_rxd[i]), .Z(rx_data_delayed[i])
    );
    IDDRX1F rx_cell (
      .D(rx_data_delayed[i]), .SCLK(rx_clock_local), .RST(1'b0),
      .Q0(rx_data_captured[i]), .Q1(rx_data_captured[i + 4])
    );
  end

  // Receive clock network
  DCCA rx_clock_buffer (.CLKI(rx_clock_local), .CE(1'b1), .CLKO(rx_clk));

  // Hand-over to rx_clk
  // The primary network delay between the two clocks is not modelled, so the first stage
  // samples on the falling edge of rx_clk. That leaves half a period on both sides for it.
  logic [1:0] rx_ctl_falling;
  logic [7:0] rx_data_falling;

  always_ff @(negedge rx_clk) begin
    rx_ctl_falling  <= rx_ctl_captured;
    rx_data_falling <= rx_data_captured;
  end

  always_ff @(posedge rx_clk) begin
    rx_ctl  <= rx_ctl_falling;
    rx_data <= rx_data_falling;
  end

  // Transmit
  ODDRX1F tx_ctl_cell (.SCLK(mgmt_clk), .RST(1'b0), .D0(tx_ctl[0]), .D1(tx_ctl[1]), .Q(rgmii_tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : g_tx
    ODDRX1F tx_cell (.SCLK(mgmt_clk), .RST(1'b0), .D0(tx_data[i]), .D1(tx_data[i + 4]), .Q(rgmii_txd[i]));
  end

  // The forwarded clock is edge aligned with the data, so the PHY must add its own transmit delay.
  ODDRX1F tx_clock_cell (.SCLK(mgmt_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

endmodule
