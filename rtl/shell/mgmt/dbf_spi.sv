// SPI controller for the DAC and the clock chip, a device on the shell device bus
//
// A write to SPI_DATA sends the top n bits of the word to the target chosen in SPI_CONTROL, in
// SPI mode 0 with SCLK at mgmt_clk / 20. The transfer is counted in half periods of SCLK: the
// chip select falls at 0, SCLK rises at every odd count and falls at every even one, and the
// chip select rises at 2n + 1. MISO is taken late in each bit, from the input register one
// cycle after our SCLK falls, because the target may change it only after it sees that edge.
module dbf_spi
  import dbf_pkg::*;
(
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,

  input  logic        start,
  input  logic        write,
  input  logic [19:0] address,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [31:0] rdata,
  output logic [1:0]  status,

  output logic        sclk,
  output logic        mosi,
  output logic [1:0]  cs_n,
  input  logic        miso
);

  localparam logic [19:0] ADDRESS_CONTROL = 20'h00038;
  localparam logic [19:0] ADDRESS_DATA    = 20'h00039;
  localparam logic [19:0] ADDRESS_STATUS  = 20'h0003A;

  localparam int HALF_CYCLES = 10;
  localparam logic [5:0] RESET_LENGTH = 6'd24;

  logic        busy;
  logic        target;
  logic [5:0]  length;
  logic [31:0] received;
  logic [31:0] transmit;
  logic [31:0] receive_shift;
  logic [3:0]  tick;
  logic [6:0]  half;
  logic [6:0]  next_half;
  logic [6:0]  last_fall;
  logic        half_end;
  logic        finishing;
  logic        releasing;
  logic        last_falling;
  logic        length_valid;
  logic        accept;

  // Request register: the controller acts one cycle after the start, on the registered write
  // data and address decode, so that the decode runs from register to register across the
  // management region. The answer follows two cycles after the start.
  logic        request;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        hit_control, hit_data, hit_status;

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) request <= 1'b0;
    else          request <= start;

  always_ff @(posedge mgmt_clk) begin
    request_write <= write;
    request_wdata <= wdata;
    hit_control   <= address == ADDRESS_CONTROL;
    hit_data      <= address == ADDRESS_DATA;
    hit_status    <= address == ADDRESS_STATUS;
  end

  assign length_valid = request_wdata[13:8] != 6'd0 && request_wdata[13:8] <= 6'd32;
  assign accept       = request && request_write && hit_data && !busy;
  assign half_end     = busy && tick == 4'(HALF_CYCLES - 1);
  assign next_half    = half + 1'b1;
  assign last_fall    = {length, 1'b0};

  // The half count moves only every ten cycles, so what its next step does is decided a cycle
  // after it moves and registered, which keeps the 7-bit compares off the shift-register enables.
  always_ff @(posedge mgmt_clk) begin
    finishing    <= next_half == last_fall + 7'd2;
    releasing    <= next_half == last_fall + 7'd1;
    last_falling <= next_half == last_fall;
  end

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      done          <= 1'b0;
      rdata         <= '0;
      status        <= REG_OK;
      target        <= 1'b0;
      length        <= RESET_LENGTH;
      received      <= '0;
      busy          <= 1'b0;
      transmit      <= '0;
      receive_shift <= '0;
      tick          <= '0;
      half          <= '0;
      sclk          <= 1'b0;
      mosi          <= 1'b0;
      cs_n          <= 2'b11;
    end else begin
      // Register access
      done <= request;
      if (request) begin
        rdata  <= '0;
        status <= REG_OK;
        if (hit_control) begin
          if (!request_write)     rdata  <= {18'd0, length, 7'd0, target};
          else if (busy)          status <= REG_BUSY;
          else if (!length_valid) status <= REG_REFUSED;
          else begin
            target <= request_wdata[0];
            length <= request_wdata[13:8];
          end
        end else if (hit_data) begin
          if (busy)                status <= REG_BUSY;
          else if (!request_write) rdata  <= received;
        end else if (hit_status) begin
          if (request_write) status <= REG_BADADDR;
          else               rdata  <= {31'd0, busy};
        end else begin
          status <= REG_BADADDR;
        end
      end

      // Chip select and first bit
      if (accept) begin
        busy          <= 1'b1;
        tick          <= '0;
        half          <= '0;
        cs_n          <= target ? 2'b01 : 2'b10;
        mosi          <= request_wdata[31];
        transmit      <= request_wdata << 1;
        receive_shift <= '0;
      end

      // Half periods of SCLK
      if (busy) tick <= half_end ? '0 : tick + 1'b1;

      if (half_end) begin
        half <= next_half;

        if (finishing) begin
          busy     <= 1'b0;
          received <= receive_shift;
        end else if (releasing) begin
          cs_n <= 2'b11;
          mosi <= 1'b0;
        end else if (next_half[0]) begin
          sclk <= 1'b1;
        end else begin
          sclk <= 1'b0;
          if (!last_falling) begin
            mosi     <= transmit[31];
            transmit <= transmit << 1;
          end
        end
      end

      // MISO, one cycle after our SCLK falls
      if (busy && tick == '0 && half != '0 && !half[0]) receive_shift <= {receive_shift[30:0], miso};
    end

endmodule
