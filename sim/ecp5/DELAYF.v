`timescale 1ns / 1ps
// Input delay line with 128 taps of 25 ps
/* verilator lint_off PROCASSINIT */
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
  localparam integer DEPTH = 64;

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

  // Transport delay through a ring of time-stamped input edges. An intra-assignment
  // delay keeps only the last scheduled edge in Verilator, which dropped edges once
  // the delay exceeded the bit time.
  real    edge_time [0:DEPTH - 1];
  reg     edge_value [0:DEPTH - 1];
  integer written = 0;
  integer played = 0;
  real    last_time = 0.0;
  real    due;

  always @(A) begin
    due = $realtime + taps * TAP_NS;
    if (due < last_time) due = last_time;
    last_time = due;
    edge_time[written % DEPTH] = due;
    edge_value[written % DEPTH] = A;
    written = written + 1;
  end

  initial forever begin
    wait (played != written);
    // The wait is never zero here because of the guard, which lint cannot see
    /* verilator lint_off ZERODLY */
    if (edge_time[played % DEPTH] > $realtime) #(edge_time[played % DEPTH] - $realtime);
    /* verilator lint_on ZERODLY */
    delayed = edge_value[played % DEPTH];
    played = played + 1;
  end

  assign Z = delayed;
  assign CFLAG = (DIRECTION === 1'b1) ? (taps == 0) : (taps == 127);

endmodule
/* verilator lint_on PROCASSINIT */
