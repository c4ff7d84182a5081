// Shell: link receiver, DAC interface, management port, calibration capture, clocking and supervision.
// It is built for six beams whatever the variant, and every signal to the core is a plain port in
// core_clk, so one shell netlist serves both images.
module dbf_shell #(
  parameter int PHY_RESET_CYCLES = 262144,
  parameter int PHY_WAIT_CYCLES  = 4096
) (
  // Link
  input  logic                link_clk_p,
  input  logic [7:0]          link_data_p,

  // DAC
  output logic [15:0]         dac_data_p,
  output logic                dac_fclk_p,
  output logic                dac_reset_n,
  output logic                dac_tx_enable,

  // Reference and supervision clocks
  input  logic                dac_ref_clk,
  input  logic                sup_clk,

  // Management port
  input  logic                rgmii_rxc,
  input  logic                rgmii_rx_ctl,
  input  logic [3:0]          rgmii_rxd,
  output logic                rgmii_txc,
  output logic                rgmii_tx_ctl,
  output logic [3:0]          rgmii_txd,
  output logic                phy_reset_n,
  output logic                phy_mdc,
  inout  wire                 phy_mdio,

  // DAC and clock-chip control
  output logic                spi_sclk,
  output logic                spi_mosi,
  input  logic                spi_miso,
  output logic                dac_spi_cs_n,
  output logic                clk_spi_cs_n,

  // Core side, all in core_clk
  output logic                core_clk,
  output logic                core_rst,
  output logic                cfg_rst,
  output logic [1:0]          sample_phase,
  output logic                blk_mark,
  output logic [2:0]          blk_index,
  output logic [4:0]          blk_frame_lsb,
  output logic                link_bad,
  output logic                link_locked,
  output logic                link_in_reset,
  output logic [5:0]          fifo_next_valid,
  output logic [5:0][35:0]    fifo_next_data,
  input  logic [5:0]          fifo_pop,
  output logic                msg_valid,
  output logic [63:0]         msg_data,
  output logic [2:0]          msg_block,
  output logic [4:0]          msg_frame_lsb,
  input  logic                msg_ready,
  output logic                reg_req,
  output logic                reg_we,
  output logic [19:0]         reg_addr,
  output logic [31:0]         reg_wdata,
  input  logic                reg_ack,
  input  logic [31:0]         reg_rdata,
  input  logic [1:0]          reg_status,
  input  logic                out_valid,
  input  logic [7:0][31:0]    out_data,
  input  logic                out_frame_start,
  input  logic [15:0]         out_frame_num,
  input  logic                out_aligned,
  input  logic                out_gate_open
);

  localparam int SHELL_BEAMS = 6;

  // Clocks
  logic phase30;
  logic dac_eclk;
  logic dac_clk;
  logic mgmt_clk;
  logic link_eclk;
  logic link_clk;
  logic core_pll_locked;
  logic mgmt_pll_locked;
  logic core_pll_rst;
  logic mgmt_pll_rst;
  logic link_divider_rst;
  logic link_word_slip;
  logic dac_divider_rst;
  logic dac_eclk_stop;

  dbf_clocks clocks (
    .dac_ref_clk(dac_ref_clk),
    .sup_clk(sup_clk),
    .link_clk_pad(link_clk_p),
    .core_pll_rst(core_pll_rst),
    .mgmt_pll_rst(mgmt_pll_rst),
    .link_divider_rst(link_divider_rst),
    .link_word_slip(link_word_slip),
    .dac_divider_rst(dac_divider_rst),
    .dac_eclk_stop(dac_eclk_stop),
    .core_clk(core_clk),
    .phase30(phase30),
    .dac_eclk(dac_eclk),
    .dac_clk(dac_clk),
    .mgmt_clk(mgmt_clk),
    .link_eclk(link_eclk),
    .link_clk(link_clk),
    .core_pll_locked(core_pll_locked),
    .mgmt_pll_locked(mgmt_pll_locked)
  );

  dbf_sample_phase sample_grid (
    .core_clk(core_clk),
    .phase30(phase30),
    .sample_phase(sample_phase)
  );

  // Supervision and resets
  logic [3:0] soft_reset_pulse;
  logic       tx_enable_request;
  logic       dac_running;
  logic       cfg_rst_request;
  logic       dac_rst_request;
  logic       mgmt_rst_request;
  logic       dac_ref_present;
  logic       link_clock_present;
  logic       mgmt_rst;
  logic       dac_rst_core;
  logic       phy_starting;

  // The supervisor reads its own core reset request, and the receiver's reset synchronizer
  // takes the link reset on its asynchronous set pins
  // verilator lint_off SYNCASYNCNET
  logic       core_rst_request;
  logic       link_rst_request;
  logic       link_rst;
  // verilator lint_on SYNCASYNCNET

  dbf_supervisor #(
    .PHY_RESET_CYCLES(PHY_RESET_CYCLES),
    .PHY_WAIT_CYCLES(PHY_WAIT_CYCLES)
  ) supervisor (
    .sup_clk(sup_clk),
    .dac_ref_clk(dac_ref_clk),
    .link_clk(link_clk),
    .core_pll_locked(core_pll_locked),
    .mgmt_pll_locked(mgmt_pll_locked),
    .mgmt_clk(mgmt_clk),
    .soft_reset_pulse(soft_reset_pulse),
    .tx_enable_request(tx_enable_request),
    .out_aligned(out_aligned),
    .out_gate_open(out_gate_open),
    .dac_running(dac_running),
    .core_pll_rst(core_pll_rst),
    .mgmt_pll_rst(mgmt_pll_rst),
    .link_divider_rst(link_divider_rst),
    .link_rst_request(link_rst_request),
    .core_rst_request(core_rst_request),
    .cfg_rst_request(cfg_rst_request),
    .dac_rst_request(dac_rst_request),
    .mgmt_rst_request(mgmt_rst_request),
    .dac_ref_present(dac_ref_present),
    .link_clock_present(link_clock_present),
    .dac_tx_enable(dac_tx_enable),
    .dac_reset_n(dac_reset_n),
    .phy_reset_n(phy_reset_n),
    .phy_starting(phy_starting)
  );

  dbf_reset_sync link_reset (.clk(link_clk), .async_rst(link_rst_request), .sync_rst(link_rst));
  dbf_reset_sync core_reset (.clk(core_clk), .async_rst(core_rst_request), .sync_rst(core_rst));
  dbf_reset_sync cfg_reset  (.clk(core_clk), .async_rst(cfg_rst_request),  .sync_rst(cfg_rst));
  dbf_reset_sync dac_reset  (.clk(core_clk), .async_rst(dac_rst_request),  .sync_rst(dac_rst_core));
  dbf_reset_sync mgmt_reset (.clk(mgmt_clk), .async_rst(mgmt_rst_request), .sync_rst(mgmt_rst));

  // The receiver and its lanes take the link reset through a second synchronizer of their own,
  // which the placer keeps next to them. Straight from the first one, the reset fanned out from
  // the supervisor's corner of the die and set the link_clk limit.
  // verilator lint_off SYNCASYNCNET
  logic link_rx_rst;
  // verilator lint_on SYNCASYNCNET

  dbf_reset_sync #(.STAGES(2)) link_rx_reset (.clk(link_clk), .async_rst(link_rst), .sync_rst(link_rx_rst));

  // Link lanes
  logic [7:0][3:0] link_nibble;
  logic [7:0]      delay_load_n;
  logic [7:0]      delay_move;
  logic            delay_direction;

  for (genvar l = 0; l < 8; l++) begin : link_lane
    dbf_lane_capture capture (
      .pad(link_data_p[l]),
      .eclk(link_eclk),
      .sclk(link_clk),
      .rst(link_rx_rst),
      .delay_load_n(delay_load_n[l]),
      .delay_move(delay_move[l]),
      .delay_direction(delay_direction),
      .nibble(link_nibble[l])
    );
  end

  // Link receiver
  logic [4:0] link_events;
  logic       mark_chain, mark_moved;
  logic [1:0] mark_quarter;

  dbf_link_rx #(.BEAMS(SHELL_BEAMS)) link_rx (
    .link_clk(link_clk),
    .link_rst(link_rx_rst),
    .nibble(link_nibble),
    .delay_load_n(delay_load_n),
    .delay_move(delay_move),
    .delay_direction(delay_direction),
    .word_slip(link_word_slip),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .core_aligned(out_aligned),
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
    .link_events(link_events),
    .mark_chain(mark_chain),
    .mark_quarter(mark_quarter),
    .mark_moved(mark_moved)
  );

  // DAC interface
  dbf_dac_tx dac_tx (
    .core_clk(core_clk),
    .core_rst(core_rst || dac_rst_core),
    .sample_phase(sample_phase),
    .out_valid(out_valid),
    .out_data(out_data),
    .divider_rst(dac_divider_rst),
    .eclk_stop(dac_eclk_stop),
    .running(dac_running),
    .dac_eclk(dac_eclk),
    .dac_clk(dac_clk),
    .dac_data_pad(dac_data_p),
    .dac_fclk_pad(dac_fclk_p)
  );

  // Management port
  logic [12:0] status_async;

  assign status_async = {
    mark_moved,
    mark_quarter,
    mark_chain,
    phy_starting,
    out_gate_open,
    out_aligned,
    dac_tx_enable,
    link_clock_present,
    dac_ref_present,
    mgmt_pll_locked,
    core_pll_locked,
    link_locked
  };

  logic        aux_start, aux_write, aux_done;
  logic [19:0] aux_address;
  logic [31:0] aux_wdata, aux_rdata;
  logic [1:0]  aux_status;

  dbf_mgmt mgmt (
    .mgmt_clk(mgmt_clk),
    .mgmt_rst(mgmt_rst),
    .rgmii_rxc(rgmii_rxc),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_rxd(rgmii_rxd),
    .rgmii_txc(rgmii_txc),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd(rgmii_txd),
    .core_clk(core_clk),
    .core_busy(core_rst || cfg_rst),
    .core_reg_req(reg_req),
    .core_reg_we(reg_we),
    .core_reg_addr(reg_addr),
    .core_reg_wdata(reg_wdata),
    .core_reg_ack(reg_ack),
    .core_reg_rdata(reg_rdata),
    .core_reg_status(reg_status),
    .aux_start(aux_start),
    .aux_write(aux_write),
    .aux_address(aux_address),
    .aux_wdata(aux_wdata),
    .aux_done(aux_done),
    .aux_rdata(aux_rdata),
    .aux_status(aux_status),
    .status_async(status_async),
    .link_clk(link_clk),
    .link_rst(link_rst),
    .link_events(link_events),
    .soft_reset_pulse(soft_reset_pulse),
    .tx_enable_request(tx_enable_request)
  );

  // Shell devices behind the aux port
  logic        device_write;
  logic [19:0] device_address;
  logic [31:0] device_wdata;
  logic        capture_start, capture_done;
  logic [31:0] capture_rdata;
  logic [1:0]  capture_status;
  logic        mdio_start, mdio_done;
  logic [31:0] mdio_rdata;
  logic [1:0]  mdio_status;
  logic        spi_start, spi_done;
  logic [31:0] spi_rdata;
  logic [1:0]  spi_status;

  dbf_shell_bus shell_bus (
    .mgmt_clk(mgmt_clk),
    .mgmt_rst(mgmt_rst),
    .start(aux_start),
    .write(aux_write),
    .address(aux_address),
    .wdata(aux_wdata),
    .done(aux_done),
    .rdata(aux_rdata),
    .status(aux_status),
    .device_write(device_write),
    .device_address(device_address),
    .device_wdata(device_wdata),
    .capture_start(capture_start),
    .capture_done(capture_done),
    .capture_rdata(capture_rdata),
    .capture_status(capture_status),
    .mdio_start(mdio_start),
    .mdio_done(mdio_done),
    .mdio_rdata(mdio_rdata),
    .mdio_status(mdio_status),
    .spi_start(spi_start),
    .spi_done(spi_done),
    .spi_rdata(spi_rdata),
    .spi_status(spi_status)
  );

  // The capture lies along the bottom of the die, far from the management port, so it takes the
  // management reset through a register of its own, one cycle after the rest of the domain.
  logic capture_mgmt_rst;

  always_ff @(posedge mgmt_clk) capture_mgmt_rst <= mgmt_rst;

  // Calibration capture. Its write side stops with the core and with the DAC domain, so that it
  // only records words that reach the DAC.
  dbf_capture capture (
    .core_clk(core_clk),
    .write_rst(core_rst || dac_rst_core),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_frame_start(out_frame_start),
    .out_frame_num(out_frame_num),
    .out_aligned(out_aligned),
    .link_locked(link_locked),
    .blk_mark(blk_mark),
    .msg_valid(msg_valid),
    .msg_ready(msg_ready),
    .msg_type(msg_data[63:60]),
    .msg_frame(msg_data[59:44]),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst(capture_mgmt_rst),
    .bus_start(capture_start),
    .bus_write(device_write),
    .bus_address(device_address),
    .bus_wdata(device_wdata),
    .bus_done(capture_done),
    .bus_rdata(capture_rdata),
    .bus_status(capture_status)
  );

  // PHY and converter control
  logic       mdc, mdio_out, mdio_release, mdio_in;
  logic       sclk, mosi, miso;
  logic [1:0] cs_n;
  logic       mdio_phy_starting;

  dbf_sync_bits phy_starting_sync (.clk(mgmt_clk), .async_in(phy_starting), .sync_out(mdio_phy_starting));

  dbf_mdio mdio (
    .mgmt_clk(mgmt_clk),
    .mgmt_rst(mgmt_rst),
    .start(mdio_start),
    .write(device_write),
    .address(device_address),
    .wdata(device_wdata),
    .done(mdio_done),
    .rdata(mdio_rdata),
    .status(mdio_status),
    .mdc(mdc),
    .mdio_out(mdio_out),
    .mdio_release(mdio_release),
    .mdio_in(mdio_in),
    .phy_starting(mdio_phy_starting)
  );

  dbf_spi spi (
    .mgmt_clk(mgmt_clk),
    .mgmt_rst(mgmt_rst),
    .start(spi_start),
    .write(device_write),
    .address(device_address),
    .wdata(device_wdata),
    .done(spi_done),
    .rdata(spi_rdata),
    .status(spi_status),
    .sclk(sclk),
    .mosi(mosi),
    .cs_n(cs_n),
    .miso(miso)
  );

  dbf_control_pins control_pins (
    .mgmt_clk(mgmt_clk),
    .mgmt_rst(mgmt_rst),
    .mdc(mdc),
    .mdio_out(mdio_out),
    .mdio_release(mdio_release),
    .mdio_in(mdio_in),
    .sclk(sclk),
    .mosi(mosi),
    .cs_n(cs_n),
    .miso(miso),
    .phy_mdc(phy_mdc),
    .phy_mdio(phy_mdio),
    .spi_sclk(spi_sclk),
    .spi_mosi(spi_mosi),
    .dac_spi_cs_n(dac_spi_cs_n),
    .clk_spi_cs_n(clk_spi_cs_n),
    .spi_miso(spi_miso)
  );

endmodule
