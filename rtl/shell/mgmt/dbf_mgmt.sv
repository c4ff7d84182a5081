// Management port: RGMII, ARP, UDP register protocol and register bus
module dbf_mgmt (
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,

  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,

  input  logic        core_clk,
  input  logic        core_busy,
  output logic        core_reg_req,
  output logic        core_reg_we,
  output logic [19:0] core_reg_addr,
  output logic [31:0] core_reg_wdata,
  input  logic        core_reg_ack,
  input  logic [31:0] core_reg_rdata,
  input  logic [1:0]  core_reg_status,

  output logic        aux_start,
  output logic        aux_write,
  output logic [19:0] aux_address,
  output logic [31:0] aux_wdata,
  input  logic        aux_done,
  input  logic [31:0] aux_rdata,
  input  logic [1:0]  aux_status,

  input  logic [12:0] status_async,

  input  logic        link_clk,
  input  logic        link_rst,
  input  logic [4:0]  link_events,

  output logic [3:0]  soft_reset_pulse,
  output logic        tx_enable_request
);

  logic       rx_clk;
  logic [1:0] rx_ctl, tx_ctl;
  logic [7:0] rx_data, tx_data;

  dbf_rgmii_io io (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .rx_clk, .rx_ctl, .rx_data,
    .mgmt_clk, .tx_ctl, .tx_data
  );

  dbf_mgmt_logic fabric (
    .mgmt_clk, .mgmt_rst,
    .rx_clk, .rx_ctl, .rx_data,
    .tx_ctl, .tx_data,
    .core_clk, .core_busy,
    .core_reg_req, .core_reg_we, .core_reg_addr, .core_reg_wdata,
    .core_reg_ack, .core_reg_rdata, .core_reg_status,
    .aux_start, .aux_write, .aux_address, .aux_wdata, .aux_done, .aux_rdata, .aux_status,
    .status_async,
    .link_clk, .link_rst, .link_events,
    .soft_reset_pulse, .tx_enable_request
  );

endmodule
