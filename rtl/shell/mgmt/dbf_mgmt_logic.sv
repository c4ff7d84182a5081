// Management port fabric logic, everything of dbf_mgmt apart from the DDR cells
module dbf_mgmt_logic
  import dbf_mgmt_pkg::*;
(
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,

  input  logic        rx_clk,
  input  logic [1:0]  rx_ctl,
  input  logic [7:0]  rx_data,
  output logic [1:0]  tx_ctl,
  output logic [7:0]  tx_data,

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

  // Receive
  logic       byte_valid, byte_last, byte_error, byte_ready;
  logic [7:0] byte_data;

  dbf_mgmt_rx_fifo rx_fifo (
    .rx_clk, .rx_ctl, .rx_data,
    .mgmt_clk, .mgmt_rst,
    .byte_valid, .byte_data, .byte_last, .byte_error, .byte_ready
  );

  logic        arp_pending, arp_taken;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        slot_write;
  logic [8:0]  slot_write_address, slot_read_address;
  logic [31:0] slot_write_data, slot_read_data;
  logic        request_ready, request_slot, request_done;
  request_t    request;

  dbf_mgmt_rx rx (
    .mgmt_clk, .mgmt_rst,
    .byte_valid, .byte_data, .byte_last, .byte_error, .byte_ready,
    .arp_pending, .arp_mac, .arp_ip, .arp_taken,
    .ram_write(slot_write), .ram_address(slot_write_address), .ram_data(slot_write_data),
    .request_ready, .request, .request_slot, .request_done
  );

  dbf_mgmt_ram #(.ADDRESS_BITS(9)) slot_ram (
    .clk(mgmt_clk),
    .write(slot_write), .write_address(slot_write_address), .write_data(slot_write_data),
    .read_address(slot_read_address), .read_data(slot_read_data)
  );

  // Request engine and register bus
  logic        reply_write;
  logic [7:0]  reply_write_address, reply_read_address;
  logic [31:0] reply_write_data, reply_read_data;
  logic        bus_write;
  logic [19:0] bus_address;
  logic [31:0] bus_wdata;
  logic        shell_start, shell_done, core_start, core_done;
  logic [31:0] shell_rdata, core_rdata;
  logic [1:0]  shell_status, core_status;
  logic        reply_valid, reply_sent;
  request_t    reply;
  logic [31:0] reply_status;
  logic [8:0]  reply_words;

  dbf_mgmt_engine engine (
    .mgmt_clk, .mgmt_rst,
    .request_ready, .request, .request_slot, .request_done,
    .slot_address(slot_read_address), .slot_data(slot_read_data),
    .reply_write, .reply_address(reply_write_address), .reply_data(reply_write_data),
    .bus_write, .bus_address, .bus_wdata,
    .shell_start, .shell_done, .shell_rdata, .shell_status,
    .aux_start, .aux_done, .aux_rdata, .aux_status,
    .core_start, .core_done, .core_rdata, .core_status,
    .reply_valid, .reply, .reply_status, .reply_words, .reply_sent
  );

  assign aux_write   = bus_write;
  assign aux_address = bus_address;
  assign aux_wdata   = bus_wdata;

  dbf_mgmt_regs regs (
    .mgmt_clk, .mgmt_rst,
    .bus_start(shell_start), .bus_write, .bus_address(bus_address[11:0]), .bus_wdata,
    .bus_done(shell_done), .bus_rdata(shell_rdata), .bus_status(shell_status),
    .status_async,
    .link_clk, .link_rst, .link_events,
    .reply_sent, .soft_reset_pulse, .tx_enable_request
  );

  dbf_mgmt_bridge bridge (
    .mgmt_clk, .mgmt_rst,
    .start(core_start), .write(bus_write), .address(bus_address), .wdata(bus_wdata),
    .done(core_done), .rdata(core_rdata), .status(core_status),
    .core_clk, .core_busy,
    .core_reg_req, .core_reg_we, .core_reg_addr, .core_reg_wdata,
    .core_reg_ack, .core_reg_rdata, .core_reg_status
  );

  // Transmit
  dbf_mgmt_ram #(.ADDRESS_BITS(8)) reply_ram (
    .clk(mgmt_clk),
    .write(reply_write), .write_address(reply_write_address), .write_data(reply_write_data),
    .read_address(reply_read_address), .read_data(reply_read_data)
  );

  logic       tx_enable;
  logic [7:0] tx_byte;

  dbf_mgmt_tx tx (
    .mgmt_clk, .mgmt_rst,
    .arp_pending, .arp_mac, .arp_ip, .arp_taken,
    .reply_valid, .reply, .reply_status, .reply_words, .reply_sent,
    .ram_address(reply_read_address), .ram_data(reply_read_data),
    .tx_enable, .tx_byte
  );

  assign tx_ctl  = {tx_enable, tx_enable};
  assign tx_data = tx_byte;

endmodule
