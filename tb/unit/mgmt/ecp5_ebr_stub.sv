// Behavioural stand-in for the ECP5 DP16KD block RAM, 18-bit ports only
module DP16KD #(
  parameter int    DATA_WIDTH_A = 18,
  parameter int    DATA_WIDTH_B = 18,
  parameter string REGMODE_A = "NOREG",
  parameter string REGMODE_B = "NOREG",
  parameter string RESETMODE = "SYNC",
  parameter string CSDECODE_A = "0b000",
  parameter string CSDECODE_B = "0b000",
  parameter string WRITEMODE_A = "NORMAL",
  parameter string WRITEMODE_B = "NORMAL",
  parameter string GSR = "ENABLED"
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // Decided at run time because Icarus cannot compare string parameters of unequal length
  bit    output_register_a, output_register_b;
  string mode_a, mode_b;

  initial begin
    if (DATA_WIDTH_A != 18 || DATA_WIDTH_B != 18)
      $fatal(1, "DP16KD stand-in models 18-bit ports only");
    mode_a = REGMODE_A;
    mode_b = REGMODE_B;
    output_register_a = mode_a == "OUTREG";
    output_register_b = mode_b == "OUTREG";
  end

  logic [17:0] memory [1024];
  logic [17:0] latch_a, latch_b, out_a, out_b;
  logic [17:0] data_a, data_b;
  logic [9:0]  word_a, word_b;
  logic [1:0]  enable_a, enable_b;

  assign data_a   = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_b   = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign word_a   = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4};
  assign word_b   = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4};
  assign enable_a = {ADA1, ADA0};
  assign enable_b = {ADB1, ADB0};

  // Normal write mode, so a port reads nothing new in the cycle it writes
  always @(posedge CLKA)
    if (CEA) begin
      if (WEA) begin
        if (enable_a[0]) memory[word_a][8:0]  <= data_a[8:0];
        if (enable_a[1]) memory[word_a][17:9] <= data_a[17:9];
      end else begin
        latch_a <= memory[word_a];
      end
    end

  always @(posedge CLKB)
    if (CEB) begin
      if (WEB) begin
        if (enable_b[0]) memory[word_b][8:0]  <= data_b[8:0];
        if (enable_b[1]) memory[word_b][17:9] <= data_b[17:9];
      end else begin
        latch_b <= memory[word_b];
      end
    end

  always @(posedge CLKA) if (OCEA) out_a <= RSTA ? '0 : latch_a;
  always @(posedge CLKB) if (OCEB) out_b <= RSTB ? '0 : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
         output_register_a ? out_a : latch_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
         output_register_b ? out_b : latch_b;

endmodule
