// Receive elastic buffer from the PHY clock into mgmt_clk
//
// The PHY side writes every byte of a frame and marks the last one, carrying a
// receive error or an overflow on that last entry. Idle bytes are never written,
// so the interframe gap absorbs the ppm difference and the read side just sees
// short gaps in the byte stream. Pointers cross in Gray code.
module dbf_mgmt_rx_fifo (
  input  logic       rx_clk,
  input  logic [1:0] rx_ctl,
  input  logic [7:0] rx_data,

  input  logic       mgmt_clk,
  input  logic       mgmt_rst,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       byte_last,
  output logic       byte_error,
  input  logic       byte_ready
);

  localparam int DEPTH_BITS = 4;

  logic [9:0]          buffer [1 << DEPTH_BITS];
  logic [DEPTH_BITS:0] write_pointer, write_gray, read_pointer, read_gray;

  // PHY clock reset
  // Asserted at once so the write pointer is cleared even while the PHY clock is stopped.
  // The chain also starts set, as the synchronizer behind mgmt_rst does. At power-on mgmt_rst is
  // high from time zero with no rising edge, and the PHY clock can stay stopped until it falls.
  // verilator lint_off PROCASSINIT
  logic [1:0] rx_reset_chain = '1;
  // verilator lint_on PROCASSINIT
  logic       rx_rst;

  always_ff @(posedge rx_clk or posedge mgmt_rst)
    if (mgmt_rst) rx_reset_chain <= 2'b11;
    else          rx_reset_chain <= {rx_reset_chain[0], 1'b0};

  assign rx_rst = rx_reset_chain[1];

  // Write side
  logic                  data_valid, receive_error;
  logic                  hold_valid, hold_error;
  logic [7:0]            hold_data;
  logic [DEPTH_BITS:0]   read_gray_meta, read_gray_sync;
  logic                  full, write_enable;

  assign data_valid    = rx_ctl[0];
  assign receive_error = rx_ctl[0] ^ rx_ctl[1];

  assign full = write_gray == {~read_gray_sync[DEPTH_BITS:DEPTH_BITS-1], read_gray_sync[DEPTH_BITS-2:0]};
  assign write_enable = hold_valid && !full;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      hold_valid     <= 1'b0;
      hold_error     <= 1'b0;
      hold_data      <= '0;
      write_pointer  <= '0;
      write_gray     <= '0;
      read_gray_meta <= '0;
      read_gray_sync <= '0;
    end else begin
      read_gray_meta <= read_gray;
      read_gray_sync <= read_gray_meta;

      hold_valid <= data_valid;
      if (data_valid) hold_data <= rx_data;

      if (!hold_valid) hold_error <= data_valid && receive_error;
      else             hold_error <= hold_error || (data_valid && receive_error) || full;

      if (write_enable) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray    <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
      end
    end

  always_ff @(posedge rx_clk)
    if (write_enable)
      buffer[write_pointer[DEPTH_BITS-1:0]] <= {!data_valid, hold_error, hold_data};

  // Read side
  logic [DEPTH_BITS:0] write_gray_meta, write_gray_sync;
  logic                empty, read_enable;
  logic [9:0]          entry;

  assign empty       = read_gray == write_gray_sync;
  assign read_enable = !empty && (!byte_valid || byte_ready);
  assign entry       = buffer[read_pointer[DEPTH_BITS-1:0]];

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      read_pointer    <= '0;
      read_gray       <= '0;
      write_gray_meta <= '0;
      write_gray_sync <= '0;
      byte_valid      <= 1'b0;
      byte_data       <= '0;
      byte_last       <= 1'b0;
      byte_error      <= 1'b0;
    end else begin
      write_gray_meta <= write_gray;
      write_gray_sync <= write_gray_meta;

      if (byte_ready) byte_valid <= 1'b0;

      if (read_enable) begin
        {byte_last, byte_error, byte_data} <= entry;
        byte_valid   <= 1'b1;
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
      end
    end

endmodule
