// Beamformer top level: shell and core, VARIANT 0 builds image A and 1 builds image B
module dbf_top #(
  parameter int VARIANT          = 0,
  parameter int PHY_RESET_CYCLES = 262144,
  parameter int PHY_WAIT_CYCLES  = 4096
) (
  input  logic        link_clk_p,
  input  logic [7:0]  link_data_p,
  output logic [15:0] dac_data_p,
  output logic        dac_fclk_p,
  input  logic        dac_ref_clk,
  input  logic        sup_clk,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        phy_mdc,
  output logic        phy_reset_n,
  output logic        spi_sclk,
  output logic        spi_mosi,
  output logic        dac_spi_cs_n,
  output logic        clk_spi_cs_n,
  inout  wire         phy_mdio,
  input  logic        spi_miso,
  output logic        dac_reset_n,
  output logic        dac_tx_enable
);

  // Shell to core
  logic               core_clk;
  logic               core_rst;
  logic               cfg_rst;
  logic [1:0]         sample_phase;
  logic               blk_mark;
  logic [2:0]         blk_index;
  logic [4:0]         blk_frame_lsb;
  logic               link_bad;
  logic               link_locked;
  logic               link_in_reset;
  logic [5:0]         fifo_next_valid;
  logic [5:0][35:0]   fifo_next_data;
  logic [5:0]         fifo_pop;
  logic               msg_valid;
  logic [63:0]        msg_data;
  logic [2:0]         msg_block;
  logic [4:0]         msg_frame_lsb;
  logic               msg_ready;
  logic               reg_req;
  logic               reg_we;
  logic [19:0]        reg_addr;
  logic [31:0]        reg_wdata;
  logic               reg_ack;
  logic [31:0]        reg_rdata;
  logic [1:0]         reg_status;
  logic               out_valid;
  logic [7:0][31:0]   out_data;
  logic               out_frame_start;
  logic [15:0]        out_frame_num;
  logic               out_aligned;
  logic               out_gate_open;

  dbf_shell #(
    .PHY_RESET_CYCLES(PHY_RESET_CYCLES),
    .PHY_WAIT_CYCLES(PHY_WAIT_CYCLES)
  ) shell (
    .link_clk_p(link_clk_p),
    .link_data_p(link_data_p),
    .dac_data_p(dac_data_p),
    .dac_fclk_p(dac_fclk_p),
    .dac_reset_n(dac_reset_n),
    .dac_tx_enable(dac_tx_enable),
    .dac_ref_clk(dac_ref_clk),
    .sup_clk(sup_clk),
    .rgmii_rxc(rgmii_rxc),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_rxd(rgmii_rxd),
    .rgmii_txc(rgmii_txc),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd(rgmii_txd),
    .phy_reset_n(phy_reset_n),
    .phy_mdc(phy_mdc),
    .phy_mdio(phy_mdio),
    .spi_sclk(spi_sclk),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .dac_spi_cs_n(dac_spi_cs_n),
    .clk_spi_cs_n(clk_spi_cs_n),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .cfg_rst(cfg_rst),
    .sample_phase(sample_phase),
    .blk_mark(blk_mark),
    .blk_index(blk_index),
    .blk_frame_lsb(blk_frame_lsb),
    .link_bad(link_bad),
    .link_locked(link_locked),
    .link_in_reset(link_in_reset),
    .fifo_next_valid(fifo_next_valid),
    .fifo_next_data(fifo_next_data),
    .fifo_pop(fifo_pop),
    .msg_valid(msg_valid),
    .msg_data(msg_data),
    .msg_block(msg_block),
    .msg_frame_lsb(msg_frame_lsb),
    .msg_ready(msg_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_status(reg_status),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_frame_start(out_frame_start),
    .out_frame_num(out_frame_num),
    .out_aligned(out_aligned),
    .out_gate_open(out_gate_open)
  );

  dbf_core #(.VARIANT(VARIANT)) core (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .cfg_rst(cfg_rst),
    .sample_phase(sample_phase),
    .blk_mark(blk_mark),
    .blk_index(blk_index),
    .blk_frame_lsb(blk_frame_lsb),
    .link_bad(link_bad),
    .link_locked(link_locked),
    .link_in_reset(link_in_reset),
    .fifo_next_valid(fifo_next_valid),
    .fifo_next_data(fifo_next_data),
    .fifo_pop(fifo_pop),
    .msg_valid(msg_valid),
    .msg_data(msg_data),
    .msg_block(msg_block),
    .msg_frame_lsb(msg_frame_lsb),
    .msg_ready(msg_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_status(reg_status),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_frame_start(out_frame_start),
    .out_frame_num(out_frame_num),
    .out_aligned(out_aligned),
    .out_gate_open(out_gate_open)
  );

endmodule
