// One capture block RAM: 1024 x 16 written on port A, read on port B through the output register
module dbf_capture_ram (
  input  logic        write_clk,
  input  logic        write,
  input  logic [9:0]  write_row,
  input  logic [15:0] write_data,

  input  logic        read_clk,
  input  logic [9:0]  read_row,
  output logic [15:0] read_data
);

`ifdef SYNTHESIS

  // The cell is placed by hand for its output register, which inference does not use. The
  // 18-bit true dual-port mode is chosen over 512 x 36, which is pseudo dual-port and splits its
  // read word over both ports' output pins, so here the whole read port is on read_clk.
  logic [17:0] data_in, data_out;

  // verilator lint_off UNUSEDSIGNAL
  logic [17:0] data_out_a;
  logic        unused_bits;
  // verilator lint_on UNUSEDSIGNAL

  assign data_in     = {2'b00, write_data};
  assign read_data   = data_out[15:0];
  assign unused_bits = ^{data_out[17:16], data_out_a};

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
    .CLKA(write_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write), .RSTA(1'b0),
    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b0), .ADA3(1'b0),
    .ADA4(write_row[0]), .ADA5(write_row[1]), .ADA6(write_row[2]), .ADA7(write_row[3]),
    .ADA8(write_row[4]), .ADA9(write_row[5]), .ADA10(write_row[6]), .ADA11(write_row[7]),
    .ADA12(write_row[8]), .ADA13(write_row[9]),
    .DIA0(data_in[0]), .DIA1(data_in[1]), .DIA2(data_in[2]), .DIA3(data_in[3]),
    .DIA4(data_in[4]), .DIA5(data_in[5]), .DIA6(data_in[6]), .DIA7(data_in[7]),
    .DIA8(data_in[8]), .DIA9(data_in[9]), .DIA10(data_in[10]), .DIA11(data_in[11]),
    .DIA12(data_in[12]), .DIA13(data_in[13]), .DIA14(data_in[14]), .DIA15(data_in[15]),
    .DIA16(data_in[16]), .DIA17(data_in[17]),
    .DOA0(data_out_a[0]), .DOA1(data_out_a[1]), .DOA2(data_out_a[2]), .DOA3(data_out_a[3]),
    .DOA4(data_out_a[4]), .DOA5(data_out_a[5]), .DOA6(data_out_a[6]), .DOA7(data_out_a[7]),
    .DOA8(data_out_a[8]), .DOA9(data_out_a[9]), .DOA10(data_out_a[10]), .DOA11(data_out_a[11]),
    .DOA12(data_out_a[12]), .DOA13(data_out_a[13]), .DOA14(data_out_a[14]), .DOA15(data_out_a[15]),
    .DOA16(data_out_a[16]), .DOA17(data_out_a[17]),
    .CLKB(read_clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0),
    .ADB4(read_row[0]), .ADB5(read_row[1]), .ADB6(read_row[2]), .ADB7(read_row[3]),
    .ADB8(read_row[4]), .ADB9(read_row[5]), .ADB10(read_row[6]), .ADB11(read_row[7]),
    .ADB12(read_row[8]), .ADB13(read_row[9]),
    .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
    .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
    .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
    .DOB0(data_out[0]), .DOB1(data_out[1]), .DOB2(data_out[2]), .DOB3(data_out[3]),
    .DOB4(data_out[4]), .DOB5(data_out[5]), .DOB6(data_out[6]), .DOB7(data_out[7]),
    .DOB8(data_out[8]), .DOB9(data_out[9]), .DOB10(data_out[10]), .DOB11(data_out[11]),
    .DOB12(data_out[12]), .DOB13(data_out[13]), .DOB14(data_out[14]), .DOB15(data_out[15]),
    .DOB16(data_out[16]), .DOB17(data_out[17])
  );

`else

  // Same timing as the cell, two read_clk edges from row to data, and zero before any write
  logic [15:0] memory [1024];
  logic [15:0] latch;

  initial
    for (int row = 0; row < 1024; row++) memory[row] = '0;

  always_ff @(posedge write_clk)
    if (write) memory[write_row] <= write_data;

  always_ff @(posedge read_clk) begin
    latch     <= memory[read_row];
    read_data <= latch;
  end

`endif

endmodule

`ifdef SYNTHESIS

// Port list of the ECP5 block RAM cell for read_slang, which gets no declaration of it from the
// Yosys cell library. synth_ecp5 and nextpnr take the instances as DP16KD cells.
(* blackbox *)
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule

`endif
