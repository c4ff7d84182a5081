`timescale 1ns / 1ps
// Output DDR, one clock, D0 leaves during the high half of SCLK
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  reg q = 1'b0;
  reg second = 1'b0;

  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST === 1'b1) begin
      q <= 1'b0;
      second <= 1'b0;
    end else if (SCLK) begin
      q <= D0;
      second <= D1;
    end else
      q <= second;

  assign Q = q;

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
