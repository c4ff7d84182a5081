// Simple dual-port RAM, two cycles from read address to data
module dbf_mgmt_ram #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [31:0]             write_data,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [31:0]             read_data
);

`ifdef DBF_EBR_CELLS

  // Inferred block RAM has no output register, and its 5 ns clock-to-output limits
  // mgmt_clk to about 140 MHz. With DBF_EBR_CELLS defined we place the cells by hand
  // with OUTREG instead, each half one 1024 x 18 block written on A and read on B.
  // The synthesis flow must then declare DP16KD to read_slang as a black box.
  logic [9:0] write_word, read_word;

  assign write_word = 10'(write_address);
  assign read_word  = 10'(read_address);

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [17:0] data_in, data_out, data_out_a;

    assign data_in = {2'b00, write_data[16*h +: 16]};
    assign read_data[16*h +: 16] = data_out[15:0];

    DP16KD #(
      .DATA_WIDTH_A(18),
      .DATA_WIDTH_B(18),
      .REGMODE_A("NOREG"),
      .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"),
      .CSDECODE_A("0b000"),
      .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"),
      .WRITEMODE_B("NORMAL"),
      .GSR("DISABLED")
    ) block (
      .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b0), .ADA3(1'b0),
      .ADA4(write_word[0]),
      .ADA5(write_word[1]),
      .ADA6(write_word[2]),
      .ADA7(write_word[3]),
      .ADA8(write_word[4]),
      .ADA9(write_word[5]),
      .ADA10(write_word[6]),
      .ADA11(write_word[7]),
      .ADA12(write_word[8]),
      .ADA13(write_word[9]),
      .DIA0(data_in[0]),
      .DIA1(data_in[1]),
      .DIA2(data_in[2]),
      .DIA3(data_in[3]),
      .DIA4(data_in[4]),
      .DIA5(data_in[5]),
      .DIA6(data_in[6]),
      .DIA7(data_in[7]),
      .DIA8(data_in[8]),
      .DIA9(data_in[9]),
      .DIA10(data_in[10]),
      .DIA11(data_in[11]),
      .DIA12(data_in[12]),
      .DIA13(data_in[13]),
      .DIA14(data_in[14]),
      .DIA15(data_in[15]),
      .DIA16(data_in[16]),
      .DIA17(data_in[17]),
      .DOA0(data_out_a[0]), .DOA1(data_out_a[1]), .DOA2(data_out_a[2]), .DOA3(data_out_a[3]),
      .DOA4(data_out_a[4]), .DOA5(data_out_a[5]), .DOA6(data_out_a[6]), .DOA7(data_out_a[7]),
      .DOA8(data_out_a[8]), .DOA9(data_out_a[9]), .DOA10(data_out_a[10]), .DOA11(data_out_a[11]),
      .DOA12(data_out_a[12]), .DOA13(data_out_a[13]), .DOA14(data_out_a[14]), .DOA15(data_out_a[15]),
      .DOA16(data_out_a[16]), .DOA17(data_out_a[17]),
      .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0),
      .ADB4(read_word[0]),
      .ADB5(read_word[1]),
      .ADB6(read_word[2]),
      .ADB7(read_word[3]),
      .ADB8(read_word[4]),
      .ADB9(read_word[5]),
      .ADB10(read_word[6]),
      .ADB11(read_word[7]),
      .ADB12(read_word[8]),
      .ADB13(read_word[9]),
      .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
      .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
      .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
      .DOB0(data_out[0]), .DOB1(data_out[1]), .DOB2(data_out[2]), .DOB3(data_out[3]),
      .DOB4(data_out[4]), .DOB5(data_out[5]), .DOB6(data_out[6]), .DOB7(data_out[7]),
      .DOB8(data_out[8]), .DOB9(data_out[9]), .DOB10(data_out[10]), .DOB11(data_out[11]),
      .DOB12(data_out[12]), .DOB13(data_out[13]), .DOB14(data_out[14]), .DOB15(data_out[15]),
      .DOB16(data_out[16]), .DOB17(data_out[17])
    );
  end

`else

  // Both users keep reads and writes on different halves or at different times, so no
  // bypass is built for a read of the word being written
  (* no_rw_check *) logic [31:0] memory [1 << ADDRESS_BITS];
  logic [31:0] memory_data;

  always_ff @(posedge clk) begin
    if (write) memory[write_address] <= write_data;
    memory_data <= memory[read_address];
    read_data   <= memory_data;
  end

`endif

endmodule
