// MDIO controller for the Ethernet PHY, a device on the shell device bus
//
// A write to MDIO_COMMAND starts one Clause 22 frame: 32 preamble ones, start, operation,
// PHY and register address, turnaround and 16 data bits, then one idle bit. Each bit lasts
// 100 mgmt_clk cycles and starts with MDC low, so what we drive changes with the falling edge.
// In a read we take each bit from the input register one cycle after our MDC goes high, which
// is the sample made just before the rising edge leaves the I/O cell.
module dbf_mdio
  import dbf_pkg::*;
(
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,

  input  logic        start,
  input  logic        write,
  input  logic [19:0] address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        done,
  output logic [31:0] rdata,
  output logic [1:0]  status,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_release,
  input  logic        mdio_in,

  input  logic        phy_starting
);

  localparam logic [19:0] ADDRESS_COMMAND = 20'h00030;
  localparam logic [19:0] ADDRESS_STATUS  = 20'h00031;

  localparam int HALF_BIT   = 50;
  localparam int BIT_CYCLES = 2 * HALF_BIT;
  localparam int PREAMBLE   = 32;
  localparam int IDLE_BIT   = 64;
  localparam int TURNAROUND = PREAMBLE + 14;
  localparam int FIRST_DATA = PREAMBLE + 16;

  logic        busy;
  logic        reading;
  logic [6:0]  phase;
  logic [6:0]  bit_index;
  logic [31:0] frame;
  logic [15:0] read_shift;
  logic        turnaround_high;
  logic [26:0] command;
  logic [15:0] read_data;
  logic        no_answer;
  logic        accept;
  logic        held;
  logic        bit_end;
  logic [6:0]  next_bit;

  // Request register: the controller acts one cycle after the start, on the registered write
  // data and address decode, as the SPI controller does. The answer follows two cycles after
  // the start.
  logic        request;
  logic        request_write;
  logic [26:0] request_wdata;
  logic        hit_command, hit_status;

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) request <= 1'b0;
    else          request <= start;

  always_ff @(posedge mgmt_clk) begin
    request_write <= write;
    request_wdata <= wdata[26:0];
    hit_command   <= address == ADDRESS_COMMAND;
    hit_status    <= address == ADDRESS_STATUS;
  end

  assign accept   = request && request_write && hit_command && !busy;
  assign bit_end  = busy && phase == 7'(BIT_CYCLES - 1);
  assign next_bit = bit_index + 1'b1;

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      done            <= 1'b0;
      rdata           <= '0;
      status          <= REG_OK;
      command         <= '0;
      read_data       <= '0;
      no_answer       <= 1'b0;
      busy            <= 1'b0;
      held            <= 1'b0;
      reading         <= 1'b0;
      phase           <= '0;
      bit_index       <= '0;
      frame           <= '0;
      read_shift      <= '0;
      turnaround_high <= 1'b0;
      mdc             <= 1'b0;
      mdio_out        <= 1'b1;
      mdio_release    <= 1'b1;
    end else begin
      // Register access
      done <= request;
      if (request) begin
        rdata  <= '0;
        status <= REG_OK;
        if (hit_command) begin
          if (!request_write) rdata  <= {5'd0, command};
          else if (busy)      status <= REG_BUSY;
        end else if (hit_status) begin
          if (request_write) status <= REG_BADADDR;
          else               rdata  <= {14'd0, no_answer, busy, read_data};
        end else begin
          status <= REG_BADADDR;
        end
      end

      // Start of a frame
      // A command taken while the PHY is in reset or starting is held, busy and with MDIO
      // released, until the supervisor's wait has ended
      if (accept) begin
        command      <= request_wdata;
        busy         <= 1'b1;
        held         <= phy_starting;
        reading      <= request_wdata[26];
        phase        <= '0;
        bit_index    <= '0;
        frame        <= {2'b01, request_wdata[26] ? 2'b10 : 2'b01, request_wdata[25:16], 2'b10,
                         request_wdata[15:0]};
        mdc          <= 1'b0;
        mdio_out     <= 1'b1;
        mdio_release <= phy_starting;
      end

      if (held && !phy_starting) begin
        held         <= 1'b0;
        mdio_release <= 1'b0;
      end

      // Bit timing
      if (busy && !held) phase <= bit_end ? '0 : phase + 1'b1;

      if (busy && phase == 7'(HALF_BIT - 1) && bit_index != 7'(IDLE_BIT)) mdc <= 1'b1;

      if (bit_end && bit_index != 7'(IDLE_BIT)) begin
        bit_index <= next_bit;
        mdc       <= 1'b0;
        if (next_bit == 7'(IDLE_BIT)) begin
          mdio_release <= 1'b1;
        end else if (next_bit >= 7'(PREAMBLE)) begin
          mdio_out     <= frame[31];
          mdio_release <= reading && next_bit >= 7'(TURNAROUND);
          frame        <= frame << 1;
        end
      end

      // Read sampling, one cycle after our MDC rises
      if (busy && reading && phase == 7'(HALF_BIT)) begin
        if (bit_index == 7'(TURNAROUND + 1)) turnaround_high <= mdio_in;
        if (bit_index >= 7'(FIRST_DATA) && bit_index != 7'(IDLE_BIT)) read_shift <= {read_shift[14:0], mdio_in};
      end

      // End of the idle bit
      if (bit_end && bit_index == 7'(IDLE_BIT)) begin
        busy <= 1'b0;
        if (reading) begin
          read_data <= read_shift;
          no_answer <= turnaround_high;
        end
      end
    end

endmodule
