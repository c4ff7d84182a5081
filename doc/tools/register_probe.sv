// Register map probe: reads and then writes a list of word addresses through the management engine
`timescale 1ns / 1ps

module register_probe #(
  parameter int VARIANT = 0
);

  import dbf_mgmt_pkg::*;

  // Clocks and resets
  logic mgmt_clk = 1'b0, core_clk = 1'b0, link_clk = 1'b0;
  logic mgmt_rst = 1'b1, core_rst = 1'b1, cfg_rst = 1'b1;
  logic [1:0] sample_phase = 2'd0;

  always #4.0   mgmt_clk = !mgmt_clk;
  always #5.556 core_clk = !core_clk;
  always #4.167 link_clk = !link_clk;

  always_ff @(posedge core_clk)
    sample_phase <= sample_phase == 2'd2 ? 2'd0 : sample_phase + 2'd1;

  // Request engine, with the bench standing in for the receive slots and the reply frame
  logic        request_ready = 1'b0, request_done, reply_sent = 1'b0;
  request_t    request;
  logic [31:0] write_value = '0;
  logic        reply_write, reply_valid;
  logic [7:0]  reply_address;
  logic [31:0] reply_data, reply_status;
  request_t    reply;
  logic [8:0]  reply_words, slot_address;

  logic        bus_write;
  logic [19:0] bus_address;
  logic [31:0] bus_wdata;
  logic        shell_start, shell_done, aux_start, aux_done, core_start, core_done;
  logic [31:0] shell_rdata, aux_rdata, core_rdata;
  logic [1:0]  shell_status, aux_status, core_status;

  dbf_mgmt_engine engine (
    .mgmt_clk, .mgmt_rst,
    .request_ready, .request, .request_slot(1'b0), .request_done,
    .slot_address, .slot_data(write_value),
    .reply_write, .reply_address, .reply_data,
    .bus_write, .bus_address, .bus_wdata,
    .shell_start, .shell_done, .shell_rdata, .shell_status,
    .aux_start, .aux_done, .aux_rdata, .aux_status,
    .core_start, .core_done, .core_rdata, .core_status,
    .reply_valid, .reply, .reply_status, .reply_words, .reply_sent
  );

  // Shell registers
  logic [3:0] soft_reset_pulse;
  logic       tx_enable_request;

  dbf_mgmt_regs regs (
    .mgmt_clk, .mgmt_rst,
    .bus_start(shell_start), .bus_write, .bus_address(bus_address[11:0]), .bus_wdata,
    .bus_done(shell_done), .bus_rdata(shell_rdata), .bus_status(shell_status),
    .status_async(13'd0),
    .link_clk, .link_rst(1'b0), .link_events(5'd0),
    .reply_sent, .soft_reset_pulse, .tx_enable_request
  );

  // Capture, MDIO and SPI behind the shell device bus
  logic        device_write;
  logic [19:0] device_address;
  logic [31:0] device_wdata;
  logic        capture_start, capture_done, mdio_start, mdio_done, spi_start, spi_done;
  logic [31:0] capture_rdata, mdio_rdata, spi_rdata;
  logic [1:0]  capture_status, mdio_status, spi_status;

  dbf_shell_bus shell_bus (
    .mgmt_clk, .mgmt_rst,
    .start(aux_start), .write(bus_write), .address(bus_address), .wdata(bus_wdata),
    .done(aux_done), .rdata(aux_rdata), .status(aux_status),
    .device_write, .device_address, .device_wdata,
    .capture_start, .capture_done, .capture_rdata, .capture_status,
    .mdio_start, .mdio_done, .mdio_rdata, .mdio_status,
    .spi_start, .spi_done, .spi_rdata, .spi_status
  );

  logic             out_valid, out_frame_start, out_aligned, out_gate_open;
  logic [7:0][31:0] out_data;
  logic [15:0]      out_frame_num;

  dbf_capture capture (
    .core_clk, .write_rst(core_rst),
    .out_valid, .out_data, .out_frame_start, .out_frame_num, .out_aligned,
    .link_locked(1'b0), .blk_mark(1'b0), .msg_valid(1'b0), .msg_ready(1'b0),
    .msg_type(4'd0), .msg_frame(16'd0),
    .mgmt_clk, .mgmt_rst,
    .bus_start(capture_start), .bus_write(device_write), .bus_address(device_address),
    .bus_wdata(device_wdata), .bus_done(capture_done), .bus_rdata(capture_rdata),
    .bus_status(capture_status)
  );

  logic       mdc, mdio_out, mdio_release, sclk, mosi;
  logic [1:0] cs_n;

  dbf_mdio mdio (
    .mgmt_clk, .mgmt_rst,
    .start(mdio_start), .write(device_write), .address(device_address), .wdata(device_wdata),
    .done(mdio_done), .rdata(mdio_rdata), .status(mdio_status),
    .mdc, .mdio_out, .mdio_release, .mdio_in(1'b1), .phy_starting(1'b0)
  );

  dbf_spi spi (
    .mgmt_clk, .mgmt_rst,
    .start(spi_start), .write(device_write), .address(device_address), .wdata(device_wdata),
    .done(spi_done), .rdata(spi_rdata), .status(spi_status),
    .sclk, .mosi, .cs_n, .miso(1'b0)
  );

  // Bridge and core, with the link idle
  logic        reg_req, reg_we, reg_ack;
  logic [19:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic [1:0]  reg_status;
  logic [5:0]  fifo_pop;
  logic        msg_ready;

  dbf_mgmt_bridge bridge (
    .mgmt_clk, .mgmt_rst,
    .start(core_start), .write(bus_write), .address(bus_address), .wdata(bus_wdata),
    .done(core_done), .rdata(core_rdata), .status(core_status),
    .core_clk, .core_busy(core_rst || cfg_rst),
    .core_reg_req(reg_req), .core_reg_we(reg_we), .core_reg_addr(reg_addr),
    .core_reg_wdata(reg_wdata), .core_reg_ack(reg_ack), .core_reg_rdata(reg_rdata),
    .core_reg_status(reg_status)
  );

  dbf_core #(.VARIANT(VARIANT)) core (
    .core_clk, .core_rst, .cfg_rst, .sample_phase,
    .blk_mark(1'b0), .blk_index(3'd0), .blk_frame_lsb(5'd0), .link_bad(1'b0), .link_locked(1'b0),
    .link_in_reset(1'b0), .fifo_next_valid(6'd0), .fifo_next_data('0), .fifo_pop,
    .msg_valid(1'b0), .msg_data(64'd0), .msg_block(3'd0), .msg_frame_lsb(5'd0), .msg_ready,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_status,
    .out_valid, .out_data, .out_frame_start, .out_frame_num, .out_aligned, .out_gate_open
  );

  // One single-word request, answered by its reply
  logic [31:0] read_data;

  always_ff @(posedge mgmt_clk)
    if (reply_write) read_data <= reply_data;

  task automatic access(input logic write, input logic [31:0] address, output logic [1:0] status,
                        output logic [31:0] data);
    int cycles;
    request       = '0;
    request.write = write;
    request.count = 9'd1;
    request.address = address;
    read_data = '0;
    @(posedge mgmt_clk) request_ready <= 1'b1;
    @(posedge mgmt_clk) request_ready <= 1'b0;
    cycles = 0;
    while (!reply_valid) begin
      @(posedge mgmt_clk);
      cycles++;
      if (cycles > 2000) begin
        $display("FAIL: no reply for address %h", address);
        $finish;
      end
    end
    // The status register is loaded on the edge that ends the burst, so it is read two edges on
    repeat (2) @(posedge mgmt_clk);
    status = reply_status[1:0];
    reply_sent <= 1'b1;
    @(posedge mgmt_clk) reply_sent <= 1'b0;
    data = read_data;
  endtask

  // Every listed address is read once after reset, then written with zero
  localparam int MAX_ADDRESSES = 8192;
  logic [31:0] addresses [MAX_ADDRESSES];
  string       list_file, result_file;
  int          count, out;
  logic [1:0]  read_status [MAX_ADDRESSES];
  logic [31:0] read_value [MAX_ADDRESSES];
  logic [1:0]  write_status;
  logic [31:0] unused_value;

  initial begin
    if (!$value$plusargs("addresses=%s", list_file) || !$value$plusargs("count=%d", count)
        || !$value$plusargs("result=%s", result_file)) begin
      $display("FAIL: needs +addresses=<file> +count=<n> +result=<file>");
      $finish;
    end
    if (count < 1 || count > MAX_ADDRESSES) begin
      $display("FAIL: %0d addresses", count);
      $finish;
    end
    $readmemh(list_file, addresses, 0, count - 1);

    repeat (20) @(posedge core_clk);
    core_rst = 1'b0;
    cfg_rst  = 1'b0;
    repeat (20) @(posedge mgmt_clk);
    mgmt_rst = 1'b0;
    repeat (50) @(posedge mgmt_clk);

    for (int i = 0; i < count; i++)
      access(1'b0, addresses[i], read_status[i], read_value[i]);

    out = $fopen(result_file, "w");
    for (int i = 0; i < count; i++) begin
      access(1'b1, addresses[i], write_status, unused_value);
      $fdisplay(out, "%08h %0d %08h %0d", addresses[i], read_status[i], read_value[i], write_status);
    end
    $fclose(out);
    $display("PASS: %0d addresses probed", count);
    $finish;
  end

endmodule
