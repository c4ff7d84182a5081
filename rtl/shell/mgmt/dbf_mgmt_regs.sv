// Shell registers and event counters
//
// The five shell event counters are counted first in link_clk as four-bit Gray
// counts that never reset, and the mgmt_clk side adds the difference it sees.
// Neither side ever sees a count jump backwards, so either reset alone can come
// and go without adding phantom events.
module dbf_mgmt_regs
  import dbf_mgmt_pkg::*;
  import dbf_pkg::*;
(
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,

  input  logic        bus_start,
  input  logic        bus_write,
  input  logic [11:0] bus_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        bus_done,
  output logic [31:0] bus_rdata,
  output logic [1:0]  bus_status,

  input  logic [12:0] status_async,

  input  logic        link_clk,
  input  logic        link_rst,
  input  logic [4:0]  link_events,

  input  logic        reply_sent,
  output logic [3:0]  soft_reset_pulse,
  output logic        tx_enable_request
);

  localparam int EVENTS = 5;

  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_SHELL_BUILD = 12'h001;
  localparam logic [11:0] ADDRESS_CONTROL     = 12'h002;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h003;
  localparam logic [11:0] ADDRESS_MARKER      = 12'h008;
  localparam logic [11:0] ADDRESS_COUNTERS    = 12'h010;

  // Event counts in link_clk
  // No reset here on purpose, the power-up value is enough and events are ignored during link_rst.
  /* verilator lint_off PROCASSINIT */
  logic [EVENTS-1:0][3:0] link_count = '0;
  logic [EVENTS-1:0][3:0] link_gray  = '0;

  always_ff @(posedge link_clk)
    for (int e = 0; e < EVENTS; e++)
      if (link_events[e] && !link_rst) begin
        link_count[e] <= link_count[e] + 1'b1;
        link_gray[e]  <= (link_count[e] + 1'b1) ^ ((link_count[e] + 1'b1) >> 1);
      end

  // Counts into mgmt_clk
  logic [EVENTS-1:0][3:0]  gray_meta = '0;
  logic [EVENTS-1:0][3:0]  gray_sync = '0;
  logic [EVENTS-1:0][3:0]  seen = '0;
  logic [EVENTS-1:0][3:0]  binary, delta, increment;
  logic [EVENTS-1:0][31:0] counter;

  always_comb
    for (int e = 0; e < EVENTS; e++) begin
      binary[e] = gray_sync[e] ^ (gray_sync[e] >> 1) ^ (gray_sync[e] >> 2) ^ (gray_sync[e] >> 3);
      delta[e]  = binary[e] - seen[e];
    end

  always_ff @(posedge mgmt_clk) begin
    gray_meta <= link_gray;
    gray_sync <= gray_meta;
    seen      <= binary;
  end

  // The difference is registered before the 32-bit add, which otherwise followed the Gray
  // decode and the subtraction in one cycle and was the worst mgmt_clk path in the full device
  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) increment <= '0;
    else          increment <= delta;

  // Status levels
  logic [12:0] status_meta = '0;
  logic [12:0] status_sync = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge mgmt_clk) begin
    status_meta <= status_async;
    status_sync <= status_meta;
  end

  // Request and address decode, one register stage each
  logic        access, access_write, decoded;
  logic [11:0] access_address;
  logic [3:0]  access_resets;
  logic        access_tx_enable;
  logic        select_id, select_build, select_control, select_status, select_marker, select_counter;
  logic [2:0]  counter_index;
  logic [31:0] counter_value;
  logic        clear_counter, read_only;
  logic        reset_after_reply;

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      access  <= 1'b0;
      decoded <= 1'b0;
    end else begin
      access  <= bus_start;
      decoded <= access;
    end

  always_ff @(posedge mgmt_clk) begin
    if (bus_start) begin
      access_write     <= bus_write;
      access_address   <= bus_address;
      access_resets    <= bus_wdata[3:0];
      access_tx_enable <= bus_wdata[8];
    end

    select_id      <= access_address == ADDRESS_ID;
    select_build   <= access_address == ADDRESS_SHELL_BUILD;
    select_control <= access_address == ADDRESS_CONTROL;
    select_status  <= access_address == ADDRESS_STATUS;
    select_marker  <= access_address == ADDRESS_MARKER;
    select_counter <= access_address[11:3] == ADDRESS_COUNTERS[11:3] && access_address[2:0] < 3'(EVENTS);
    counter_index  <= access_address[2:0];
    counter_value  <= access_address[2:0] < 3'(EVENTS) ? counter[access_address[2:0]] : '0;
  end

  assign clear_counter = decoded && access_write && select_counter;
  assign read_only     = select_id || select_build || select_status || select_marker;

  // Registers
  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      counter           <= '0;
      bus_done          <= 1'b0;
      bus_rdata         <= '0;
      bus_status        <= REG_OK;
      soft_reset_pulse  <= '0;
      tx_enable_request <= 1'b1;
      reset_after_reply <= 1'b0;
    end else begin
      bus_done         <= decoded;
      soft_reset_pulse <= '0;

      for (int e = 0; e < EVENTS; e++)
        if (clear_counter && counter_index == 3'(e)) counter[e] <= '0;
        else                                         counter[e] <= counter[e] + 32'(increment[e]);

      if (decoded) begin
        bus_status <= (access_write && read_only) || !(read_only || select_control || select_counter) ?
                      REG_BADADDR : REG_OK;
        // The selects are one-hot, so the read data is a plain OR of the sources
        bus_rdata  <= access_write ? '0 :
                      ({32{select_id}} & SHELL_ID) |
                      ({32{select_build}} & {16'd0, FORMAT_VERSION, 8'(SHELL_BEAMS)}) |
                      ({32{select_control}} & {23'd0, tx_enable_request, 8'd0}) |
                      ({32{select_status}} & {23'd0, status_sync[8:0]}) |
                      ({32{select_marker}} & {28'd0, status_sync[12:9]}) |
                      ({32{select_counter}} & counter_value);
      end

      if (decoded && access_write && select_control) begin
        soft_reset_pulse[2:0] <= access_resets[2:0];
        reset_after_reply     <= reset_after_reply || access_resets[3];
        tx_enable_request     <= access_tx_enable;
      end

      // Management reset waits for the reply, otherwise the host would never see it acknowledged
      if (reply_sent && reset_after_reply) begin
        soft_reset_pulse[3] <= 1'b1;
        reset_after_reply   <= 1'b0;
      end
    end

endmodule
