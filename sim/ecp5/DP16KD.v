`timescale 1ns / 1ps
// 16 kbit block RAM, 1024 rows of 18 bits, for gate-level runs of yosys netlists
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0, parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0, parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0, parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0, parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0, parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0, parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0, parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0, parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0, parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0, parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0, parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0, parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0, parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0, parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0, parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0, parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0, parameter [319:0] INITVAL_3F = 320'h0,
  parameter WID = 0
) (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                           ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                           ADB3, ADB2, ADB1, ADB0};
  wire clock_a = (CLKAMUX == "INV") ? !CLKA : CLKA;
  wire clock_b = (CLKBMUX == "INV") ? !CLKB : CLKB;
  wire select_a = {CSA2, CSA1, CSA0} == chip_select(CSDECODE_A);
  wire select_b = {CSB2, CSB1, CSB0} == chip_select(CSDECODE_B);

  // The 36-bit mode is the pseudo dual port one: port A writes DIA and DIB with
  // the byte enables on ADA[3:0], port B reads the word to DOA (low) and DOB (high)
  localparam WIDE = (DATA_WIDTH_A == 36) || (DATA_WIDTH_B == 36);

  function [2:0] chip_select(input [39:0] text);
    chip_select = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  // Memory as 9-bit bytes, two per row
  reg [8:0] memory [0:2047];

  function [319:0] init_row_group(input integer group);
    case (group)
      6'h00: init_row_group = INITVAL_00; 6'h01: init_row_group = INITVAL_01;
      6'h02: init_row_group = INITVAL_02; 6'h03: init_row_group = INITVAL_03;
      6'h04: init_row_group = INITVAL_04; 6'h05: init_row_group = INITVAL_05;
      6'h06: init_row_group = INITVAL_06; 6'h07: init_row_group = INITVAL_07;
      6'h08: init_row_group = INITVAL_08; 6'h09: init_row_group = INITVAL_09;
      6'h0A: init_row_group = INITVAL_0A; 6'h0B: init_row_group = INITVAL_0B;
      6'h0C: init_row_group = INITVAL_0C; 6'h0D: init_row_group = INITVAL_0D;
      6'h0E: init_row_group = INITVAL_0E; 6'h0F: init_row_group = INITVAL_0F;
      6'h10: init_row_group = INITVAL_10; 6'h11: init_row_group = INITVAL_11;
      6'h12: init_row_group = INITVAL_12; 6'h13: init_row_group = INITVAL_13;
      6'h14: init_row_group = INITVAL_14; 6'h15: init_row_group = INITVAL_15;
      6'h16: init_row_group = INITVAL_16; 6'h17: init_row_group = INITVAL_17;
      6'h18: init_row_group = INITVAL_18; 6'h19: init_row_group = INITVAL_19;
      6'h1A: init_row_group = INITVAL_1A; 6'h1B: init_row_group = INITVAL_1B;
      6'h1C: init_row_group = INITVAL_1C; 6'h1D: init_row_group = INITVAL_1D;
      6'h1E: init_row_group = INITVAL_1E; 6'h1F: init_row_group = INITVAL_1F;
      6'h20: init_row_group = INITVAL_20; 6'h21: init_row_group = INITVAL_21;
      6'h22: init_row_group = INITVAL_22; 6'h23: init_row_group = INITVAL_23;
      6'h24: init_row_group = INITVAL_24; 6'h25: init_row_group = INITVAL_25;
      6'h26: init_row_group = INITVAL_26; 6'h27: init_row_group = INITVAL_27;
      6'h28: init_row_group = INITVAL_28; 6'h29: init_row_group = INITVAL_29;
      6'h2A: init_row_group = INITVAL_2A; 6'h2B: init_row_group = INITVAL_2B;
      6'h2C: init_row_group = INITVAL_2C; 6'h2D: init_row_group = INITVAL_2D;
      6'h2E: init_row_group = INITVAL_2E; 6'h2F: init_row_group = INITVAL_2F;
      6'h30: init_row_group = INITVAL_30; 6'h31: init_row_group = INITVAL_31;
      6'h32: init_row_group = INITVAL_32; 6'h33: init_row_group = INITVAL_33;
      6'h34: init_row_group = INITVAL_34; 6'h35: init_row_group = INITVAL_35;
      6'h36: init_row_group = INITVAL_36; 6'h37: init_row_group = INITVAL_37;
      6'h38: init_row_group = INITVAL_38; 6'h39: init_row_group = INITVAL_39;
      6'h3A: init_row_group = INITVAL_3A; 6'h3B: init_row_group = INITVAL_3B;
      6'h3C: init_row_group = INITVAL_3C; 6'h3D: init_row_group = INITVAL_3D;
      6'h3E: init_row_group = INITVAL_3E; default: init_row_group = INITVAL_3F;
    endcase
  endfunction

  // Each INITVAL holds 16 rows of 18 bits in 20-bit fields
  integer group;
  integer row;
  reg [319:0] values;
  initial
    for (group = 0; group < 64; group = group + 1) begin
      values = init_row_group(group);
      for (row = 0; row < 16; row = row + 1) begin
        memory[2 * (16 * group + row)] = values[20 * row +: 9];
        memory[2 * (16 * group + row) + 1] = values[20 * row + 9 +: 9];
      end
    end

  // Byte index of the lowest byte of a word, and its width in bytes or bits
  function integer first_bit(input integer width, input [13:0] address);
    case (width)
      36: first_bit = {address[13:5], 5'b0};
      18: first_bit = {address[13:4], 4'b0};
      9: first_bit = {address[13:3], 3'b0};
      default: first_bit = address;
    endcase
  endfunction

  function [17:0] read_narrow(input integer width, input [13:0] address);
    integer position;
    integer k;
    integer bit_index;
    reg [8:0] byte_value;
    begin
      read_narrow = 18'h0;
      position = first_bit(width, address);
      if (width == 18) read_narrow = {memory[position / 8 + 1], memory[position / 8]};
      else if (width == 9) read_narrow = {9'h0, memory[position / 8]};
      else
        // Narrow modes see only the eight data bits of each byte
        for (k = 0; k < width; k = k + 1) begin
          bit_index = position + k;
          byte_value = memory[bit_index / 8];
          read_narrow[k] = byte_value[bit_index % 8];
        end
    end
  endfunction

  task write_narrow(input integer width, input [13:0] address, input [17:0] data);
    integer position;
    integer k;
    integer bit_index;
    reg [8:0] byte_value;
    begin
      position = first_bit(width, address);
      if (width == 18) begin
        if (address[0]) memory[position / 8] = data[8:0];
        if (address[1]) memory[position / 8 + 1] = data[17:9];
      end else if (width == 9) memory[position / 8] = data[8:0];
      else
        for (k = 0; k < width; k = k + 1) begin
          bit_index = position + k;
          byte_value = memory[bit_index / 8];
          byte_value[bit_index % 8] = data[k];
          memory[bit_index / 8] = byte_value;
        end
    end
  endtask

  reg [17:0] latch_a = 18'h0;
  reg [17:0] latch_b = 18'h0;
  reg [17:0] output_a = 18'h0;
  reg [17:0] output_b = 18'h0;
  integer word_a;
  integer word_b;

  // Port A: a write port in the 36-bit mode, otherwise a read and write port
  always @(posedge clock_a or posedge RSTA)
    if (RSTA && RESETMODE == "ASYNC") latch_a <= 18'h0;
    else if (CEA && select_a) begin
      if (WIDE) begin
        if (WEA) begin
          word_a = first_bit(36, address_a) / 8;
          if (address_a[0]) memory[word_a] = data_in_a[8:0];
          if (address_a[1]) memory[word_a + 1] = data_in_a[17:9];
          if (address_a[2]) memory[word_a + 2] = data_in_b[8:0];
          if (address_a[3]) memory[word_a + 3] = data_in_b[17:9];
        end
      end else if (RSTA) latch_a <= 18'h0;
      else if (WEA) begin
        if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_narrow(DATA_WIDTH_A, address_a);
        write_narrow(DATA_WIDTH_A, address_a, data_in_a);
        if (WRITEMODE_A == "WRITETHROUGH") latch_a <= read_narrow(DATA_WIDTH_A, address_a);
      end else latch_a <= read_narrow(DATA_WIDTH_A, address_a);
    end

  // Port B: the read port of the 36-bit mode
  always @(posedge clock_b or posedge RSTB)
    if (RSTB && RESETMODE == "ASYNC") begin
      latch_b <= 18'h0;
      if (WIDE) latch_a <= 18'h0;
    end else if (CEB && select_b) begin
      if (RSTB) begin
        latch_b <= 18'h0;
        if (WIDE) latch_a <= 18'h0;
      end else if (WIDE) begin
        word_b = first_bit(36, address_b) / 8;
        latch_a <= {memory[word_b + 1], memory[word_b]};
        latch_b <= {memory[word_b + 3], memory[word_b + 2]};
      end else if (WEB) begin
        if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_narrow(DATA_WIDTH_B, address_b);
        write_narrow(DATA_WIDTH_B, address_b, data_in_b);
        if (WRITEMODE_B == "WRITETHROUGH") latch_b <= read_narrow(DATA_WIDTH_B, address_b);
      end else latch_b <= read_narrow(DATA_WIDTH_B, address_b);
    end

  // Output registers
  always @(posedge clock_a) if (OCEA) output_a <= latch_a;
  always @(posedge clock_b) if (OCEB) output_b <= latch_b;

  wire [17:0] data_out_a = (REGMODE_A == "OUTREG") ? output_a : latch_a;
  wire [17:0] data_out_b = (REGMODE_B == "OUTREG") ? output_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
