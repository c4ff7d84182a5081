`timescale 1ns / 1ps
// Input delay line with 128 taps of 25 ps
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  localparam integer START = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;
  localparam real TAP_NS = 0.025;

  integer taps = START;
  reg     delayed = 1'b0;

  // DIRECTION low adds delay and high removes it, as on the silicon
  always @(negedge LOADN or posedge MOVE)
    if (LOADN === 1'b0)
      taps <= START;
    else if (DIRECTION === 1'b1) begin
      if (taps > 0)
        taps <= taps - 1;
    end else if (taps < 127)
      taps <= taps + 1;

  always @(A)
    delayed <= #(taps * TAP_NS) A;

  assign Z = delayed;
  assign CFLAG = (DIRECTION === 1'b1) ? (taps == 0) : (taps == 127);

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on ZERODLY */
