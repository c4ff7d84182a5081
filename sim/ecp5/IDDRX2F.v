`timescale 1ns / 1ps
// Input DDR with x2 gearing, Q0 is the oldest of the four bits
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q3,
  output Q2,
  output Q1,
  output Q0
);

  reg       rise_bit = 1'b0;
  reg [3:0] pairs = 4'd0;
  reg [3:0] word = 4'd0;

  always @(posedge ECLK)
    rise_bit <= D;

  // Bits are shifted in pairs on the falling edge. The transfer on SCLK then
  // never sees a half-updated register.
  always @(negedge ECLK)
    pairs <= {pairs[1:0], rise_bit, D};

  // ALIGNWD is unused. Word slips come from the CLKDIVF that drives SCLK.
  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1)
      word <= 4'd0;
    else
      word <= pairs;

  assign Q0 = word[3];
  assign Q1 = word[2];
  assign Q2 = word[1];
  assign Q3 = word[0];

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
