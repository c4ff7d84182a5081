`timescale 1ns / 1ps
// Input DDR, one clock, Q0 is the bit taken on the rising edge
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output Q0,
  output Q1
);

  reg rise_bit = 1'b0;
  reg fall_bit = 1'b0;
  reg q0 = 1'b0;
  reg q1 = 1'b0;

  always @(posedge SCLK)
    rise_bit <= D;

  always @(negedge SCLK)
    fall_bit <= D;

  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1) begin
      q0 <= 1'b0;
      q1 <= 1'b0;
    end else begin
      q0 <= rise_bit;
      q1 <= fall_bit;
    end

  assign Q0 = q0;
  assign Q1 = q1;

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
